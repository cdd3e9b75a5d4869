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

endmodule
