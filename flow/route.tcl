# =============================================================================
# route.tcl: detailed routing and antenna check
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_2_grt_fast

set reports $build_dir/reports
file mkdir $reports

# One detailed route. A second, incremental one on this database (for
# diodes or timing repair after routing) read back the router's own jogs at
# off-track pins as errors (DRT-1010, non-orthogonal wire) and, with those
# nets torn up, ran past 250,000 violations, so antennas are repaired at
# global route with a wide margin instead.
# The router stops after iteration 8, its first guide-tile iteration. In
# the first attempt of run route-03 iterations 0 to 7 took the markers from
# 30,532 to 86 in 85 minutes; the guide-tile iterations that followed held
# 74 markers for 22 and 17 minutes each on one thread, without an end in
# sight.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/5_2_route_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 8

check_antennas -report_file $reports/5_2_route_antenna.rpt
global_connect

save_stage 5_2_route
