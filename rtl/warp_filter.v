// =============================================================================
// warp_filter.v: bank addressing, crossbar and bilinear filter
// =============================================================================

module warp_filter (
    input              clk,
    input              rst_n,
    input              mem_slot,

    // interpolator output register on clk_pix
    input              pix_valid,
    input              pix_half,
    input              pix_last,
    input      [1:0]   pix_used,
    input      [4:0]   pix_ix0,
    input      [4:0]   pix_fx0,
    input      [4:0]   pix_iy0,
    input      [4:0]   pix_fy0,
    input      [4:0]   pix_ix1,
    input      [4:0]   pix_fx1,
    input      [4:0]   pix_iy1,
    input      [4:0]   pix_fy1,

    // cache read port
    output             cache_rd_en,
    output             cache_rd_half,
    output     [31:0]  cache_rd_addr,
    input      [255:0] cache_rd_q,

    output     [1:0]   half_free,

    // samples for the blender
    output     [29:0]  sample0,
    output     [29:0]  sample1
);

    // -------------------------------------------------------------------------
    // Bank addresses, slot 0 in the first clk_mem cycle and slot 1 in the second
    // -------------------------------------------------------------------------
    wire [4:0] ix = mem_slot ? pix_ix1 : pix_ix0;
    wire [4:0] fx = mem_slot ? pix_fx1 : pix_fx0;
    wire [4:0] iy = mem_slot ? pix_iy1 : pix_iy0;
    wire [4:0] fy = mem_slot ? pix_fy1 : pix_fy0;

    // even banks take iy or iy + 1, whichever is even, and likewise ix
    wire [3:0] row_even = iy[4:1] + {3'b000, iy[0]};
    wire [3:0] row_odd  = iy[4:1];
    wire [3:0] col_even = ix[4:1] + {3'b000, ix[0]};
    wire [3:0] col_odd  = ix[4:1];

    // ten words per pair of box rows
    wire [6:0] line_even = {row_even, 3'b000} + {2'b00, row_even, 1'b0};
    wire [6:0] line_odd  = {row_odd, 3'b000} + {2'b00, row_odd, 1'b0};

    // unused slots are not read
    assign cache_rd_en          = pix_valid && pix_used[mem_slot];
    assign cache_rd_half        = pix_half;
    assign cache_rd_addr[7:0]   = {mem_slot, line_even + {3'b000, col_even}};
    assign cache_rd_addr[15:8]  = {mem_slot, line_even + {3'b000, col_odd}};
    assign cache_rd_addr[23:16] = {mem_slot, line_odd + {3'b000, col_even}};
    assign cache_rd_addr[31:24] = {mem_slot, line_odd + {3'b000, col_odd}};

    // -------------------------------------------------------------------------
    // Half release
    // -------------------------------------------------------------------------
    // Pulse after the slot 1 cycle of the last pixel, read or not, so that a
    // block with one slot frees its half at the same point as a seam block.
    reg  [1:0] half_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_done <= 2'b00;
        end else begin
            half_done[0] <= pix_valid && pix_last && mem_slot && !pix_half;
            half_done[1] <= pix_valid && pix_last && mem_slot && pix_half;
        end
    end

    assign half_free = half_done;

    // -------------------------------------------------------------------------
    // Footprint pipeline
    // -------------------------------------------------------------------------
    // address latched by the SRAMs
    reg        latch_read;
    reg        latch_slot;
    reg        latch_half;
    reg        latch_x_odd;
    reg        latch_y_odd;
    reg  [4:0] latch_fx;
    reg  [4:0] latch_fy;

    // words in the capture registers
    reg        capture_read;
    reg        capture_slot;
    reg  [4:0] capture_fx;
    reg  [4:0] capture_fx_rest;
    reg  [4:0] capture_fy;

    // footprint after the crossbar
    reg        cross_read;
    reg        cross_slot;
    reg  [4:0] cross_fx;
    reg  [4:0] cross_fx_rest;
    reg  [4:0] cross_fy;

    // horizontal results
    reg        row_read;
    reg        row_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latch_read   <= 1'b0;
            capture_read <= 1'b0;
            cross_read   <= 1'b0;
            row_read     <= 1'b0;
        end else begin
            latch_read   <= cache_rd_en;
            capture_read <= latch_read;
            cross_read   <= capture_read;
            row_read     <= cross_read;
        end
    end

    always @(posedge clk) begin
        latch_slot      <= mem_slot;
        latch_half      <= pix_half;
        latch_x_odd     <= ix[0];
        latch_y_odd     <= iy[0];
        latch_fx        <= fx;
        latch_fy        <= fy;

        capture_slot    <= latch_slot;
        capture_fx      <= latch_fx;
        capture_fx_rest <= 5'd16 - latch_fx;
        capture_fy      <= latch_fy;

        cross_slot      <= capture_slot;
        cross_fx        <= capture_fx;
        cross_fx_rest   <= capture_fx_rest;
        cross_fy        <= capture_fy;

        row_slot        <= cross_slot;
    end

    // -------------------------------------------------------------------------
    // Crossbar by parity
    // -------------------------------------------------------------------------
    // The crossbar is an AND-OR over the eight banks (bank k of half h is
    // cache_rd_q[32 * (4 * h + k) +: 32]). Every bank has its own one-hot
    // select register for each footprint corner, which synthesis keeps apart,
    // so that the selects stay beside their bank's capture registers. One
    // shared half select had to reach both cache columns and set the slow
    // corner's worst setup path (filter.capture_half_reg to filter.p10[11] in
    // sign-off run so-04).
    wire [29:0] term00 [0:7];
    wire [29:0] term01 [0:7];
    wire [29:0] term10 [0:7];
    wire [29:0] term11 [0:7];

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : bank
            wire       half_match = latch_half == k[2];
            reg  [3:0] select;

            // corners 00, 01, 10 and 11 read bank {y, x}, {y, !x}, {!y, x}, {!y, !x}
            always @(posedge clk) begin
                select[0] <= half_match && {latch_y_odd, latch_x_odd} == k[1:0];
                select[1] <= half_match && {latch_y_odd, !latch_x_odd} == k[1:0];
                select[2] <= half_match && {!latch_y_odd, latch_x_odd} == k[1:0];
                select[3] <= half_match && {!latch_y_odd, !latch_x_odd} == k[1:0];
            end

            assign term00[k] = {30{select[0]}} & cache_rd_q[32 * k +: 30];
            assign term01[k] = {30{select[1]}} & cache_rd_q[32 * k +: 30];
            assign term10[k] = {30{select[2]}} & cache_rd_q[32 * k +: 30];
            assign term11[k] = {30{select[3]}} & cache_rd_q[32 * k +: 30];
        end
    endgenerate

    wire [29:0] corner00 = term00[0] | term00[1] | term00[2] | term00[3] | term00[4] | term00[5] | term00[6] | term00[7];
    wire [29:0] corner01 = term01[0] | term01[1] | term01[2] | term01[3] | term01[4] | term01[5] | term01[6] | term01[7];
    wire [29:0] corner10 = term10[0] | term10[1] | term10[2] | term10[3] | term10[4] | term10[5] | term10[6] | term10[7];
    wire [29:0] corner11 = term11[0] | term11[1] | term11[2] | term11[3] | term11[4] | term11[5] | term11[6] | term11[7];

    reg  [29:0] p00;
    reg  [29:0] p01;
    reg  [29:0] p10;
    reg  [29:0] p11;

    always @(posedge clk) begin
        if (capture_read) begin
            p00 <= corner00;
            p01 <= corner01;
            p10 <= corner10;
            p11 <= corner11;
        end
    end

    // -------------------------------------------------------------------------
    // Bilinear filter per channel (Y, U, V)
    // -------------------------------------------------------------------------
    // Each slot has its own horizontal registers and vertical stage. Slot 1's
    // registers load on the edge after the crossbar and then hold across
    // the blender's clk_pix capture edge, so the slot 1 sample never changes
    // on that edge.
    wire        load_slot0 = cross_read && !cross_slot;
    wire        load_slot1 = cross_read && cross_slot;
    reg  [4:0]  row_fy0;
    reg  [4:0]  row_fy1;
    wire [29:0] filtered0;
    wire [29:0] filtered1;

    always @(posedge clk) begin
        if (load_slot0)
            row_fy0 <= cross_fy;
        if (load_slot1)
            row_fy1 <= cross_fy;
    end

    genvar c;

    generate
        for (c = 0; c < 3; c = c + 1) begin : channel
            // horizontal as two products
            wire [13:0] near_x   = {9'd0, cross_fx_rest};
            wire [13:0] far_x    = {9'd0, cross_fx};
            wire [13:0] top      = {4'd0, p00[10 * c +: 10]} * near_x + {4'd0, p01[10 * c +: 10]} * far_x;
            wire [13:0] bottom   = {4'd0, p10[10 * c +: 10]} * near_x + {4'd0, p11[10 * c +: 10]} * far_x;
            reg  [13:0] top0;
            reg  [13:0] bottom0;
            reg  [13:0] top1;
            reg  [13:0] bottom1;

            always @(posedge clk) begin
                if (load_slot0) begin
                    top0    <= top;
                    bottom0 <= bottom;
                end
                if (load_slot1) begin
                    top1    <= top;
                    bottom1 <= bottom;
                end
            end

            // Vertical and rounding as 16 * top + (bottom - top) * fy. The
            // difference may wrap, which is exact modulo 2^18 since the
            // result is below 2^18.
            wire [17:0] step0 = {4'd0, bottom0} - {4'd0, top0};
            wire [17:0] step1 = {4'd0, bottom1} - {4'd0, top1};
            wire [17:0] sum0  = {top0, 4'd0} + step0 * {13'd0, row_fy0} + 18'd128;
            wire [17:0] sum1  = {top1, 4'd0} + step1 * {13'd0, row_fy1} + 18'd128;
            wire [15:0] unused_fraction = {sum0[7:0], sum1[7:0]};

            assign filtered0[10 * c +: 10] = sum0[17:8];
            assign filtered1[10 * c +: 10] = sum1[17:8];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Samples for the blender's capture edge
    // -------------------------------------------------------------------------
    // Slot 0 is held in a register from edge 5. Slot 1 leaves its vertical
    // stage without a register, because the blender's own clk_pix register
    // at edge 6 closes that stage; a clk_mem register there would cost the
    // cycle that the crossbar has to itself.
    reg  [29:0] slot0_sample;

    always @(posedge clk) begin
        if (row_read && !row_slot)
            slot0_sample <= filtered0;
    end

    assign sample0 = slot0_sample;
    assign sample1 = filtered1;

endmodule
