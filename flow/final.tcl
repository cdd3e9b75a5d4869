# =============================================================================
# final.tcl: final database, DEF, netlist and layout picture
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_3_route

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
close $area_report

save_image -resolution 1.0 $reports/6_final.png
