# =============================================================================
# final.tcl: final database, DEF, netlist and layout picture
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_3_fill

global_connect
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

lassign [design_areas] cell_count cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set reports $build_dir/reports
file mkdir $reports
set area_report [open $reports/6_final_area.txt w]
puts $area_report [format "%-24s %12d" "cells with fill" $cell_count]
puts $area_report [format "%-24s %12.1f um2" "cell area with fill" $cell_area]
puts $area_report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $area_report [format "%-24s %12.1f um2" "core area" $core_area]
# Utilization against the core, without the filler cells
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill* [$master getName]]} continue
    set fill_area [expr {$fill_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $area_report [format "%-24s %12.1f um2" "filler area" $fill_area]
puts $area_report [format "%-24s %12.1f %%" "utilization" \
    [expr {100.0 * ($cell_area - $fill_area + $macro_area) / $core_area}]]
close $area_report
puts [exec cat $reports/6_final_area.txt]

save_image -resolution 1.0 $reports/6_final.png
