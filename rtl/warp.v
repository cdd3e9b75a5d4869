// =============================================================================
// warp.v: Ankogel-WARP mesh-distortion warp engine, top level
// =============================================================================

module warp #(
    parameter VERTEX_MULTIPLIERS = 1
) (
    // clocks, resets and scan
    input              clk_mem,
    input              clk_cfg,
    input              clk_scan,
    input              rst_mem_n,
    input              rst_cfg_n,
    input              scan_mode,
    input              scan_en,
    input      [7:0]   scan_in,
    output     [7:0]   scan_out,

    // register port
    input              cfg_req,
    input              cfg_write,
    input      [7:0]   cfg_addr,
    input      [31:0]  cfg_wdata,
    output             cfg_ack,
    output     [31:0]  cfg_rdata,

    // fill port
    output             fill_req_valid,
    input              fill_req_ready,
    output     [31:0]  fill_req_addr,
    output     [7:0]   fill_req_len,
    input              fill_rsp_valid,
    output             fill_rsp_ready,
    input      [63:0]  fill_rsp_data,
    input              fill_rsp_last,

    // output port
    output             out_valid,
    input              out_ready,
    output     [29:0]  out_pixel,
    output             out_sof,
    output             out_eob,
    output             out_eof
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    wire         mem_clk;
    wire         pix_clk;
    wire         mesh_clk;
    wire         cfg_clk;
    wire         mem_rst_n;
    wire         pix_rst_n;
    wire         mesh_rst_n;
    wire         cfg_rst_n;
    wire         vid_rst_cfg_n;
    wire         mem_slot;
    wire         pix_slot;

    warp_clocks clocks (
        .clk_mem_pin   (clk_mem),
        .clk_cfg_pin   (clk_cfg),
        .clk_scan      (clk_scan),
        .rst_mem_pin_n (rst_mem_n),
        .rst_cfg_pin_n (rst_cfg_n),
        .scan_mode     (scan_mode),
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

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    wire [8:0]   unused_scan = {scan_en, scan_in};

    // -------------------------------------------------------------------------
    // Register port and shadow set
    // -------------------------------------------------------------------------
    wire         frame_run;
    wire [6:0]   sh_width;
    wire [5:0]   sh_height;
    wire [31:0]  sh_mesh_base;
    wire [15:0]  sh_mesh_stride;
    wire [127:0] sh_cam_base;
    wire [63:0]  sh_cam_stride;
    wire [47:0]  sh_cam_width;
    wire [47:0]  sh_cam_height;
    wire [1151:0] sh_coef;
    wire         frame_done;
    wire         err_clamp;
    wire         err_camera;
    wire         err_vertex;
    wire         err_fill;

    warp_regs regs (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .vid_rst_cfg_n  (vid_rst_cfg_n),
        .mem_clk        (mem_clk),
        .mem_rst_n      (mem_rst_n),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .frame_run      (frame_run),
        .sh_width       (sh_width),
        .sh_height      (sh_height),
        .sh_mesh_base   (sh_mesh_base),
        .sh_mesh_stride (sh_mesh_stride),
        .sh_cam_base    (sh_cam_base),
        .sh_cam_stride  (sh_cam_stride),
        .sh_cam_width   (sh_cam_width),
        .sh_cam_height  (sh_cam_height),
        .sh_coef        (sh_coef),
        .frame_done     (frame_done),
        .err_clamp      (err_clamp),
        .err_camera     (err_camera),
        .err_vertex     (err_vertex),
        .err_fill       (err_fill)
    );

    // -------------------------------------------------------------------------
    // Vertex engine and row memory
    // -------------------------------------------------------------------------
    wire         mesh_ready;
    wire [63:0]  mesh_beat;
    wire [2:0]   mesh_index;
    wire         mesh_taken;
    wire [5:0]   rows_freed;
    wire [5:0]   rows_done;
    wire         row_rd_en;
    wire [7:0]   row_rd_addr;
    wire         row_rd_valid;
    wire [76:0]  row_rd_data;

    warp_vertex #(
        .MULTIPLIERS (VERTEX_MULTIPLIERS)
    ) vertex (
        .mesh_clk     (mesh_clk),
        .mesh_rst_n   (mesh_rst_n),
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_slot     (pix_slot),
        .frame_run    (frame_run),
        .sh_width     (sh_width),
        .sh_height    (sh_height),
        .sh_coef      (sh_coef),
        .mesh_ready   (mesh_ready),
        .mesh_beat    (mesh_beat),
        .mesh_index   (mesh_index),
        .mesh_taken   (mesh_taken),
        .rows_freed   (rows_freed),
        .rows_done    (rows_done),
        .row_rd_en    (row_rd_en),
        .row_rd_addr  (row_rd_addr),
        .row_rd_valid (row_rd_valid),
        .row_rd_data  (row_rd_data),
        .err_vertex   (err_vertex)
    );

    // -------------------------------------------------------------------------
    // Block setup and interpolator
    // -------------------------------------------------------------------------
    wire         box_req;
    wire [1:0]   box_used;
    wire [1:0]   box_cam0;
    wire [1:0]   box_cam1;
    wire [11:0]  box_ox0;
    wire [11:0]  box_oy0;
    wire [11:0]  box_ox1;
    wire [11:0]  box_oy1;
    wire         box_ack;
    wire [1:0]   half_full;
    wire         issue_ok;
    wire         pix_valid;
    wire         pix_half;
    wire         pix_last;
    wire [1:0]   pix_used;
    wire [4:0]   pix_ix0;
    wire [4:0]   pix_fx0;
    wire [4:0]   pix_iy0;
    wire [4:0]   pix_fy0;
    wire [4:0]   pix_ix1;
    wire [4:0]   pix_fx1;
    wire [4:0]   pix_iy1;
    wire [4:0]   pix_fy1;
    wire [8:0]   pix_weight;
    wire         pix_sof;
    wire         pix_eob;
    wire         pix_eof;

    warp_interp interp (
        .clk           (pix_clk),
        .rst_n         (pix_rst_n),
        .pix_slot      (pix_slot),
        .frame_run     (frame_run),
        .sh_width      (sh_width),
        .sh_height     (sh_height),
        .sh_cam_width  (sh_cam_width),
        .sh_cam_height (sh_cam_height),
        .rows_done     (rows_done),
        .rows_freed    (rows_freed),
        .row_rd_en     (row_rd_en),
        .row_rd_addr   (row_rd_addr),
        .row_rd_valid  (row_rd_valid),
        .row_rd_data   (row_rd_data),
        .box_req       (box_req),
        .box_used      (box_used),
        .box_cam0      (box_cam0),
        .box_cam1      (box_cam1),
        .box_ox0       (box_ox0),
        .box_oy0       (box_oy0),
        .box_ox1       (box_ox1),
        .box_oy1       (box_oy1),
        .box_ack       (box_ack),
        .half_full     (half_full),
        .issue_ok      (issue_ok),
        .pix_valid     (pix_valid),
        .pix_half      (pix_half),
        .pix_last      (pix_last),
        .pix_used      (pix_used),
        .pix_ix0       (pix_ix0),
        .pix_fx0       (pix_fx0),
        .pix_iy0       (pix_iy0),
        .pix_fy0       (pix_fy0),
        .pix_ix1       (pix_ix1),
        .pix_fx1       (pix_fx1),
        .pix_iy1       (pix_iy1),
        .pix_fy1       (pix_fy1),
        .pix_weight    (pix_weight),
        .pix_sof       (pix_sof),
        .pix_eob       (pix_eob),
        .pix_eof       (pix_eof),
        .err_clamp     (err_clamp),
        .err_camera    (err_camera)
    );

    // -------------------------------------------------------------------------
    // Fill arbiter, box fetch and tile cache
    // -------------------------------------------------------------------------
    wire [1:0]   half_free;
    wire         cache_wr_en;
    wire         cache_wr_half;
    wire         cache_wr_ypar;
    wire [7:0]   cache_wr_addr;
    wire [63:0]  cache_wr_data;
    wire         cache_rd_en;
    wire         cache_rd_half;
    wire [31:0]  cache_rd_addr;
    wire [255:0] cache_rd_q;

    warp_fetch fetch (
        .clk            (mem_clk),
        .rst_n          (mem_rst_n),
        .frame_run      (frame_run),
        .sh_width       (sh_width),
        .sh_height      (sh_height),
        .sh_mesh_base   (sh_mesh_base),
        .sh_mesh_stride (sh_mesh_stride),
        .sh_cam_base    (sh_cam_base),
        .sh_cam_stride  (sh_cam_stride),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_req_len   (fill_req_len),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last),
        .mesh_ready     (mesh_ready),
        .mesh_beat      (mesh_beat),
        .mesh_index     (mesh_index),
        .mesh_taken     (mesh_taken),
        .box_req        (box_req),
        .box_used       (box_used),
        .box_cam0       (box_cam0),
        .box_cam1       (box_cam1),
        .box_ox0        (box_ox0),
        .box_oy0        (box_oy0),
        .box_ox1        (box_ox1),
        .box_oy1        (box_oy1),
        .box_ack        (box_ack),
        .half_full      (half_full),
        .half_free      (half_free),
        .cache_wr_en    (cache_wr_en),
        .cache_wr_half  (cache_wr_half),
        .cache_wr_ypar  (cache_wr_ypar),
        .cache_wr_addr  (cache_wr_addr),
        .cache_wr_data  (cache_wr_data),
        .err_fill       (err_fill)
    );

    warp_cache cache (
        .clk     (mem_clk),
        .wr_en   (cache_wr_en),
        .wr_half (cache_wr_half),
        .wr_ypar (cache_wr_ypar),
        .wr_addr (cache_wr_addr),
        .wr_data (cache_wr_data),
        .rd_en   (cache_rd_en),
        .rd_half (cache_rd_half),
        .rd_addr (cache_rd_addr),
        .rd_q    (cache_rd_q)
    );

    // -------------------------------------------------------------------------
    // Bilinear filter
    // -------------------------------------------------------------------------
    wire [29:0]  sample0;
    wire [29:0]  sample1;

    warp_filter filter (
        .clk           (mem_clk),
        .rst_n         (mem_rst_n),
        .mem_slot      (mem_slot),
        .pix_valid     (pix_valid),
        .pix_half      (pix_half),
        .pix_last      (pix_last),
        .pix_used      (pix_used),
        .pix_ix0       (pix_ix0),
        .pix_fx0       (pix_fx0),
        .pix_iy0       (pix_iy0),
        .pix_fy0       (pix_fy0),
        .pix_ix1       (pix_ix1),
        .pix_fx1       (pix_fx1),
        .pix_iy1       (pix_iy1),
        .pix_fy1       (pix_fy1),
        .cache_rd_en   (cache_rd_en),
        .cache_rd_half (cache_rd_half),
        .cache_rd_addr (cache_rd_addr),
        .cache_rd_q    (cache_rd_q),
        .half_free     (half_free),
        .sample0       (sample0),
        .sample1       (sample1)
    );

    // -------------------------------------------------------------------------
    // Seam blender and output port
    // -------------------------------------------------------------------------
    warp_blend blend (
        .clk_pix    (pix_clk),
        .clk_mem    (mem_clk),
        .pix_rst_n  (pix_rst_n),
        .mem_rst_n  (mem_rst_n),
        .pix_valid  (pix_valid),
        .pix_weight (pix_weight),
        .pix_used   (pix_used),
        .pix_sof    (pix_sof),
        .pix_eob    (pix_eob),
        .pix_eof    (pix_eof),
        .issue_ok   (issue_ok),
        .sample0    (sample0),
        .sample1    (sample1),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_pixel  (out_pixel),
        .out_sof    (out_sof),
        .out_eob    (out_eob),
        .out_eof    (out_eof),
        .frame_done (frame_done)
    );

endmodule
