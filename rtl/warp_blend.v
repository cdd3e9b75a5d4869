// =============================================================================
// warp_blend.v: seam blender, output FIFO and output port
// =============================================================================

module warp_blend (
    input              clk_pix,
    input              clk_mem,
    input              pix_rst_n,
    input              mem_rst_n,

    // interpolator output register on clk_pix
    input              pix_valid,
    input      [8:0]   pix_weight,
    input      [1:0]   pix_used,
    input              pix_sof,
    input              pix_eob,
    input              pix_eof,
    output             issue_ok,

    // filter samples on clk_mem
    input      [29:0]  sample0,
    input      [29:0]  sample1,

    // output port
    output             out_valid,
    input              out_ready,
    output     [29:0]  out_pixel,
    output             out_sof,
    output             out_eob,
    output             out_eof,

    output             frame_done
);

    // -------------------------------------------------------------------------
    // Pixel delay to the sample capture edge (clk_pix)
    // -------------------------------------------------------------------------
    reg         delay1_valid;
    reg  [8:0]  delay1_weight;
    reg  [1:0]  delay1_used;
    reg  [2:0]  delay1_marks;

    reg         delay2_valid;
    reg  [8:0]  delay2_weight;
    reg  [1:0]  delay2_used;
    reg  [2:0]  delay2_marks;

    reg         blend_valid;
    reg  [8:0]  blend_weight;
    reg  [1:0]  blend_used;
    reg  [2:0]  blend_marks;
    reg  [29:0] blend_sample0;
    reg  [29:0] blend_sample1;

    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
            blend_valid  <= 1'b0;
        end else begin
            delay1_valid <= pix_valid;
            delay2_valid <= delay1_valid;
            blend_valid  <= delay2_valid;
        end
    end

    always @(posedge clk_pix) begin
        if (pix_valid) begin
            delay1_weight <= pix_weight;
            delay1_used   <= pix_used;
            delay1_marks  <= {pix_sof, pix_eob, pix_eof};
        end

        if (delay1_valid) begin
            delay2_weight <= delay1_weight;
            delay2_used   <= delay1_used;
            delay2_marks  <= delay1_marks;
        end

        if (delay2_valid) begin
            blend_weight  <= delay2_weight;
            blend_used    <= delay2_used;
            blend_marks   <= delay2_marks;
            blend_sample0 <= sample0;
            blend_sample1 <= sample1;
        end
    end

    // -------------------------------------------------------------------------
    // Seam blend per channel
    // -------------------------------------------------------------------------
    // s0 * w + s1 * (256 - w) is formed as 256 * s1 + (s0 - s1) * w with one
    // multiplier. The difference may wrap, which is exact modulo 2^18 and the
    // result is below 2^18.
    wire [29:0] blended;

    genvar c;

    generate
        for (c = 0; c < 3; c = c + 1) begin : channel
            wire [9:0]  s0              = blend_used[0] ? blend_sample0[10 * c +: 10] : 10'd0;
            wire [9:0]  s1              = blend_used[1] ? blend_sample1[10 * c +: 10] : 10'd0;
            wire [17:0] difference      = {8'd0, s0} - {8'd0, s1};
            wire [17:0] weight          = {9'd0, blend_weight};
            wire [17:0] sum             = difference * weight + {s1, 8'd128};
            wire [7:0]  unused_fraction = sum[7:0];

            assign blended[10 * c +: 10] = sum[17:8];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Output FIFO
    // -------------------------------------------------------------------------
    reg  [32:0] fifo [0:15];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;

    always @(posedge clk_pix) begin
        if (blend_valid)
            fifo[write_pointer[3:0]] <= {blend_marks, blended};
    end

    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n)
            write_pointer <= 5'd0;
        else if (blend_valid)
            write_pointer <= write_pointer + 5'd1;
    end

    // -------------------------------------------------------------------------
    // Issue credit (clk_pix)
    // -------------------------------------------------------------------------
    // The interpolator may issue at the next edge on the current issue_ok, so
    // that pixel is counted as well as the stored and delayed ones.
    wire [4:0] stored    = write_pointer - read_pointer;
    wire [5:0] committed = {1'b0, stored}
                         + {5'd0, pix_valid}
                         + {5'd0, delay1_valid}
                         + {5'd0, delay2_valid}
                         + {5'd0, blend_valid}
                         + {5'd0, issue_ok};

    reg        credit;

    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n)
            credit <= 1'b0;
        else
            credit <= committed < 6'd16;
    end

    assign issue_ok = credit;

    // -------------------------------------------------------------------------
    // Output port (clk_mem)
    // -------------------------------------------------------------------------
    // The port registers load only while out_valid is low, so out_ready drives
    // the out_valid flop alone and each transfer is followed by an idle cycle.
    reg         port_valid;
    reg  [29:0] port_pixel;
    reg  [2:0]  port_marks;
    reg         port_done;

    wire        fifo_empty = write_pointer == read_pointer;
    wire        transfer   = port_valid && out_ready;

    always @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            port_valid   <= 1'b0;
            port_pixel   <= 30'd0;
            port_marks   <= 3'd0;
            read_pointer <= 5'd0;
        end else if (!port_valid) begin
            if (!fifo_empty) begin
                port_valid   <= 1'b1;
                port_pixel   <= fifo[read_pointer[3:0]][29:0];
                port_marks   <= fifo[read_pointer[3:0]][32:30];
                read_pointer <= read_pointer + 5'd1;
            end
        end else if (out_ready) begin
            port_valid <= 1'b0;
        end
    end

    // end of frame
    always @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n)
            port_done <= 1'b0;
        else
            port_done <= transfer && port_marks[0];
    end

    assign out_valid  = port_valid;
    assign out_pixel  = port_pixel;
    assign out_sof    = port_marks[2];
    assign out_eob    = port_marks[1];
    assign out_eof    = port_marks[0];
    assign frame_done = port_done;

endmodule
