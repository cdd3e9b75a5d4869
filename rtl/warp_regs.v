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

    localparam [7:0]   ADDR_ID          = 8'h00;
    localparam [7:0]   ADDR_CTRL        = 8'h01;
    localparam [7:0]   ADDR_STATUS      = 8'h02;
    localparam [7:0]   ADDR_FRAME       = 8'h03;
    localparam [7:0]   ADDR_MESH_BASE   = 8'h04;
    localparam [7:0]   ADDR_MESH_STRIDE = 8'h05;
    localparam [7:0]   ADDR_CAM_BASE    = 8'h08;
    localparam [7:0]   ADDR_CAM_STRIDE  = 8'h09;
    localparam [7:0]   ADDR_CAM_SIZE    = 8'h0A;
    localparam [7:0]   ADDR_CAM_COEF    = 8'h20;
    localparam [31:0]  ID_VALUE         = 32'h5741_5250;

    integer            c;
    integer            k;

    genvar             camera;
    genvar             index;

    // port registers
    reg                req_q;
    reg                write_q;
    reg        [7:0]   addr_q;
    reg        [31:0]  wdata_q;
    reg                access;
    reg                ack;
    reg        [31:0]  rdata;
    reg        [31:0]  read_value;

    wire               ctrl_start_write;
    wire               hold;
    wire               perform;
    wire               write_enable;

    // register file, no reset
    reg        [6:0]   frame_width;
    reg        [5:0]   frame_height;
    reg        [31:6]  mesh_base;
    reg        [15:6]  mesh_stride;
    reg        [115:0] cam_base;
    reg        [51:0]  cam_stride;
    reg        [43:0]  cam_width;
    reg        [47:0]  cam_height;
    reg        [1151:0] coef;

    // start handshake and status
    reg                start_request;
    wire               start_pending;
    wire               ack_seen;
    wire               busy_seen;
    wire               clamp_seen;
    wire               camera_seen;
    wire               vertex_seen;
    wire               fill_seen;

    wire               request_seen;
    wire               copy;
    reg                start_ack;
    reg                frame_run_q;
    reg                clamp_flag;
    reg                camera_flag;
    reg                vertex_flag;
    reg                fill_flag;

    // shadow set
    reg        [6:0]   shadow_width;
    reg        [5:0]   shadow_height;
    reg        [31:6]  shadow_mesh_base;
    reg        [15:6]  shadow_mesh_stride;
    reg        [115:0] shadow_cam_base;
    reg        [51:0]  shadow_cam_stride;
    reg        [43:0]  shadow_cam_width;
    reg        [47:0]  shadow_cam_height;
    reg        [1151:0] shadow_coef;

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    // input registers
    always @(posedge cfg_clk) begin
        write_q <= cfg_write;
        addr_q  <= cfg_addr;
        wdata_q <= cfg_wdata;
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= cfg_req;
        end
    end

    // access holds
    assign ctrl_start_write = write_q & (addr_q == ADDR_CTRL) & wdata_q[0];

    // Every write waits while START reads 1, so the video side copies one
    // whole register set. A START write also waits while the video side is in
    // reset, because the request would be cancelled there.
    assign hold = (write_q & start_pending) | (ctrl_start_write & ~vid_rst_cfg_n);

    assign perform      = access & req_q & ~ack & ~hold;
    assign write_enable = perform & write_q;

    // handshake
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            access <= 1'b0;
            ack    <= 1'b0;
        end else begin
            access <= req_q & ~ack;
            ack    <= req_q & (ack | perform);
        end
    end

    // read data
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            rdata <= 32'd0;
        end else if (perform && !write_q) begin
            rdata <= read_value;
        end else if (!req_q) begin
            rdata <= 32'd0;
        end
    end

    assign cfg_ack   = ack;
    assign cfg_rdata = rdata;

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    always @(posedge cfg_clk) begin
        if (write_enable && addr_q == ADDR_FRAME) begin
            frame_width  <= wdata_q[6:0];
            frame_height <= wdata_q[21:16];
        end

        if (write_enable && addr_q == ADDR_MESH_BASE) begin
            mesh_base <= wdata_q[31:6];
        end

        if (write_enable && addr_q == ADDR_MESH_STRIDE) begin
            mesh_stride <= wdata_q[15:6];
        end
    end

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : g_camera_write
            localparam [7:0] BASE_ADDR   = ADDR_CAM_BASE + 4 * camera;
            localparam [7:0] STRIDE_ADDR = ADDR_CAM_STRIDE + 4 * camera;
            localparam [7:0] SIZE_ADDR   = ADDR_CAM_SIZE + 4 * camera;

            always @(posedge cfg_clk) begin
                if (write_enable && addr_q == BASE_ADDR) begin
                    cam_base[29*camera +: 29] <= wdata_q[31:3];
                end

                if (write_enable && addr_q == STRIDE_ADDR) begin
                    cam_stride[13*camera +: 13] <= wdata_q[15:3];
                end

                if (write_enable && addr_q == SIZE_ADDR) begin
                    cam_width[11*camera +: 11]  <= wdata_q[11:1];
                    cam_height[12*camera +: 12] <= wdata_q[27:16];
                end
            end

            for (index = 0; index < 9; index = index + 1) begin : g_coef_write
                localparam [7:0] COEF_ADDR = ADDR_CAM_COEF + 16 * camera + index;

                always @(posedge cfg_clk) begin
                    if (write_enable && addr_q == COEF_ADDR) begin
                        coef[32*(9*camera+index) +: 32] <= wdata_q;
                    end
                end
            end
        end
    endgenerate

    // read multiplexer
    always @(*) begin
        case (addr_q)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CTRL:        read_value = {31'd0, start_pending};
            ADDR_STATUS:      read_value = {27'd0, fill_seen, vertex_seen, camera_seen, clamp_seen, busy_seen};
            ADDR_FRAME:       read_value = {10'd0, frame_height, 9'd0, frame_width};
            ADDR_MESH_BASE:   read_value = {mesh_base, 6'd0};
            ADDR_MESH_STRIDE: read_value = {16'd0, mesh_stride, 6'd0};
            default:          read_value = 32'd0;
        endcase

        for (c = 0; c < 4; c = c + 1) begin
            if (addr_q == ADDR_CAM_BASE + 8'd4 * c[7:0]) begin
                read_value = {cam_base[29*c +: 29], 3'd0};
            end

            if (addr_q == ADDR_CAM_STRIDE + 8'd4 * c[7:0]) begin
                read_value = {16'd0, cam_stride[13*c +: 13], 3'd0};
            end

            if (addr_q == ADDR_CAM_SIZE + 8'd4 * c[7:0]) begin
                read_value = {4'd0, cam_height[12*c +: 12], 4'd0, cam_width[11*c +: 11], 1'b0};
            end

            for (k = 0; k < 9; k = k + 1) begin
                if (addr_q == ADDR_CAM_COEF + 8'd16 * c[7:0] + k[7:0]) begin
                    read_value = coef[32*(9*c+k) +: 32];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // START request on clk_cfg
    // -------------------------------------------------------------------------

    // A request pending while the video side is in reset is cancelled, so it
    // never starts a frame after that reset.
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            start_request <= 1'b0;
        end else if (!vid_rst_cfg_n || ack_seen) begin
            start_request <= 1'b0;
        end else if (write_enable && ctrl_start_write && !busy_seen) begin
            start_request <= 1'b1;
        end
    end

    assign start_pending = start_request | ack_seen;

    sync_2ff u_ack_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (start_ack),
        .q             (ack_seen)
    );

    // -------------------------------------------------------------------------
    // Status on clk_cfg
    // -------------------------------------------------------------------------

    sync_2ff u_busy_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (frame_run_q),
        .q             (busy_seen)
    );

    sync_2ff u_clamp_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (clamp_flag),
        .q             (clamp_seen)
    );

    sync_2ff u_camera_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (camera_flag),
        .q             (camera_seen)
    );

    sync_2ff u_vertex_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (vertex_flag),
        .q             (vertex_seen)
    );

    sync_2ff u_fill_sync (
        .clk           (cfg_clk),
        .rst_n         (cfg_rst_n),
        .d             (fill_flag),
        .q             (fill_seen)
    );

    // -------------------------------------------------------------------------
    // Frame start on clk_mem
    // -------------------------------------------------------------------------

    sync_2ff u_request_sync (
        .clk           (mem_clk),
        .rst_n         (mem_rst_n),
        .d             (start_request),
        .q             (request_seen)
    );

    // one copy per request, only while idle
    assign copy = request_seen & ~start_ack & ~frame_run_q;

    always @(posedge mem_clk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            start_ack   <= 1'b0;
            frame_run_q <= 1'b0;
        end else begin
            start_ack <= request_seen & (start_ack | copy);

            if (copy) begin
                frame_run_q <= 1'b1;
            end else if (frame_done) begin
                frame_run_q <= 1'b0;
            end
        end
    end

    assign frame_run = frame_run_q;

    // sticky flags
    always @(posedge mem_clk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            clamp_flag  <= 1'b0;
            camera_flag <= 1'b0;
            vertex_flag <= 1'b0;
            fill_flag   <= 1'b0;
        end else if (copy) begin
            clamp_flag  <= 1'b0;
            camera_flag <= 1'b0;
            vertex_flag <= 1'b0;
            fill_flag   <= 1'b0;
        end else begin
            clamp_flag  <= clamp_flag | err_clamp;
            camera_flag <= camera_flag | err_camera;
            vertex_flag <= vertex_flag | err_vertex;
            fill_flag   <= fill_flag | err_fill;
        end
    end

    // -------------------------------------------------------------------------
    // Shadow copy
    // -------------------------------------------------------------------------

    // The register file crosses from clk_cfg as held data. Writes are held
    // while the handshake runs, and the load enable comes from u_request_sync.
    always @(posedge mem_clk) begin
        if (copy) begin
            shadow_width       <= (frame_width == 7'd0) ? 7'd1 : (frame_width > 7'd80) ? 7'd80 : frame_width;
            shadow_height      <= (frame_height == 6'd0) ? 6'd1 : (frame_height > 6'd48) ? 6'd48 : frame_height;
            shadow_mesh_base   <= mesh_base;
            shadow_mesh_stride <= mesh_stride;
            shadow_cam_base    <= cam_base;
            shadow_cam_stride  <= cam_stride;
            shadow_coef        <= coef;
        end
    end

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : g_camera_copy
            always @(posedge mem_clk) begin
                if (copy) begin
                    shadow_cam_width[11*camera +: 11]  <= (cam_width[11*camera +: 11] < 11'd10) ? 11'd10 : cam_width[11*camera +: 11];
                    shadow_cam_height[12*camera +: 12] <= (cam_height[12*camera +: 12] < 12'd20) ? 12'd20 : cam_height[12*camera +: 12];
                end
            end
        end
    endgenerate

    // shadow outputs
    assign sh_width       = shadow_width;
    assign sh_height      = shadow_height;
    assign sh_mesh_base   = {shadow_mesh_base, 6'd0};
    assign sh_mesh_stride = {shadow_mesh_stride, 6'd0};
    assign sh_coef        = shadow_coef;

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : g_camera_output
            assign sh_cam_base[32*camera +: 32]   = {shadow_cam_base[29*camera +: 29], 3'd0};
            assign sh_cam_stride[16*camera +: 16] = {shadow_cam_stride[13*camera +: 13], 3'd0};
            assign sh_cam_width[12*camera +: 12]  = {shadow_cam_width[11*camera +: 11], 1'b0};
            assign sh_cam_height[12*camera +: 12] = shadow_cam_height[12*camera +: 12];
        end
    endgenerate

endmodule
