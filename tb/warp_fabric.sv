// =============================================================================
// warp_fabric.sv: memory fabric model and fill port checks
// =============================================================================

`timescale 1ns/1ps

module warp_fabric (
    input             clk,
    input             rst_n,
    input             fill_req_valid,
    output reg        fill_req_ready,
    input      [31:0] fill_req_addr,
    input      [7:0]  fill_req_len,
    input             fill_rsp_ready,
    output reg        fill_rsp_valid,
    output reg [63:0] fill_rsp_data,
    output reg        fill_rsp_last
);

    // =========================================================================
    // Settings
    // =========================================================================

    int  latency_min     = 64;
    int  latency_max     = 64;
    int  mesh_latency    = -1;     // box row latency when negative
    int  mesh_step       = 0;      // mesh latency falls by this a burst when positive
    int  stall_percent   = 0;
    int  gap_percent     = 0;
    int  box_gap         = 0;      // idle cycles after each box row
    bit  long_runs       = 0;
    bit  keep_queue      = 0;
    int  max_outstanding = 16;

    // =========================================================================
    // Memory and expected requests
    // =========================================================================

    reg [63:0] memory [0:1048575];

    bit [31:0] mesh_expect [$];
    bit [31:0] box_expect  [$];
    bit        compare_requests = 0;
    int        frame_tag        = 0;

    int        mesh_seen        = 0;
    int        box_seen         = 0;
    longint    box_done_cycle    [$];
    longint    mesh_accept_cycle [$];
    longint    box_accept_cycle  [$];

    // reset trigger inside a box burst
    int        trigger_box      = -1;
    int        trigger_beat     = 0;
    bit        trigger_hit      = 0;

    // fill faults
    int        bad_last_box     = -1;
    bit        early_last       = 0;
    int        stray_after      = -1;
    bit        stray_out        = 0;

    int        errors           = 0;
    int        reported         = 0;

    task automatic error(input string text);
        errors++;
        if (reported < 12) $display("ERROR %0.3f ns fabric: %s", $realtime, text);
        reported++;
    endtask

    task automatic clear_memory();
        for (int i = 0; i < 1048576; i++)
            memory[i] = 64'd0;
    endtask

    task automatic load_memory(input string path);
        clear_memory();
        $readmemh(path, memory);
    endtask

    // new frame record
    task automatic arm(input bit compare);
        compare_requests = compare;
        frame_tag++;
        mesh_seen        = 0;
        box_seen         = 0;
        box_done_cycle.delete();
        mesh_accept_cycle.delete();
        box_accept_cycle.delete();
        trigger_hit = 0;
    endtask

    task automatic disarm();
        compare_requests = 0;
        frame_tag++;
        mesh_seen        = 0;
        box_seen         = 0;
        trigger_box      = -1;
        bad_last_box     = -1;
        stray_after      = -1;
    endtask

    // =========================================================================
    // Request queue
    // =========================================================================

    typedef struct {
        bit [31:0] addr;
        bit [7:0]  len;
        longint    due;
        int        epoch;
        int        tag;
        int        box_index;
    } request_t;

    request_t queue [$];

    longint    cycle          = 0;
    int        epoch          = 0;
    int        beat           = 0;
    int        released       = 0;    // clk_mem edges since rst_n was last seen low
    int        quiet          = 0;    // edges with fill_rsp_valid low since release
    bit        quiet_done     = 0;
    bit        ready_reported = 0;
    int        gap_left       = 0;
    int        run_left       = 0;
    bit        run_high       = 1;
    int        mesh_count     = 0;

    bit        prev_rst_n     = 0;
    bit        prev_valid     = 0;
    bit        prev_ready     = 0;
    bit [31:0] prev_addr      = 0;
    bit [7:0]  prev_len       = 0;
    bit        checks_armed   = 0;

    initial begin
        fill_req_ready = 1'b0;
        fill_rsp_valid = 1'b0;
        fill_rsp_data  = 64'd0;
        fill_rsp_last  = 1'b0;
    end

    function automatic int outstanding();
        int count = 0;
        foreach (queue[i])
            if (queue[i].epoch == epoch)
                count++;
        return count;
    endfunction

    function automatic int pick_latency(input bit mesh);
        if (mesh && mesh_step > 0)
            return 64 - (mesh_count * mesh_step) % 64;
        if (mesh && mesh_latency >= 0)
            return mesh_latency;
        return $urandom_range(latency_max, latency_min);
    endfunction

    // =========================================================================
    // Clock edge
    // =========================================================================

    // One process per edge keeps the order of checks, acceptance and
    // responses fixed.
    always @(posedge clk) begin
        cycle++;
        check_port();
        accept_request();
        drive_ready();
        respond();
    end

    // =========================================================================
    // Port checks
    // =========================================================================

    task automatic check_port();
        if (!rst_n) begin
            if (prev_rst_n || released > 0)
                epoch++;
            released   = 0;
            ready_reported = 0;
            quiet      = 0;
            quiet_done = 0;
        end else begin
            released++;
        end

        // Checked from the second edge in reset, because an edge that meets
        // the falling reset in the same time step races the clear.
        if (checks_armed && !rst_n && !prev_rst_n) begin
            if (fill_req_valid)
                error("fill_req_valid high while rst_mem_n is low");
            if (fill_rsp_ready)
                error("fill_rsp_ready high while rst_mem_n is low");
        end

        // The units run from the seventh clk_mem edge after release, and the
        // ready register is seen one edge later.
        if (checks_armed && rst_n && released >= 8 && !fill_rsp_ready && !ready_reported) begin
            error("fill_rsp_ready low while the block is out of reset");
            ready_reported = 1;
        end

        // request held until accepted
        if (checks_armed && rst_n && prev_rst_n && prev_valid && !prev_ready) begin
            if (!fill_req_valid)
                error($sformatf("request 0x%08h withdrawn before it was accepted", prev_addr));
            else if (fill_req_addr != prev_addr || fill_req_len != prev_len)
                error($sformatf("request changed while held: 0x%08h/%0d to 0x%08h/%0d",
                                prev_addr, prev_len, fill_req_addr, fill_req_len));
        end

        // no request until fill_rsp_valid has been low for 64 edges
        if (checks_armed && rst_n && fill_req_valid && !quiet_done)
            error($sformatf("request valid after %0d quiet cycles since rst_mem_n release", quiet));

        if (rst_n) begin
            if (fill_rsp_valid)
                quiet = 0;
            else
                quiet++;
            if (quiet >= 64)
                quiet_done = 1;
        end

        prev_rst_n = rst_n;
        prev_valid = fill_req_valid;
        prev_ready = fill_req_ready;
        prev_addr  = fill_req_addr;
        prev_len   = fill_req_len;
    endtask

    // =========================================================================
    // Request acceptance
    // =========================================================================

    task automatic accept_request();
        request_t entry;
        bit       mesh;

        if (!(fill_req_valid && fill_req_ready && rst_n))
            return;

        mesh = (fill_req_len == 8'd7);

        if (fill_req_addr[2:0] != 3'd0)
            error($sformatf("request address 0x%08h not 8-byte aligned", fill_req_addr));
        if (fill_req_len != 8'd7 && fill_req_len != 8'd9)
            error($sformatf("request 0x%08h with length field %0d", fill_req_addr, fill_req_len));

        entry.addr      = fill_req_addr;
        entry.len       = fill_req_len;
        entry.due       = cycle + longint'(pick_latency(mesh));
        entry.epoch     = epoch;
        entry.tag       = frame_tag;
        entry.box_index = mesh ? -1 : box_seen;
        queue.push_back(entry);

        if (outstanding() > max_outstanding)
            error($sformatf("%0d requests outstanding", outstanding()));

        // one mesh burst outstanding at most
        if (mesh)
            foreach (queue[i])
                if (i < queue.size() - 1 && queue[i].epoch == epoch && queue[i].box_index < 0)
                    error($sformatf("mesh request 0x%08h while mesh burst 0x%08h is outstanding",
                                    fill_req_addr, queue[i].addr));

        // expected order per kind
        if (mesh) begin
            if (compare_requests) begin
                if (mesh_seen >= mesh_expect.size())
                    error($sformatf("extra mesh request 0x%08h", fill_req_addr));
                else if (mesh_expect[mesh_seen] != fill_req_addr)
                    error($sformatf("mesh request %0d: expected 0x%08h, got 0x%08h",
                                    mesh_seen, mesh_expect[mesh_seen], fill_req_addr));
            end
            mesh_accept_cycle.push_back(cycle);
            mesh_seen++;
            mesh_count++;
        end else begin
            if (compare_requests) begin
                if (box_seen >= box_expect.size())
                    error($sformatf("extra box request 0x%08h", fill_req_addr));
                else if (box_expect[box_seen] != fill_req_addr)
                    error($sformatf("box request %0d: expected 0x%08h, got 0x%08h",
                                    box_seen, box_expect[box_seen], fill_req_addr));
            end
            box_accept_cycle.push_back(cycle);
            box_seen++;
        end
    endtask

    // =========================================================================
    // Request ready pattern
    // =========================================================================

    task automatic drive_ready();
        if (long_runs) begin
            if (run_left == 0) begin
                run_high = !run_high;
                run_left = run_high ? int'($urandom_range(2000, 300)) : int'($urandom_range(200, 40));
            end
            run_left--;
            fill_req_ready <= run_high ? 1'b1 : ($urandom_range(99) >= 50);
        end else if (stall_percent > 0) begin
            fill_req_ready <= ($urandom_range(99) >= stall_percent);
        end else begin
            fill_req_ready <= 1'b1;
        end
    endtask

    // =========================================================================
    // Responses
    // =========================================================================

    function automatic bit last_flag();
        bit last = (beat == int'(queue[0].len));
        if (bad_last_box >= 0 && queue[0].box_index == bad_last_box && queue[0].tag == frame_tag) begin
            if (early_last && beat == 4)
                last = 1;
            if (!early_last && last)
                last = 0;
        end
        return last;
    endfunction

    task automatic respond();
        bit [19:0] index;

        if (!rst_n && !keep_queue) begin
            queue.delete();
            beat = 0;
            gap_left = 0;
            stray_out = 0;
            fill_rsp_valid <= 1'b0;
            fill_rsp_last  <= 1'b0;
            return;
        end

        // beat transferred at this edge
        if (fill_rsp_valid && fill_rsp_ready && stray_out) begin
            stray_out = 0;
        end else if (fill_rsp_valid && fill_rsp_ready && queue.size() > 0) begin
            if (trigger_box >= 0 && queue[0].box_index == trigger_box && queue[0].tag == frame_tag
                    && beat == trigger_beat)
                trigger_hit = 1;
            if (beat == int'(queue[0].len)) begin
                if (queue[0].box_index >= 0 && queue[0].tag == frame_tag
                        && queue[0].epoch == epoch)
                    box_done_cycle.push_back(cycle);
                if (queue[0].box_index >= 0)
                    gap_left = box_gap;
                void'(queue.pop_front());
                beat = 0;
            end else begin
                beat++;
            end
        end

        // next beat, unless the current one is still held
        if (fill_rsp_valid && !fill_rsp_ready)
            return;
        if (gap_left > 0) begin
            gap_left--;
            fill_rsp_valid <= 1'b0;
            fill_rsp_last  <= 1'b0;
        end else if (queue.size() == 0 && stray_after >= 0 && box_seen > stray_after) begin
            stray_after = -1;
            stray_out = 1;
            fill_rsp_valid <= 1'b1;
            fill_rsp_data  <= {$urandom(), $urandom()};
            fill_rsp_last  <= 1'b1;
        end else if (queue.size() > 0 && queue[0].due <= cycle + 1
                && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
            index = 20'(queue[0].addr[31:3] + 29'(beat));
            fill_rsp_valid <= 1'b1;
            fill_rsp_data  <= memory[index];
            fill_rsp_last  <= last_flag();
        end else begin
            fill_rsp_valid <= 1'b0;
            fill_rsp_last  <= 1'b0;
        end
    endtask

endmodule
