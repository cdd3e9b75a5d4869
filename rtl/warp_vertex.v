// =============================================================================
// warp_vertex.v: vertex transform, reciprocal divide and row memory
// =============================================================================

module warp_vertex #(
    parameter MULTIPLIERS = 2
) (
    input              mesh_clk,
    input              mesh_rst_n,
    input              pix_clk,
    input              pix_rst_n,
    input              pix_slot,

    // frame and shadow set
    input              frame_run,
    input      [6:0]   sh_width,
    input      [5:0]   sh_height,
    input      [1151:0] sh_coef,

    // mesh staging buffer in box fetch
    input              mesh_ready,
    input      [63:0]  mesh_beat,
    output reg [2:0]   mesh_index,
    output reg         mesh_taken,

    // row flow control with block setup
    input      [5:0]   rows_freed,
    output reg [5:0]   rows_done,

    // row memory read port for block setup (clk_pix)
    input              row_rd_en,
    input      [7:0]   row_rd_addr,
    output reg         row_rd_valid,
    output reg [76:0]  row_rd_data,

    output reg         err_vertex
);

    // -------------------------------------------------------------------------
    // Vertex schedule
    // -------------------------------------------------------------------------
    // Steps are counted from the first operand select of a vertex. A product
    // is selected in one step and multiplied and added in the next. Slot 1's
    // transform runs while slot 0 divides.
    localparam A_ROUNDS  = (MULTIPLIERS == 1) ? 6 : (MULTIPLIERS == 2) ? 4 : 2;
    localparam R_ROUNDS  = (MULTIPLIERS == 1) ? 2 : 1;
    localparam NORM0     = A_ROUNDS + 1;
    localparam A1_FIRST  = NORM0 + 2;
    localparam R0_FIRST  = NORM0 + 18;
    localparam NORM1     = R0_FIRST + R_ROUNDS;
    localparam R1_FIRST  = NORM1 + 18;
    localparam LAST_STEP = R1_FIRST + R_ROUNDS;

    localparam [5:0] A1_STEP = A1_FIRST;

    localparam IDLE    = 3'd0;
    localparam ROW     = 3'd1;
    localparam BURST   = 3'd2;
    localparam LOAD0   = 3'd3;
    localparam LOAD1   = 3'd4;
    localparam COMPUTE = 3'd5;
    localparam DONE    = 3'd6;

    // -------------------------------------------------------------------------
    // Frame start
    // -------------------------------------------------------------------------
    reg         run_q;
    reg         run_d;

    always @(posedge mesh_clk or negedge mesh_rst_n) begin
        if (!mesh_rst_n) begin
            run_q <= 1'b0;
            run_d <= 1'b0;
        end else begin
            run_q <= frame_run;
            run_d <= run_q;
        end
    end

    wire        frame_start = run_q && !run_d;

    // -------------------------------------------------------------------------
    // Row, burst and vertex sequence
    // -------------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [5:0]  row;
    reg  [6:0]  column;
    reg  [1:0]  lane;
    reg  [7:0]  row_base;
    reg  [5:0]  step;
    reg         write_valid;
    reg         write_last;
    reg  [7:0]  write_addr;

    wire        computing   = state == COMPUTE;
    wire        row_end     = column == sh_width;
    wire        burst_end   = lane == 2'd3 || row_end;
    wire        row_allowed = {1'b0, row} < {1'b0, rows_freed} + 7'd3;

    always @(posedge mesh_clk or negedge mesh_rst_n) begin
        if (!mesh_rst_n) begin
            state       <= IDLE;
            row         <= 6'd0;
            column      <= 7'd0;
            lane        <= 2'd0;
            row_base    <= 8'd0;
            step        <= 6'd0;
            mesh_index  <= 3'd0;
            mesh_taken  <= 1'b0;
            write_valid <= 1'b0;
            write_last  <= 1'b0;
            write_addr  <= 8'd0;
        end else begin
            write_valid <= 1'b0;

            if (!run_q) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (frame_start) begin
                            state      <= ROW;
                            row        <= 6'd0;
                            column     <= 7'd0;
                            lane       <= 2'd0;
                            row_base   <= 8'd0;
                            mesh_index <= 3'd0;
                        end
                    end

                    ROW: begin
                        if (row_allowed)
                            state <= BURST;
                    end

                    BURST: begin
                        if (mesh_ready)
                            state <= LOAD0;
                    end

                    LOAD0: begin
                        mesh_index <= mesh_index + 3'd1;
                        state      <= LOAD1;
                    end

                    LOAD1: begin
                        // the buffer is released once the last vertex it holds is read
                        if (burst_end) begin
                            mesh_taken <= !mesh_taken;
                            mesh_index <= 3'd0;
                        end else begin
                            mesh_index <= mesh_index + 3'd1;
                        end
                        step  <= 6'd0;
                        state <= COMPUTE;
                    end

                    COMPUTE: begin
                        step <= step + 6'd1;
                        if (step == LAST_STEP) begin
                            write_valid <= 1'b1;
                            write_last  <= row_end;
                            write_addr  <= row_base + {1'b0, column};
                            if (row_end) begin
                                row      <= row + 6'd1;
                                column   <= 7'd0;
                                lane     <= 2'd0;
                                row_base <= (row_base == 8'd162) ? 8'd0 : row_base + 8'd81;
                                state    <= (row == sh_height) ? DONE : ROW;
                            end else begin
                                column <= column + 7'd1;
                                lane   <= lane + 2'd1;
                                state  <= (lane == 2'd3) ? BURST : LOAD0;
                            end
                        end
                    end

                    default: begin
                        state <= DONE;
                    end
                endcase
            end
        end
    end

    // rows written, counted from frame start
    always @(posedge mesh_clk or negedge mesh_rst_n) begin
        if (!mesh_rst_n)
            rows_done <= 6'd0;
        else if (!run_q)
            rows_done <= 6'd0;
        else if (write_valid && write_last)
            rows_done <= rows_done + 6'd1;
    end

    // -------------------------------------------------------------------------
    // Vertex working registers
    // -------------------------------------------------------------------------
    reg  [63:0] plane;
    reg  [1:0]  cam0;
    reg  [1:0]  cam1;
    reg  [8:0]  weight;

    always @(posedge mesh_clk) begin
        if (state == LOAD0)
            plane <= mesh_beat;

        if (state == LOAD1) begin
            cam0   <= mesh_beat[1:0];
            cam1   <= mesh_beat[3:2];
            weight <= (mesh_beat[12:4] > 9'd256) ? 9'd256 : mesh_beat[12:4];
        end
    end

    // -------------------------------------------------------------------------
    // Step decode
    // -------------------------------------------------------------------------
    wire        a_select0 = computing && step < A_ROUNDS;
    wire        a_select1 = computing && step >= A1_FIRST && step < A1_FIRST + A_ROUNDS;
    wire        r_select0 = computing && step >= R0_FIRST && step < R0_FIRST + R_ROUNDS;
    wire        r_select1 = computing && step >= R1_FIRST && step < R1_FIRST + R_ROUNDS;

    wire [2:0]  a_round   = a_select1 ? step[2:0] - A1_STEP[2:0] : step[2:0];
    wire        r_round   = step == R0_FIRST + 1 || step == R1_FIRST + 1;

    wire        norm_z    = computing && (step == NORM0 || step == NORM1);
    wire        norm_x    = computing && (step == NORM0 + 1 || step == NORM1 + 1);
    wire        norm_y    = computing && (step == NORM0 + 2 || step == NORM1 + 2);
    wire        divide    = computing && ((step > NORM0 && step <= NORM0 + 17)
                                       || (step > NORM1 && step <= NORM1 + 17));

    // -------------------------------------------------------------------------
    // Transform sums
    // -------------------------------------------------------------------------
    // Z, X and Y at 49 bits: each sum stays below 2^47 + 2^35 in magnitude.
    reg  [146:0] sums;

    wire signed [48:0] sum_z = sums[48:0];
    wire signed [48:0] sum_x = sums[97:49];
    wire signed [48:0] sum_y = sums[146:98];

    // -------------------------------------------------------------------------
    // Normalization
    // -------------------------------------------------------------------------
    // One shifter serves Z, X and Y in turn. A right shift of the sum by
    // k = n - 17 is done as a right shift of sum * 2^16 by the leading-one
    // position, which covers the left shifts of small Z.
    reg  [5:0]  lead;
    reg  [5:0]  lead_q;
    integer     bit_index;

    always @* begin
        lead = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1)
            if (sum_z[bit_index])
                lead = bit_index[5:0];
    end

    reg  signed [48:0] norm_in;

    always @* begin
        if (norm_z)
            norm_in = sum_z;
        else if (norm_x)
            norm_in = sum_x;
        else
            norm_in = sum_y;
    end

    wire [5:0]         norm_shift = norm_z ? lead : lead_q;
    wire signed [64:0] scaled     = $signed({norm_in, 16'd0}) >>> norm_shift;
    wire               fits       = &scaled[64:31] || !(|scaled[64:31]);
    wire [31:0]        clipped    = fits ? scaled[31:0] : {scaled[64], {31{!scaled[64]}}};

    reg  [31:0] scaled_x;
    reg  [31:0] scaled_y;
    reg         invalid;

    always @(posedge mesh_clk) begin
        if (norm_z) begin
            lead_q  <= lead;
            invalid <= sum_z[48] || sum_z == 49'd0;
        end

        if (norm_x)
            scaled_x <= clipped;

        if (norm_y)
            scaled_y <= clipped;
    end

    // -------------------------------------------------------------------------
    // Reciprocal by restoring division
    // -------------------------------------------------------------------------
    // R = floor((2^33 - 1) / Zn). The top 16 dividend bits start as the
    // remainder and every later dividend bit is a one.
    reg  [16:0] divisor;
    reg  [16:0] remainder;
    reg  [16:0] quotient;

    wire [17:0] trial      = {remainder, 1'b1};
    wire [17:0] difference = trial - {1'b0, divisor};
    wire        goes       = !difference[17];

    always @(posedge mesh_clk) begin
        if (norm_z) begin
            divisor   <= scaled[16:0];
            remainder <= 17'h0ffff;
        end else if (divide) begin
            remainder <= goes ? difference[16:0] : trial[16:0];
            quotient  <= {quotient[15:0], goes};
        end
    end

    // -------------------------------------------------------------------------
    // Shared multipliers
    // -------------------------------------------------------------------------
    // Transform rows: 0 is Z (H6, H7, H8), 1 is X (H0, H1, H2), 2 is Y (H3,
    // H4, H5). Each unit owns whole rows, u term first. The reciprocal
    // products take x on unit 0 and y on the next unit or round.
    reg         ex_slot;
    reg         ex_invalid;
    reg         ex_final;

    wire [1:0]  a_cam      = a_select1 ? cam1 : cam0;
    wire [15:0] a_u        = a_select1 ? plane[47:32] : plane[15:0];
    wire [15:0] a_v        = a_select1 ? plane[63:48] : plane[31:16];

    reg  [287:0] camera_coef;

    always @* begin
        case (a_cam)
            2'd0:    camera_coef = sh_coef[287:0];
            2'd1:    camera_coef = sh_coef[575:288];
            2'd2:    camera_coef = sh_coef[863:576];
            default: camera_coef = sh_coef[1151:864];
        endcase
    end

    function [1:0] row_of;
        input integer unit;
        input [1:0]   pair;
        begin
            if (MULTIPLIERS >= 3)
                row_of = unit[1:0];
            else if (MULTIPLIERS == 2)
                row_of = (unit == 1) ? (pair[0] ? 2'd3 : 2'd1) : (pair[0] ? 2'd2 : 2'd0);
            else
                row_of = pair;
        end
    endfunction

    wire [49:0] unit_sum     [0:MULTIPLIERS-1];
    wire        unit_a_write [0:MULTIPLIERS-1];
    wire [1:0]  unit_row     [0:MULTIPLIERS-1];
    wire        unit_r_write [0:MULTIPLIERS-1];
    wire        unit_y       [0:MULTIPLIERS-1];
    wire [15:0] unit_position [0:MULTIPLIERS-1];
    wire        unit_range   [0:MULTIPLIERS-1];

    genvar m;

    generate
        for (m = 0; m < MULTIPLIERS; m = m + 1) begin : unit

            localparam [1:0] UNIT = m;

            // operand select
            wire [1:0]  a_row     = row_of(m, a_round[2:1]);
            wire        a_active  = (a_select0 || a_select1) && a_row != 2'd3;
            wire        v_term    = a_round[0];
            wire [1:0]  quantity  = UNIT + {1'b0, r_round};
            wire        r_active  = (r_select0 || r_select1) && quantity < 2'd2;

            reg  [31:0] term_coef;
            reg  [31:0] constant_coef;

            always @* begin
                case (a_row)
                    2'd0: begin
                        term_coef     = v_term ? camera_coef[7 * 32 +: 32] : camera_coef[6 * 32 +: 32];
                        constant_coef = camera_coef[8 * 32 +: 32];
                    end
                    2'd1: begin
                        term_coef     = v_term ? camera_coef[1 * 32 +: 32] : camera_coef[0 * 32 +: 32];
                        constant_coef = camera_coef[2 * 32 +: 32];
                    end
                    default: begin
                        term_coef     = v_term ? camera_coef[4 * 32 +: 32] : camera_coef[3 * 32 +: 32];
                        constant_coef = camera_coef[5 * 32 +: 32];
                    end
                endcase
            end

            // operand registers
            reg  [31:0] op_a;
            reg  [17:0] op_b;
            reg  [35:0] op_base;
            reg  [1:0]  ex_row;
            reg         ex_accumulate;
            reg         ex_y;
            reg         ex_a_write;
            reg         ex_r_write;

            always @(posedge mesh_clk) begin
                if (a_active) begin
                    op_a          <= term_coef;
                    op_b          <= v_term ? {{2{a_v[15]}}, a_v} : {{2{a_u[15]}}, a_u};
                    op_base       <= {constant_coef, 4'd0};
                    ex_row        <= a_row;
                    ex_accumulate <= v_term;
                end else if (r_active) begin
                    op_a          <= quantity[0] ? scaled_y : scaled_x;
                    op_b          <= {1'b0, quotient};
                    op_base       <= 36'h010000000;
                    ex_y          <= quantity[0];
                    ex_accumulate <= 1'b0;
                end
            end

            always @(posedge mesh_clk or negedge mesh_rst_n) begin
                if (!mesh_rst_n) begin
                    ex_a_write <= 1'b0;
                    ex_r_write <= 1'b0;
                end else begin
                    ex_a_write <= a_active;
                    ex_r_write <= r_active;
                end
            end

            // multiply and add
            wire signed [49:0] product = $signed(op_a) * $signed(op_b);
            wire signed [48:0] addend  = ex_accumulate ? sums[49 * ex_row +: 49]
                                                      : {{13{op_base[35]}}, op_base};

            assign unit_sum[m]     = {addend[48], addend} + product;
            assign unit_a_write[m] = ex_a_write;
            assign unit_row[m]     = ex_row;
            assign unit_r_write[m] = ex_r_write;
            assign unit_y[m]       = ex_y;

            // rounded position, saturated to 0..65535
            wire               negative = unit_sum[m][49];
            wire               overflow = !negative && |unit_sum[m][48:45];

            assign unit_range[m]    = negative || overflow;
            assign unit_position[m] = (ex_invalid || negative) ? 16'd0
                                    : overflow ? 16'hffff
                                    : unit_sum[m][44:29];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sum update
    // -------------------------------------------------------------------------
    integer unit_index;
    integer row_index;

    always @(posedge mesh_clk) begin
        for (row_index = 0; row_index < 3; row_index = row_index + 1)
            for (unit_index = 0; unit_index < MULTIPLIERS; unit_index = unit_index + 1)
                if (unit_a_write[unit_index] && unit_row[unit_index] == row_index[1:0])
                    sums[49 * row_index +: 49] <= unit_sum[unit_index][48:0];
    end

    // -------------------------------------------------------------------------
    // Camera positions
    // -------------------------------------------------------------------------
    // x = (Xs * R + 2^28) >> 29 saturated to 0..65535, forced to 0 when the
    // slot is invalid.
    reg         slot_fault;
    reg  [63:0] positions;

    always @(posedge mesh_clk) begin
        if (r_select0 || r_select1) begin
            ex_slot    <= r_select1;
            ex_invalid <= invalid;
            ex_final   <= R_ROUNDS == 1 || r_round;
        end
    end

    reg         result_write;
    reg         result_fault;
    integer     writer;
    integer     tester;

    reg         write_x;
    reg         write_y;
    reg  [15:0] position_x;
    reg  [15:0] position_y;

    always @* begin
        write_x    = 1'b0;
        write_y    = 1'b0;
        position_x = 16'd0;
        position_y = 16'd0;
        for (writer = 0; writer < MULTIPLIERS; writer = writer + 1) begin
            if (unit_r_write[writer] && unit_y[writer]) begin
                write_y    = 1'b1;
                position_y = unit_position[writer];
            end
            if (unit_r_write[writer] && !unit_y[writer]) begin
                write_x    = 1'b1;
                position_x = unit_position[writer];
            end
        end
    end

    always @(posedge mesh_clk) begin
        if (write_x && !ex_slot)
            positions[15:0] <= position_x;
        if (write_y && !ex_slot)
            positions[31:16] <= position_y;
        if (write_x && ex_slot)
            positions[47:32] <= position_x;
        if (write_y && ex_slot)
            positions[63:48] <= position_y;
    end

    always @* begin
        result_write = 1'b0;
        result_fault = ex_invalid;
        for (tester = 0; tester < MULTIPLIERS; tester = tester + 1) begin
            if (unit_r_write[tester])
                result_write = 1'b1;
            if (unit_r_write[tester] && unit_range[tester])
                result_fault = 1'b1;
        end
    end

    // one pulse per faulty slot
    always @(posedge mesh_clk or negedge mesh_rst_n) begin
        if (!mesh_rst_n) begin
            slot_fault <= 1'b0;
            err_vertex <= 1'b0;
        end else begin
            err_vertex <= 1'b0;
            if (result_write) begin
                if (ex_final) begin
                    err_vertex <= result_fault || slot_fault;
                    slot_fault <= 1'b0;
                end else begin
                    slot_fault <= result_fault;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Row memory
    // -------------------------------------------------------------------------
    // The macros run on clk_pix. A write is set up in the first clk_pix cycle
    // of a clk_mesh period and lands on the next clk_mesh edge. Its data is
    // copied into clk_pix registers on the middle edge, because the clk_mesh
    // registers can change on the edge where the macros latch it. A read is
    // set up in the second cycle, lands on the middle edge and is captured at
    // the following edge.
    wire [76:0] record = {weight, cam1, cam0, positions};
    wire [47:0] rd_low;
    wire [47:0] rd_high;
    wire [18:0] unused_zero = rd_high[47:29];

    reg         ram_read;
    reg         ram_write;
    reg  [7:0]  ram_addr;
    reg  [76:0] ram_data;
    reg         read_issued;

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            ram_read     <= 1'b0;
            ram_write    <= 1'b0;
            read_issued  <= 1'b0;
            row_rd_valid <= 1'b0;
        end else begin
            ram_read     <= pix_slot && row_rd_en;
            ram_write    <= !pix_slot && write_valid;
            read_issued  <= ram_read;
            row_rd_valid <= read_issued;
        end
    end

    always @(posedge pix_clk) begin
        ram_addr <= pix_slot ? row_rd_addr : write_addr;

        if (!pix_slot && write_valid)
            ram_data <= record;

        if (read_issued)
            row_rd_data <= {rd_high[28:0], rd_low};
    end

    sram_256x48 row_low (
        .clk     (pix_clk),
        .rd_en   (ram_read),
        .wr_en   (ram_write),
        .addr    (ram_addr),
        .wr_data (ram_data[47:0]),
        .rd_data (rd_low)
    );

    sram_256x48 row_high (
        .clk     (pix_clk),
        .rd_en   (ram_read),
        .wr_en   (ram_write),
        .addr    (ram_addr),
        .wr_data ({19'd0, ram_data[76:48]}),
        .rd_data (rd_high)
    );

endmodule
