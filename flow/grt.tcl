# =============================================================================
# grt.tcl: clock trunk rules, global routing and antenna repair
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_5_repair_shift
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# =============================================================================
# Clock trunks
# =============================================================================

# Trunks are the clock nets that feed only buffers and muxes. They get twice
# the width and spacing. Leaf nets keep the default rule so that the
# router can reach the flops' clock pins.
create_ndr -name clock_trunk -width *2 -spacing *2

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

# Metal2 and Metal3 carry most of the pin access, so they are reserved more.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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
# Antenna repair
# =============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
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
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format end \
        -group_path_count 5 -digits 3 >> $reports/5_1_grt_setup.txt
    report_checks -path_delay min -path_group [get_name $clock] -format end \
        -group_path_count 5 -digits 3 >> $reports/5_1_grt_hold.txt
}
