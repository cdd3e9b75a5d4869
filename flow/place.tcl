# =============================================================================
# place.tcl: placement and timing repair at the slow corner
# =============================================================================

source flow/common.tcl
load_stage 2_4_pdn
set_dont_use $dont_use_cells

# =============================================================================
# SRAM capture registers
# =============================================================================

# A register that takes an SRAM output on its D pin goes to the row beside
# that pin. Left to the placer, the capture registers of the lower cache
# half sat 300 um away, in the upper half's channel (run route-01): their
# A_DOUT nets reached 270 fF against the 64 fF limit and their leaf clock
# nets broke the clock-pin slew limit. Moved after global placement, their
# fanout stayed behind in the upper channel and global routing overflowed
# at the ends of the macro columns (run place-09). So they are fixed at the
# pins ahead of the placement that follows the pins, which then places
# their fanout around them, and released for legalization afterwards.
proc place_captures {status} {
    global halo_pin_side row_height
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu [expr {$halo_pin_side + 0.5 * $row_height}]]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D"} continue
                set flop [$load getInst]
                set master [$flop getMaster]
                set x [expr {$pin_x - [$master getWidth] / 2}]
                if {$pin_y < $middle} {
                    set y [expr {[$box yMin] - $gap - [$master getHeight]}]
                } else {
                    set y [expr {[$box yMax] + $gap}]
                }
                $flop setLocation $x $y
                $flop setPlacementStatus $status
                lappend ::capture_registers $flop
                incr moved
            }
        }
    }
    utl::info FLW 41 "$moved capture registers moved beside their SRAM pins"
}

# =============================================================================
# Global placement
# =============================================================================

buffer_ports -inputs -outputs

# Ports are placed again against a first placement of the cells, in the
# same edge regions as at the floorplan.
global_placement -skip_io -density $place_density
place_warp_pins
set capture_registers {}
place_captures FIRM

# Not timing-driven: that mode stops on an assertion in the timer
# (std::vector<sta::Delay> index) on this netlist.
global_placement -density $place_density
foreach flop $capture_registers { $flop setPlacementStatus PLACED }

estimate_parasitics -placement

# =============================================================================
# Repair and legalization
# =============================================================================

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
save_stage 3_1_place_repaired

repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent

# Rebuffer chains
# repair_timing strings dozens of single-load rebuffer cells on side paths,
# which then bind (42 in a row on a fetch address bit). They are removed and
# the paths repaired again by sizing alone. remove_buffers strips every
# buffer when given no names, hence the guard.
proc single_load_rebuffer {inst} {
    if {![string match rebuffer* [$inst getName]]} { return 0 }
    set net [[$inst findITerm X] getNet]
    return [expr {$net ne "NULL" && [llength [$net getITerms]] == 2}]
}

set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![single_load_rebuffer $inst]} continue
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal] && [single_load_rebuffer [$pin getInst]]} {
            lappend chained [$inst getName]
        }
    }
}
utl::info FLW 40 "[llength $chained] chained rebuffer cells"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -setup_margin $setup_margin -repair_tns $tns_end_percent
}

# Slew and capacitance left over by the timing moves
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the repair buffers
global_connect
estimate_parasitics -placement

save_stage 3_place

# =============================================================================
# Reports
# =============================================================================

# Slack per clock group at the slow corner
set summary [open $build_dir/3_place_timing.txt w]
puts $summary [format "%-10s %10s %12s %10s %10s" group "WNS (ns)" "TNS (ns)" endpoints failing]
foreach clock [all_clocks] {
    set group [get_name $clock]
    set endpoints_file $build_dir/3_place_endpoints_$group.txt
    report_checks -path_delay max -path_group $group -group_path_count 1000000 \
        -format end -corner slow -digits 4 > $endpoints_file
    set worst 0.0
    set total 0.0
    set count 0
    set failing 0
    set stream [open $endpoints_file]
    foreach line [split [read $stream] \n] {
        if {![regexp {(-?\d+\.\d+) \((VIOLATED|MET)\)\s*$} $line -> slack]} continue
        incr count
        set worst [expr {$count == 1 ? $slack : min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    close $stream
    puts $summary [format "%-10s %10.3f %12.3f %10d %10d" $group $worst $total $count $failing]
}
close $summary
puts [exec cat $build_dir/3_place_timing.txt]

lassign [design_areas] cell_count cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area_report [open $build_dir/3_place_area.txt w]
puts $area_report [format "%-24s %12d" "cells" $cell_count]
puts $area_report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $area_report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $area_report [format "%-24s %12.1f um2" "core area" $core_area]
puts $area_report [format "%-24s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $area_report
set paths_file $build_dir/3_place_paths.txt
file delete $paths_file
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
        -fields {fanout cap slew} -corner slow >> $paths_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/3_place_electrical.txt
save_image -resolution 1.0 $build_dir/3_place.png
