// =============================================================================
// warp_clocks.v: clock muxes, dividers and reset sequencer
// =============================================================================

module warp_clocks (
    // pins
    input              clk_mem_pin,
    input              clk_cfg_pin,
    input              clk_scan,
    input              rst_mem_pin_n,
    input              rst_cfg_pin_n,
    input              scan_mode,

    // domain clocks, clk_scan in shift mode
    output             mem_clk,
    output             pix_clk,
    output             mesh_clk,
    output             cfg_clk,

    // domain resets, asynchronous assertion, released in sequence
    output             mem_rst_n,
    output             pix_rst_n,
    output             mesh_rst_n,
    output             cfg_rst_n,

    // rst_mem_n seen on clk_cfg
    output             vid_rst_cfg_n,

    // 0 in the first clk_mem cycle of each clk_pix period (clk_mem register)
    output             mem_slot,

    // 0 in the first clk_pix cycle of each clk_mesh period (clk_pix register)
    output             pix_slot
);

    wire               divider_rst_n;
    wire               divider_flop_rst_n;
    wire               domain_rst_n;

    reg                pix_divider;
    reg                mesh_divider;
    reg                domain_release;
    reg                mem_slot_q;
    reg                pix_slot_q;

    // -------------------------------------------------------------------------
    // Root and register clocks
    // -------------------------------------------------------------------------

    clock_mux u_mem_mux (
        .clk0          (clk_mem_pin),
        .clk1          (clk_scan),
        .select        (scan_mode),
        .clk_out       (mem_clk)
    );

    clock_mux u_cfg_mux (
        .clk0          (clk_cfg_pin),
        .clk1          (clk_scan),
        .select        (scan_mode),
        .clk_out       (cfg_clk)
    );

    // -------------------------------------------------------------------------
    // Dividers
    // -------------------------------------------------------------------------

    reset_sync u_divider_reset (
        .clk           (mem_clk),
        .rst_in_n      (rst_mem_pin_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (divider_rst_n)
    );

    // Scan mode bypasses both dividers at the clock muxes, so their flops
    // are kept out of reset there. Otherwise rst_mem_n would reach two flops
    // on the clk_mem root, far ahead of the rest of its registers in clk_scan.
    assign divider_flop_rst_n = divider_rst_n | scan_mode;

    // The clk_mesh flop toggles only where the clk_pix flop rises. It is
    // written as an XOR so that synthesis puts no enable, and no clock gate,
    // on a clock source.
    //
    // Blocking assignments make the divided clocks change in the same
    // simulation step as clk_mem, ahead of every clk_mem register update, so
    // RTL simulation captures clk_mem to clk_pix paths as the hardware does.
    // Nothing else reads these two flops.
    /* verilator lint_off BLKSEQ */
    always @(posedge mem_clk or negedge divider_flop_rst_n) begin
        if (!divider_flop_rst_n) begin
            pix_divider  = 1'b0;
            mesh_divider = 1'b0;
        end else begin
            mesh_divider = mesh_divider ^ ~pix_divider;
            pix_divider  = ~pix_divider;
        end
    end
    /* verilator lint_on BLKSEQ */

    clock_mux u_pix_mux (
        .clk0          (pix_divider),
        .clk1          (clk_scan),
        .select        (scan_mode),
        .clk_out       (pix_clk)
    );

    clock_mux u_mesh_mux (
        .clk0          (mesh_divider),
        .clk1          (clk_scan),
        .select        (scan_mode),
        .clk_out       (mesh_clk)
    );

    // -------------------------------------------------------------------------
    // Domain release
    // -------------------------------------------------------------------------

    // The dividers leave reset together with this flop, so its first edge is
    // the one on which both divided clocks rise.
    always @(posedge mem_clk or negedge divider_rst_n) begin
        if (!divider_rst_n) begin
            domain_release <= 1'b0;
        end else begin
            domain_release <= 1'b1;
        end
    end

    assign domain_rst_n = scan_mode ? rst_mem_pin_n : domain_release;

    assign mem_rst_n  = domain_rst_n;
    assign pix_rst_n  = domain_rst_n;
    assign mesh_rst_n = domain_rst_n;

    // -------------------------------------------------------------------------
    // Register port resets
    // -------------------------------------------------------------------------

    reset_sync u_cfg_reset (
        .clk           (cfg_clk),
        .rst_in_n      (rst_cfg_pin_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (cfg_rst_n)
    );

    reset_sync u_vid_cfg_reset (
        .clk           (cfg_clk),
        .rst_in_n      (rst_mem_pin_n),
        .scan_mode     (scan_mode),
        .rst_out_n     (vid_rst_cfg_n)
    );

    // -------------------------------------------------------------------------
    // Slot phases
    // -------------------------------------------------------------------------

    always @(posedge mem_clk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            mem_slot_q <= 1'b0;
        end else begin
            mem_slot_q <= ~mem_slot_q;
        end
    end

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_slot_q <= 1'b0;
        end else begin
            pix_slot_q <= ~pix_slot_q;
        end
    end

    assign mem_slot = mem_slot_q;
    assign pix_slot = pix_slot_q;

endmodule
