# =============================================================================
# route.tcl: detailed routing and antenna check
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_fill

set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/5_3_route_drc.rpt -save_guide_updates -verbose 1

check_antennas -report_file $reports/5_3_route_antenna.rpt
global_connect

save_stage 5_3_route
