// =============================================================================
// clocks_props.sv: divider phase and reset release properties
// =============================================================================

module clocks_props (
    input  clk_mem_pin,
    input  clk_cfg_pin,
    input  rst_mem_pin_n,
    input  rst_cfg_pin_n
);

    wire mem_clk;
    wire pix_clk;
    wire mesh_clk;
    wire cfg_clk;
    wire mem_rst_n;
    wire pix_rst_n;
    wire mesh_rst_n;
    wire cfg_rst_n;
    wire vid_rst_cfg_n;
    wire mem_slot;
    wire pix_slot;

    warp_clocks u_clocks (
        .clk_mem_pin   (clk_mem_pin),
        .clk_cfg_pin   (clk_cfg_pin),
        .clk_scan      (1'b0),
        .rst_mem_pin_n (rst_mem_pin_n),
        .rst_cfg_pin_n (rst_cfg_pin_n),
        .scan_mode     (1'b0),
        .mem_clk       (mem_clk),
        .pix_clk       (pix_clk),
        .mesh_clk      (mesh_clk),
        .cfg_clk       (cfg_clk),
        .mem_rst_n     (mem_rst_n),
        .pix_rst_n     (pix_rst_n),
        .mesh_rst_n    (mesh_rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .vid_rst_cfg_n (vid_rst_cfg_n),
        .mem_slot      (mem_slot),
        .pix_slot      (pix_slot)
    );

    // Previous clk_mem cycle
    reg started = 1'b0;
    reg past_pix;
    reg past_mesh;
    reg past_release;

    always @(posedge clk_mem_pin) begin
        started      <= 1'b1;
        past_pix     <= pix_clk;
        past_mesh    <= mesh_clk;
        past_release <= mem_rst_n;
    end

    wire pix_rise  = !past_pix && pix_clk;
    wire mesh_rise = !past_mesh && mesh_clk;

    // Every clk_mesh rising edge is a clk_pix rising edge
    always @* begin
        if (started && mesh_rise)
            assert (pix_rise);
    end

    // Domains leave reset where both divided clocks rise
    always @* begin
        if (started && !past_release && mem_rst_n)
            assert (pix_rise && mesh_rise);
    end

    // Slot 0 is the clk_mem cycle that a clk_pix edge starts
    always @* begin
        if (started && mem_rst_n && past_release)
            assert (mem_slot == !pix_rise);
    end

    // Reachability
    always @* begin
        if (started) begin
            cover (mesh_rise && mem_rst_n);
            cover (!past_release && mem_rst_n);
            cover (pix_rise && !mesh_rise && mem_rst_n);
        end
    end

    // The reset pin must be low at the start
    always @* begin
        if (!started)
            assume (!rst_mem_pin_n);
    end

endmodule
