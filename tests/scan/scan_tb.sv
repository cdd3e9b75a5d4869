// =============================================================================
// scan_tb.sv: shift of an alternating pattern through every chain
// =============================================================================

module scan_tb;

    // chain lengths from the stitching report, one hex digit string a chain
    `include "chain_lengths.svh"

    localparam int CHAINS  = 8;
    localparam int LONGEST = chain_longest;
    localparam int PATTERN = LONGEST + 64;
    localparam int CYCLES  = 2 * LONGEST + PATTERN + 16;

    logic             clk_scan = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    warp dut (
        .clk_mem          (1'b0),
        .clk_cfg          (1'b0),
        .clk_scan         (clk_scan),
        .rst_mem_n        (1'b1),
        .rst_cfg_n        (1'b1),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Zeros fill every chain, then the pattern enters at the same cycle on
    // every chain, then zeros again. Bit k of the pattern is k & 1 inverted,
    // so the first 1 also marks each chain's length.
    function automatic logic sent(int cycle);
        int bit_index = cycle - LONGEST;
        return (bit_index >= 0 && bit_index < PATTERN) ? ~bit_index[0] : 1'b0;
    endfunction

    int errors = 0;
    int checked = 0;
    logic [CHAINS-1:0] expected;

    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #10 clk_scan = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    expected[chain] = sent(cycle - chain_length[chain]);
                    checked++;
                    if (scan_out[chain] !== expected[chain]) begin
                        if (errors < 10)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected[chain]);
                        errors++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent(cycle);
            #10 clk_scan = 1;
        end
        if (errors == 0 && checked > 0)
            $display("PASS: %0d bits checked on %0d chains, longest %0d, pattern %0d",
                     checked, CHAINS, LONGEST, PATTERN);
        else
            $display("FAIL: %0d of %0d bits wrong", errors, checked);
        $finish;
    end

endmodule
