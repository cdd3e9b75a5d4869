// =============================================================================
// sram_256x32.v: single-port 256 x 32 SRAM macro
// =============================================================================

module sram_256x32 (
    input              clk,
    input              rd_en,
    input              wr_en,
    input      [7:0]   addr,
    input      [31:0]  wr_data,
    output     [31:0]  rd_data
);

    // BIST port unused, every bit written
    RM_IHPSG13_1P_256x32_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en | wr_en),
        .A_WEN       (wr_en),
        .A_REN       (rd_en),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
