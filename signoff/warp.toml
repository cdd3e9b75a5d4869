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

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

[[mutants.keep]]
module = "warp_clocks"
reason = "the divider flops use blocking assignments so that zero-delay simulation updates the divided clocks ahead of every clk_mem register, as the hardware does; a netlist written from Yosys turns them into nonblocking flops and races every clk_mem to clk_pix path"
