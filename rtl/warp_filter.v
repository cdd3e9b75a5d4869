// =============================================================================
// warp_filter.v: bank addressing, crossbar and bilinear filter
// =============================================================================

module warp_filter (
    input              clk,
    input              rst_n,
    input              mem_slot,

    // interpolator output register on clk_pix
    input              pix_valid,
    input              pix_half,
    input              pix_last,
    input      [1:0]   pix_used,
    input      [4:0]   pix_ix0,
    input      [4:0]   pix_fx0,
    input      [4:0]   pix_iy0,
    input      [4:0]   pix_fy0,
    input      [4:0]   pix_ix1,
    input      [4:0]   pix_fx1,
    input      [4:0]   pix_iy1,
    input      [4:0]   pix_fy1,

    // cache read port
    output             cache_rd_en,
    output             cache_rd_half,
    output     [31:0]  cache_rd_addr,
    input      [255:0] cache_rd_q,

    output     [1:0]   half_free,

    // samples for the blender
    output     [29:0]  sample0,
    output     [29:0]  sample1
);

endmodule
