// =============================================================================
// sram_256x48.v: single-port 256 x 48 SRAM macro
// =============================================================================

module sram_256x48 (
    input              clk,
    input              rd_en,
    input              wr_en,
    input      [7:0]   addr,
    input      [47:0]  wr_data,
    output     [47:0]  rd_data
);

    // BIST port unused, every bit written
    RM_IHPSG13_1P_256x48_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en | wr_en),
        .A_WEN       (wr_en),
        .A_REN       (rd_en),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
