# =============================================================================
# grt.tcl: clock trunk rules, global routing and antenna repair
# =============================================================================

source flow/common.tcl
source flow/global_route.tcl

# The slow corner alone, as at sign-off, so that the divided clocks take
# their own corner's latency. Fast-corner hold is repaired in a session of
# its own on these global routes (grt_fast.tcl).
read_db $build_dir/4_5_repair_shift.odb
define_corners slow
read_liberty -corner slow $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty -corner slow $lib }
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc
warp_rc slow
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

source flow/rebuffer.tcl

# =============================================================================
# Clock fanout
# =============================================================================

if {[split_clock_fanout 8 sg13g2_buf_16] > 0} {
    detailed_placement
    global_connect
}

# =============================================================================
# Clock trunks
# =============================================================================

# Trunks are the clock nets that feed only buffers and muxes. They get twice
# the width and spacing on Metal3 to Metal5. Leaf nets keep the default rule
# so that the router can reach the flops' clock pins. Metal2 keeps the
# default width and spacing on trunks too: in run route-03, 60 of the 74
# markers that detailed routing left were trunk wires of gated clock trees
# against signal wires, 66 of them on Metal2, where the pins are.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {Metal1 Metal2} {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [$trunk_rule getLayerRule $layer]
    if {$rule eq "NULL"} { utl::error FLW 72 "clock_trunk has no $name rule" }
    $rule setWidth [$layer getWidth]
    $rule setSpacing [$layer getSpacing]
}

proc clock_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK}} { return 1 }
    }
    return 0
}

set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_leaf $net]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
utl::info FLW 70 "$trunks clock trunk nets on the clock_trunk rule"

# =============================================================================
# Global routing
# =============================================================================

routing_layers

set congestion_file $reports/5_1_grt_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_file \
    -allow_congestion -verbose

# Overflow stops the stage once the picture and the report are written
set overflow 0
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    set overflow [regexp {<item>} [read $stream]]
    close $stream
}
if {$overflow} {
    save_image -resolution 1.0 $reports/5_1_grt_congestion.png
    save_stage 5_1_grt_overflow
    utl::error FLW 71 "global routing overflows, see $congestion_file"
}

# =============================================================================
# Repair with global-route parasitics
# =============================================================================

# Run route-01 went from -0.18 ns after the tree to -2.0 ns at global route
# and -5.1 ns at sign-off without a repair here: gates placed beside a
# macro drove routes that detour round it (up to 400 fF from an o21ai_1).
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
# Chained rebuffer cells are counted but kept. remove_buffers crashed on
# them at this stage in route-05 (71 cells, signal 11 in the router's net
# callback), inside the incremental window and outside it.
utl::info FLW 73 "[llength [lsort -unique [chained_rebuffers]]] chained rebuffer cells, kept"
repair_timing -hold -hold_margin $grt_hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

full_global_route 5_1_grt_repaired

# =============================================================================
# Antenna repair
# =============================================================================

# Run route-01 repaired with a margin of 20% and left 20 nets over the
# ratio after detailed routing, worst 375.8 against 200. Run route-03, with
# 40%, left 85, 23 of them between 200 and 220: detailed routes run longer
# on Metal3 than their guides.
repair_antennas sg13g2_antennanp -iterations 10 -ratio_margin 60
check_placement -verbose
global_connect

estimate_parasitics -global_routing
save_stage 5_1_grt

# =============================================================================
# Reports
# =============================================================================

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/5_1_grt_hold.txt
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format end \
        -group_path_count 5 -digits 3 >> $reports/5_1_grt_setup.txt
    report_checks -path_delay min -path_group [get_name $clock] -format end \
        -group_path_count 5 -digits 3 >> $reports/5_1_grt_hold.txt
}
