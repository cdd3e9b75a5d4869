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
