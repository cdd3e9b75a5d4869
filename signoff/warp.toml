# =============================================================================
# warp.toml: Ankogel-WARP sign-off configuration
# =============================================================================

include = "signoff/warp.limits.toml"
design  = "design.json"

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
odb = "build/warp/3_place.odb"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

[[mutants.keep]]
module = "warp_clocks"
reason = "the divider flops use blocking assignments so that zero-delay simulation updates the divided clocks ahead of every clk_mem register, as the hardware does; a netlist written from Yosys turns them into nonblocking flops and races every clk_mem to clk_pix path"
