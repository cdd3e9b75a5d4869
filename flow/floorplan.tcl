# =============================================================================
# floorplan.tcl: core size, rows and routing tracks
# =============================================================================

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
set ::scan_enable_free 1
read_sdc $flow_sdc
check_setup

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design, whose
# nets then reach every macro and reset pin. Each load gets its own.
foreach tie [list $tie_lo $tie_hi] {
    lassign $tie tie_cell tie_port
    set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout $tie_lib/$tie_cell/$tie_port
}

# ABC buffers
# Synthesis buffers for its own delay model. Placement-aware repair replaces
# them, so they are removed before the core is sized.
remove_buffers

# =============================================================================
# Core size
# =============================================================================

lassign [design_areas] cell_count cell_area macro_area
set core_area   [expr {$core_width * $core_height}]
set core_util   [expr {($cell_area + $macro_area) / $core_area}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

set report [open $build_dir/2_1_floorplan_size.txt w]
puts $report [format "%-24s %12d" "cells (no buffers)" $cell_count]
puts $report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.2f" "utilization" $core_util]
puts $report [format "%-24s %12.1f um2" "core area" $core_area]
puts $report [format "%-24s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %12.2f x %.2f um" "die" $die_width $die_height]
close $report
puts [read [open $build_dir/2_1_floorplan_size.txt]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# =============================================================================
# Tracks and routing layers
# =============================================================================

# Metal1 to Metal5 tracks follow the cells' own grid, which the platform's
# pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

save_stage 2_1_floorplan
