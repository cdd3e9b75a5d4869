// =============================================================================
// warp_regs.v: register port, register file and shadow copy
// =============================================================================

module warp_regs (
    input              cfg_clk,
    input              cfg_rst_n,
    input              vid_rst_cfg_n,
    input              mem_clk,
    input              mem_rst_n,

    // register port
    input              cfg_req,
    input              cfg_write,
    input      [7:0]   cfg_addr,
    input      [31:0]  cfg_wdata,
    output             cfg_ack,
    output     [31:0]  cfg_rdata,

    // frame control and shadow set on clk_mem
    output             frame_run,
    output     [6:0]   sh_width,
    output     [5:0]   sh_height,
    output     [31:0]  sh_mesh_base,
    output     [15:0]  sh_mesh_stride,
    output     [127:0] sh_cam_base,
    output     [63:0]  sh_cam_stride,
    output     [47:0]  sh_cam_width,
    output     [47:0]  sh_cam_height,
    output     [1151:0] sh_coef,

    // frame end and status events
    input              frame_done,
    input              err_clamp,
    input              err_camera,
    input              err_vertex,
    input              err_fill
);

endmodule
