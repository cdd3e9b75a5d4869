# =============================================================================
# fill.tcl: filler cells on the routed database
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# Plain fill only, because the decap cells break M1.b on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage 5_3_fill
