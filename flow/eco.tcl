# =============================================================================
# eco.tcl: slew and hold ECO on the routed database
# =============================================================================

# The routing stage's weak-driver rule buffers a driver whose own slew is
# over 0.6 ns on a near-critical path, over 2.0 ns anywhere, or whose load
# is over 90% of its capacitance limit. A load pin can still end over its
# own limit with a driver under those bounds: in route-08,
# cache.half[1].bank[1].macro.macro/A_ADDR[5] (limit 0.595 ns at slow)
# read 0.605 ns behind an sg13g2_o21ai_1 with 0.453 ns at its output, whose
# input came from an sg13g2_nand2_1 with a 1.265 ns slew on 136 fF, 1.99 ns
# of setup slack away from any repair window.
#
# This stage extracts the routed database as sign-off does (flow/extract.tcl
# in a process of its own) and, in up to three rounds, mends every pin over
# its slew limit at the slow corner and every fast-corner hold endpoint
# under 0.02 ns:
#   - an input pin whose driver is within the pin's limit gets an
#     sg13g2_buf_4 in front of it, placed at the pin;
#   - an output pin over its limit has its loads taken over by an
#     sg13g2_buf_8 beside it;
#   - a hold endpoint gets a cell at its pin as in the routing stage.
# The new cells are legalized with every other cell locked, the nets that
# changed lose their wires, and the detailed router routes them in this
# session from the saved guides. Each round is judged by a new extraction,
# and the stage fails on a router marker, a net left without wires, or a
# slew pin or hold endpoint still listed after the last round.

source flow/common.tcl
source flow/reroute.tcl

read_db $build_dir/5_2_route.odb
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
set summary $reports/5_2_2_eco.txt
file delete $summary
set openroad_cmd [expr {[info exists ::env(WARP_OPENROAD)] ? $::env(WARP_OPENROAD) : "openroad"}]
if {![grt::have_routes]} { utl::error FLW 190 "5_2_route.odb holds no global routes" }

proc extract_slow {name} {
    global build_dir openroad_cmd
    set stem $build_dir/$name
    set database $stem.extract.odb
    foreach file [list $stem.slow.spef $stem.fast.spef $stem.fast_hold.txt] { file delete $file }
    write_db $database
    set ::env(WARP_EXTRACT_DB) $database
    set ::env(WARP_EXTRACT_STEM) $stem
    if {[catch {exec $openroad_cmd -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
                    >& $stem.extract.log} message]} {
        utl::error FLW 191 "extraction of $database failed (see $stem.extract.log): $message"
    }
    file delete $database
    foreach file [list $stem.slow.spef $stem.fast.spef $stem.fast_hold.txt] {
        if {![file exists $file]} { utl::error FLW 192 "extraction wrote no $file" }
    }
    foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
    read_spef $stem.slow.spef
    set stream [open $stem.fast_hold.txt]
    set header [gets $stream]
    close $stream
    file delete $stem.slow.spef $stem.fast.spef
    if {![regexp {worst hold (-?[\d.]+) ns, (\d+) failing} $header -> worst failing]} {
        utl::error FLW 193 "$stem.fast_hold.txt: no header"
    }
    return [list $worst $failing]
}

# Pins over their slew limit, from the checker's own report
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins [list $pin $limit $slew]
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 194 "unparsed slew report line: $line"
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        utl::error FLW 195 "slew report lists [llength $pins] pins, the checker counts [sta::max_slew_violation_count]"
    }
    return $pins
}

proc summary_line {label hold} {
    global summary
    set stream [open $summary a]
    puts $stream [format "%-8s setup %.3f ns, %d setup endpoints failing, %d slew pins, %d capacitance pins over (slow); hold %.3f ns, %s failing (fast)" \
        $label [sta::worst_slack -max] [sta::endpoint_violation_count max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] {*}$hold]
    close $stream
}

# =============================================================================
# Edits
# =============================================================================

proc new_cell_name {prefix} {
    set block [ord::get_db_block]
    for {set n 1} {1} {incr n} {
        set name ${prefix}_$n
        if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} { return $name }
    }
}

# A new cell between a net and some of its loads
proc insert_cell {master_name prefix net loads x y} {
    set block [ord::get_db_block]
    set name [new_cell_name $prefix]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $buffered
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $buffered
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::new_cells $cell
    lappend ::touched_nets $net $buffered
    return $name
}

proc mend_slew {violators} {
    foreach entry $violators {
        lassign $entry pin_name limit slew
        set pin [get_pins $pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { utl::error FLW 197 "$pin_name is not an instance pin" }
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[get_property $pin direction] eq "output"} {
            set loads {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} { lappend loads $load }
            }
            lassign [$inst getLocation] x y
            set name [insert_cell sg13g2_buf_8 eco_slew $net $loads $x $y]
            set what "sg13g2_buf_8 after the driver"
        } else {
            set driver_slew 0.0
            foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $other direction] eq "output"} { set driver_slew [get_property $other slew_max] }
            }
            # A driver over the limit is listed too and is mended there
            if {$driver_slew > $limit} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            set name [insert_cell sg13g2_buf_4 eco_slew $net [list $iterm] $x $y]
            set what "sg13g2_buf_4 at the pin"
        }
        utl::info FLW 198 [format "%s: slew %.3f ns over %.3f ns, %s (%s)" $pin_name $slew $limit $what $name]
    }
}

# Fast-corner hold, as in the routing stage: a cell in front of each listed
# endpoint, at the pin, where the endpoint's slow setup slack leaves room
# for the cell's slow delay. Macro pins take the delay cell (route.tcl).
set hold_fix_margin 0.02
set hold_setup_room [dict create sg13g2_buf_1 0.25 sg13g2_dlygate4sd1_1 0.60]
proc mend_hold {stem} {
    global hold_fix_margin hold_setup_room
    set block [ord::get_db_block]
    set stream [open $stem.fast_hold.txt]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    foreach line $lines {
        if {[regexp {^(-?[\d.]+) port (\S+)$} $line -> slack port]} {
            utl::warn FLW 202 "hold at output port $port ($slack ns) has no cell here"
            continue
        }
        if {![regexp {^(-?[\d.]+) (\S+) (\S+)$} $line -> slack inst_name pin_name]} {
            utl::error FLW 203 "$stem.fast_hold.txt: unparsed line: $line"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 204 "no instance $inst_name in the database" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { utl::error FLW 205 "no pin $pin_name on $inst_name" }
        set net [$iterm getNet]
        set cell [expr {$hold_fix_margin - $slack <= 0.03 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
        if {[[$inst getMaster] isBlock]} { set cell sg13g2_dlygate4sd1_1 }
        set setup [get_property [get_pins [$inst getName]/$pin_name] slack_max]
        if {![string is double -strict $setup]} { set setup 1e9 }
        if {$setup < [dict get $hold_setup_room $cell]} {
            utl::warn FLW 206 [format "%s/%s: hold %.3f ns, setup %.3f ns leaves no room for %s" $inst_name $pin_name $slack $setup $cell]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        set name [insert_cell $cell eco_hold $net [list $iterm] $x $y]
        utl::info FLW 207 [format "%s/%s: hold %.3f ns, %s (%s)" $inst_name $pin_name $slack $cell $name]
    }
}

# Only the new cells may move, and only the nets that changed lose their
# wires. The first detailed route of this session also routes again the
# wires that it reads back in conflict (route-08: 123 nets, clock nets
# among them), so each round is judged by a new extraction, and the loop
# ends only without slew pins and hold endpoints under the margin.
set eco_rounds 3
set new_cells {}
set touched_nets {}
for {set round 1} {1} {incr round} {
    set stem $build_dir/5_2_2_eco_$round
    set ::env(WARP_HOLD_MARGIN) $hold_fix_margin
    set hold [extract_slow 5_2_2_eco_$round]
    summary_line "round $round" $hold
    set violators [slew_violators]
    set stream [open $stem.fast_hold.txt]
    set hold_lines [llength [lrange [split [string trim [read $stream]] \n] 1 end]]
    close $stream
    utl::info FLW 196 "round $round: [llength $violators] pins over their slew limit, $hold_lines hold endpoints under $hold_fix_margin ns"
    if {[llength $violators] == 0 && $hold_lines == 0} break
    if {$round > $eco_rounds} {
        utl::error FLW 201 "after $eco_rounds rounds: [llength $violators] slew pins, $hold_lines hold endpoints under $hold_fix_margin ns"
    }

    set cells_before [llength $new_cells]
    set touched_nets {}
    global_route -start_incremental
    mend_slew $violators
    mend_hold $stem
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    routing_layers
    set ::routed_in_session 1
    set markers [route_unrouted $reports/5_2_2_eco_drc_$round.rpt]
    utl::info FLW 199 "round $round: [expr {[llength $new_cells] - $cells_before}] cells added, [llength $touched_nets] nets routed again, $markers router markers"
    if {$markers > 0} { utl::error FLW 200 "$markers router markers after round $round" }
}
if {[lindex $hold 1] > 0} { utl::error FLW 208 "[lindex $hold 1] hold endpoints failing at fast" }
save_stage 5_2_2_eco
puts [exec cat $summary]
