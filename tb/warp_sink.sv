// =============================================================================
// warp_sink.sv: output port sink, checker and throughput meter
// =============================================================================

`timescale 1ns/1ps

module warp_sink (
    input             clk,
    input             rst_n,
    input             out_valid,
    output reg        out_ready,
    input      [29:0] out_pixel,
    input             out_sof,
    input             out_eob,
    input             out_eof
);

    // =========================================================================
    // Settings and expected beats
    // =========================================================================

    localparam int MAX_BEATS = 131072;

    typedef enum int { IDLE, COMPARE, MARKERS, ANY } mode_t;

    int        ready_percent  = 100;
    bit        ready_bursts   = 0;

    reg [32:0] expected [0:MAX_BEATS-1];
    int        expected_count = 0;

    mode_t     mode           = IDLE;
    int        count          = 0;
    bit        done           = 0;
    longint    first_cycle    = 0;
    longint    last_cycle     = 0;
    longint    block_first_cycle [$];
    longint    block_last_cycle  [$];

    bit        checks_armed   = 0;
    int        errors         = 0;
    int        reported       = 0;
    int        mismatches     = 0;

    task automatic error(input string text);
        errors++;
        if (reported < 12) $display("ERROR %0.3f ns sink: %s", $realtime, text);
        reported++;
    endtask

    // beat count, or -1 without an end line
    task automatic load_expected(input string path, output int beats);
        for (int i = 0; i < MAX_BEATS; i++)
            expected[i] = 33'd0;
        $readmemh(path, expected);
        beats = -1;
        for (int i = 0; i < MAX_BEATS; i++)
            if (expected[i] == 33'h1_FFFF_FFFF) begin
                beats = i;
                break;
            end
        expected_count = beats;
    endtask

    task automatic arm(input mode_t frame_mode);
        mode        = frame_mode;
        count       = 0;
        done        = 0;
        mismatches  = 0;
        first_cycle = 0;
        last_cycle  = 0;
        block_first_cycle.delete();
        block_last_cycle.delete();
    endtask

    task automatic disarm();
        mode = IDLE;
    endtask

    // =========================================================================
    // Ready pattern
    // =========================================================================

    int  burst_left = 0;
    bit  burst_high = 1;

    initial out_ready = 1'b0;

    task automatic drive_ready();
        if (ready_bursts) begin
            if (burst_left == 0) begin
                burst_high = !burst_high;
                burst_left = burst_high ? int'($urandom_range(400, 20)) : int'($urandom_range(120, 1));
            end
            burst_left--;
            out_ready <= burst_high ? ($urandom_range(99) < ready_percent) : 1'b0;
        end else begin
            out_ready <= ($urandom_range(99) < ready_percent);
        end
    endtask

    // =========================================================================
    // Port checks and compare
    // =========================================================================

    longint    cycle         = 0;
    bit        prev_rst_n    = 0;
    bit        prev_valid    = 0;
    bit        prev_ready    = 0;
    bit        prev_transfer = 0;
    bit [32:0] prev_beat     = 0;

    function automatic string describe(input bit [32:0] value);
        return $sformatf("pixel %08h sof %0d eob %0d eof %0d",
                         value[29:0], value[32], value[31], value[30]);
    endfunction

    task automatic take_beat(input bit [32:0] beat);
        bit [32:0] want;

        if (mode == IDLE) begin
            error($sformatf("output beat with no frame running: %s", describe(beat)));
            return;
        end
        if (mode == ANY) begin
            count++;
            return;
        end
        if (count >= expected_count) begin
            error($sformatf("beat %0d beyond the %0d expected: %s", count, expected_count, describe(beat)));
            return;
        end

        want = expected[count];
        if (mode == COMPARE && beat != want
                || mode == MARKERS && beat[32:30] != want[32:30]) begin
            mismatches++;
            error($sformatf("beat %0d (block %0d, x %0d, y %0d): expected %s, got %s",
                            count, count / 256, count % 16, (count / 16) % 16,
                            describe(want), describe(beat)));
        end

        if (count == 0)
            first_cycle = cycle;
        if (count % 256 == 0)
            block_first_cycle.push_back(cycle);
        if (count % 256 == 255)
            block_last_cycle.push_back(cycle);
        last_cycle = cycle;
        count++;
        if (count == expected_count)
            done = 1;
    endtask

    always @(posedge clk) begin : edge_check
        bit [32:0] beat;
        bit        transfer;

        cycle++;
        beat     = {out_sof, out_eob, out_eof, out_pixel};
        transfer = out_valid && out_ready;

        if (checks_armed) begin
            if (!rst_n && !prev_rst_n && out_valid)
                error("out_valid high while rst_mem_n is low");
            if (rst_n && prev_rst_n) begin
                if (prev_valid && !prev_ready && !out_valid)
                    error($sformatf("beat withdrawn before it was accepted: %s", describe(prev_beat)));
                else if (prev_valid && !prev_ready && beat != prev_beat)
                    error($sformatf("beat changed while held: %s to %s", describe(prev_beat), describe(beat)));
                if (prev_transfer && out_valid)
                    error("out_valid high in the cycle after a transfer");
            end
        end

        if (transfer && rst_n)
            take_beat(beat);

        prev_rst_n    = rst_n;
        prev_valid    = out_valid;
        prev_ready    = out_ready;
        prev_transfer = transfer && rst_n;
        prev_beat     = beat;

        drive_ready();
    end

endmodule
