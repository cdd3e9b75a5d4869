// =============================================================================
// warp_fetch.v: fill arbiter, mesh staging and box fetch
// =============================================================================

module warp_fetch (
    input              clk,
    input              rst_n,

    // frame and shadow set
    input              frame_run,
    input      [6:0]   sh_width,
    input      [5:0]   sh_height,
    input      [31:0]  sh_mesh_base,
    input      [15:0]  sh_mesh_stride,
    input      [127:0] sh_cam_base,
    input      [63:0]  sh_cam_stride,

    // fill port
    output             fill_req_valid,
    input              fill_req_ready,
    output     [31:0]  fill_req_addr,
    output     [7:0]   fill_req_len,
    input              fill_rsp_valid,
    output             fill_rsp_ready,
    input      [63:0]  fill_rsp_data,
    input              fill_rsp_last,

    // mesh staging buffer, read by the vertex engine on clk_mesh
    output             mesh_ready,
    output     [63:0]  mesh_beat,
    input      [2:0]   mesh_index,
    input              mesh_taken,

    // box descriptors from block setup on clk_pix
    input              box_req,
    input      [1:0]   box_used,
    input      [1:0]   box_cam0,
    input      [1:0]   box_cam1,
    input      [11:0]  box_ox0,
    input      [11:0]  box_oy0,
    input      [11:0]  box_ox1,
    input      [11:0]  box_oy1,
    output             box_ack,

    // cache halves
    output     [1:0]   half_full,
    input      [1:0]   half_free,

    // cache write port
    output             cache_wr_en,
    output             cache_wr_half,
    output             cache_wr_ypar,
    output     [7:0]   cache_wr_addr,
    output     [63:0]  cache_wr_data,

    output             err_fill
);

    // -------------------------------------------------------------------------
    // Response capture and post-reset drain
    // -------------------------------------------------------------------------
    reg         response_ready;
    reg         response_valid;
    reg         response_last;
    reg  [63:0] response_data;
    reg  [6:0]  quiet_cycles;

    // Beats owed from before a reset are discarded until the response has
    // been idle for 64 cycles. The first cycle after reset is not counted
    // because response_valid then holds its reset value, not a sample.
    wire        drained = quiet_cycles[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_ready <= 1'b0;
            response_valid <= 1'b0;
            response_last  <= 1'b0;
            quiet_cycles   <= 7'd0;
        end else begin
            response_ready <= 1'b1;
            response_valid <= fill_rsp_valid;
            response_last  <= fill_rsp_last;
            if (response_ready && !drained)
                quiet_cycles <= response_valid ? 7'd0 : quiet_cycles + 7'd1;
        end
    end

    always @(posedge clk) begin
        response_data <= fill_rsp_data;
    end

    // -------------------------------------------------------------------------
    // Frame start
    // -------------------------------------------------------------------------
    reg         frame_seen;

    wire        frame_start = frame_run && !frame_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_seen <= 1'b0;
        else
            frame_seen <= frame_run;
    end

    // -------------------------------------------------------------------------
    // Mesh bursts
    // -------------------------------------------------------------------------
    reg         mesh_left;
    reg  [5:0]  mesh_row;
    reg  [4:0]  mesh_burst;
    reg  [31:6] mesh_row_addr;
    reg  [31:6] mesh_addr;

    // last burst of a row is ceil((width + 1) / 4) - 1 = width / 4
    wire        mesh_row_end  = mesh_burst == sh_width[6:2];
    wire [31:6] mesh_next_row = mesh_row_addr + {16'd0, sh_mesh_stride[15:6]};

    wire        issue_mesh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mesh_left  <= 1'b0;
            mesh_row   <= 6'd0;
            mesh_burst <= 5'd0;
        end else if (frame_start) begin
            mesh_left  <= 1'b1;
            mesh_row   <= 6'd0;
            mesh_burst <= 5'd0;
        end else if (issue_mesh) begin
            if (mesh_row_end) begin
                mesh_left  <= mesh_row != sh_height;
                mesh_row   <= mesh_row + 6'd1;
                mesh_burst <= 5'd0;
            end else begin
                mesh_burst <= mesh_burst + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            mesh_row_addr <= sh_mesh_base[31:6];
            mesh_addr     <= sh_mesh_base[31:6];
        end else if (issue_mesh) begin
            if (mesh_row_end) begin
                mesh_row_addr <= mesh_next_row;
                mesh_addr     <= mesh_next_row;
            end else begin
                mesh_addr     <= mesh_addr + 26'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Box start addresses
    // -------------------------------------------------------------------------
    // While a descriptor is posted, base + oy * stride + 4 * ox of both slots
    // is formed by shift and add, one bit of oy per cycle, so the fill can
    // start as soon as its half is freed. Step 0 loads the camera base, step
    // 1 adds ox and steps 2 to 13 add the partial products. The addend of
    // each step is registered one step ahead, so the adder sees only
    // registers: with the slot and step selects in front of it, this path
    // missed the clk_mem period by 1.35 ns at global route.
    reg         ack_toggle;
    reg         calc_done;
    reg         calc_slot;
    reg  [3:0]  calc_step;
    reg         calc_load;
    reg         calc_origin;
    reg  [23:0] calc_multiplicand;
    reg  [11:0] calc_multiplier;
    reg  [31:3] calc_acc;
    reg  [31:3] calc_right;
    reg  [31:3] start_addr0;
    reg  [31:3] start_addr1;

    wire        box_posted  = box_req != ack_toggle;
    wire        calc_active = box_posted && !calc_done;
    wire        calc_last   = calc_step == 4'd13;

    wire [1:0]  calc_cam      = calc_slot ? box_cam1 : box_cam0;
    wire [10:0] calc_ox_beats = calc_slot ? box_ox1[11:1] : box_ox0[11:1];
    wire [11:0] calc_oy       = calc_slot ? box_oy1 : box_oy0;
    wire [31:3] calc_base     = sh_cam_base[32 * calc_cam + 3 +: 29];
    wire [15:3] calc_stride   = sh_cam_stride[16 * calc_cam + 3 +: 13];

    wire [31:3] calc_sum      = calc_acc + calc_right;

    wire        accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calc_done   <= 1'b0;
            calc_slot   <= 1'b0;
            calc_step   <= 4'd0;
            calc_load   <= 1'b1;
            calc_origin <= 1'b0;
        end else if (accept) begin
            calc_done   <= 1'b0;
        end else if (calc_active) begin
            calc_load   <= calc_last;
            calc_origin <= calc_load;
            if (calc_last) begin
                calc_done <= calc_slot;
                calc_slot <= !calc_slot;
                calc_step <= 4'd0;
            end else begin
                calc_step <= calc_step + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (calc_active) begin
            // calc_right is the addend of the next step
            if (calc_load) begin
                calc_acc          <= calc_base;
                calc_multiplicand <= {11'd0, calc_stride};
                calc_multiplier   <= calc_oy;
                calc_right        <= {18'd0, calc_ox_beats};
            end else if (calc_origin) begin
                calc_acc          <= calc_sum;
                calc_right        <= calc_multiplier[0] ? {5'd0, calc_multiplicand} : 29'd0;
            end else begin
                calc_acc          <= calc_sum;
                calc_multiplicand <= {calc_multiplicand[22:0], 1'b0};
                calc_multiplier   <= {1'b0, calc_multiplier[11:1]};
                calc_right        <= calc_multiplier[1] ? {5'd0, calc_multiplicand[22:0], 1'b0} : 29'd0;
            end
        end

        if (calc_active && calc_last && calc_slot)
            start_addr1 <= calc_sum;
        if (calc_active && calc_last && !calc_slot)
            start_addr0 <= calc_sum;
    end

    // -------------------------------------------------------------------------
    // Box descriptor accept
    // -------------------------------------------------------------------------
    reg         next_half;
    reg  [1:0]  half_ready;
    reg  [1:0]  half_filling;
    reg         box_busy;

    // half_free is taken as it arrives to save a cycle of the fill budget
    wire        target_free = (!half_ready[next_half] || half_free[next_half])
                           && !half_filling[next_half];

    assign accept = box_posted && calc_done && !box_busy && target_free && !frame_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
            next_half  <= 1'b0;
        end else begin
            if (accept)
                ack_toggle <= !ack_toggle;

            if (frame_start)
                next_half <= 1'b0;
            else if (accept)
                next_half <= !next_half;
        end
    end

    // -------------------------------------------------------------------------
    // Box rows
    // -------------------------------------------------------------------------
    reg  [4:0]  box_row;
    reg         box_slot;
    reg         box_half;
    reg  [1:0]  box_cam;
    reg  [31:3] box_addr;
    reg         box_second;
    reg  [1:0]  box_second_cam;
    reg  [31:3] box_second_addr;

    wire        box_row_end   = box_row == 5'd19;
    wire        box_block_end = box_row_end && !box_second;
    wire [31:3] box_stride    = {16'd0, sh_cam_stride[16 * box_cam + 3 +: 13]};

    wire        issue_box;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            box_busy   <= 1'b0;
            box_row    <= 5'd0;
            box_second <= 1'b0;
        end else if (accept) begin
            box_busy   <= box_used != 2'b00;
            box_row    <= 5'd0;
            box_second <= box_used == 2'b11;
        end else if (issue_box) begin
            if (box_row_end) begin
                box_busy   <= box_second;
                box_second <= 1'b0;
                box_row    <= 5'd0;
            end else begin
                box_row    <= box_row + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            box_half        <= next_half;
            box_slot        <= !box_used[0];
            box_cam         <= box_used[0] ? box_cam0 : box_cam1;
            box_addr        <= box_used[0] ? start_addr0 : start_addr1;
            box_second_cam  <= box_cam1;
            box_second_addr <= start_addr1;
        end else if (issue_box) begin
            if (box_row_end) begin
                box_slot <= 1'b1;
                box_cam  <= box_second_cam;
                box_addr <= box_second_addr;
            end else begin
                box_addr <= box_addr + box_stride;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Request issue
    // -------------------------------------------------------------------------
    // A new request is loaded only while fill_req_valid is low, so
    // fill_req_ready drives the valid flop alone. Requests then leave at most
    // every second cycle, still far faster than the bursts drain.
    reg         request_valid;
    reg  [31:3] request_addr;
    reg  [7:0]  request_len;
    reg  [4:0]  outstanding;
    reg         mesh_pending;
    reg         mesh_full;

    wire        mesh_wanted = mesh_left && !mesh_pending && !mesh_full;
    wire        issue_slot  = !request_valid && drained && outstanding != 5'd16;

    assign issue_mesh = issue_slot && mesh_wanted;
    assign issue_box  = issue_slot && !mesh_wanted && box_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_addr  <= 29'd0;
            request_len   <= 8'd0;
        end else if (request_valid) begin
            request_valid <= !fill_req_ready;
        end else begin
            request_valid <= issue_mesh || issue_box;
            if (issue_mesh) begin
                request_addr <= {mesh_addr, 3'b000};
                request_len  <= 8'd7;
            end else if (issue_box) begin
                request_addr <= box_addr;
                request_len  <= 8'd9;
            end
        end
    end

    assign fill_req_valid = request_valid;
    assign fill_req_addr  = {request_addr, 3'b000};
    assign fill_req_len   = request_len;
    assign fill_rsp_ready = response_ready;

    // -------------------------------------------------------------------------
    // Outstanding requests, in request order
    // -------------------------------------------------------------------------
    // entry: box, half, slot, box row, last row of the block
    reg  [8:0]  burst_queue [0:15];
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [3:0]  beat_count;

    wire [8:0]  head       = burst_queue[queue_read];
    wire        head_box   = head[8];
    wire        head_half  = head[7];
    wire        head_slot  = head[6];
    wire [4:0]  head_row   = head[5:1];
    wire        head_last  = head[0];

    // a request still in the port register has not been accepted
    wire        beat       = response_valid && drained;
    wire        stray      = beat && outstanding == {4'd0, request_valid};
    wire        owned      = beat && !stray;
    wire        burst_end  = beat_count == (head_box ? 4'd9 : 4'd7);
    wire        burst_done = owned && burst_end;

    always @(posedge clk) begin
        if (issue_mesh || issue_box)
            burst_queue[queue_write] <= {issue_box, box_half, box_slot, box_row, box_block_end};
    end

    // Bursts end on the beat count, so a misplaced fill_rsp_last is reported
    // and otherwise ignored.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            beat_count  <= 4'd0;
            outstanding <= 5'd0;
        end else begin
            if (issue_mesh || issue_box)
                queue_write <= queue_write + 4'd1;

            if (burst_done) begin
                queue_read <= queue_read + 4'd1;
                beat_count <= 4'd0;
            end else if (owned) begin
                beat_count <= beat_count + 4'd1;
            end

            outstanding <= outstanding + {4'd0, issue_mesh || issue_box} - {4'd0, burst_done};
        end
    end

    // -------------------------------------------------------------------------
    // Mesh staging buffer
    // -------------------------------------------------------------------------
    reg  [63:0] mesh_buffer [0:7];
    reg         taken_seen;

    always @(posedge clk) begin
        if (owned && !head_box)
            mesh_buffer[beat_count[2:0]] <= response_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mesh_pending <= 1'b0;
            mesh_full    <= 1'b0;
            taken_seen   <= 1'b0;
        end else begin
            taken_seen <= mesh_taken;

            if (issue_mesh)
                mesh_pending <= 1'b1;
            else if (burst_done && !head_box)
                mesh_pending <= 1'b0;

            if (burst_done && !head_box)
                mesh_full <= 1'b1;
            else if (mesh_taken != taken_seen)
                mesh_full <= 1'b0;
        end
    end

    assign mesh_ready = mesh_full;
    assign mesh_beat  = mesh_buffer[mesh_index];

    // -------------------------------------------------------------------------
    // Cache writes
    // -------------------------------------------------------------------------
    reg         write_en;
    reg         write_half;
    reg         write_ypar;
    reg  [7:0]  write_addr;
    reg  [63:0] write_data;
    reg         write_block_end;

    // ten words per pair of box rows
    wire [3:0]  head_line  = head_row[4:1];
    wire [6:0]  head_word  = {head_line, 3'b000} + {2'b00, head_line, 1'b0} + {3'b000, beat_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en        <= 1'b0;
            write_block_end <= 1'b0;
        end else begin
            write_en        <= owned && head_box;
            write_block_end <= burst_done && head_box && head_last;
        end
    end

    // pixel bits 31:30 are stored as 0
    always @(posedge clk) begin
        if (owned && head_box) begin
            write_half <= head_half;
            write_ypar <= head_row[0];
            write_addr <= {head_slot, head_word};
            write_data <= {2'b00, response_data[61:32], 2'b00, response_data[29:0]};
        end
    end

    assign cache_wr_en   = write_en;
    assign cache_wr_half = write_half;
    assign cache_wr_ypar = write_ypar;
    assign cache_wr_addr = write_addr;
    assign cache_wr_data = write_data;

    // -------------------------------------------------------------------------
    // Cache halves
    // -------------------------------------------------------------------------
    // A half is full on the edge that writes its last word. A block with no
    // slot in use is full at once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_ready   <= 2'b00;
            half_filling <= 2'b00;
        end else begin
            half_ready <= half_ready & ~half_free;

            if (accept && box_used == 2'b00)
                half_ready[next_half] <= 1'b1;
            if (write_block_end)
                half_ready[write_half] <= 1'b1;

            if (accept)
                half_filling[next_half] <= box_used != 2'b00;
            if (write_block_end)
                half_filling[write_half] <= 1'b0;
        end
    end

    assign half_full = half_ready;
    assign box_ack   = ack_toggle;

    // -------------------------------------------------------------------------
    // Fill errors
    // -------------------------------------------------------------------------
    reg         error_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error_pulse <= 1'b0;
        else
            error_pulse <= stray || (owned && response_last != burst_end);
    end

    assign err_fill = error_pulse;

    // low address bits and ox[0] are zero, and only width / 4 is needed
    wire unused_low_bits = &{1'b0, sh_width[1:0], sh_mesh_base[5:0], sh_mesh_stride[5:0],
                             sh_cam_base[98:96], sh_cam_base[66:64], sh_cam_base[34:32], sh_cam_base[2:0],
                             sh_cam_stride[50:48], sh_cam_stride[34:32], sh_cam_stride[18:16], sh_cam_stride[2:0],
                             box_ox0[0], box_ox1[0]};

endmodule
