# =============================================================================
# chains.tcl: scan chains stitched by location
# =============================================================================

source flow/common.tcl
load_stage 3_place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

proc new_instance {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Clock tree of each flop
# =============================================================================

# A clock pin belongs to the tree of the clock mux that its net reaches
# through buffers, inverters and clock gates.
set tree_roots {
    clocks.u_mem_mux.u_cell  clk_mem
    clocks.u_pix_mux.u_cell  clk_pix
    clocks.u_mesh_mux.u_cell clk_mesh
    clocks.u_cfg_mux.u_cell  clk_cfg
}

proc tree_of_net {net} {
    global tree_roots tree_cache
    set name [$net getName]
    if {[info exists tree_cache($name)]} { return $tree_cache($name) }
    set tree ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $tree_roots [$inst getName]]} {
            set tree [dict get $tree_roots [$inst getName]]
        } else {
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set tree [tree_of_net [$pin getNet]]
                    break
                }
            }
        }
    }
    set tree_cache($name) $tree
    return $tree
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set tree [tree_of_net [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
        utl::error FLW 50 "[$inst getName] has no clock tree"
    }
    lassign [pin_center [$inst findITerm CLK]] x y
    lappend flops [list $inst $tree $x $y]
}

foreach tree {clk_cfg clk_mem clk_pix clk_mesh} {
    utl::info FLW 51 "$tree: [llength [lsearch -all -index 1 $flops $tree]] scan flops"
}

# =============================================================================
# Chain order
# =============================================================================

# The die is cut into upright strips of equal flop count, one a chain. Each
# strip is walked once per clock tree, in columns alternating up and down,
# so a chain changes tree at most three times.
set chain_count  8
set scan_head_clocks {clk_cfg clk_cfg clk_cfg clk_cfg clk_mem clk_mem clk_mem clk_mem}
set column_width [ord::microns_to_dbu 40.0]
set tree_order   {clk_cfg clk_mem clk_pix clk_mesh}

set by_x [lsort -integer -index 2 $flops]
set total [llength $by_x]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set order {}
    foreach tree $tree_order {
        set walk {}
        foreach flop [lrange $by_x $first $last] {
            lassign $flop inst flop_tree x y
            if {$flop_tree ne $tree} continue
            set column [expr {$x / $column_width}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend walk [list $inst $tree $column $key]
        }
        foreach flop [lsort -integer -index 2 [lsort -integer -index 3 $walk]] {
            lappend order [lrange $flop 0 1]
        }
    }
    lappend chains $order
}

# Synchronizer first stages
# A first stage must not drive the chain's output or a lockup latch, because
# the crossing check then sees it feed more than its second stage. It trades
# places with an earlier flop of its own tree.
proc first_stage {entry} {
    return [string match *stage1_reg* [[lindex $entry 0] getName]]
}

proc needs_move {order index} {
    if {![first_stage [lindex $order $index]]} { return 0 }
    if {$index == [llength $order] - 1} { return 1 }
    return [expr {[lindex $order $index 1] ne [lindex $order [expr {$index + 1}] 1]}]
}

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {![needs_move $order $index]} continue
        set other [expr {$index - 1}]
        while {$other >= 0 && ([first_stage [lindex $order $other]]
                || [lindex $order $other 1] ne [lindex $order $index 1])} {
            incr other -1
        }
        if {$other < 0} {
            utl::error FLW 52 "chain $chain: no flop to trade with [[lindex $order $index 0] getName]"
        }
        set entry [lindex $order $index]
        lset order $index [lindex $order $other]
        lset order $other $entry
        incr moved
    }
    lset chains $chain $order
}
utl::info FLW 53 "$moved synchronizer first stages moved off a chain or tree end"

# =============================================================================
# Stitching
# =============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set latches 0
set report [open $build_dir/4_1_chains.txt w]
puts $report [format "%-6s %6s %8s  %s" chain flops latches trees]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # func.sdc times each scan_in against its chain head's clock
    set head_clock [lindex $order 0 1]
    if {$head_clock ne [lindex $scan_head_clocks $chain]} {
        utl::error FLW 53 "chain $chain starts on $head_clock, but func.sdc times scan_in\[$chain\] on [lindex $scan_head_clocks $chain]"
    }

    # Input buffer
    # The buffer sits at the port, so that the long wire to the chain head
    # hangs on its output. At the chain head, the port's own wire ran up to
    # 848 times the gate area on Metal3 (scan_in[4] in run route-04).
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set port_box [lindex [$port getBPins] 0]
    set port_box [$port_box getBBox]
    set core_box [$block getCoreArea]
    set x [$core_box xMin]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set buffer [new_instance sg13g2_buf_4 scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect $port_net
    set shift_net [new_net scan_in_buffered_$chain]
    [$buffer findITerm X] connect $shift_net

    set previous ""
    set chain_latches 0
    set trees {}
    foreach entry $order {
        lassign $entry inst tree
        set data_in [$inst findITerm SCD]
        if {[$data_in getNet] ne "NULL"} { $data_in disconnect }

        # Lockup latch
        # Where the chain changes tree, a latch open while the launching
        # clock is low holds the bit for the capturing tree's edge.
        if {$previous ne "" && $tree ne [lindex $previous 1]} {
            set launch [lindex $previous 0]
            lassign [pin_center [$launch findITerm Q]] x y
            set name scan_lockup_${chain}_$chain_latches
            set latch [new_instance sg13g2_dllrq_1 $name $x $y]
            set tie [new_instance sg13g2_tiehi ${name}_tie $x $y]
            set tie_net [new_net ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $shift_net
            set shift_net [new_net ${name}_q]
            [$latch findITerm Q] connect $shift_net
            incr chain_latches
        }
        if {[lindex $trees end] ne $tree} { lappend trees $tree }

        $data_in connect $shift_net
        set shift_net [[$inst findITerm Q] getNet]
        set previous $entry
    }

    # Output buffer in place of the tie that the RTL leaves on scan_out
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne [lindex $tie_lo 0]} {
            utl::error FLW 54 "scan_out\[$chain\] is driven by [$tie getName]"
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set last_pin [[lindex $order end 0] findITerm Q]
    lassign [pin_center $last_pin] x y
    set buffer [new_instance sg13g2_buf_4 scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm X] connect $port_net

    incr latches $chain_latches
    puts $report [format "%-6d %6d %8d  %s" $chain [llength $order] $chain_latches [join $trees " "]]
    puts $report "       first [[lindex $order 0 0] getName]"
    puts $report "       last  [[lindex $order end 0] getName]"
}
close $report
puts [exec cat $build_dir/4_1_chains.txt]

# =============================================================================
# Legalization and repair
# =============================================================================

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Long shift nets from the ports to the chain heads
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_connect
estimate_parasitics -placement

save_stage 4_1_chains
utl::info FLW 55 "$latches lockup latches"
