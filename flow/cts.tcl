# =============================================================================
# cts.tcl: clock trees and tree latency matching
# =============================================================================

source flow/common.tcl
load_stage 4_1_chains
set_dont_use $dont_use_cells

set block [ord::get_db_block]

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
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 120 \
    -distance_between_buffers 200 \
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
foreach name $cluster {
    set inst [instance $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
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
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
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
