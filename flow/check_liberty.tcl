# =============================================================================
# check_liberty.tcl: Liberty model against flat timing at the ports
# =============================================================================

source flow/common.tcl

# The flat side times the routed design in openroad and writes its values.
# The model side times the Liberty model in a wrapper, in sta, and compares.
# Each side runs in a session of its own, one corner a session.
set side   $::env(WARP_CHECK_SIDE)
set corner $::env(WARP_CORNER)
set values $::env(WARP_FLAT_VALUES)

# Port arcs: port, clock, direction
set arcs {
    fill_rsp_data[0]  clk_mem  input
    fill_rsp_valid    clk_mem  input
    fill_req_ready    clk_mem  input
    out_ready         clk_mem  input
    cfg_wdata[0]      clk_cfg  input
    cfg_req           clk_cfg  input
    fill_req_valid    clk_mem  output
    fill_rsp_ready    clk_mem  output
    out_valid         clk_mem  output
    out_pixel[0]      clk_mem  output
    cfg_ack           clk_cfg  output
    cfg_rdata[0]      clk_cfg  output
}

# The load of func.sdc on every output
set output_load 0.020

# The model comes from the same timer and parasitics, so its arcs agree
# with flat timing within a picosecond. A driving cell left in the model's
# SDC moves them by a tenth of a nanosecond or more, far beyond 20 ps.
set tolerance 0.020

# Each arc is measured as write_timing_model defines it, in ns. An input's
# setup is the data delay less the capture clock's latency plus the setup
# time, and its hold is the latency less the data delay plus the hold time,
# each the worst over the registers that the input reaches. An output's
# delay is its arrival after the launching clock edge.
proc measure_arcs {} {
    set measured [dict create]
    foreach {port clock direction} $::arcs {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                foreach {check delay} {setup max hold min} {
                    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                                  -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
                    set worst ""
                    foreach path_end $ends {
                        if {![$path_end is_check]} continue
                        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                        set latency [$path_end target_clk_delay]
                        set value [expr {$check eq "setup" ? $data - $latency + [$path_end margin]
                                                           : $latency - $data + [$path_end margin]}]
                        if {$worst eq "" || $value > $worst} { set worst $value }
                    }
                    if {$worst ne ""} { dict set measured [list $port $clock $check $edge] [expr {$worst * 1e9}] }
                }
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                              -path_delay max -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] > 0} {
                    dict set measured [list $port $clock delay $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
                }
            }
        }
    }
    return $measured
}

proc fail {text} {
    puts "ERROR $text"
    exit 1
}

set output_ports {}
foreach {port clock direction} $arcs {
    if {$direction eq "output"} { lappend output_ports $port }
}

# =============================================================================
# Flat timing
# =============================================================================

if {$side eq "flat"} {
    set database $::env(WARP_DB)
    set spef     $::env(WARP_SPEF)
    foreach file [list $database $spef] {
        if {![file readable $file]} { fail "cannot read $file" }
    }

    read_db $database
    define_corners $corner
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
    set ::clock_tree_built 1

    # write_timing_model leaves out driving cells and derates, so the flat
    # side does too. Both sides put the same load on the checked outputs.
    set stream [open constraints/func.sdc]
    set sdc_lines [split [read $stream] \n]
    close $stream
    set flat_sdc [file rootname $values].sdc
    set stream [open $flat_sdc w]
    foreach line $sdc_lines {
        if {![regexp {^\s*set_driving_cell\s} $line]} { puts $stream $line }
    }
    close $stream
    read_sdc $flat_sdc
    read_spef $spef
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_load $output_load [get_ports $output_ports]

    set measured [measure_arcs]
    set stream [open $values w]
    puts $stream "# flat port timing: $database, parasitics $spef, corner $corner"
    foreach clock {clk_mem clk_cfg} {
        puts $stream "clock $clock [expr {[get_property [get_clocks $clock] period]}]"
    }
    dict for {key value} $measured { puts $stream "arc $key $value" }
    close $stream
    puts "flat values: [dict size $measured] arcs in $values"
    exit 0
}

# =============================================================================
# Model
# =============================================================================

set liberty $::env(WARP_LIBERTY)
foreach file [list $liberty $values] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# Flat values
set flat [dict create]
set periods [dict create]
set source ""
set stream [open $values]
while {[gets $stream line] >= 0} {
    if {[regexp {^# flat port timing: (.*)$} $line -> source]} {
    } elseif {[regexp {^clock (\S+) (\S+)$} $line -> clock period]} {
        dict set periods $clock $period
    } elseif {[string match "arc *" $line] && [llength $line] == 6} {
        dict set flat [lrange $line 1 4] [lindex $line 5]
    } else {
        fail "$values: line not read: $line"
    }
}
close $stream

read_liberty $liberty
set cell [lindex [get_lib_cells */warp] 0]
if {$cell eq ""} { fail "$liberty holds no cell warp" }

# Wrapper with the model's own ports, buses whole
set buses [dict create]
set directions [dict create]
foreach pin [get_lib_pins */warp/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base [get_property $pin direction]
    } elseif {![dict exists $directions $name]} {
        dict set directions $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $buses $name]} {
        set bits [dict get $buses $name]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper [file rootname $values]_wrapper.v
set stream [open $wrapper w]
puts $stream "module warp_model_check ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  warp block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design warp_model_check

# Clocks at the pins, zero delays at the checked ports. The model keeps
# the block's insertion in its clock tree path arcs, which the timer adds
# only to a propagated clock, as at the chip once its tree is built.
dict for {clock period} $periods {
    create_clock -name $clock -period [expr {$period * 1e9}] [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach {port clock direction} $arcs {
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    } else {
        set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    }
}
set_load $output_load [get_ports $output_ports]

# =============================================================================
# Comparison
# =============================================================================

set model [measure_arcs]
set failures 0
puts "Liberty check: $liberty"
puts "against flat timing of $source"
puts [format "tolerance %.0f ps" [expr {$tolerance * 1000}]]
puts [format "%-18s %-8s %-6s %-5s %11s %11s %10s" port clock check edge "model (ns)" "flat (ns)" "diff (ps)"]
foreach {port clock direction} $arcs {
    set checks [expr {$direction eq "input" ? {setup hold} : {delay}}]
    foreach check $checks {
        foreach edge {rise fall} {
            set key [list $port $clock $check $edge]
            set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
            set flat_value  [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
            if {$model_value eq "" || $flat_value eq ""} {
                puts [format "%-18s %-8s %-6s %-5s %11s %11s %10s" $port $clock $check $edge \
                          [expr {$model_value eq "" ? "none" : [format %.3f $model_value]}] \
                          [expr {$flat_value eq "" ? "none" : [format %.3f $flat_value]}] -]
                puts "MISS $port $clock $check $edge has no [expr {$model_value eq "" ? "model" : "flat"}] value"
                incr failures
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            puts [format "%-18s %-8s %-6s %-5s %11.3f %11.3f %10.1f" $port $clock $check $edge \
                      $model_value $flat_value [expr {$difference * 1000}]]
            if {abs($difference) > $tolerance} {
                puts [format "MISS %s %s %s %s differs by %.1f ps" $port $clock $check $edge [expr {$difference * 1000}]]
                incr failures
            }
        }
    }
}
puts "Liberty check: $failures arcs missed or over the tolerance"
exit [expr {$failures > 0}]
