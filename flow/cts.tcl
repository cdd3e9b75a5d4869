# =============================================================================
# cts.tcl: clock trees and tree latency matching
# =============================================================================

source flow/common.tcl
load_stage 4_1_chains
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 60 "no instance $name" }
    return $inst
}

# Moves the given loads of a net behind a new buffer at x, y (dbu)
proc buffer_loads {net loads master_name name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    return $buffer
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    utl::error FLW 61 "[$inst getName] drives no net"
}

# =============================================================================
# Clock root placement
# =============================================================================

# The clk_mem mux, both dividers and the divided muxes sit at the centroid of
# the ratio clocks' sinks, so that no tree starts from a corner of the core.
# In run route-04 the tree builder had left the root 400 um north of the
# sinks, and the divided muxes drove 600 um nets to their first buffers.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]] || [$master isBlock]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
}
set row_pitch [ord::microns_to_dbu $row_height]
set site_pitch [ord::microns_to_dbu $site_width]
set core_box [$block getCoreArea]
set root_x [expr {[$core_box xMin] + $site_pitch * round(($sum_x / $count - [$core_box xMin]) / $site_pitch)}]
set root_y [expr {[$core_box yMin] + $row_pitch * round(($sum_y / $count - [$core_box yMin]) / $row_pitch)}]
utl::info FLW 65 [format "clock root at %.1f %.1f um" [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# The divider flops drive their muxes with the stronger flop
foreach name {clocks.pix_divider_reg clocks.mesh_divider_reg} {
    [instance $name] swapMaster [$db findMaster sg13g2_sdfrbpq_2]
}

set x $root_x
foreach name {clocks.u_mem_mux.u_cell clocks.pix_divider_reg clocks.mesh_divider_reg
              clocks.u_pix_mux.u_cell clocks.u_mesh_mux.u_cell} {
    set inst [instance $name]
    $inst setLocation $x $root_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Divided roots
# Each divided mux drives one strong buffer beside it, which the tree then
# hangs from, so the mux sees a short net.
set x $root_x
set y [expr {$root_y - $row_pitch}]
foreach {mux clock} {clocks.u_pix_mux.u_cell clk_pix clocks.u_mesh_mux.u_cell clk_mesh} {
    set net [output_net [instance $mux]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set root_buffer [buffer_loads $net $loads sg13g2_buf_16 ${clock}_root $x $y]
    set x [expr {$x + [[$root_buffer getMaster] getWidth]}]
}

# The centroid can fall on a macro's keep-out, so the root cells are
# legalized next to it and then held there.
detailed_placement
foreach name {clocks.u_mem_mux.u_cell clocks.pix_divider_reg clocks.mesh_divider_reg
              clocks.u_pix_mux.u_cell clocks.u_mesh_mux.u_cell clk_pix_root clk_mesh_root} {
    [instance $name] setPlacementStatus FIRM
}

# =============================================================================
# Clock gate clones
# =============================================================================

# Synthesis gives each enable one clock gate, however far apart its registers
# are: in run route-04 one gate drove 1,463 registers over 891 x 801 um, and
# the tree builder then padded every other branch to its five levels. Gates
# with more than 8 sinks are cloned, one clone to each group of at most 8
# sinks split by location, so that every gate sits beside its registers and
# drives them without a tree of its own.
set gate_group 8

proc sink_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the wider side until each group holds at most size sinks
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set points {}
    foreach iterm $sinks { lappend points [concat [list $iterm] [sink_center $iterm]] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_sinks [lrange $sorted $half end] $size]]
}

proc group_center {group} {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [sink_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set clones 0
foreach gate [instances_of $clock_gate_cell] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $gate_group} continue

    set groups [split_sinks $sinks $gate_group]
    lassign [group_center [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        set name [$gate getName]_clone_[incr index]
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach input {CLK GATE SCE} {
            [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
        }
        set clone_net [odb::dbNet_create $block ${name}_gclk]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
        }
        lassign [group_center $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
utl::info FLW 66 "$clones clock gate clones"
detailed_placement
global_connect
estimate_parasitics -placement

# =============================================================================
# Tree
# =============================================================================

# Liberty limits fanout to 8 on this kit, clock nets included, so leaf
# clusters hold 8 sinks. The trunks are buffered every 200 um with buffers up
# to sg13g2_buf_16 and leaf clusters span up to 120 um: on the same placed
# database that gave a latest sink of 3.78 ns against 4.35 ns and skews of
# 0.48 / 0.40 / 0.15 ns (clk_mem / clk_pix / clk_mesh) against 0.64 / 0.54 /
# 0.24 ns with 100 um, sg13g2_buf_8 and 80 um (estimated wires, slow corner).
# Ignoring the clock gates' insertion delay (-no_insertion_delay) gave 1.1 to
# 1.7 ns of skew. Long wires inside the tree are buffered before the
# latencies are balanced: without that, 179 clock nets spanned more than
# 300 um after the tree in run route-01, up to 1,600 um from one level-3
# buffer of clk_mem. The trunks get their NDR before global routing, once
# repair is over.
# Trees are built on the domain roots and on the gate nets that still span
# more than 150 um. A gate that drove eight registers over 300 um took
# 0.53 ns. In run place-14 a gate's group of 16 got a root and
# a leaf buffer of its own (0.28 ns), and the tree builder padded every other
# branch to match.
set tree_nets [list [[output_net [instance clocks.u_mem_mux.u_cell]] getName] \
                    [[output_net [instance clocks.u_cfg_mux.u_cell]] getName] \
                    clk_pix_root_net clk_mesh_root_net]
set gate_span [ord::microns_to_dbu 150]
foreach gate [instances_of $clock_gate_cell] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        lassign [sink_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength [$gated_net getITerms]] > $gate_group + 1
        || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $gate_span
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $gate_span} {
        lappend tree_nets [$gated_net getName]
    }
}
utl::info FLW 67 "[llength $tree_nets] clock nets get a tree"

# Leaf buffers of the gates without a tree
# sg13g2_slgcp_1 is the kit's only clock gate with a test enable. Driving
# its group of up to 8 registers over up to 150 um directly, it gave 365 ps
# of clock-pin slew at the typical corner in sign-off run so-05 against the
# specification's 150 ps, on 2,601 pins. Each such gate now drives one
# sg13g2_buf_8 beside it, and the buffer drives the group.
set leaf_buffers 0
foreach gate [instances_of $clock_gate_cell] {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[$gated_net getName] in $tree_nets} continue
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} continue
    set box [$gate getBBox]
    buffer_loads $gated_net $loads sg13g2_buf_8 [$gate getName]_leaf [$box xMin] [$box yMin]
    incr leaf_buffers
}
utl::info FLW 76 "$leaf_buffers clock gates drive their registers through a leaf buffer"
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 120 \
    -distance_between_buffers 300 \
    -apply_ndr none \
    -repair_clock_nets \
    -dont_use_dummy_load
detailed_placement
global_connect
estimate_parasitics -placement

# =============================================================================
# Clock root
# =============================================================================

# The tree builder moves the clock muxes towards their trees. The divider
# flops and the clk_pix and clk_mesh muxes are then placed beside the clk_mem
# mux, east of it in the same row, so that the divided trees start there.
set root_mux [instance clocks.u_mem_mux.u_cell]
set root_box [$root_mux getBBox]
set x [$root_box xMax]
set y [$root_box yMin]
set cluster {clocks.pix_divider_reg clocks.mesh_divider_reg clocks.u_pix_mux.u_cell clocks.u_mesh_mux.u_cell}
# They are FIRM since the root legalization: free them before moving them
foreach name $cluster {
    set inst [instance $name]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# The dividers' own next-state gates go in the row above
set x [$root_box xMin]
set y [expr {$y + [ord::microns_to_dbu $row_height]}]
foreach name {clocks.pix_divider_reg clocks.mesh_divider_reg} {
    set divider [instance $name]
    set gates {}
    foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend gates [$iterm getInst] }
    }
    foreach iterm [[[$divider findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend gates [$iterm getInst] }
    }
    foreach gate [lsort -unique $gates] {
        if {[$gate getName] in $cluster || [$gate getName] eq [$root_mux getName]} continue
        $gate setPlacementStatus PLACED
        $gate setLocation $x $y
        set x [expr {$x + [[$gate getMaster] getWidth]}]
    }
}

detailed_placement
estimate_parasitics -placement

# Divider flops on the root
# The tree takes the divider flops as leaves. They are moved back onto the
# mux output, so the divided trees start at the root and the clk_mem tree
# can be delayed to match them.
set root_net [output_net $root_mux]
foreach name {clocks.pix_divider_reg clocks.mesh_divider_reg} {
    set clock_pin [[instance $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
}

# Root buffer
# The clk_mem tree hangs from a buffer beside the mux, so the mux drives a
# short net and matching buffers can go in ahead of the tree. A long root
# net had made the divider flops' clock to Q 1.5 ns at the slow corner.
proc root_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        lappend loads $iterm
    }
    return $loads
}
buffer_loads $root_net [root_loads $root_net] sg13g2_buf_8 clk_mem_delay_0 [$root_box xMin] [$root_box yMax]

# Scan loads of the divider flops
# The next flop of a chain can be far away, so it is driven through a buffer
# and the flop's Q sees only its mux and its own logic.
foreach name {clocks.pix_divider_reg clocks.mesh_divider_reg} {
    set divider [instance $name]
    set divider_net [[$divider findITerm Q] getNet]
    set scan_loads {}
    foreach iterm [$divider_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads] > 0} {
        set box [$divider getBBox]
        buffer_loads $divider_net $scan_loads sg13g2_buf_1 [string map {. _} $name]_scan [$box xMin] [$box yMax]
    }
}
detailed_placement

# Budgets follow the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
save_stage 4_2_1_tree

# =============================================================================
# Leaf balancing
# =============================================================================

# Gates that drive their registers directly arrive up to 0.7 ns ahead of the
# deepest tree branches (run place-14, estimated wires). Every leaf net whose
# sinks all arrive more than 0.3 ns ahead of their domain's latest sink gets
# a buffer in front of its loads, in up to six rounds. The latest sinks are
# taken once, before any padding, and a net is padded only while its sinks
# stay 0.25 ns clear of them, so that no round moves the latest sink.
set balance_window 0.30
set balance_step   0.25
set dividers {clocks.pix_divider_reg clocks.mesh_divider_reg}

proc pin_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

# Clock pins of a domain's sinks by net, with their arrivals
proc leaf_arrivals {clock} {
    global dividers
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $dividers} continue
        set time [pin_arrival $pin]
        if {$time eq ""} continue
        dict lappend arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] $time
    }
    return $arrivals
}

set targets [dict create]
foreach clock {clk_mem clk_pix clk_mesh clk_cfg} {
    set latest 0.0
    dict for {net_name times} [leaf_arrivals $clock] {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    }
    dict set targets $clock $latest
}
utl::info FLW 69 "latest sinks before balancing (ns): $targets"

set balance_buffers 0
for {set round 0} {$round < 6} {incr round} {
    set padded 0
    foreach clock {clk_mem clk_pix clk_mesh clk_cfg} {
        set latest [dict get $targets $clock]
        dict for {net_name times} [leaf_arrivals $clock] {
            set last [tcl::mathfunc::max {*}$times]
            if {$last > $latest - $balance_window || $last + $balance_step > $latest} continue
            set net [$block findNet $net_name]
            # Clock gates on the net keep their place, because their own
            # sinks are judged on their own nets
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[[$iterm getInst] getMaster] ne [$db findMaster $clock_gate_cell]} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] == 0} continue
            # The pad goes to its loads: at the driver, one sg13g2_buf_4 of
            # route-05 drove six registers 870 um away (197 ps of clock-pin
            # slew at typical, estimated), where the tree's own buffer had
            # driven that wire. Pads are sg13g2_buf_8: placed at their loads,
            # sg13g2_buf_4 pads still gave up to 139 ps there (estimated).
            lassign [group_center $loads] x y
            buffer_loads $net $loads sg13g2_buf_8 ${clock}_balance_[incr balance_buffers] $x $y
            incr padded
        }
    }
    utl::info FLW 68 "balancing round $round: $padded leaf nets padded"
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# Useful skew at the filter-to-blender crossing
# =============================================================================

# The slot 1 sample leaves the filter's vertical stage without a register and
# the blender captures it on clk_pix one clk_mem cycle after launch
# (specification 8). In route-05's first attempt this crossing was the worst
# path after repair (-0.53 ns slow, blend.blend_sample1). Capture registers
# of that crossing within 0.3 ns of failing once the tree is built get their leaf
# nets padded while they stay 0.15 ns below clk_pix's latest sink. In
# route-05, padded against the balancing margin of 0.25 ns, the worst of
# them was still clocked 0.465 ns before its launch register (so-05,
# -0.579 ns): the capture clock is early, so each pad shortens the crossing
# skew as well. Their hold from the filter is a full clk_mem cycle.
set crossing_step 0.15
set skewed 0
for {set round 0} {$round < 4} {incr round} {
    set latest [dict get $targets clk_pix]

    # Path ends live until the next search, so the endpoints are read first
    set endpoints {}
    foreach path_end [find_timing_paths -from [get_clocks clk_mem] -to [get_clocks clk_pix] \
                          -path_delay max -slack_max 0.3 -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path_end endpoint]
    }
    set nets {}
    foreach endpoint $endpoints {
        set cell [get_full_name [get_cells -of_objects $endpoint]]
        if {![string match blend.blend_sample1* $cell]} continue
        set clock_pin [get_pins $cell/CLK]
        set time [pin_arrival $clock_pin]
        if {$time eq "" || $time + $crossing_step > $latest} continue
        lappend nets [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
    }

    set padded 0
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        set driver ""
        set loads {}
        set late 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set time [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$time ne ""} { set late [expr {max($late, $time)}] }
            lappend loads $iterm
        }
        if {$driver eq "" || $late + $crossing_step > $latest} continue
        lassign [group_center $loads] x y
        buffer_loads $net $loads sg13g2_buf_8 clk_pix_skew_[incr skewed] $x $y
        incr padded
    }
    utl::info FLW 75 "crossing skew round $round: $padded capture nets padded"
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# =============================================================================
# Tree latency matching
# =============================================================================

# Latest sink of a clock at the slow corner, in ns. For a generated clock the
# latency total counts the source latency twice, so the network figure of
# the latest sink, which runs from the clk_mem pin, is taken.
proc latest_sink {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3 -scenes slow
    set text [sta::redirect_string_end]
    set found [regexp -all -inline {(-?[\d.]+) network latency} $text]
    if {[llength $found] < 4} {
        utl::error FLW 62 "no latency for $clock in: $text"
    }
    return [lindex $found 3]
}

# The earliest of the three ratio trees is padded with buffers at its root
# until it is within 0.1 ns of the latest.
set padding 1
for {set round 0} {$round < 12} {incr round} {
    set late [dict create]
    foreach clock {clk_mem clk_pix clk_mesh} {
        dict set late $clock [latest_sink $clock]
    }
    utl::info FLW 63 "latest sinks (ns): $late"
    set early_clock [lindex [lsort -real -stride 2 -index 1 $late] 0]
    set gap [expr {max([dict get $late clk_pix], [dict get $late clk_mem], [dict get $late clk_mesh]) \
        - [dict get $late $early_clock]}]
    if {$gap < 0.1} break

    if {$early_clock eq "clk_mem"} {
        set net $root_net
        set loads [root_loads $root_net]
        set origin $root_box
    } else {
        set mux [instance [string map {clk_pix clocks.u_pix_mux.u_cell clk_mesh clocks.u_mesh_mux.u_cell} $early_clock]]
        set net [output_net $mux]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set origin [$mux getBBox]
    }
    buffer_loads $net $loads sg13g2_buf_4 ${early_clock}_delay_[incr padding] [$origin xMin] [$origin yMax]
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 64 "[expr {$padding - 1}] delay buffers at the tree roots"

global_connect
save_stage 4_2_cts

# =============================================================================
# Reports
# =============================================================================

set reports $build_dir/reports
file mkdir $reports
report_clock_latency -include_internal_latency -digits 3 -scenes slow > $reports/4_2_cts_latency_slow.txt
report_clock_latency -include_internal_latency -digits 3 -scenes fast > $reports/4_2_cts_latency_fast.txt
report_clock_skew -digits 3 > $reports/4_2_cts_skew.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
