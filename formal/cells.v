// =============================================================================
// cells.v: behavioral clock cells for the formal runs
// =============================================================================

module sg13g2_mux2_2 (
    input  A0,
    input  A1,
    input  S,
    output X
);

    assign X = S ? A1 : A0;

endmodule
