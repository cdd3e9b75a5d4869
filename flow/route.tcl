# =============================================================================
# route.tcl: detailed routing, post-route timing repair and antenna repair
# =============================================================================

# Everything after the first detailed route runs in this one session. A
# detailed route in a new session on a routed database re-routed every net
# (route-05's ECO trial: 583,412 markers in its first iteration), and on
# route-04 it stopped with DRT-1010 on wires that end at the edge of an
# off-grid macro or port pin. Within the session that routed the design,
# the router starts from its own wires and routes only the nets that have
# none.
#
# The session loads the slow corner alone, as sign-off times it, so that
# each divided clock takes its own corner's latency up to its divider.
# Repair here is setup, slew and capacitance at the slow corner, and hold
# at the fast corner from the hold list of the extraction process
# (flow/extract.tcl), which loads the fast corner alone.

source flow/common.tcl
source flow/reroute.tcl

read_db $build_dir/5_1_3_clock_ports.odb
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
if {![grt::have_routes]} { utl::error FLW 140 "5_1_3_clock_ports.odb holds no global routes" }
set stage_start [clock seconds]
proc elapsed {} { return "[expr {([clock seconds] - $::stage_start) / 60}] min" }

# =============================================================================
# First detailed route
# =============================================================================

# The router stops after iteration 8, its first guide-tile iteration. In
# the first attempt of run route-03 iterations 0 to 7 took the markers from
# 30,532 to 86 in 85 minutes; the guide-tile iterations that followed held
# 74 markers for 22 and 17 minutes each on one thread, without an end in
# sight.
routing_layers
set markers [route_unrouted $reports/5_2_route_drc_0.rpt]
utl::info FLW 141 "first detailed route: $markers router markers ([elapsed])"

# =============================================================================
# Extraction as at sign-off, in a session of its own
# =============================================================================

# Sign-off extracts with the kit's OpenRCX rules and the cut resistances of
# the technology LEF, and scales every capacitance by the corner's C_UNIT.
# extract_parasitics rewrites the wires of the database that it extracts
# and drops the router's minimum-area patches (route-06: 9,760 minimum-area
# markers at sign-off), so this session never extracts: it writes its
# database to a file, flow/extract.tcl extracts that copy in an OpenROAD
# process of its own, and only the slow SPEF is read back here. The same
# process times hold at the fast corner with its own SPEF, one corner a
# session as at sign-off, and lists the endpoints under hold_fix_margin.
set openroad_cmd [expr {[info exists ::env(WARP_OPENROAD)] ? $::env(WARP_OPENROAD) : "openroad"}]
set hold_fix_margin 0.02
set hold_ends {}
set hold_worst ""
set hold_failing ""

proc extract_routed {name} {
    global build_dir openroad_cmd hold_fix_margin hold_ends hold_worst hold_failing
    set stem $build_dir/$name
    set database $stem.extract.odb
    foreach file [list $stem.slow.spef $stem.fast.spef $stem.fast_hold.txt] { file delete $file }
    write_db $database
    set ::env(WARP_EXTRACT_DB) $database
    set ::env(WARP_EXTRACT_STEM) $stem
    set ::env(WARP_HOLD_MARGIN) $hold_fix_margin
    if {[catch {exec $openroad_cmd -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
                    >& $stem.extract.log} message]} {
        utl::error FLW 154 "extraction of $database failed (see $stem.extract.log): $message"
    }
    file delete $database
    foreach file [list $stem.slow.spef $stem.fast.spef $stem.fast_hold.txt] {
        if {![file exists $file]} { utl::error FLW 155 "extraction wrote no $file" }
    }
    read_spef $stem.slow.spef
    file delete $stem.slow.spef

    # Hold list: a header with the worst slack and failing count, then
    # one line an endpoint
    set stream [open $stem.fast_hold.txt]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {![regexp {worst hold (-?[\d.]+) ns, (\d+) failing} [lindex $lines 0] -> hold_worst hold_failing]} {
        utl::error FLW 156 "$stem.fast_hold.txt: no header"
    }
    set hold_ends {}
    foreach line [lrange $lines 1 end] {
        if {[regexp {^(-?[\d.]+) port (\S+)$} $line -> slack port]} {
            lappend hold_ends [list $slack port $port]
        } elseif {[regexp {^(-?[\d.]+) (\S+) (\S+)$} $line -> slack inst pin]} {
            lappend hold_ends [list $slack $inst $pin]
        } else {
            utl::error FLW 157 "$stem.fast_hold.txt: unparsed line: $line"
        }
    }
    file delete $stem.fast.spef
}

# One summary line a round: setup, TNS, failing endpoints, slew and
# capacitance pins over the limit at the slow corner, and the worst hold
# slack and failing hold endpoints at the fast corner
set timing_file $reports/5_2_route_timing.txt
file delete $timing_file
proc timing_line {label} {
    global timing_file hold_worst hold_failing
    set values [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::endpoint_violation_count max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        $hold_worst $hold_failing]
    set new [expr {![file exists $timing_file]}]
    set stream [open $timing_file a]
    if {$new} {
        puts $stream [format "%-22s %10s %10s %10s %6s %6s %10s %6s" step "setup" "tns" "endpoints" "slew" "cap" "hold fast" "ends"]
    }
    puts $stream [format "%-22s %10.3f %10.3f %10d %6d %6d %10.3f %6d" $label {*}$values]
    close $stream
    return $values
}

# Master, place and nets of a cell. Pin swaps change the nets of a cell and
# not its master.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
proc all_cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# Cells that are new or changed since the given states
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the given cells with every other cell locked, so that only they
# move and the wires of the rest stay valid
proc place_only {cells} {
    set moving [dict create]
    foreach inst $cells { dict set moving [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# =============================================================================
# Timing repair on the routed design
# =============================================================================

# Signal nets of a cell whose master or place changed, and nets whose pins
# changed, since the given net states
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}
proc unroute_nets {cells_before nets_before extra_nets} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach name $extra_nets { dict set touched $name 1 }
    dict for {name pins} [net_states] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 144 "no net $name in the database" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $touched]
}

# Weak drivers of long routed nets. route-05 routed with an sg13g2_o21ai_1
# driving 216 fF into an SRAM address pin (2.51 ns, so-05 -1.048 ns) and an
# sg13g2_xnor2_1 driving 117 fF into the blender (1.19 ns, -0.579 ns):
# global route had estimated both loads far smaller. The kit has no
# stronger o21ai or xnor2, and repair_design failed to rebuffer such nets
# on extracted wires (RSZ-0075 on both drivers in route-05's ECO trial),
# where its first round left -1.170 ns. So every driver whose output slew
# at the slow corner exceeds eco_slew on a path within eco_window of
# failing, or exceeds 2.0 ns (80% of Liberty's 2.507 ns) anywhere, gets one
# sg13g2_buf_8 beside it that takes all its loads: the driver then sees a
# short net, and the buffer drives the long one. route-06 left an
# sg13g2_sdfrbpq_1 output at 308.8 fF against its 300 fF limit (so-06) with
# a slew under eco_slew, so a driver whose extracted load exceeds
# eco_cap_share of its Liberty capacitance limit is buffered as well.
set eco_slew      0.60
set eco_slew_high 2.00
set eco_window    0.30
set eco_cap_share 0.90
set eco_buffer sg13g2_buf_8

# Output pins' max_capacitance in pF from the slow Liberty, by cell/pin,
# with the library default for pins that give none
proc liberty_cap_limits {lib} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp {default_max_capacitance\s*:\s*([\d.]+)} $text -> default]} {
        utl::error FLW 158 "$lib has no default_max_capacitance"
    }
    set limits [dict create default $default]
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    return $limits
}
set cap_limits [liberty_cap_limits $cell_lib(slow)]

# A new cell and net name, prefix_N with the lowest N not in the database
proc new_cell_name {prefix} {
    set block [ord::get_db_block]
    for {set n [incr ::name_counter($prefix)]} {1} {set n [incr ::name_counter($prefix)]} {
        set name ${prefix}_$n
        if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} { return $name }
    }
}

proc buffer_weak_drivers {tag} {
    global eco_slew eco_slew_high eco_window eco_cap_share eco_buffer cap_limits
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $eco_buffer]
    set scene [lindex [sta::scenes] 0]
    set drivers {}
    set by_cap 0
    foreach pin [get_pins -filter "direction == output" */*] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set slew [get_property $pin slew_max]
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        set limit [expr {[dict exists $cap_limits $key] ? [dict get $cap_limits $key] : [dict get $cap_limits default]}]
        set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
        set heavy [expr {$load > $eco_cap_share * $limit}]
        if {!$heavy && ($slew eq "" || $slew < $eco_slew)} continue
        set slack [get_property $pin slack_max]
        set near [expr {$slew ne "" && $slew >= $eco_slew && [string is double -strict $slack] && $slack < $eco_window}]
        set high [expr {$slew ne "" && $slew > $eco_slew_high}]
        if {!$near && !$high && !$heavy} continue
        if {$heavy} { incr by_cap }
        lappend drivers [list $iterm $net]
    }
    utl::info FLW 159 "[llength $drivers] weak drivers, $by_cap of them over [expr {round($eco_cap_share * 100)}]% of their capacitance limit"
    set count 0
    foreach pair $drivers {
        lassign $pair iterm net
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
        if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
        set inst [$iterm getInst]
        set name [new_cell_name eco_$tag]
        incr count
        set buffer [odb::dbInst_create $block $master $name]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block ${name}_net]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
    }
    return $count
}

# Load pins over their own slew limit. The weak-driver rule judges a
# driver by its own slew, so a pin with a lower limit than the driver's
# can stay over: in route-08, cache.half[1].bank[1].macro.macro/A_ADDR[5]
# read 0.6046 ns against the macro's 0.5952 ns (so-08b) behind an
# sg13g2_o21ai_1 with 0.453 ns at its output. Each input pin that the
# checker lists, whose driver is within the pin's limit, gets an
# sg13g2_buf_4 in front of it at the pin; a driver over the limit is left
# to the weak-driver rule. Not yet run in a routed pass.
proc buffer_slew_pins {tag} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew slack]} {
            if {[regexp {VIOLATED} $line]} { utl::error FLW 178 "unparsed slew report line: $line" }
            continue
        }
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set driver_slew 0.0
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} { set driver_slew [get_property $other slew_max] }
        }
        if {$driver_slew > $limit} continue
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set name [new_cell_name slew_$tag]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        incr count
    }
    return $count
}

# Fast-corner hold. route-06's setup repair here sped up a path into an
# SRAM address pin (buffer eco_1_31) and so-06 found hold at the fast
# corner 5 ps short there. Each endpoint that the extraction process lists
# under hold_fix_margin gets a cell in front of its pin, placed at the pin:
# sg13g2_buf_1 where up to 30 ps are missing, sg13g2_dlygate4sd1_1 where
# more are or the pin is a macro's, each only where the endpoint's
# slow-corner setup slack leaves room for the cell's slow delay
# (hold_setup_room). The next extraction judges the result.
set hold_setup_room [dict create sg13g2_buf_1 0.25 sg13g2_dlygate4sd1_1 0.60]
set hold_skipped {}
proc buffer_hold_ends {tag} {
    global hold_ends hold_fix_margin hold_setup_room hold_skipped
    set block [ord::get_db_block]
    set count 0
    foreach end $hold_ends {
        lassign $end slack inst_name pin_name
        if {$inst_name eq "port"} {
            lappend hold_skipped "$pin_name (output port, [format %.3f $slack] ns)"
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 165 "no instance $inst_name in the database" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { utl::error FLW 166 "no pin $pin_name on $inst_name" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { utl::error FLW 167 "$inst_name/$pin_name has no net" }
        set cell [expr {$hold_fix_margin - $slack <= 0.03 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
        # An SRAM pin's hold requirement grows as its input edge gets
        # faster: in route-07 an sg13g2_buf_1 at A_ADDR[1] of
        # cache.half[1].bank[1] raised it from 0.263 to 0.319 ns and the
        # slack went from -0.009 to -0.025 ns. Macro pins take the delay
        # cell, whose slow output edge does not raise it.
        if {[[$inst getMaster] isBlock]} { set cell sg13g2_dlygate4sd1_1 }
        set setup [get_property [get_pins $inst_name/$pin_name] slack_max]
        if {![string is double -strict $setup]} { set setup 1e9 }
        if {$setup < [dict get $hold_setup_room $cell]} {
            lappend hold_skipped "$inst_name/$pin_name (hold [format %.3f $slack] ns, setup [format %.3f $setup] ns)"
            continue
        }
        set name [new_cell_name hold_$tag]
        incr count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
    }
    return $count
}

# A small setup margin is kept for the re-routed nets. Sizing and pin swaps
# follow the buffering, and hold cells come last.
set eco_setup_margin 0.05
set eco_rounds 3
set eco_cells 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_routed 5_2_route_eco_$round
    lassign [timing_line "routed, round $round"] worst tns count slews caps
    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3 \
        > $reports/5_2_route_eco_${round}_setup.txt
    if {$worst >= $eco_setup_margin && $slews == 0 && $caps == 0 && [llength $hold_ends] == 0} break

    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_before [net_states]
    set before [all_cell_states]
    global_route -start_incremental
    set buffers [buffer_weak_drivers $round]
    utl::info FLW 153 "round $round: $buffers weak drivers buffered"
    set pins [buffer_slew_pins $round]
    utl::info FLW 169 "round $round: $pins load pins over their slew limit buffered at the pin"
    if {$worst < $eco_setup_margin} {
        repair_timing -setup -skip_buffer_removal -setup_margin $eco_setup_margin \
            -repair_tns $tns_end_percent
    }
    set held [buffer_hold_ends $round]
    utl::info FLW 168 "round $round: $held hold cells of [llength $hold_ends] endpoints under $hold_fix_margin ns at fast"
    set changed [changed_cells $before]
    utl::info FLW 145 "round $round: [llength $changed] new, resized or reconnected cells"
    if {[llength $changed] == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    incr eco_cells [llength $changed]
    set moving {}
    foreach inst $changed {
        if {![dict exists $cells_before [$inst getName]]
            || [lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
            lappend moving $inst
        }
    }
    place_only $moving
    set nets [unroute_nets $cells_before $nets_before {}]
    global_route -end_incremental -allow_congestion
    global_connect
    set markers [route_unrouted $reports/5_2_route_drc_eco_$round.rpt]
    utl::info FLW 146 "round $round: $nets nets routed again, $markers router markers ([elapsed])"
}

# =============================================================================
# Antenna repair
# =============================================================================

# Global route's repair with a 60% margin left 100 nets over the ratio after
# detailed routing in route-05: the detailed routes run longer on Metal3
# than their guides. Each round gives the nets over the ratio diodes beside
# their gates (every other cell locked), removes their wires and routes them
# again.
set antenna_rounds 4
set antenna_margin 20
set antenna_counts {}

proc antenna_nets {file} {
    file delete $file
    set count [check_antennas -report_file $file]
    if {![file exists $file]} { utl::error FLW 147 "check_antennas wrote no $file" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set nets [dict create]
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq ""} { utl::error FLW 148 "$file: violation outside a net" }
            dict set nets $net 1
        }
    }
    if {![string is integer -strict $count] || [dict size $nets] != $count} {
        utl::error FLW 149 "check_antennas returned $count, $file lists [dict size $nets] nets"
    }
    return [dict keys $nets]
}

for {set round 0} {1} {incr round} {
    set violating [antenna_nets $reports/5_2_route_antenna_$round.rpt]
    lappend antenna_counts [llength $violating]
    utl::info FLW 150 "antenna round $round: [llength $violating] nets over the ratio"
    if {[llength $violating] == 0 || $round == $antenna_rounds} break

    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_before [net_states]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set nets [unroute_nets $cells_before $nets_before $violating]
    global_route -end_incremental -allow_congestion
    global_connect
    set markers [route_unrouted $reports/5_2_route_drc_antenna_$round.rpt]
    utl::info FLW 151 "antenna round $round: $nets nets routed again, $markers router markers ([elapsed])"
}
file copy -force $reports/5_2_route_antenna_$round.rpt $reports/5_2_route_antenna.rpt

# =============================================================================
# Result
# =============================================================================

extract_routed 5_2_route_final
timing_line "final"
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3 \
    > $reports/5_2_route_setup.txt
set stream [open $timing_file a]
puts $stream "cells changed by timing repair: $eco_cells"
puts $stream "antenna nets by round: $antenna_counts"
puts $stream "router markers at the end: $markers"
puts $stream "fast-corner hold endpoints under $hold_fix_margin ns at the end: [llength $hold_ends]"
puts $stream "hold endpoints left without a cell: [expr {[llength $hold_skipped] ? [join $hold_skipped {; }] : {none}}]"
puts $stream "stage time: [elapsed]"
close $stream
puts [exec cat $timing_file]
if {$markers > 0} {
    utl::warn FLW 152 "$markers router markers remain, see the last 5_2_route_drc_*.rpt"
}

global_connect
save_stage 5_2_route
