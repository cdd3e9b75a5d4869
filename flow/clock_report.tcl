# =============================================================================
# clock_report.tcl: crossing slack, insertion and skew per clock
# =============================================================================

source flow/common.tcl

# One corner per session, so that no corner's delays leak into another
set corner    [expr {[info exists ::env(WARP_CORNER)] ? $::env(WARP_CORNER) : "slow"}]
set database  [expr {[info exists ::env(WARP_DB)] ? $::env(WARP_DB) : "$build_dir/3_place.odb"}]
set sdc       [expr {[info exists ::env(WARP_SDC)] ? $::env(WARP_SDC) : "constraints/func.sdc"}]
set spef      [expr {[info exists ::env(WARP_SPEF)] ? $::env(WARP_SPEF) : ""}]

foreach file [concat [list $database $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $file]} { utl::error FLW 40 "cannot read $file" }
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

# =============================================================================
# Limits
# =============================================================================

set ratio_clocks  {clk_mem clk_pix clk_mesh}
set insertion_max [dict create clk_mem 3.0 clk_pix 3.0 clk_mesh 3.0 clk_cfg 2.7]
set skew_max      0.6

# A limit can be tightened from the environment, to see the report fail,
# but never loosened.
foreach {variable clocks} {WARP_INSERTION_MAX {clk_mem clk_pix clk_mesh} WARP_CFG_INSERTION_MAX clk_cfg} {
    if {![info exists ::env($variable)]} continue
    foreach clock $clocks {
        dict set insertion_max $clock [expr {min([dict get $insertion_max $clock], $::env($variable))}]
    }
}
if {[info exists ::env(WARP_SKEW_MAX)]} { set skew_max [expr {min($skew_max, $::env(WARP_SKEW_MAX))}] }

set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS $text"
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

puts "clock report: $database, corner $corner, [expr {$spef eq "" ? "estimated wires" : "parasitics $spef"}]"
puts "constraints: $sdc"
puts [format "limits: insertion %.2f ns (clk_cfg %.2f ns), skew %.2f ns within a domain and across a crossing" \
          [dict get $insertion_max clk_mem] [dict get $insertion_max clk_cfg] $skew_max]

# =============================================================================
# Insertion and skew per domain
# =============================================================================

# The divider flops hang on the clk_mem root by design: they are the sources
# of clk_pix and clk_mesh, and their clock-to-output is part of those trees,
# so they are not counted as clk_mem sinks.
set dividers {clocks.pix_divider_reg/CLK clocks.mesh_divider_reg/CLK}
puts ""
puts "Insertion is the late clock arrival at each sink from the clk_mem or"
puts "clk_cfg pin, with the late derate of the constraints. SRAM clock pins"
puts "are sinks and are counted under macros."
puts "not counted as clk_mem sinks (divided clock sources): $dividers"
puts [format "%-9s %6s %6s %10s %10s %9s %9s  %s" domain sinks macros "max (ns)" "min (ns)" "skew (ns)" "slew (ns)" "latest sink"]
foreach clock [concat $ratio_clocks clk_cfg] {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] ni $dividers} { lappend sinks $pin }
    }
    if {[llength $sinks] == 0} {
        miss "$clock has no sinks"
        continue
    }
    set times {}
    set macros 0
    set slew 0.0
    foreach pin $sinks {
        lappend times [list [arrival $pin] [get_full_name $pin]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { incr macros }
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times end] latest latest_name
    set earliest [lindex $times 0 0]
    set skew     [expr {$latest - $earliest}]
    puts [format "%-9s %6d %6d %10.3f %10.3f %9.3f %9.3f  %s" \
              $clock [llength $sinks] $macros $latest $earliest $skew $slew $latest_name]
    if {$latest > [dict get $insertion_max $clock]} {
        miss [format "%s insertion %.3f ns over %.2f ns" $clock $latest [dict get $insertion_max $clock]]
    }
    if {$skew > $skew_max} { miss [format "%s skew %.3f ns over %.2f ns" $clock $skew $skew_max] }
}

# =============================================================================
# Crossings among the ratio clocks
# =============================================================================

# Clock pin of the register or macro behind a path's endpoint
proc clock_pin_of {pin} {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} { return "" }
    foreach name {CLK A_CLK GATE_N GATE} {
        set found [get_pins -quiet $cell/$name]
        if {[llength $found] > 0} { return $found }
    }
    return ""
}

puts ""
puts "Crossing skew is the capture register's clock arrival less the launch"
puts "register's, on the worst setup path of every endpoint."
puts [format "%-20s %10s %10s %11s %11s %11s" "launch -> capture" "setup ends" "hold ends" "setup (ns)" "hold (ns)" "skew (ns)"]
foreach launch $ratio_clocks {
    foreach capture $ratio_clocks {
        if {$launch eq $capture} continue

        # Path ends live until the next search, so read each at once
        set setup_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                            -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set count [llength $setup_ends]
        if {$count == 0} {
            puts [format "%-20s %10d %10s %11s %11s %11s" "$launch -> $capture" 0 - - - -]
            miss "$launch -> $capture has no timed endpoint"
            continue
        }
        # The path ends come by path group, not by slack, so the worst is
        # taken over all of them
        set pins {}
        set setup ""
        foreach path_end $setup_ends {
            set slack [get_property $path_end slack]
            if {$setup eq "" || $slack < $setup} { set setup $slack }
            lappend pins [get_property $path_end startpoint] [get_property $path_end endpoint]
        }

        # Skew of each path: both clock pins' arrivals run from the clk_mem pin
        set skew 0.0
        set unread 0
        foreach {start end} $pins {
            set launch_pin [clock_pin_of $start]
            set capture_pin [clock_pin_of $end]
            if {$launch_pin eq "" || $capture_pin eq ""} { incr unread; continue }
            set this [expr {abs([arrival $capture_pin] - [arrival $launch_pin])}]
            if {$this > $skew} { set skew $this }
        }
        if {$unread > 0} { miss "$launch -> $capture: $unread paths without a register clock pin" }

        set hold_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                           -path_delay min -group_path_count 100000 -endpoint_path_count 1]
        set hold_count [llength $hold_ends]
        set hold ""
        foreach path_end $hold_ends {
            set slack [get_property $path_end slack]
            if {$hold eq "" || $slack < $hold} { set hold $slack }
        }

        if {$hold_count == 0} {
            puts [format "%-20s %10d %10d %11.3f %11s %11.3f" "$launch -> $capture" $count 0 $setup - $skew]
            miss "$launch -> $capture has no hold check"
        } else {
            puts [format "%-20s %10d %10d %11.3f %11.3f %11.3f" "$launch -> $capture" $count $hold_count $setup $hold $skew]
            if {$hold < 0} { miss [format "%s -> %s hold %.3f ns" $launch $capture $hold] }
        }
        if {$setup < 0} { miss [format "%s -> %s setup %.3f ns" $launch $capture $setup] }
        if {$skew > $skew_max} { miss [format "%s -> %s skew %.3f ns over %.2f ns" $launch $capture $skew $skew_max] }
    }
}

# =============================================================================
# Unconstrained endpoints
# =============================================================================

# check_setup -unconstrained_endpoints passed over an output port whose
# output delay was unset in the session, so every output port must also end
# a constrained path, unless a tie cell drives it.
set check_names {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin [lrange $error 1 end] {
        if {[catch {get_full_name $pin} name]} { set name $pin }
        lappend check_names $name
    }
}

set tie_masters [list [lindex $tie_hi 0] [lindex $tie_lo 0]]
set ports 0
set port_names {}
set tied {}
foreach port [all_outputs] {
    incr ports
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set constrained 0
    foreach path_end $ends {
        if {![$path_end is_unconstrained]} { set constrained 1 }
    }
    if {$constrained} continue
    set driver ""
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
    }
    if {[llength $ends] == 0 && $driver in $tie_masters} {
        lappend tied $name
    } else {
        lappend port_names $name
    }
}
if {$ports == 0} { miss "no output ports found" }

puts ""
puts "tied output ports, not timed: [llength $tied] ([join [lsort -dictionary $tied] {, }])"
set names [lsort -unique [concat $check_names $port_names]]
puts [format "unconstrained endpoints: %d (check_setup %d, output ports without a constrained path %d of %d)" \
          [llength $names] [llength $check_names] [llength $port_names] $ports]
foreach name [lrange [lsort -dictionary $names] 0 19] { puts "  $name" }
if {[llength $names] > 20} { puts "  and [expr {[llength $names] - 20}] more" }
if {[llength $names] > 0} { miss "[llength $names] unconstrained endpoints" }

puts "clock report: $misses misses"
exit [expr {$misses > 0}]
