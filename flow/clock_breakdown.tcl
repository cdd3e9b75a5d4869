# =============================================================================
# clock_breakdown.tcl: clock path segments of each domain's extreme sinks
# =============================================================================

source flow/common.tcl

set corner   [expr {[info exists ::env(WARP_CORNER)] ? $::env(WARP_CORNER) : "slow"}]
set database [expr {[info exists ::env(WARP_DB)] ? $::env(WARP_DB) : "$build_dir/6_final.odb"}]
set sdc      [expr {[info exists ::env(WARP_SDC)] ? $::env(WARP_SDC) : "constraints/func.sdc"}]
set spef     [expr {[info exists ::env(WARP_SPEF)] ? $::env(WARP_SPEF) : ""}]

foreach file [concat [list $database $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $file]} { utl::error FLW 70 "cannot read $file" }
}

read_db $database
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
warp_rc $corner
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "clock breakdown: $database, corner $corner, [expr {$spef eq "" ? "estimated wires" : "parasitics $spef"}]"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

# Inputs whose arc to the cell's output the mode's constants switch off. At
# a clock mux the unselected clock's input still carries a data arrival
# (route-09: clk_scan's sg13g2_buf_16 reached the clk_mem mux's A1, and the
# scan delay chain the clk_mesh mux's A1, later than the selected clock),
# so the trace skips them.
sta::redirect_string_begin
report_disabled_edges
set disabled_text [sta::redirect_string_end]
set disabled_inputs [dict create]
foreach line [split $disabled_text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+constant\M} $line -> inst from to]} {
        dict set disabled_inputs $inst/$from 1
    }
}
puts "inputs switched off by the mode's constants: [dict size $disabled_inputs]"

# Driver of the net on a pin, and the input of that cell on the clock path
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} { return "" }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] { return $candidate }
    return ""
}

proc clock_input_of {output} {
    set cell [get_cells -of_objects $output]
    set out_time [arrival $output]
    set best ""
    set best_time -1e9
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1} { return $clock_pin }
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[dict exists $::disabled_inputs [get_full_name $input]]} continue
        set time [arrival $input]
        if {$time eq "" || $time > $out_time} continue
        if {$time > $best_time} { set best $input; set best_time $time }
    }
    return $best
}

# Clock path from the port to a sink, one row a pin
proc trace {sink} {
    set rows {}
    set pin $sink
    for {set depth 0} {$depth < 60} {incr depth} {
        lappend rows $pin
        set driver [driver_of $pin]
        if {$driver eq ""} break
        lappend rows $driver
        set pin [clock_input_of $driver]
        if {$pin eq ""} break
    }
    return [lreverse $rows]
}

proc print_trace {title sink} {
    puts ""
    puts "$title: [get_full_name $sink] at [format %.3f [arrival $sink]] ns"
    puts [format "  %-58s %-22s %8s %8s %8s" pin cell arrival step fanout]
    set last ""
    foreach pin [trace $sink] {
        set time [arrival $pin]
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
        set step [expr {$last eq "" ? 0.0 : $time - $last}]
        set fanout ""
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - 1}] }
        }
        puts [format "  %-58s %-22s %8.3f %8.3f %8s" [get_full_name $pin] $master $time $step $fanout]
        set last $time
    }
}

set dividers {clocks.pix_divider_reg/CLK clocks.mesh_divider_reg/CLK}
foreach clock {clk_mem clk_pix clk_mesh clk_cfg} {
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] in $dividers} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        if {$latest eq "" || $time > [arrival $latest]} { set latest $pin }
        if {$earliest eq "" || $time < [arrival $earliest]} { set earliest $pin }
    }
    if {$latest eq ""} { utl::error FLW 71 "$clock has no sinks" }
    print_trace "$clock latest" $latest
    print_trace "$clock earliest" $earliest
}
