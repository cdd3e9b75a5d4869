// =============================================================================
// xcheck_tb.v: four-state reset check of the control outputs
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    reg          clk_mem = 1'b0;
    reg          clk_cfg = 1'b0;
    reg          rst_mem_n = 1'bx;
    reg          rst_cfg_n = 1'bx;
    reg          checking = 1'b0;
    integer      misses = 0;
    integer      cycles = 0;

    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         fill_req_valid;
    wire [31:0]  fill_req_addr;
    wire [7:0]   fill_req_len;
    wire         fill_rsp_ready;
    wire         out_valid;
    wire [29:0]  out_pixel;
    wire         out_sof;
    wire         out_eob;
    wire         out_eof;
    wire [7:0]   scan_out;

    // Data inputs stay unknown, so only reset can make the outputs known
    warp dut (
        .clk_mem        (clk_mem),
        .clk_cfg        (clk_cfg),
        .clk_scan       (1'b0),
        .rst_mem_n      (rst_mem_n),
        .rst_cfg_n      (rst_cfg_n),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'bx),
        .scan_out       (scan_out),
        .cfg_req        (1'b0),
        .cfg_write      (1'bx),
        .cfg_addr       (8'bx),
        .cfg_wdata      (32'bx),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (1'b1),
        .fill_req_addr  (fill_req_addr),
        .fill_req_len   (fill_req_len),
        .fill_rsp_valid (1'b0),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (64'bx),
        .fill_rsp_last  (1'bx),
        .out_valid      (out_valid),
        .out_ready      (1'b1),
        .out_pixel      (out_pixel),
        .out_sof        (out_sof),
        .out_eob        (out_eob),
        .out_eof        (out_eof)
    );

    // Clocks
    always #3.663 clk_mem = ~clk_mem;
    always #12.5  clk_cfg = ~clk_cfg;

    // Control outputs
    wire [13:0] control = {cfg_ack, fill_req_valid, fill_rsp_ready, out_valid,
                           out_sof, out_eob, out_eof, scan_out[0], scan_out[1],
                           scan_out[2], scan_out[3], scan_out[4], scan_out[5],
                           scan_out[6] ^ scan_out[7]};

    always @(negedge clk_mem) begin
        if (checking) begin
            cycles = cycles + 1;
            if (^control === 1'bx) begin
                misses = misses + 1;
                if (misses <= 10)
                    $display("xcheck: unknown control output at %0t: cfg_ack=%b fill_req_valid=%b fill_rsp_ready=%b out_valid=%b sof=%b eob=%b eof=%b scan_out=%b",
                             $time, cfg_ack, fill_req_valid, fill_rsp_ready, out_valid,
                             out_sof, out_eob, out_eof, scan_out);
            end
        end
    end

    // Reset at its minimum length, then idle traffic
    initial begin
        #20;
        rst_mem_n = 1'b0;
        rst_cfg_n = 1'b0;
        #1;
        checking = 1'b1;
        #50;
        rst_mem_n = 1'b1;
        rst_cfg_n = 1'b1;
        #3000;
        $display("xcheck: %0d clk_mem cycles checked, %0d with an unknown control output", cycles, misses);
        if (misses == 0 && cycles > 300)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
