# =============================================================================
# clock_slew.tcl: clock-pin slew at the typical corner, estimated wires
# =============================================================================

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. This report gives the same figure before routing, from the
# placement's wire estimates or the database's global routes, so that a tree
# is judged before it is routed. It is an estimate, not the sign-off figure.

source flow/common.tcl

set input $::env(WARP_INPUT)
set limit 0.150
read_db $build_dir/$input.odb
define_corners typ
set typ_lib [string map {slow_1p08V_125C typ_1p20V_25C} $cell_lib(slow)]
read_liberty -corner typ $typ_lib
foreach master $sram_masters {
    read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc
# Typical wires: the fitted values without a corner scale
set_wire_rc -signal -resistance 4.4151e-04 -capacitance 1.6380e-04
set_wire_rc -clock -resistance 4.4151e-04 -capacitance 1.6380e-04
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source "placement"
}

set over 0
set total 0
set worst 0.0
set worst_pin ""
set by_driver [dict create]
set slews {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr total
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    if {$slew > $limit} {
        incr over
        set net [get_nets -of_objects $pin]
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        set master [get_property [get_cells $driver] ref_name]
        dict incr by_driver $master
    }
}
set reports $build_dir/reports
file mkdir $reports
set stream [open $reports/${input}_clock_slew_typ.txt w]
puts $stream "clock-pin slew at typical, wires from $source (estimate)"
puts $stream [format "register clock pins %d, over %.3f ns: %d, worst %.3f ns at %s" \
    $total $limit $over $worst $worst_pin]
dict for {master count} $by_driver { puts $stream [format "  over, driven by %-20s %d" $master $count] }
puts $stream "worst 10 pins: slew (ns), pin, driver"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    lassign $entry slew name
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    puts $stream [format "  %.3f %-50s %s (%s)" $slew $name [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name]]
}
close $stream
puts [exec cat $reports/${input}_clock_slew_typ.txt]
