// =============================================================================
// warp_cache.v: tile cache of eight 256x32 banks
// =============================================================================

module warp_cache (
    input              clk,

    // write port from box fetch
    input              wr_en,
    input              wr_half,
    input              wr_ypar,
    input      [7:0]   wr_addr,
    input      [63:0]  wr_data,

    // read port from the filter, one address per bank
    input              rd_en,
    input              rd_half,
    input      [31:0]  rd_addr,

    // capture registers at the macro pins, half 1 in the upper 128 bits
    output     [255:0] rd_q
);

endmodule
