// =============================================================================
// warp_tb.sv: Ankogel-WARP self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module warp_tb;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    real period_ns      = 7.326;
    real cfg_period_ns  = 25.0;
    real scan_period_ns = 40.0;

    reg clk_mem   = 1'b0;
    reg clk_cfg   = 1'b0;
    reg clk_scan  = 1'b0;
    reg rst_mem_n = 1'b1;
    reg rst_cfg_n = 1'b1;
    reg scan_mode = 1'b0;

    // clk_mem and clk_cfg park low while clocks_stopped is set
    bit clocks_stopped = 0;
    bit scan_clock_on  = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_mem = clocks_stopped ? 1'b0 : ~clk_mem;
    end

    // The 3.1 ns offset and the 25 ns period keep clk_cfg drifting against
    // clk_mem, so crossings are seen at many phases.
    initial begin
        #3.1;
        forever #(cfg_period_ns / 2.0) clk_cfg = clocks_stopped ? 1'b0 : ~clk_cfg;
    end

    initial begin
        wait (scan_clock_on);
        forever #(scan_period_ns / 2.0) clk_scan = ~clk_scan;
    end

    // =========================================================================
    // Design
    // =========================================================================

    reg         cfg_req   = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [7:0]  cfg_addr  = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;

    wire        fill_req_valid;
    wire        fill_req_ready;
    wire [31:0] fill_req_addr;
    wire [7:0]  fill_req_len;
    wire        fill_rsp_valid;
    wire        fill_rsp_ready;
    wire [63:0] fill_rsp_data;
    wire        fill_rsp_last;

    wire        out_valid;
    wire        out_ready;
    wire [29:0] out_pixel;
    wire        out_sof;
    wire        out_eob;
    wire        out_eof;
    wire [7:0]  scan_out;

    warp dut (
        .clk_mem        (clk_mem),
        .clk_cfg        (clk_cfg),
        .clk_scan       (clk_scan),
        .rst_mem_n      (rst_mem_n),
        .rst_cfg_n      (rst_cfg_n),
        .scan_mode      (scan_mode),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_req_len   (fill_req_len),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_pixel      (out_pixel),
        .out_sof        (out_sof),
        .out_eob        (out_eob),
        .out_eof        (out_eof)
    );

    warp_fabric fabric (
        .clk            (clk_mem),
        .rst_n          (rst_mem_n),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_req_len   (fill_req_len),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last)
    );

    warp_sink sink (
        .clk       (clk_mem),
        .rst_n     (rst_mem_n),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_pixel (out_pixel),
        .out_sof   (out_sof),
        .out_eob   (out_eob),
        .out_eof   (out_eof)
    );

    // =========================================================================
    // Errors and verdict
    // =========================================================================

    int errors   = 0;
    int reported = 0;

    task automatic error(input string text);
        errors++;
        if (reported < 20) $display("ERROR %0.3f ns: %s", $realtime, text);
        reported++;
    endtask

    function automatic int total_errors();
        return errors + fabric.errors + sink.errors;
    endfunction

    task automatic finish_run();
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors (bench %0d, fabric %0d, sink %0d)",
                     total_errors(), errors, fabric.errors, sink.errors);
        end
        $finish;
    endtask

    // Stop early once a run has clearly failed, to keep the runs short.
    always @(posedge clk_mem)
        if (total_errors() >= 40) begin
            $display("BENCH FAIL: stopped after %0d errors", total_errors());
            $finish;
        end

    // =========================================================================
    // Register master
    // =========================================================================

    localparam bit [7:0] ID          = 8'h00;
    localparam bit [7:0] CTRL        = 8'h01;
    localparam bit [7:0] STATUS      = 8'h02;
    localparam bit [7:0] FRAME       = 8'h03;
    localparam bit [7:0] MESH_BASE   = 8'h04;
    localparam bit [7:0] MESH_STRIDE = 8'h05;
    localparam bit [31:0] ID_VALUE   = 32'h5741_5250;

    int  ack_latency   = 0;       // clk_cfg cycles from cfg_req sampled to cfg_ack
    bit  cfg_aborted   = 0;
    real master_free_time = -1.0;   // back-to-back accesses start at once
    real ack_rise_time    = -1.0;

    always @(posedge cfg_ack)
        ack_rise_time = $realtime;

    // Drives and samples at the falling clk_cfg edge. Verilator lets a task
    // resumed at a rising edge race the design's registers on that edge.
    task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, input bit strict = 0,
                              input bit abortable = 0);
        int edges;

        rdata = 32'd0;
        cfg_aborted = 0;
        if ($realtime != master_free_time)
            @(negedge clk_cfg);
        cfg_write = write;
        cfg_addr  = addr;
        cfg_wdata = wdata;
        cfg_req   = 1'b1;

        // acknowledge
        edges = 0;
        forever begin
            @(negedge clk_cfg);
            edges++;
            if (abortable && !rst_cfg_n) begin
                cfg_aborted = 1;
                cfg_req = 1'b0;
                wait (rst_cfg_n);
                return;
            end
            if (cfg_ack)
                break;
            if (edges > 4000) begin
                error($sformatf("no cfg_ack for %s of 0x%02h", write ? "write" : "read", addr));
                cfg_req = 1'b0;
                return;
            end
        end

        rdata = cfg_rdata;
        ack_latency = edges - 1;
        if (strict && ack_latency != 2)
            error($sformatf("cfg_ack rose %0d clk_cfg cycles after cfg_req was sampled, not 2 (%s of 0x%02h)",
                            ack_latency, write ? "write" : "read", addr));

        // release
        cfg_req = 1'b0;
        edges = 0;
        forever begin
            @(negedge clk_cfg);
            edges++;
            if (abortable && !rst_cfg_n) begin
                cfg_aborted = 1;
                wait (rst_cfg_n);
                return;
            end
            if (!cfg_ack) begin
                master_free_time = $realtime;
                break;
            end
            if (edges >= 2) begin
                error($sformatf("cfg_ack still high %0d clk_cfg edges after cfg_req fell", edges));
                if (edges > 100)
                    return;
            end
        end
    endtask

    task automatic cfg_write_reg(input bit [7:0] addr, input bit [31:0] data, input bit strict = 0);
        bit [31:0] unused;
        cfg_access(1'b1, addr, data, unused, strict);
    endtask

    task automatic cfg_read_reg(input bit [7:0] addr, output bit [31:0] data, input bit strict = 1);
        cfg_access(1'b0, addr, 32'd0, data, strict);
    endtask

    // =========================================================================
    // Register port checks
    // =========================================================================

    bit cfg_checks_armed = 0;
    bit prev_cfg_rst_n   = 0;
    bit prev_cfg_req     = 0;
    bit prev_cfg_ack     = 0;
    int cfg_released     = 0;      // clk_cfg edges since rst_cfg_n was seen low
    int mem_released_cfg = 0;      // clk_cfg edges since rst_mem_n was seen low

    always @(posedge clk_cfg) begin
        bit start_write;

        cfg_released     = rst_cfg_n ? cfg_released + 1 : 0;
        mem_released_cfg = rst_mem_n ? mem_released_cfg + 1 : 0;
        start_write      = cfg_req && cfg_write && cfg_addr == CTRL && cfg_wdata[0];

        if (cfg_checks_armed) begin
            if (!rst_cfg_n && !prev_cfg_rst_n && cfg_ack)
                error("cfg_ack high while rst_cfg_n is low");
            if (!cfg_ack && cfg_rdata != 32'd0)
                error($sformatf("cfg_rdata 0x%08h while cfg_ack is low", cfg_rdata));
            if (rst_cfg_n && prev_cfg_rst_n) begin
                if (cfg_ack && !prev_cfg_ack && !prev_cfg_req)
                    error("cfg_ack rose without a request");
                if (!cfg_ack && prev_cfg_ack && prev_cfg_req)
                    error("cfg_ack fell while cfg_req was high");
            end
            if (cfg_ack && !prev_cfg_ack && cfg_released <= 4)
                error($sformatf("cfg_ack rose %0d clk_cfg edges after rst_cfg_n release", cfg_released));
            if (start_write && cfg_ack && !prev_cfg_ack && (!rst_mem_n || mem_released_cfg <= 4))
                error($sformatf("START acknowledged %0d clk_cfg edges after rst_mem_n release",
                                mem_released_cfg));
        end

        prev_cfg_rst_n = rst_cfg_n;
        prev_cfg_req   = cfg_req;
        prev_cfg_ack   = cfg_ack;
    end

    // =========================================================================
    // Reset pulses
    // =========================================================================

    localparam real RESET_NS = 50.0;

    longint mem_cycles_since_release = 0;
    bit     mem_exit_armed           = 0;

    always @(posedge clk_mem)
        mem_cycles_since_release <= rst_mem_n ? mem_cycles_since_release + 1 : 0;

    real cfg_rise_time = 0.0;

    always @(posedge clk_cfg)
        cfg_rise_time = $realtime;

    // A reset that rises within a setup time of an edge exits one edge late,
    // so every release is placed 0.4 of a period after a clk_mem edge and at
    // least 3 ns from a rising clk_cfg edge.
    task automatic wait_release_point();
        real since_cfg;
        forever begin
            @(posedge clk_mem);
            #(0.4 * period_ns);
            since_cfg = $realtime - cfg_rise_time;
            if (since_cfg > 3.0 && since_cfg < cfg_period_ns - 3.0)
                break;
        end
    endtask

    task automatic release_resets(input bit mem, input bit cfg);
        wait_release_point();
        if (mem) rst_mem_n = 1'b1;
        if (cfg) rst_cfg_n = 1'b1;
        if (mem) mem_exit_armed = 1;
    endtask

    task automatic pulse_mem_reset();
        rst_mem_n = 1'b0;
        #(RESET_NS);
        release_resets(1'b1, 1'b0);
    endtask

    task automatic pulse_cfg_reset();
        rst_cfg_n = 1'b0;
        #(RESET_NS);
        release_resets(1'b0, 1'b1);
    endtask

    task automatic pulse_both_resets();
        rst_mem_n = 1'b0;
        rst_cfg_n = 1'b0;
        #(RESET_NS);
        release_resets(1'b1, 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // rst_mem_n exit
    // -------------------------------------------------------------------------

    // The video units leave reset on the third clk_mem edge after the
    // release, so the registered fill_rsp_ready rises on the fourth. The
    // fill_rsp_valid pin register takes its first sample on that edge, and
    // 64 quiet samples end no earlier than edge 67.
    localparam int EXIT_READY_EDGE   = 4;
    localparam int EXIT_REQUEST_EDGE = EXIT_READY_EDGE + 64;

    bit mem_exit_ready = 0;

    // port trace from the release, for frames started before the drain ends
    longint exit_first_request = -1;
    longint exit_first_box     = -1;
    longint exit_first_beat    = -1;
    longint exit_signature     = 0;
    int     exit_events        = 0;

    always @(negedge rst_mem_n) begin
        mem_exit_armed     = 0;
        mem_exit_ready     = 0;
        exit_first_request = -1;
        exit_first_box     = -1;
        exit_first_beat    = -1;
        exit_signature     = 0;
        exit_events        = 0;
    end

    // sampled at the falling edge, after the rising edge's updates
    always @(negedge clk_mem) begin
        longint edge_number = mem_cycles_since_release;

        if (mem_exit_armed && rst_mem_n) begin
            if (fill_rsp_ready && !mem_exit_ready && edge_number != EXIT_READY_EDGE)
                error($sformatf("fill_rsp_ready rose on clk_mem edge %0d after rst_mem_n, not %0d",
                                edge_number, EXIT_READY_EDGE));
            if (!fill_rsp_ready && edge_number >= EXIT_READY_EDGE && !mem_exit_ready) begin
                error($sformatf("fill_rsp_ready still low on clk_mem edge %0d after rst_mem_n",
                                edge_number));
                mem_exit_ready = 1;
            end
            if (fill_rsp_ready)
                mem_exit_ready = 1;
            if (out_valid && edge_number <= EXIT_READY_EDGE)
                error($sformatf("out_valid on clk_mem edge %0d after rst_mem_n", edge_number));
            if (fill_req_valid && edge_number < EXIT_REQUEST_EDGE)
                error($sformatf("request on clk_mem edge %0d after rst_mem_n, before edge %0d",
                                edge_number, EXIT_REQUEST_EDGE));

            if (fill_req_valid && exit_first_request < 0)
                exit_first_request = edge_number;
            if (fill_req_valid && fill_req_len == 8'd9 && exit_first_box < 0)
                exit_first_box = edge_number;
            if (out_valid && exit_first_beat < 0)
                exit_first_beat = edge_number;
            if ((fill_req_valid && fill_req_ready) || (out_valid && out_ready)) begin
                exit_events++;
                exit_signature += edge_number * exit_events;
            end
        end
    end

    task automatic wait_mem_cycles(input int cycles);
        repeat (cycles) @(posedge clk_mem);
    endtask

    task automatic wait_cfg_edges(input int edges);
        repeat (edges) @(posedge clk_cfg);
    endtask

    // =========================================================================
    // Cases
    // =========================================================================

    string     case_dir = "tests/cases";
    string     case_name;
    bit [39:0] register_list [$];
    bit [31:0] expected_status = 0;
    int        expected_beats  = 0;
    bit [31:0] case_registers [256];

    function automatic bit file_exists(input string path);
        int fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic read_register_list(input string path);
        int        fd;
        string     line;
        bit [39:0] value;
        bit        ended = 0;

        register_list.delete();
        foreach (case_registers[i])
            case_registers[i] = 32'd0;
        fd = $fopen(path, "r");
        while (!$feof(fd) && !ended) begin
            line = "";
            void'($fgets(line, fd));
            if ($sscanf(line, "%h", value) != 1)
                continue;
            if (value == 40'hFF_FFFF_FFFF)
                ended = 1;
            else begin
                register_list.push_back(value);
                case_registers[value[39:32]] = value[31:0];
            end
        end
        $fclose(fd);
        if (!ended)
            error($sformatf("%s has no end line", path));
    endtask

    task automatic read_status(input string path);
        int    fd;
        string line;

        fd = $fopen(path, "r");
        line = "";
        void'($fgets(line, fd));
        if ($sscanf(line, "%h", expected_status) != 1)
            error($sformatf("%s holds no status value", path));
        $fclose(fd);
    endtask

    task automatic read_requests(input string path);
        int        fd;
        string     line;
        string     kind;
        bit [31:0] addr;
        int        len;

        fabric.mesh_expect.delete();
        fabric.box_expect.delete();
        fd = $fopen(path, "r");
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            if ($sscanf(line, "%s %h %h", kind, addr, len) != 3)
                continue;
            if (kind == "mesh" && len == 7)
                fabric.mesh_expect.push_back(addr);
            else if (kind == "box" && len == 9)
                fabric.box_expect.push_back(addr);
            else
                error($sformatf("%s: unreadable line '%s'", path, line));
        end
        $fclose(fd);
    endtask

    task automatic load_case(input string name);
        string folder = {case_dir, "/", name};
        string files [5] = '{"regs.hex", "mem.hex", "expect.hex", "status.hex", "requests.txt"};

        case_name = name;
        foreach (files[i])
            if (!file_exists({folder, "/", files[i]})) begin
                error($sformatf("case file %s/%s missing", folder, files[i]));
                finish_run();
            end

        read_register_list({folder, "/regs.hex"});
        read_status({folder, "/status.hex"});
        read_requests({folder, "/requests.txt"});
        fabric.load_memory({folder, "/mem.hex"});
        sink.load_expected({folder, "/expect.hex"}, expected_beats);
        if (expected_beats <= 0) begin
            error($sformatf("%s/expect.hex has no beats or no end line", folder));
            finish_run();
        end
        $display("NOTE case %s: %0d registers, %0d beats, %0d mesh and %0d box requests, status %08h",
                 name, register_list.size(), expected_beats, fabric.mesh_expect.size(),
                 fabric.box_expect.size(), expected_status);
    endtask

    task automatic configure();
        foreach (register_list[i])
            cfg_write_reg(register_list[i][39:32], register_list[i][31:0]);
    endtask

    // =========================================================================
    // Frames
    // =========================================================================

    int frame_timeout_cycles = 400000;

    task automatic arm_frame(input bit compare = 1);
        fabric.arm(compare);
        sink.arm(compare ? sink.COMPARE : sink.MARKERS);
    endtask

    task automatic disarm_frame();
        fabric.disarm();
        sink.disarm();
    endtask

    task automatic start_frame();
        cfg_write_reg(CTRL, 32'd1);
    endtask

    // BUSY falls with the end-of-frame beat and reaches STATUS within three
    // clk_cfg cycles, so the third read after that beat must see it low.
    task automatic wait_idle(output bit [31:0] status);
        int reads = 0;
        do begin
            cfg_read_reg(STATUS, status);
            reads++;
        end while (status[0] && reads < 3);
        if (status[0])
            error($sformatf("STATUS.BUSY still 1 %0d reads after the end-of-frame beat", reads));
    endtask

    task automatic wait_frame_end(input string label);
        int cycles = 0;
        while (!sink.done && cycles < frame_timeout_cycles) begin
            @(posedge clk_mem);
            cycles++;
        end
        if (!sink.done)
            error($sformatf("%s: frame stopped after %0d of %0d beats", label, sink.count, expected_beats));
    endtask

    // Waits for the end of an armed frame and checks its STATUS and requests.
    task automatic finish_frame(input string label, input bit check_status = 1);
        bit [31:0] status;

        wait_frame_end(label);
        wait_idle(status);
        last_status = status;
        if (check_status && status != expected_status)
            error($sformatf("%s: STATUS expected %08h, got %08h", label, expected_status, status));
        if (fabric.compare_requests && (fabric.mesh_seen != fabric.mesh_expect.size()
                                        || fabric.box_seen != fabric.box_expect.size()))
            error($sformatf("%s: %0d mesh and %0d box requests, expected %0d and %0d", label,
                            fabric.mesh_seen, fabric.box_seen,
                            fabric.mesh_expect.size(), fabric.box_expect.size()));
        if (sink.mismatches == 0 && sink.done)
            $display("NOTE %0.3f us %s: %0d beats equal, STATUS %08h", $realtime / 1000.0, label, sink.count, status);
        disarm_frame();
    endtask

    task automatic run_frame(input string label);
        arm_frame();
        start_frame();
        finish_frame(label);
    endtask

    function automatic real cycles_per_pixel();
        return ((sink.last_cycle - sink.first_cycle) / 2.0 + 1.0) / real'(sink.count);
    endfunction

    // =========================================================================
    // Settings
    // =========================================================================

    task automatic plain_settings();
        fabric.latency_min   = 64;
        fabric.latency_max   = 64;
        fabric.mesh_latency  = -1;
        fabric.mesh_step     = 0;
        fabric.stall_percent = 0;
        fabric.gap_percent   = 0;
        fabric.long_runs     = 0;
        fabric.keep_queue    = 0;
        sink.ready_percent   = 100;
        sink.ready_bursts    = 0;
    endtask

    // =========================================================================
    // Tests
    // =========================================================================

    string     case_arg    = "";
    bit [31:0] last_status = 0;

    function automatic string case_or(input string name);
        return case_arg != "" ? case_arg : name;
    endfunction

    function automatic bit [31:0] register_mask(input bit [7:0] addr);
        if (addr == FRAME)       return 32'h003F_007F;
        if (addr == MESH_BASE)   return 32'hFFFF_FFC0;
        if (addr == MESH_STRIDE) return 32'h0000_FFC0;
        if (addr >= 8'h08 && addr < 8'h18)
            case (addr[1:0])
                2'd0:    return 32'hFFFF_FFF8;
                2'd1:    return 32'h0000_FFF8;
                2'd2:    return 32'h0FFF_0FFE;
                default: return 32'h0;
            endcase
        if (addr >= 8'h20 && addr < 8'h60 && addr[3:0] < 4'd9)
            return 32'hFFFF_FFFF;
        return 32'h0;
    endfunction

    // read value after a write, no frame pending
    function automatic bit [31:0] read_value(input bit [7:0] addr, input bit [31:0] data);
        if (addr == ID)     return ID_VALUE;
        if (addr == CTRL)   return 32'h0;
        if (addr == STATUS) return 32'h0;
        return data & register_mask(addr);
    endfunction

    task automatic wait_beats(input int beats, input string label);
        int cycles = 0;
        while (sink.count < beats && cycles < frame_timeout_cycles) begin
            @(posedge clk_mem);
            cycles++;
        end
        if (sink.count < beats)
            error($sformatf("%s: only %0d of %0d beats arrived", label, sink.count, beats));
    endtask

    task automatic wait_busy(output bit [31:0] status);
        int reads = 0;
        do begin
            cfg_read_reg(STATUS, status);
            reads++;
        end while (!status[0] && reads < 100);
        if (!status[0])
            error("STATUS.BUSY not seen after START");
    endtask

    task automatic report_throughput(input string figure, input bit limited);
        real ratio = cycles_per_pixel();
        $display("FIGURE %s %0.4f", figure, ratio);
        if (limited && ratio > 1.0)
            error($sformatf("%s is %0.4f, above 1.0", figure, ratio));
    endtask

    // -------------------------------------------------------------------------
    // workload
    // -------------------------------------------------------------------------

    task automatic test_workload();
        load_case(case_or("workload"));
        configure();
        run_frame("workload");
        report_throughput("pix_cycles_per_pixel", 1);
    endtask

    // -------------------------------------------------------------------------
    // regs
    // -------------------------------------------------------------------------

    task automatic test_regs();
        bit [31:0] pattern [256];
        bit [31:0] value;
        bit [31:0] status;
        bit [31:0] frame_value;
        int        reads;

        load_case(case_or("small"));

        cfg_read_reg(ID, value);
        if (value != ID_VALUE)
            error($sformatf("ID reads %08h", value));

        // every address with a pattern and its complement
        for (int pass = 0; pass < 2; pass++) begin
            for (int a = 0; a < 256; a++) begin
                pattern[a] = pass == 0 ? $urandom() : ~pattern[a];
                if (a == int'(CTRL))
                    pattern[a][0] = 1'b0;
                cfg_write_reg(8'(a), pattern[a], 1'b1);
            end
            for (int a = 0; a < 256; a++) begin
                cfg_read_reg(8'(a), value);
                if (value != read_value(8'(a), pattern[a]))
                    error($sformatf("register 0x%02h: wrote %08h, read %08h, expected %08h",
                                    a, pattern[a], value, read_value(8'(a), pattern[a])));
            end
        end

        // START while busy starts nothing
        configure();
        arm_frame();
        start_frame();
        wait_busy(status);
        reads = 0;
        do begin
            cfg_read_reg(CTRL, value);
            reads++;
        end while (value[0] && reads < 100);
        if (value[0])
            error("CTRL.START still 1 during the frame");
        cfg_write_reg(CTRL, 32'd1);
        finish_frame("regs start while busy");
        wait_mem_cycles(3000);
        cfg_read_reg(STATUS, status);
        if (status[0])
            error("a START written while busy started a frame");

        // writes during a frame wait for the next one
        arm_frame();
        start_frame();
        wait_busy(status);
        cfg_write_reg(FRAME, 32'h0001_0001);
        cfg_write_reg(MESH_BASE, ~case_registers[MESH_BASE]);
        for (int k = 0; k < 9; k++)
            cfg_write_reg(8'(8'h20 + k), $urandom());
        configure();
        finish_frame("regs writes during a frame");

        // CTRL.START pending right behind the START write
        arm_frame();
        start_frame();
        cfg_read_reg(CTRL, value);
        $display("NOTE CTRL reads %08h right behind START", value);
        finish_frame("regs pending read");

        // Writes right behind START are held until the copy is taken, so
        // this frame must still be the case's own.
        frame_value = case_registers[FRAME] ^ 32'h0001_0001;
        arm_frame();
        start_frame();
        cfg_write_reg(FRAME, frame_value);
        $display("NOTE write behind START acknowledged %0d clk_cfg cycles after it was sampled", ack_latency);
        cfg_write_reg(MESH_BASE, ~case_registers[MESH_BASE]);
        cfg_write_reg(8'h22, ~case_registers[8'h22]);
        finish_frame("regs writes behind start");
        cfg_read_reg(FRAME, value);
        if (value != (frame_value & register_mask(FRAME)))
            error($sformatf("FRAME reads %08h after the held write of %08h", value, frame_value));
        configure();

        // Z below zero everywhere sets VERTEX_ERR
        for (int c = 0; c < 4; c++) begin
            cfg_write_reg(8'(8'h26 + 16 * c), 32'd0);
            cfg_write_reg(8'(8'h27 + 16 * c), 32'd0);
            cfg_write_reg(8'(8'h28 + 16 * c), 32'hFFFF_FFFF);
        end
        arm_frame(0);
        start_frame();
        finish_frame("regs vertex error", 0);
        if (!last_status[3])
            error($sformatf("STATUS %08h without VERTEX_ERR after a frame with Z < 0", last_status));
        wait_mem_cycles(2000);
        cfg_read_reg(STATUS, status);
        if (status != last_status)
            error($sformatf("STATUS %08h some time after the frame, %08h at its end", status, last_status));

        // flags cleared by the next START
        configure();
        arm_frame();
        start_frame();
        wait_busy(status);
        if ((status[4:1] & ~expected_status[4:1]) != 4'd0)
            error($sformatf("STATUS %08h during the frame after START, flags not cleared", status));
        finish_frame("regs flags cleared");
    endtask

    // -------------------------------------------------------------------------
    // reset_mem
    // -------------------------------------------------------------------------

    longint reference_signature = 0;
    longint reference_first [3];

    // Every video unit restarts on the same clk_pix and clk_mesh phase, and
    // the frame waits for the 64 quiet cycles, so a frame started before
    // those end must repeat the first one's port trace cycle for cycle.
    task automatic check_exit_trace(input string label, input bit reference);
        longint first [3] = '{exit_first_request, exit_first_box, exit_first_beat};

        if (reference) begin
            reference_signature = exit_signature;
            reference_first     = first;
        end else if (exit_signature != reference_signature || first != reference_first) begin
            error($sformatf("%s: port trace after rst_mem_n differs (first request, box, beat on edges %0d, %0d, %0d, expected %0d, %0d, %0d)",
                            label, first[0], first[1], first[2],
                            reference_first[0], reference_first[1], reference_first[2]));
        end
    endtask

    task automatic test_reset_mem();
        bit [31:0] value;
        bit [31:0] status;
        int        started = 0;

        load_case(case_or("small"));
        configure();

        // mid-frame, stepping the assertion by one clk_mem period each time
        for (int phase = 0; phase < 4; phase++) begin
            arm_frame();
            start_frame();
            wait_beats(expected_beats / 2, "reset_mem");
            do
                @(posedge clk_mem);
            while (mem_cycles_since_release % 4 != longint'(phase));
            #2.0;
            disarm_frame();
            pulse_mem_reset();

            if (phase % 2 == 0) begin
                cfg_read_reg(FRAME, value);
                if (value != read_value(FRAME, case_registers[FRAME]))
                    error($sformatf("FRAME reads %08h after rst_mem_n", value));
            end
            arm_frame();
            start_frame();
            finish_frame($sformatf("reset_mem phase %0d", phase));
            check_exit_trace($sformatf("reset_mem phase %0d", phase), phase == 0);
        end

        // START written while rst_mem_n is low is held until the exit and
        // acknowledged on the third clk_cfg edge after it
        arm_frame();
        fork
            begin
                int edges = 0;

                rst_mem_n = 1'b0;
                #(6.0 * RESET_NS);
                if (cfg_ack)
                    error("START acknowledged while rst_mem_n was low");
                release_resets(1'b1, 1'b0);
                do begin
                    @(posedge clk_cfg);
                    edges++;
                    @(negedge clk_cfg);
                end while (!cfg_ack && edges < 20);
                if (edges != 3)
                    error($sformatf("START held through rst_mem_n acknowledged on clk_cfg edge %0d, not 3",
                                    edges));
            end
            begin
                #(2.0 * RESET_NS);
                start_frame();
            end
        join
        finish_frame("reset_mem START held in reset");
        check_exit_trace("reset_mem START held in reset", 0);

        // A START that has been acknowledged is either pending or running when
        // rst_mem_n falls, and the reset must leave no frame in either case.
        for (int offset = 0; offset <= 150; offset++) begin
            real start_time;
            bit  acknowledged;

            // A fresh falling edge first, so that the master does not start
            // back to back and both threads count from the same edge.
            arm_frame();
            @(negedge clk_cfg);
            fork
                start_frame();
                begin
                    @(negedge clk_cfg);
                    start_time = $realtime;
                    #(real'(offset));
                    acknowledged = ack_rise_time >= start_time;
                    disarm_frame();
                    pulse_mem_reset();
                    arm_frame();
                end
            join
            wait_mem_cycles(400);
            cfg_read_reg(STATUS, status);
            cfg_read_reg(CTRL, value);
            if (value != 32'd0)
                error($sformatf("CTRL %08h after rst_mem_n %0d ns into a START", value, offset));
            if (status[0] && acknowledged)
                error($sformatf("a frame runs after rst_mem_n cut an acknowledged START at %0d ns", offset));
            if (status[0]) begin
                started++;
                finish_frame($sformatf("reset_mem START cut at %0d ns", offset));
            end else begin
                if (status != 32'd0)
                    error($sformatf("STATUS %08h after rst_mem_n at %0d ns into a START", status, offset));
                if (sink.count != 0 || fabric.mesh_seen + fabric.box_seen != 0)
                    error($sformatf("activity with STATUS.BUSY 0 after rst_mem_n at %0d ns", offset));
                disarm_frame();
            end
        end
        $display("NOTE reset_mem sweep: %0d of 151 cut STARTs ran a frame", started);
        run_frame("reset_mem after the sweep");
    endtask

    // -------------------------------------------------------------------------
    // reset_cfg
    // -------------------------------------------------------------------------

    int sweep_ns = 200;

    task automatic test_reset_cfg();
        bit [31:0] value;
        bit [31:0] status;
        int        started = 0;

        void'($value$plusargs("sweep_ns=%d", sweep_ns));
        load_case(case_or("small"));
        configure();

        // mid-frame reset, frame goes on
        arm_frame();
        start_frame();
        wait_beats(expected_beats / 2, "reset_cfg");
        #(real'($urandom_range(24)));
        pulse_cfg_reset();
        cfg_read_reg(FRAME, value, 1'b0);
        if (value != read_value(FRAME, case_registers[FRAME]))
            error($sformatf("FRAME reads %08h after rst_cfg_n", value));
        finish_frame("reset_cfg mid-frame");

        // read held through rst_cfg_n, served at the exit time
        begin
            int edges_after = 0;

            fork
                cfg_access(1'b0, ID, 32'd0, value, 1'b0, 1'b0);
                begin
                    @(posedge clk_cfg);
                    #1;
                    pulse_cfg_reset();
                    while (!cfg_ack) begin
                        @(posedge clk_cfg);
                        edges_after++;
                        #1;
                    end
                end
            join
            if (value != ID_VALUE)
                error($sformatf("ID reads %08h after a read held through rst_cfg_n", value));
            if (edges_after != 5)
                error($sformatf("cfg_ack rose on clk_cfg edge %0d after rst_cfg_n, not 5", edges_after));
        end

        // A read raised during rst_cfg_n is sampled on the third clk_cfg
        // edge after the release and acknowledged two edges later.
        begin
            int edges = 0;

            @(negedge clk_cfg);
            rst_cfg_n = 1'b0;
            @(negedge clk_cfg);
            cfg_write = 1'b0;
            cfg_addr  = ID;
            cfg_req   = 1'b1;
            #(RESET_NS);
            release_resets(1'b0, 1'b1);
            do begin
                @(posedge clk_cfg);
                edges++;
                @(negedge clk_cfg);
            end while (!cfg_ack && edges < 20);
            if (edges != 5)
                error($sformatf("read raised in rst_cfg_n acknowledged on clk_cfg edge %0d, not 5", edges));
            if (cfg_ack && cfg_rdata != ID_VALUE)
                error($sformatf("ID reads %08h after a read raised in rst_cfg_n", cfg_rdata));
            cfg_req = 1'b0;
            repeat (2) @(negedge clk_cfg);
            if (cfg_ack)
                error("cfg_ack still high two clk_cfg edges after the read raised in rst_cfg_n");
        end

        // rst_cfg_n at each ns across a START handshake
        for (int offset = 0; offset <= sweep_ns; offset++) begin
            arm_frame();
            @(negedge clk_cfg);
            fork
                cfg_access(1'b1, CTRL, 32'd1, value, 1'b0, 1'b1);
                begin
                    @(negedge clk_cfg);
                    #(real'(offset));
                    pulse_cfg_reset();
                end
            join
            repeat (20) @(posedge clk_cfg);
            cfg_read_reg(STATUS, status);
            cfg_read_reg(CTRL, value);
            if (value != 32'd0)
                error($sformatf("CTRL %08h after rst_cfg_n %0d ns into a START", value, offset));
            if (status[0]) begin
                started++;
                finish_frame($sformatf("reset_cfg START cut at %0d ns", offset));
            end else begin
                if (sink.count != 0 || fabric.mesh_seen + fabric.box_seen != 0)
                    error($sformatf("activity with STATUS.BUSY 0 after rst_cfg_n at %0d ns", offset));
                disarm_frame();
            end
        end
        $display("NOTE reset_cfg sweep: %0d of %0d cut STARTs ran a frame", started, sweep_ns + 1);
    endtask

    // -------------------------------------------------------------------------
    // reset_both
    // -------------------------------------------------------------------------

    task automatic test_reset_both();
        bit [31:0] value;
        bit        reset_done;

        load_case(case_or("small"));
        for (int round = 0; round < 6; round++) begin
            // random traffic
            fabric.stall_percent = 20;
            fabric.latency_min   = 1;
            sink.ready_percent   = 70;
            configure();
            fabric.arm(0);
            sink.arm(sink.ANY);
            start_frame();
            reset_done = 0;
            fork
                begin : traffic
                    bit [31:0] data;
                    bit [7:0]  addr;
                    while (!reset_done) begin
                        #(real'($urandom_range(1500)));
                        if (reset_done)
                            break;
                        addr = 8'($urandom_range(8'h5F));
                        if ($urandom_range(1) == 1)
                            cfg_access(1'b0, addr, 32'd0, data, 1'b0, 1'b1);
                        else
                            cfg_access(1'b1, addr, $urandom(), data, 1'b0, 1'b1);
                    end
                end
                begin
                    #(real'($urandom_range(20000, 300)));
                    disarm_frame();
                    pulse_both_resets();
                    reset_done = 1;
                    cfg_read_reg(ID, value, 1'b0);
                    if (value != ID_VALUE)
                        error($sformatf("ID reads %08h after both resets", value));
                end
            join

            // a whole frame afterwards
            plain_settings();
            configure();
            run_frame($sformatf("reset_both round %0d", round));
        end
    endtask

    // -------------------------------------------------------------------------
    // backpressure, stalls, random
    // -------------------------------------------------------------------------

    task automatic test_backpressure();
        load_case(case_or("workload"));
        configure();
        sink.ready_percent = 40;
        run_frame("backpressure random");
        sink.ready_percent = 85;
        sink.ready_bursts  = 1;
        run_frame("backpressure bursts");
    endtask

    task automatic test_stalls();
        load_case(case_or("random"));
        configure();
        fabric.latency_min   = 1;
        fabric.stall_percent = 30;
        fabric.gap_percent   = 25;
        run_frame("stalls random");
        fabric.stall_percent = 0;
        fabric.gap_percent   = 0;
        fabric.long_runs     = 1;
        run_frame("stalls long ready runs");
    endtask

    task automatic test_random();
        load_case(case_or("random"));
        configure();
        fabric.latency_min = 1;
        run_frame("random");

        // Z of every bit length in the vertex engine
        load_case("depth");
        configure();
        run_frame("depth");
    endtask

    // -------------------------------------------------------------------------
    // narrow, clamp
    // -------------------------------------------------------------------------

    task automatic test_narrow();
        load_case("narrow1");
        configure();
        run_frame("narrow1");
        report_throughput("narrow1_pix_cycles_per_pixel", 0);
        load_case("narrow2");
        configure();
        run_frame("narrow2");
        report_throughput("narrow2_pix_cycles_per_pixel", 1);
    endtask

    task automatic test_clamp();
        string names [5] = '{"clamp", "camera_err", "vertex_err", "seam_edge", "saturate"};
        foreach (names[i]) begin
            load_case(names[i]);
            configure();
            run_frame(names[i]);
        end
    endtask

    // -------------------------------------------------------------------------
    // fill_reset
    // -------------------------------------------------------------------------

    task automatic test_fill_reset();
        int        cycles;
        int        reads;
        bit [31:0] status;
        string     fault_names [3] = '{"an early last", "a missing last", "a stray beat"};

        load_case(case_or("small"));
        configure();
        for (int round = 0; round < 11; round++) begin
            fabric.keep_queue = (round < 10);
            arm_frame();
            fabric.trigger_box  = fabric.box_expect.size() / 2;
            fabric.trigger_beat = round % 10;
            start_frame();
            cycles = 0;
            while (!fabric.trigger_hit && cycles < frame_timeout_cycles) begin
                @(posedge clk_mem);
                cycles++;
            end
            if (!fabric.trigger_hit)
                error($sformatf("fill_reset: beat %0d of box row %0d never returned",
                                fabric.trigger_beat, fabric.trigger_box));
            #1.0;
            disarm_frame();
            pulse_mem_reset();
            arm_frame();
            start_frame();
            if (fabric.keep_queue)
                finish_frame($sformatf("fill_reset beat %0d, fabric keeps its queue", round % 10));
            else
                finish_frame($sformatf("fill_reset beat %0d, fabric drops its queue", round % 10));
        end
        fabric.keep_queue = 0;

        // FILL_ERR from an early last, a missing last and a stray beat
        for (int fault = 0; fault < 3; fault++) begin
            fabric.arm(0);
            sink.arm(sink.ANY);
            if (fault < 2) begin
                fabric.bad_last_box = fabric.box_expect.size() / 2;
                fabric.early_last   = (fault == 0);
            end else begin
                fabric.stray_after  = fabric.box_expect.size() / 2;
            end
            start_frame();
            reads = 0;
            do begin
                cfg_read_reg(STATUS, status);
                reads++;
            end while (!status[4] && (status[0] || reads < 20) && reads < 1000);
            if (!status[4])
                error($sformatf("no FILL_ERR after %s (STATUS %08h)", fault_names[fault], status));
            else
                $display("NOTE FILL_ERR set after %s", fault_names[fault]);
            disarm_frame();
            pulse_mem_reset();
            run_frame($sformatf("fill_reset after %s", fault_names[fault]));
        end
    endtask

    // -------------------------------------------------------------------------
    // mesh_race
    // -------------------------------------------------------------------------

    // Box rows each block needs, from the slot weights of its corners.
    task automatic box_rows_per_block(output int rows [$]);
        bit [31:0] base   = case_registers[MESH_BASE] & register_mask(MESH_BASE);
        bit [31:0] stride = case_registers[MESH_STRIDE] & register_mask(MESH_STRIDE);
        int        width  = int'(case_registers[FRAME][6:0]);
        int        height = int'(case_registers[FRAME][21:16]);
        int        weight;
        bit        used0;
        bit        used1;
        bit [31:0] addr;

        rows.delete();
        for (int r = 0; r < height; r++)
            for (int c = 0; c < width; c++) begin
                used0 = 0;
                used1 = 0;
                for (int corner = 0; corner < 4; corner++) begin
                    addr   = base + 32'(r + corner / 2) * stride + 32'(16 * (c + corner % 2)) + 32'd8;
                    weight = int'(fabric.memory[addr[22:3]][12:4]);
                    if (weight > 256)
                        weight = 256;
                    if (weight > 0)
                        used0 = 1;
                    if (weight < 256)
                        used1 = 1;
                end
                rows.push_back(20 * (int'(used0) + int'(used1)));
            end
    endtask

    // A seam block's data is needed at its first read, 512 cycles after block
    // n - 2 frees its half, and its fill ends with its last box beat. The free
    // is placed 7 cycles before block n - 2's last output beat (edge 3 of the
    // pixel pipeline against edge 10), so out_ready must stay high.
    localparam int BLOCK_CYCLES = 512;
    localparam int FILL_BUDGET  = 478;
    localparam int FREE_TO_BEAT = 7;

    task automatic measure_fill(input string label, input bit bound, inout longint worst_margin,
                                inout longint worst_fill, inout longint nearest);
        int     rows [$];
        int     row_end = 0;
        int     seam    = 0;
        longint freed;
        longint fill_end;
        longint first_row;
        longint ahead;

        box_rows_per_block(rows);
        foreach (rows[n])
            row_end += rows[n];
        if (row_end != fabric.box_done_cycle.size() || row_end != fabric.box_accept_cycle.size()
                || rows.size() != sink.block_first_cycle.size()
                || rows.size() != sink.block_last_cycle.size()) begin
            error($sformatf("%s: %0d box rows from the mesh, %0d accepted, %0d returned, %0d and %0d blocks",
                            label, row_end, fabric.box_accept_cycle.size(), fabric.box_done_cycle.size(),
                            sink.block_first_cycle.size(), sink.block_last_cycle.size()));
            return;
        end

        row_end = 0;
        foreach (rows[n]) begin
            row_end += rows[n];
            if (rows[n] != 40 || n < 2)
                continue;
            seam++;
            freed     = sink.block_last_cycle[n - 2] - FREE_TO_BEAT;
            fill_end  = fabric.box_done_cycle[row_end - 1];
            first_row = fabric.box_accept_cycle[row_end - 40];

            // A box row leaves two cycles after the free at the earliest, so
            // an earlier one means the free is placed too late.
            if (first_row - freed < 2)
                error($sformatf("%s: block %0d box row accepted %0d cycles after its half was freed",
                                label, n, first_row - freed));
            if (bound && fill_end - freed > FILL_BUDGET)
                error($sformatf("%s: seam block %0d filled %0d cycles after its half was freed, budget %0d (margin %0d)",
                                label, n, fill_end - freed, FILL_BUDGET, freed + BLOCK_CYCLES - fill_end));
            if (freed + BLOCK_CYCLES - fill_end < worst_margin)
                worst_margin = freed + BLOCK_CYCLES - fill_end;
            if (fill_end - freed > worst_fill)
                worst_fill = fill_end - freed;

            // mesh requests ahead of the first box row
            foreach (fabric.mesh_accept_cycle[m]) begin
                ahead = first_row - fabric.mesh_accept_cycle[m];
                if (ahead >= 0 && ahead < nearest)
                    nearest = ahead;
            end
        end
        if (seam == 0)
            error($sformatf("%s: no seam block past block 1 to measure", label));
    endtask

    task automatic test_mesh_race();
        longint worst_margin   = 1 << 30;
        longint worst_fill     = -1;
        longint narrow1_margin = 1 << 30;
        longint narrow1_fill   = -1;
        longint nearest        = 1 << 30;
        string  narrow [2]     = '{"narrow1", "narrow2"};

        // Mesh latencies step down by 11 a burst, so mesh bursts land at
        // many offsets against the box rows.
        load_case(case_or("workload"));
        configure();
        fabric.mesh_step = 11;
        run_frame({"mesh_race ", case_name});
        report_throughput("pix_cycles_per_pixel", 1);
        measure_fill({"mesh_race ", case_name}, 1, worst_margin, worst_fill, nearest);
        fabric.mesh_step = 0;

        // Narrow frames fetch a mesh row every block row, so their mesh
        // bursts come close to the seam blocks' box rows. The frame one block
        // wide is measured but not held to the budget, because its vertex
        // engine may post a box descriptor after the half is freed.
        foreach (narrow[i]) begin
            load_case(narrow[i]);
            configure();
            for (int latency = 64; latency > 0; latency -= 16) begin
                fabric.mesh_latency = latency;
                run_frame($sformatf("mesh_race %s, mesh latency %0d", narrow[i], latency));
                if (narrow[i] == "narrow2" && cycles_per_pixel() > 1.0)
                    error($sformatf("narrow2 at %0.4f clk_pix cycles a pixel", cycles_per_pixel()));
                if (narrow[i] == "narrow1")
                    measure_fill(narrow[i], 0, narrow1_margin, narrow1_fill, nearest);
                else
                    measure_fill(narrow[i], 1, worst_margin, worst_fill, nearest);
            end
        end
        fabric.mesh_latency = -1;

        if (worst_fill < 0) begin
            error("mesh_race: no seam block fill was measured");
        end else begin
            $display("NOTE mesh_race: nearest mesh request %0d cycles before a seam block's first box row",
                     nearest);
            $display("NOTE mesh_race: seam fills end at most %0d cycles after the free (budget %0d), narrow1 %0d (margin %0d, not bound)",
                     worst_fill, FILL_BUDGET, narrow1_fill, narrow1_margin);
            $display("FIGURE fill_margin_cycles %0d", worst_margin);
        end
    endtask

    // -------------------------------------------------------------------------
    // scan_mode
    // -------------------------------------------------------------------------

    localparam int SCAN_TIMEOUT_EDGES = 20;
    localparam int SCAN_READY_EDGES   = 2;
    localparam int QUIET_EDGES        = 64;

    bit scan_checks_armed   = 0;
    bit scan_ready_reported = 0;
    bit prev_scan_rst_mem_n = 0;
    bit prev_scan_rst_cfg_n = 0;
    int scan_mem_released   = 0;      // clk_scan edges since rst_mem_n was seen low

    // In scan mode the reset pins act on their domains directly, and the
    // registered fill_rsp_ready must be high after the first clk_scan edge
    // that follows the release. A synchronizer left in the path takes two more.
    always @(posedge clk_scan) begin
        scan_mem_released = rst_mem_n ? scan_mem_released + 1 : 0;
        if (!rst_mem_n)
            scan_ready_reported = 0;

        if (scan_checks_armed) begin
            if (!rst_cfg_n && !prev_scan_rst_cfg_n && cfg_ack)
                error("cfg_ack high while rst_cfg_n is low in scan mode");
            if (!cfg_ack && cfg_rdata != 32'd0)
                error($sformatf("cfg_rdata 0x%08h while cfg_ack is low in scan mode", cfg_rdata));
            if (!rst_mem_n && !prev_scan_rst_mem_n && (fill_req_valid || fill_rsp_ready || out_valid))
                error($sformatf("fill_req_valid %0d, fill_rsp_ready %0d, out_valid %0d while rst_mem_n is low in scan mode",
                                fill_req_valid, fill_rsp_ready, out_valid));
            if (rst_mem_n && scan_mem_released >= SCAN_READY_EDGES && !fill_rsp_ready
                    && !scan_ready_reported) begin
                error($sformatf("fill_rsp_ready low %0d clk_scan edges after rst_mem_n in scan mode",
                                scan_mem_released));
                scan_ready_reported = 1;
            end
            if (rst_mem_n && fill_req_valid && scan_mem_released <= QUIET_EDGES)
                error($sformatf("request valid %0d clk_scan edges after rst_mem_n in scan mode",
                                scan_mem_released));
        end

        prev_scan_rst_mem_n = rst_mem_n;
        prev_scan_rst_cfg_n = rst_cfg_n;
    end

    // outputs move on the rising clk_scan edge only
    always @(cfg_ack or cfg_rdata)
        if (scan_checks_armed && rst_cfg_n && !clk_scan)
            error($sformatf("cfg_ack %0d, cfg_rdata 0x%08h changed while clk_scan is low", cfg_ack, cfg_rdata));

    always @(fill_req_valid or fill_rsp_ready or out_valid)
        if (scan_checks_armed && rst_mem_n && !clk_scan)
            error($sformatf("fill_req_valid %0d, fill_rsp_ready %0d, out_valid %0d changed while clk_scan is low",
                            fill_req_valid, fill_rsp_ready, out_valid));

    // acknowledge level, seen at the falling clk_scan edge
    task automatic scan_wait_ack(input bit level, output int edges);
        edges = 0;
        do begin
            @(negedge clk_scan);
            edges++;
        end while (cfg_ack != level && edges <= SCAN_TIMEOUT_EDGES);
    endtask

    task automatic scan_request(input bit write, input bit [7:0] addr, input bit [31:0] wdata);
        @(negedge clk_scan);
        cfg_write = write;
        cfg_addr  = addr;
        cfg_wdata = wdata;
        cfg_req   = 1'b1;
    endtask

    task automatic scan_release(input string access);
        int edges;
        cfg_req = 1'b0;
        scan_wait_ack(1'b0, edges);
        if (edges != 2)
            error($sformatf("cfg_ack fell %0d clk_scan edges after cfg_req fell, not 2 (%s)", edges, access));
    endtask

    task automatic scan_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata);
        string access = $sformatf("%s of 0x%02h", write ? "write" : "read", addr);
        int    edges;

        rdata = 32'd0;
        scan_request(write, addr, wdata);
        scan_wait_ack(1'b1, edges);
        if (!cfg_ack) begin
            error($sformatf("no cfg_ack on clk_scan for %s", access));
            cfg_req = 1'b0;
            return;
        end
        if (edges != 3)
            error($sformatf("cfg_ack rose %0d clk_scan cycles after cfg_req was sampled, not 2 (%s)",
                            edges - 1, access));
        rdata = cfg_rdata;
        scan_release(access);
    endtask

    task automatic scan_write_reg(input bit [7:0] addr, input bit [31:0] data);
        bit [31:0] unused;
        scan_access(1'b1, addr, data, unused);
    endtask

    task automatic scan_read_reg(input bit [7:0] addr, output bit [31:0] data);
        scan_access(1'b0, addr, 32'd0, data);
    endtask

    task automatic scan_check_reg(input bit [7:0] addr, input bit [31:0] written, input string label);
        bit [31:0] value;
        scan_read_reg(addr, value);
        if (value != read_value(addr, written))
            error($sformatf("%s: register 0x%02h reads %08h, expected %08h", label, addr, value,
                            read_value(addr, written)));
    endtask

    task automatic test_scan_mode();
        bit [7:0]  rw_list [3] = '{FRAME, MESH_BASE, 8'h24};
        bit [31:0] written [3];
        bit [31:0] value;
        int        edges;
        int        reads;

        // registers written on clk_cfg
        foreach (rw_list[i]) begin
            written[i] = $urandom();
            cfg_write_reg(rw_list[i], written[i]);
        end

        // Park clk_mem and clk_cfg low before scan_mode rises, to avoid a
        // short pulse at a mux output. They stay stopped for the rest of the
        // run, and a domain whose mux missed clk_scan stops with them.
        clocks_stopped = 1;
        #(cfg_period_ns);
        scan_mode = 1'b1;
        #(scan_period_ns);
        scan_clock_on = 1;
        repeat (2) @(posedge clk_scan);
        scan_checks_armed = 1;

        // register port on clk_scan
        scan_check_reg(ID, ID_VALUE, "scan ID");
        foreach (rw_list[i])
            scan_check_reg(rw_list[i], written[i], "scan after the switch");
        for (int pass = 0; pass < 2; pass++)
            foreach (rw_list[i]) begin
                written[i] = pass == 0 ? $urandom() : ~written[i];
                scan_write_reg(rw_list[i], written[i]);
                scan_check_reg(rw_list[i], written[i], "scan write");
            end

        // rst_cfg_n cuts an acknowledged read
        scan_request(1'b0, ID, 32'd0);
        scan_wait_ack(1'b1, edges);
        if (!cfg_ack)
            error("no cfg_ack on clk_scan for the read ahead of rst_cfg_n");
        rst_cfg_n = 1'b0;
        repeat (3) @(negedge clk_scan);
        if (!fill_rsp_ready)
            error("fill_rsp_ready low during rst_cfg_n in scan mode");
        rst_cfg_n = 1'b1;

        // read held through the reset, sampled on the first edge after it
        scan_wait_ack(1'b1, edges);
        if (edges != 3)
            error($sformatf("cfg_ack rose on clk_scan edge %0d after rst_cfg_n, not 3", edges));
        if (cfg_ack && cfg_rdata != ID_VALUE)
            error($sformatf("ID reads %08h after rst_cfg_n in scan mode", cfg_rdata));
        scan_release("read held through rst_cfg_n");

        // register port served during rst_mem_n
        @(negedge clk_scan);
        rst_mem_n = 1'b0;
        scan_check_reg(ID, ID_VALUE, "scan ID in rst_mem_n");
        written[0] = ~written[0];
        scan_write_reg(rw_list[0], written[0]);
        scan_check_reg(rw_list[0], written[0], "scan write in rst_mem_n");

        // A START held by rst_mem_n takes effect on the third clk_cfg edge
        // after the release in func mode. Without the two synchronizer flops
        // it must be acknowledged on the first clk_scan edge.
        scan_request(1'b1, CTRL, 32'd1);
        repeat (4) @(negedge clk_scan);
        if (cfg_ack)
            error("START acknowledged while rst_mem_n is low in scan mode");
        rst_mem_n = 1'b1;
        scan_wait_ack(1'b1, edges);
        if (edges != 1)
            error($sformatf("START acknowledged on clk_scan edge %0d after rst_mem_n, not 1", edges));
        scan_release("START held through rst_mem_n");

        // shadow copy taken on clk_scan
        reads = 0;
        do begin
            scan_read_reg(CTRL, value);
            reads++;
        end while (value[0] && reads < 10);
        if (value[0])
            error("CTRL.START still 1 after 10 reads in scan mode");
        scan_read_reg(STATUS, value);
        if (!value[0])
            error($sformatf("STATUS %08h without BUSY after START in scan mode", value));

        // first mesh burst
        while (!fill_req_valid && scan_mem_released <= QUIET_EDGES + SCAN_TIMEOUT_EDGES)
            @(negedge clk_scan);
        if (!fill_req_valid)
            error($sformatf("no request %0d clk_scan edges after rst_mem_n in scan mode", scan_mem_released));
        else if (fill_req_addr != (written[1] & register_mask(MESH_BASE)) || fill_req_len != 8'd7)
            error($sformatf("first request 0x%08h/%0d in scan mode, expected 0x%08h/7", fill_req_addr,
                            fill_req_len, written[1] & register_mask(MESH_BASE)));
        else
            $display("NOTE scan: first mesh request %0d clk_scan edges after rst_mem_n", scan_mem_released);

        // register file kept through both resets
        foreach (rw_list[i])
            scan_check_reg(rw_list[i], written[i], "scan after both resets");
    endtask

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    function automatic real watchdog_for(input string name);
        case (name)
            "reset_cfg": return 12000.0;
            "reset_mem": return 6000.0;
            "scan_mode": return 100.0;
            default:     return 2000.0;
        endcase
    endfunction

    task automatic run_test(input string name);
        case (name)
            "workload":     test_workload();
            "regs":         test_regs();
            "reset_mem":    test_reset_mem();
            "reset_cfg":    test_reset_cfg();
            "reset_both":   test_reset_both();
            "backpressure": test_backpressure();
            "stalls":       test_stalls();
            "narrow":       test_narrow();
            "clamp":        test_clamp();
            "fill_reset":   test_fill_reset();
            "mesh_race":    test_mesh_race();
            "random":       test_random();
            "scan_mode":    test_scan_mode();
            default:        error($sformatf("unknown test '%s'", name));
        endcase
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    string test_name = "";
    string then_name = "";
    real   watchdog_us = 2000.0;
    bit    test_done   = 0;

    int seed = 1;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("then=%s", then_name));
        void'($value$plusargs("case=%s", case_arg));
        void'($value$plusargs("cases=%s", case_dir));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("box_gap=%d", fabric.box_gap));
        void'($urandom(seed));
        plain_settings();

        // power-on reset, with a real falling edge on both pins
        #5;
        rst_mem_n = 1'b0;
        rst_cfg_n = 1'b0;
        // Port checks start once both clocks have ticked in reset, because a
        // random start state only clears on the first clock edge.
        wait_cfg_edges(2);
        fabric.checks_armed = 1;
        sink.checks_armed   = 1;
        cfg_checks_armed    = 1;
        #50;
        release_resets(1'b1, 1'b1);
        wait_mem_cycles(100);

        // A second test may follow the first in the same run
        watchdog_us = watchdog_for(test_name);
        if (then_name != "")
            watchdog_us += watchdog_for(then_name);
        $display("NOTE test %s, clk_mem %0.3f ns", test_name, period_ns);
        fork
            begin
                run_test(test_name);
                if (then_name != "") begin
                    $display("NOTE test %s follows", then_name);
                    run_test(then_name);
                end
                test_done = 1;
            end
        join_none

        while (!test_done && $realtime < watchdog_us * 1000.0)
            #1000;
        if (!test_done)
            error($sformatf("watchdog: test %s still running at %0.0f us", test_name, watchdog_us));
        finish_run();
    end

endmodule
