// =============================================================================
// warp.v: Ankogel-WARP mesh-distortion warp engine, top level
// =============================================================================

module warp #(
    parameter VERTEX_MULTIPLIERS = 2
) (
    // clocks, resets and scan
    input              clk_mem,
    input              clk_cfg,
    input              clk_scan,
    input              rst_mem_n,
    input              rst_cfg_n,
    input              scan_mode,
    input              scan_en,
    input      [7:0]   scan_in,
    output     [7:0]   scan_out,

    // register port
    input              cfg_req,
    input              cfg_write,
    input      [7:0]   cfg_addr,
    input      [31:0]  cfg_wdata,
    output             cfg_ack,
    output     [31:0]  cfg_rdata,

    // fill port
    output             fill_req_valid,
    input              fill_req_ready,
    output     [31:0]  fill_req_addr,
    output     [7:0]   fill_req_len,
    input              fill_rsp_valid,
    output             fill_rsp_ready,
    input      [63:0]  fill_rsp_data,
    input              fill_rsp_last,

    // output port
    output             out_valid,
    input              out_ready,
    output     [29:0]  out_pixel,
    output             out_sof,
    output             out_eob,
    output             out_eof
);

endmodule
