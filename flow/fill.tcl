# =============================================================================
# fill.tcl: filler cells ahead of detailed routing
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt

# Plain fill only, because the decap cells break M1.b on this kit. Placed
# before detailed routing, the fill needs no spacing repair afterwards.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage 5_2_fill
