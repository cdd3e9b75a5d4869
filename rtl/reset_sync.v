// =============================================================================
// reset_sync.v: reset synchronizer with scan bypass
// =============================================================================

module reset_sync (
    input              clk,
    input              rst_in_n,
    input              scan_mode,
    output             rst_out_n
);

    wire               synced_n;

    // asynchronous assert, two-flop release
    sync_2ff #(
        .RESET_VALUE   (0)
    ) u_sync (
        .clk           (clk),
        .rst_n         (rst_in_n),
        .d             (1'b1),
        .q             (synced_n)
    );

    // In shift mode the pin drives the domain directly, because shifting a 0
    // through the synchronizer would reset the domain and wipe the chains.
    assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
