// =============================================================================
// warp_interp.v: block setup and coordinate interpolator
// =============================================================================

module warp_interp (
    input              clk,
    input              rst_n,
    input              pix_slot,

    // frame and shadow set
    input              frame_run,
    input      [6:0]   sh_width,
    input      [5:0]   sh_height,
    input      [47:0]  sh_cam_width,
    input      [47:0]  sh_cam_height,

    // row flow control with the vertex engine
    input      [5:0]   rows_done,
    output reg [5:0]   rows_freed,

    // row memory read port
    output             row_rd_en,
    output     [7:0]   row_rd_addr,
    input              row_rd_valid,
    input      [76:0]  row_rd_data,

    // box descriptors to box fetch
    output reg         box_req,
    output reg [1:0]   box_used,
    output reg [1:0]   box_cam0,
    output reg [1:0]   box_cam1,
    output reg [11:0]  box_ox0,
    output reg [11:0]  box_oy0,
    output reg [11:0]  box_ox1,
    output reg [11:0]  box_oy1,
    input              box_ack,

    // issue control
    input      [1:0]   half_full,
    input              issue_ok,

    // interpolator output register
    output reg         pix_valid,
    output reg         pix_half,
    output reg         pix_last,
    output reg [1:0]   pix_used,
    output reg [4:0]   pix_ix0,
    output reg [4:0]   pix_fx0,
    output reg [4:0]   pix_iy0,
    output reg [4:0]   pix_fy0,
    output reg [4:0]   pix_ix1,
    output reg [4:0]   pix_fx1,
    output reg [4:0]   pix_iy1,
    output reg [4:0]   pix_fy1,
    output reg [8:0]   pix_weight,
    output reg         pix_sof,
    output             pix_eob,
    output reg         pix_eof,

    output reg         err_clamp,
    output reg         err_camera
);

    localparam SETUP_IDLE   = 3'd0;
    localparam SETUP_WAIT   = 3'd1;
    localparam SETUP_READ   = 3'd2;
    localparam SETUP_ORIGIN = 3'd3;
    localparam SETUP_POST   = 3'd4;
    localparam SETUP_DONE   = 3'd5;

    // -------------------------------------------------------------------------
    // Frame start
    // -------------------------------------------------------------------------
    reg         run_q;
    reg         run_d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            run_d <= 1'b0;
        end else begin
            run_q <= frame_run;
            run_d <= run_q;
        end
    end

    wire        frame_start = run_q && !run_d;

    // -------------------------------------------------------------------------
    // Block setup sequence
    // -------------------------------------------------------------------------
    reg  [2:0]  setup_state;
    reg  [5:0]  setup_row;
    reg  [6:0]  setup_column;
    reg  [7:0]  top_base;
    reg  [7:0]  bottom_base;
    reg  [2:0]  corners_asked;
    reg  [1:0]  corner;
    reg         write_entry;
    reg  [1:0]  entry_valid;
    reg  [1:0]  entry_used0;
    reg  [1:0]  entry_used1;
    reg  [1:0]  reference_cam0;
    reg  [1:0]  reference_cam1;

    reg         read_pointer;
    wire        take_entry;

    wire        setup_column_last = setup_column == sh_width - 7'd1;
    wire        setup_row_last    = setup_row == sh_height - 6'd1;
    wire        rows_ready        = rows_done > setup_row + 6'd1;
    wire        setup_start       = !entry_valid[write_entry] && rows_ready && box_ack == box_req;
    wire        corner_arrives    = setup_state == SETUP_READ && row_rd_valid;
    wire        setup_post        = setup_state == SETUP_POST;

    assign row_rd_en   = setup_state == SETUP_READ && !corners_asked[2];
    assign row_rd_addr = (corners_asked[1] ? bottom_base : top_base)
                       + {1'b0, setup_column} + {7'd0, corners_asked[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_state   <= SETUP_IDLE;
            setup_row     <= 6'd0;
            setup_column  <= 7'd0;
            top_base      <= 8'd0;
            bottom_base   <= 8'd81;
            corners_asked <= 3'd0;
            corner        <= 2'd0;
            write_entry   <= 1'b0;
            rows_freed    <= 6'd0;
            box_req       <= 1'b0;
            box_used      <= 2'd0;
            box_cam0      <= 2'd0;
            box_cam1      <= 2'd0;
        end else if (!run_q) begin
            setup_state <= SETUP_IDLE;
            rows_freed  <= 6'd0;
        end else begin
            case (setup_state)
                SETUP_IDLE: begin
                    if (frame_start) begin
                        setup_state  <= SETUP_WAIT;
                        setup_row    <= 6'd0;
                        setup_column <= 7'd0;
                        top_base     <= 8'd0;
                        bottom_base  <= 8'd81;
                        write_entry  <= 1'b0;
                    end
                end

                SETUP_WAIT: begin
                    if (setup_start) begin
                        setup_state   <= SETUP_READ;
                        corners_asked <= 3'd0;
                        corner        <= 2'd0;
                    end
                end

                SETUP_READ: begin
                    // the row memory takes a request only when pix_slot is 1
                    if (row_rd_en && pix_slot)
                        corners_asked <= corners_asked + 3'd1;

                    if (row_rd_valid) begin
                        corner <= corner + 2'd1;
                        if (corner == 2'd3)
                            setup_state <= SETUP_ORIGIN;
                    end
                end

                SETUP_ORIGIN: begin
                    setup_state <= SETUP_POST;
                end

                SETUP_POST: begin
                    write_entry <= !write_entry;
                    box_req     <= !box_req;
                    box_used    <= {entry_used1[write_entry], entry_used0[write_entry]};
                    box_cam0    <= reference_cam0;
                    box_cam1    <= reference_cam1;

                    if (setup_column_last) begin
                        setup_column <= 7'd0;
                        setup_row    <= setup_row + 6'd1;
                        top_base     <= bottom_base;
                        bottom_base  <= (bottom_base == 8'd162) ? 8'd0 : bottom_base + 8'd81;
                        rows_freed   <= setup_row + 6'd1;
                        if (setup_row_last) begin
                            rows_freed  <= setup_row + 6'd2;
                            setup_state <= SETUP_DONE;
                        end else begin
                            setup_state <= SETUP_WAIT;
                        end
                    end else begin
                        setup_column <= setup_column + 7'd1;
                        setup_state  <= SETUP_WAIT;
                    end
                end

                default: begin
                    setup_state <= SETUP_DONE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Slot and camera rule
    // -------------------------------------------------------------------------
    wire [1:0]  corner_cam0   = row_rd_data[65:64];
    wire [1:0]  corner_cam1   = row_rd_data[67:66];
    wire [8:0]  corner_weight = row_rd_data[76:68];

    reg         mismatch0;
    reg         mismatch1;
    reg  [11:0] limit_x0;
    reg  [11:0] limit_y0;
    reg  [11:0] limit_x1;
    reg  [11:0] limit_y1;

    function [11:0] camera_field;
        input [47:0] fields;
        input [1:0]  cam;
        begin
            case (cam)
                2'd0:    camera_field = fields[11:0];
                2'd1:    camera_field = fields[23:12];
                2'd2:    camera_field = fields[35:24];
                default: camera_field = fields[47:36];
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (corner_arrives) begin
            if (corner == 2'd0) begin
                reference_cam0 <= corner_cam0;
                reference_cam1 <= corner_cam1;
                mismatch0      <= 1'b0;
                mismatch1      <= 1'b0;
                limit_x0       <= camera_field(sh_cam_width, corner_cam0) - 12'd20;
                limit_y0       <= camera_field(sh_cam_height, corner_cam0) - 12'd20;
                limit_x1       <= camera_field(sh_cam_width, corner_cam1) - 12'd20;
                limit_y1       <= camera_field(sh_cam_height, corner_cam1) - 12'd20;
            end else begin
                mismatch0 <= mismatch0 || corner_cam0 != reference_cam0;
                mismatch1 <= mismatch1 || corner_cam1 != reference_cam1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            err_camera <= 1'b0;
        else
            err_camera <= setup_post
                       && ((entry_used0[write_entry] && mismatch0)
                        || (entry_used1[write_entry] && mismatch1));
    end

    // -------------------------------------------------------------------------
    // Box origins
    // -------------------------------------------------------------------------
    wire [11:0] start_x0;
    wire [11:0] start_y0;
    wire [11:0] start_x1;
    wire [11:0] start_y1;

    always @(posedge clk) begin
        if (setup_state == SETUP_ORIGIN) begin
            box_ox0 <= (start_x0 < limit_x0) ? start_x0 : limit_x0;
            box_oy0 <= (start_y0 < limit_y0) ? start_y0 : limit_y0;
            box_ox1 <= (start_x1 < limit_x1) ? start_x1 : limit_x1;
            box_oy1 <= (start_y1 < limit_y1) ? start_y1 : limit_y1;
        end
    end

    // -------------------------------------------------------------------------
    // Term entries and slot use
    // -------------------------------------------------------------------------
    // Setup fills entry write_entry while the interpolator runs from its
    // working registers, so two entries hold the blocks set up ahead.
    wire        weight_used0 = corner_weight != 9'd0;
    wire        weight_used1 = corner_weight != 9'd256;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
        end else if (!run_q) begin
            entry_valid <= 2'b00;
        end else begin
            if (setup_post)
                entry_valid[write_entry] <= 1'b1;
            if (take_entry)
                entry_valid[read_pointer] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (corner_arrives) begin
            if (corner == 2'd0) begin
                entry_used0[write_entry] <= weight_used0;
                entry_used1[write_entry] <= weight_used1;
            end else begin
                entry_used0[write_entry] <= entry_used0[write_entry] || weight_used0;
                entry_used1[write_entry] <= entry_used1[write_entry] || weight_used1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Pixel sequence
    // -------------------------------------------------------------------------
    reg         engine_active;
    reg         block_valid;
    reg  [3:0]  column;
    reg  [3:0]  line;
    reg  [6:0]  block_column;
    reg  [5:0]  block_row;
    reg         half;
    reg         first_pixel;
    reg  [1:0]  half_ready;
    reg  [1:0]  used;
    reg         frame_last_block;

    wire        block_last_column = block_column == sh_width - 7'd1;
    wire        block_last_row    = block_row == sh_height - 6'd1;
    wire        line_end          = column == 4'd15;
    wire        block_end         = line_end && line == 4'd15;
    wire        issue             = block_valid && half_ready[half] && issue_ok;
    wire        block_done        = issue && block_end;
    wire        step_column       = issue && !line_end;
    wire        step_line         = issue && line_end && !block_end;

    assign take_entry = engine_active && entry_valid[read_pointer]
                     && (!block_valid || (block_done && !frame_last_block));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            half_ready <= 2'b00;
        else
            half_ready <= half_full;
    end

    // A block lasts 256 cycles, so the last-block compare is registered to
    // keep the clk_mem shadow registers off the load enables.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_last_block <= 1'b0;
        else
            frame_last_block <= block_last_column && block_last_row;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_active <= 1'b0;
            block_valid   <= 1'b0;
            read_pointer  <= 1'b0;
            column        <= 4'd0;
            line          <= 4'd0;
            block_column  <= 7'd0;
            block_row     <= 6'd0;
            half          <= 1'b0;
            first_pixel   <= 1'b0;
        end else if (!run_q) begin
            engine_active <= 1'b0;
            block_valid   <= 1'b0;
        end else if (frame_start) begin
            engine_active <= 1'b1;
            block_valid   <= 1'b0;
            read_pointer  <= 1'b0;
            block_column  <= 7'd0;
            block_row     <= 6'd0;
            half          <= 1'b0;
            first_pixel   <= 1'b1;
        end else begin
            if (issue)
                first_pixel <= 1'b0;

            if (step_column)
                column <= column + 4'd1;

            if (step_line) begin
                column <= 4'd0;
                line   <= line + 4'd1;
            end

            if (block_done) begin
                half        <= !half;
                block_valid <= 1'b0;
                if (block_last_column) begin
                    block_column <= 7'd0;
                    block_row    <= block_row + 6'd1;
                end else begin
                    block_column <= block_column + 7'd1;
                end
                if (frame_last_block)
                    engine_active <= 1'b0;
            end

            if (take_entry) begin
                block_valid  <= 1'b1;
                read_pointer <= !read_pointer;
                column       <= 4'd0;
                line         <= 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (take_entry)
            used <= {entry_used1[read_pointer], entry_used0[read_pointer]};
    end

    // -------------------------------------------------------------------------
    // Quantities
    // -------------------------------------------------------------------------
    // Quantity 0 to 3 are x0, y0, x1, y1 in 1/16 pixel, quantity 4 is the
    // weight in 1/256. Coordinates are made box-relative in the A term, and
    // 128 is added to the start value once, so each pixel value needs only a
    // shift by 8 to be rounded.
    wire [11:0] origin   [0:3];
    wire [11:0] start    [0:3];
    wire [16:0] relative [0:3];
    wire [8:0]  weight_now;

    assign origin[0] = box_ox0;
    assign origin[1] = box_oy0;
    assign origin[2] = box_ox1;
    assign origin[3] = box_oy1;

    assign start_x0 = start[0];
    assign start_y0 = start[1];
    assign start_x1 = start[2];
    assign start_y1 = start[3];

    genvar q;

    generate
        for (q = 0; q < 5; q = q + 1) begin : quantity
            localparam BITS  = (q < 4) ? 16 : 9;
            localparam FIELD = (q < 4) ? 16 * q : 68;

            wire [BITS-1:0]          value = row_rd_data[FIELD +: BITS];
            wire signed [BITS:0]     origin_offset;

            // terms, two entries
            reg  signed [BITS:0]     term_a [0:1];
            reg  signed [BITS:0]     term_b [0:1];
            reg  signed [BITS:0]     term_c [0:1];
            reg  signed [BITS+1:0]   term_d [0:1];

            wire signed [BITS:0]     setup_a    = term_a[write_entry];
            wire signed [BITS+1:0]   setup_d    = term_d[write_entry];
            wire signed [BITS:0]     value_wide = $signed({1'b0, value});
            wire signed [BITS:0]     from_a     = value_wide - setup_a;
            wire signed [BITS+1:0]   d_sum      = (corner == 2'd3) ? setup_d + {value_wide[BITS], value_wide}
                                                                   : setup_d - {value_wide[BITS], value_wide};

            always @(posedge clk) begin
                if (corner_arrives) begin
                    case (corner)
                        2'd0: begin
                            term_a[write_entry] <= value_wide;
                            term_d[write_entry] <= {value_wide[BITS], value_wide};
                        end
                        2'd1: begin
                            term_b[write_entry] <= from_a;
                            term_d[write_entry] <= d_sum;
                        end
                        2'd2: begin
                            term_c[write_entry] <= from_a;
                            term_d[write_entry] <= d_sum;
                        end
                        default: begin
                            term_d[write_entry] <= d_sum;
                        end
                    endcase
                end

                if (setup_post && q < 4)
                    term_a[write_entry] <= setup_a - origin_offset;
            end

            // working registers
            reg  signed [BITS+8:0]   position;
            reg  signed [BITS+8:0]   line_start;
            reg  signed [BITS+4:0]   column_step;
            reg  signed [BITS+4:0]   line_step;
            reg  signed [BITS+1:0]   cross_step;

            wire signed [BITS+8:0]   start_value = {term_a[read_pointer], 8'd128};
            wire signed [BITS+8:0]   next_line   = line_start + {{4{line_step[BITS+4]}}, line_step};

            always @(posedge clk) begin
                if (take_entry) begin
                    position    <= start_value;
                    line_start  <= start_value;
                    column_step <= {term_b[read_pointer], 4'd0};
                    line_step   <= {term_c[read_pointer], 4'd0};
                    cross_step  <= term_d[read_pointer];
                end else if (step_column) begin
                    position    <= position + {{4{column_step[BITS+4]}}, column_step};
                end else if (step_line) begin
                    position    <= next_line;
                    line_start  <= next_line;
                    column_step <= column_step + {{3{cross_step[BITS+1]}}, cross_step};
                end
            end

            if (q < 4) begin : coordinate
                // smallest whole pixel, kept to an even column for x
                localparam LOW = (q % 2 == 0) ? 5 : 4;

                reg  [15:LOW] minimum;

                always @(posedge clk) begin
                    if (corner_arrives && (corner == 2'd0 || value[15:LOW] < minimum))
                        minimum <= value[15:LOW];
                end

                assign origin_offset = {1'b0, origin[q], 4'd0};
                assign start[q]      = {minimum, {(LOW - 4){1'b0}}};
                assign relative[q]   = position[BITS+8:8];
            end else begin : weight
                assign origin_offset = {(BITS + 1){1'b0}};
                assign weight_now    = position[BITS+7:8];
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Footprint and clamp
    // -------------------------------------------------------------------------
    // 304 (19.0) reads as integer 18, fraction 16 and is not a clamp.
    wire [4:0]  integer_part  [0:3];
    wire [4:0]  fraction_part [0:3];
    wire        clamped       [0:3];

    genvar axis;

    generate
        for (axis = 0; axis < 4; axis = axis + 1) begin : footprint
            wire        below = relative[axis][16];
            wire        top   = !below && relative[axis][15:0] >= 16'd304;

            assign integer_part[axis]  = below ? 5'd0 : top ? 5'd18 : relative[axis][8:4];
            assign fraction_part[axis] = below ? 5'd0 : top ? 5'd16 : {1'b0, relative[axis][3:0]};
            assign clamped[axis]       = below || (top && relative[axis][15:0] != 16'd304);
        end
    endgenerate

    wire        clamp0 = used[0] && (clamped[0] || clamped[1]);
    wire        clamp1 = used[1] && (clamped[2] || clamped[3]);

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            err_clamp <= 1'b0;
            pix_half  <= 1'b0;
            pix_last  <= 1'b0;
            pix_used  <= 2'b00;
            pix_sof   <= 1'b0;
            pix_eof   <= 1'b0;
        end else begin
            pix_valid <= issue;
            err_clamp <= issue && (clamp0 || clamp1);
            if (issue) begin
                pix_half <= half;
                pix_last <= block_end;
                pix_used <= used;
                pix_sof  <= first_pixel;
                pix_eof  <= block_end && frame_last_block;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            pix_ix0    <= integer_part[0];
            pix_fx0    <= fraction_part[0];
            pix_iy0    <= integer_part[1];
            pix_fy0    <= fraction_part[1];
            pix_ix1    <= integer_part[2];
            pix_fx1    <= fraction_part[2];
            pix_iy1    <= integer_part[3];
            pix_fy1    <= fraction_part[3];
            pix_weight <= weight_now;
        end
    end

    assign pix_eob = pix_last;

endmodule
