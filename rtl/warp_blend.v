// =============================================================================
// warp_blend.v: seam blender, output FIFO and output port
// =============================================================================

module warp_blend (
    input              clk_pix,
    input              clk_mem,
    input              pix_rst_n,
    input              mem_rst_n,

    // interpolator output register on clk_pix
    input              pix_valid,
    input      [8:0]   pix_weight,
    input      [1:0]   pix_used,
    input              pix_sof,
    input              pix_eob,
    input              pix_eof,
    output             issue_ok,

    // filter samples on clk_mem
    input      [29:0]  sample0,
    input      [29:0]  sample1,

    // output port
    output             out_valid,
    input              out_ready,
    output     [29:0]  out_pixel,
    output             out_sof,
    output             out_eob,
    output             out_eof,

    output             frame_done
);

endmodule
