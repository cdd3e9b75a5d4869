# =============================================================================
# warp.toml: Ankogel-WARP sign-off configuration
# =============================================================================

include = "signoff/warp.limits.toml"
design  = "design.json"
# A flat 1.86 x 1.33 mm die with 55,000 cells: every tool's time-out times 3
patience = 3

# -----------------------------------------------------------------------------
# SRAM macros, kit views and models
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The flow's platform copy of the 256x48 Liberty limits A_DOUT to 0.064 fF,
# so every view of that macro is named from the PDK.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# -----------------------------------------------------------------------------
# Modes and layout files
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/warp/1_synth.v"
odb = "build/warp/6_final.odb"
gds = "build/warp/6_final.gds"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and scan_out, tied low in the RTL, is driven by the chain ends"

[[allow]]
what = "constant_output"
names = ["fill_req_addr[0]", "fill_req_addr[1]", "fill_req_addr[2]", "fill_req_len[4]", "fill_req_len[5]", "fill_req_len[6]", "fill_req_len[7]"]
reason = "requests are 8-byte aligned and 8 or 10 beats long (interface, Section 5.1), so these bits are 0 by the port's definition"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another, open while the launching clock is low"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

[[mutants.keep]]
module = "warp_clocks"
reason = "the divider flops use blocking assignments so that zero-delay simulation updates the divided clocks ahead of every clk_mem register, as the hardware does; a netlist written from Yosys turns them into nonblocking flops and races every clk_mem to clk_pix path"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["fetch.frame_run_reg", "regs.camera_flag_reg", "regs.clamp_flag_reg", "regs.fill_flag_reg", "regs.start_ack_reg", "regs.start_request_reg", "regs.u_vertex_sync.d_reg"]
reason = "single-bit levels, handshake and error pulses stretched to levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the clk_mem and clk_cfg reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.coef[*]_reg", "regs.cam_width[*]_reg", "regs.cam_height[*]_reg", "regs.frame_width[*]_reg", "regs.frame_height[*]_reg", "regs.mesh_stride[*]_reg", "regs.mesh_base[*]_reg", "regs.cam_stride[*]_reg", "regs.cam_base[*]_reg"]
reason = "the register set is held while the request is asserted, and the shadow copy is enabled from the synchronized request"

# -----------------------------------------------------------------------------
# Hand-off views: make signoff builds them into build/warp/handoff from the
# final database (make views HANDOFF_COPY=0) before this run
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/warp.lef"
built = "build/warp/handoff/warp.lef"

[[rebuilt]]
committed = "handoff/warp_slow_1p08V_125C.lib"
built = "build/warp/handoff/warp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/warp_fast_1p32V_m40C.lib"
built = "build/warp/handoff/warp_fast_1p32V_m40C.lib"
