// =============================================================================
// warp_clocks.v: clock muxes, dividers and reset sequencer
// =============================================================================

module warp_clocks (
    // pins
    input              clk_mem_pin,
    input              clk_cfg_pin,
    input              clk_scan,
    input              rst_mem_pin_n,
    input              rst_cfg_pin_n,
    input              scan_mode,

    // domain clocks, clk_scan in shift mode
    output             mem_clk,
    output             pix_clk,
    output             mesh_clk,
    output             cfg_clk,

    // domain resets, asynchronous assertion, released in sequence
    output             mem_rst_n,
    output             pix_rst_n,
    output             mesh_rst_n,
    output             cfg_rst_n,

    // rst_mem_n seen on clk_cfg
    output             vid_rst_cfg_n,

    // 0 in the first clk_mem cycle of each clk_pix period (clk_mem register)
    output             mem_slot,

    // 0 in the first clk_pix cycle of each clk_mesh period (clk_pix register)
    output             pix_slot
);

endmodule
