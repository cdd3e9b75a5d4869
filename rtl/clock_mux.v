// =============================================================================
// clock_mux.v: kit clock multiplexer
// =============================================================================

module clock_mux (
    input              clk0,
    input              clk1,
    input              select,
    output             clk_out
);

    // The select is static (scan_mode), so a plain mux is used and the output
    // may glitch if it changes while either clock runs.
    sg13g2_mux2_2 u_cell (
        .A0            (clk0),
        .A1            (clk1),
        .S             (select),
        .X             (clk_out)
    );

endmodule
