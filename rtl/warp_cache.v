// =============================================================================
// warp_cache.v: tile cache of eight 256x32 banks
// =============================================================================

module warp_cache (
    input              clk,

    // write port from box fetch
    input              wr_en,
    input              wr_half,
    input              wr_ypar,
    input      [7:0]   wr_addr,
    input      [63:0]  wr_data,

    // read port from the filter, one address per bank
    input              rd_en,
    input              rd_half,
    input      [31:0]  rd_addr,

    // capture registers at the macro pins, half 1 in the upper 128 bits
    output     [255:0] rd_q
);

    // Capture strobes. They need no reset because rd_en is held low while the
    // filter is in reset.
    reg        [1:0]   read_done;

    always @(posedge clk) begin
        read_done[0] <= rd_en && !rd_half;
        read_done[1] <= rd_en && rd_half;
    end

    // -------------------------------------------------------------------------
    // Macros, half h and bank 2 * ypar + xpar
    // -------------------------------------------------------------------------
    genvar h;
    genvar b;

    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            localparam [0:0] HALF = h;

            wire half_write = wr_en && wr_half == HALF;
            wire half_read  = rd_en && rd_half == HALF;

            for (b = 0; b < 4; b = b + 1) begin : bank
                localparam [1:0] BANK = b;

                wire        bank_write = half_write && wr_ypar == BANK[1];
                wire [7:0]  bank_addr  = half_write ? wr_addr : rd_addr[8 * b +: 8];
                wire [31:0] bank_din   = BANK[0] ? wr_data[63:32] : wr_data[31:0];
                wire [31:0] bank_dout;
                reg  [31:0] bank_capture;

                sram_256x32 macro (
                    .clk     (clk),
                    .rd_en   (half_read),
                    .wr_en   (bank_write),
                    .addr    (bank_addr),
                    .wr_data (bank_din),
                    .rd_data (bank_dout)
                );

                // A_DOUT arrives late in the cycle, so no logic may sit before this register
                always @(posedge clk) begin
                    if (read_done[h])
                        bank_capture <= bank_dout;
                end

                assign rd_q[128 * h + 32 * b +: 32] = bank_capture;
            end
        end
    endgenerate

endmodule
