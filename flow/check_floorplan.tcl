# =============================================================================
# check_floorplan.tcl: floorplan, pin and scan targets on the placed design
# =============================================================================

source flow/common.tcl

set placed_db    [expr {[info exists ::env(WARP_DB)] ? $::env(WARP_DB) : "$build_dir/3_place.odb"}]
set floorplan_db $build_dir/2_1_floorplan.odb
set passed 0
set failed 0

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
    } else {
        incr ::failed
        puts "MISS $text"
    }
}

proc um {value} { return [ord::dbu_to_microns $value] }
proc near {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                  [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# A missing input stops the check with an error, never a pass
foreach file [list $placed_db $floorplan_db] {
    if {![file readable $file]} { utl::error FLW 30 "cannot read $file" }
}

# =============================================================================
# Settings
# =============================================================================

expect {$core_width == 1852.32 && $core_height == 1323.0} \
    "core setting is $core_width x $core_height um, planned 1852.32 x 1323.0"
set planned_width  $core_width
set planned_height $core_height
expect {$signal_layers eq {Metal2 Metal5}} "signal layers setting is $signal_layers"
expect {$clock_layers eq {Metal2 Metal5}} "clock layers setting is $clock_layers"
expect {$spine_width == 120.0} "spine setting is $spine_width um, planned 120"
expect {$channel_height == 100.0} "channel setting is $channel_height um, planned 100"
expect {$halo_pin_side > 0 && $halo_pin_side <= $halo_other} \
    "keep-out settings $halo_pin_side and $halo_other um, planned narrower on the pin side"

# =============================================================================
# Placed database
# =============================================================================

read_db $placed_db
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) { read_liberty $lib }
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set tolerance  [ord::microns_to_dbu 1.0]

# =============================================================================
# Utilization at the floorplan
# =============================================================================

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_area [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_width  [um [$floorplan_area dx]]
set core_height [um [$floorplan_area dy]]
set utilization [expr {$used / (double([$floorplan_area dx]) * [$floorplan_area dy])}]
# The outline was sized at 52% for the frozen netlist; later netlist changes
# raise utilization a little
expect {$utilization >= 0.51 && $utilization <= 0.55} \
    [format "floorplan utilization %.3f, planned 0.52 to 0.55" $utilization]
expect {[near $core_width $planned_width 0.01] && [near $core_height $planned_height 0.01]} \
    [format "core %.2f x %.2f um, planned %.2f x %.2f" $core_width $core_height $planned_width $planned_height]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
expect {$die_area <= 2520000.0} [format "die area %.0f um2, at most 2,520,000" $die_area]

expect {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq
        [list [$floorplan_area xMin] [$floorplan_area yMin] [$floorplan_area xMax] [$floorplan_area yMax]]} \
    "core [box_text $core] differs from the floorplan's"

# =============================================================================
# Macros
# =============================================================================

set cache  [instances_of $cache_master]
set vertex [instances_of $vertex_master]
expect {[llength $cache] == 8} "[llength $cache] cache macros, planned 8"
expect {[llength $vertex] == 2} "[llength $vertex] vertex macros, planned 2"

set macros [concat $cache $vertex]
set others $macros
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set others [lrange $others 1 end]
    expect {[$inst isPlaced]} "$name is not placed"
    expect {[inside $box $core]} "$name [box_text $box] leaves the core"
    foreach other $others {
        expect {![overlap $box [$other getBBox]]} "$name overlaps [$other getName]"
    }
}

# Cache rows from the north edge alternate R0 and MX, so that rows 1 and 2
# face channel A and rows 3 and 4 face channel B
set rows [lsort -integer -decreasing -unique [lmap inst $cache {[$inst getBBox] yMin}]]
expect {[llength $rows] == 4} "cache macros stand in [llength $rows] rows, planned 4"
set row_index 0
foreach row_y $rows {
    set planned [expr {$row_index % 2 ? "MX" : "R0"}]
    set in_row {}
    foreach inst $cache {
        if {[[$inst getBBox] yMin] == $row_y} { lappend in_row $inst }
    }
    expect {[llength $in_row] == 2} "cache row [expr {$row_index + 1}] holds [llength $in_row] macros"
    foreach inst $in_row {
        expect {[$inst getOrient] eq $planned} \
            "[$inst getName] is [$inst getOrient] in cache row [expr {$row_index + 1}], planned $planned"
    }
    incr row_index
}
if {[llength $rows] == 4} {
    set cache_height [[[lindex $cache 0] getBBox] getDY]
    expect {[lindex $rows 0] + $cache_height == [$core yMax]} "cache row 1 is not flush with the north edge"
    set channel_a [expr {[lindex $rows 0] - [lindex $rows 1] - $cache_height}]
    set channel_b [expr {[lindex $rows 2] - [lindex $rows 3] - $cache_height}]
    foreach {label gap} [list A $channel_a B $channel_b] {
        expect {[near [um $gap] $channel_height 1.0]} \
            [format "channel %s is %.2f um high, planned %.1f" $label [um $gap] $channel_height]
    }
}

# Two columns either side of a spine centred on the die
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst $cache {
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < 2 * $die_center} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}
set spine [um [expr {$spine_east - $spine_west}]]
expect {[near $spine $spine_width 1.0]} [format "spine is %.2f um wide, planned %.1f" $spine $spine_width]
expect {[near [expr {$spine_west + $spine_east}] [expr {2 * $die_center}] [expr {2 * $tolerance}]]} \
    "spine is not centred on the die"

# Vertex rows flush with the south edge in the west half, pins facing north
foreach inst $vertex {
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "MX"} "[$inst getName] is [$inst getOrient], planned MX"
    expect {[$box yMin] == [$core yMin]} "[$inst getName] is not flush with the south edge"
    expect {[$box xMin] < $die_center} "[$inst getName] is not in the west half"
}

# =============================================================================
# Keep-outs
# =============================================================================

set blockages  [$block getBlockages]
set pin_halo    [ord::microns_to_dbu $halo_pin_side]
set other_side  [ord::microns_to_dbu $halo_other]
foreach inst $macros {
    set name [$inst getName]
    set halo [$inst getHalo]
    expect {$halo ne "NULL"} "$name has no halo"
    if {$halo eq "NULL"} continue
    foreach side {xMin yMin xMax yMax} {
        expect {[near [um [$halo $side]] $halo_pin_side 0.01]} "$name halo $side is [um [$halo $side]] um"
    }
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] eq "R0" ? "yMin" : "yMax"}]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $other_side}] [expr {[$box yMin] - $other_side}] \
        [expr {[$box xMax] + $other_side}] [expr {[$box yMax] + $other_side}]
    if {$pin_side eq "yMin"} {
        $keepout set_ylo [expr {[$box yMin] - $pin_halo}]
    } else {
        $keepout set_yhi [expr {[$box yMax] + $pin_halo}]
    }
    set covered 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$keepout xMin] && [$area yMin] <= [$keepout yMin] &&
            [$area xMax] >= [$keepout xMax] && [$area yMax] >= [$keepout yMax]} { set covered 1 }
    }
    expect {$covered} "$name halo has no placement blockage"
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$keepout xMax] && [$keepout xMin] < [$cell_box xMax] &&
            [$cell_box yMin] < [$keepout yMax] && [$keepout yMin] < [$cell_box yMax]} { incr intruders }
    }
    expect {$intruders == 0} "$intruders cells inside the keep-out of $name"
}

# =============================================================================
# Pins and layers
# =============================================================================

set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set lowest  [lsearch $layer_order [lindex $signal_layers 0]]
set highest [lsearch $layer_order [lindex $signal_layers 1]]
expect {[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] eq [lindex $signal_layers 0]} \
    "lowest routing layer is not [lindex $signal_layers 0]"
expect {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] eq [lindex $signal_layers 1]} \
    "highest routing layer is not [lindex $signal_layers 1]"

set edge_of {}
foreach edge {top right left} {
    foreach name [ports_of_edge $edge] { dict set edge_of $name $edge }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    expect {[dict exists $edge_of $name]} "$name has no planned edge"
    set pins [$bterm getBPins]
    expect {[llength $pins] > 0} "$name is not placed"
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set index [lsearch $layer_order $layer]
            expect {$index >= $lowest && $index <= $highest} "$name is on $layer"
            if {![dict exists $edge_of $name]} continue
            set edge [dict get $edge_of $name]
            switch $edge {
                top   { set on_edge [expr {[$shape yMax] == [$die yMax] && [$shape xMin] >= $spine_west && [$shape xMax] <= $spine_east}] }
                right { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
                left  { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
            }
            expect {$on_edge} "$name [box_text $shape] is off its planned edge ($edge)"
        }
    }
}

# TopMetal2 belongs to the chip
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
expect {$top_shapes == 0} "$top_shapes shapes on TopMetal2"

# =============================================================================
# Scan
# =============================================================================

# A net reaches the source net through buffers only
proc buffered_from {net source} {
    while {$net ne $source} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create]
set flops [get_cells -quiet [all_registers -edge_triggered -cells]]
expect {[llength $flops] > 0} "no flip-flops found"
set plain 0
set open_enable 0
set flop_count 0
foreach flop $flops {
    set inst [sta::sta_to_db_inst $flop]
    if {[[$inst getMaster] isBlock]} continue
    incr flop_count
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        incr plain
    } else {
        set net [$enable getNet]
        if {![dict exists $enable_nets $net]} {
            dict set enable_nets $net [expr {$net ne "NULL" && [buffered_from $net $scan_enable]}]
        }
        if {![dict get $enable_nets $net]} { incr open_enable }
    }
}
expect {$plain == 0} "$plain of $flop_count flip-flops are not scan flops"
expect {$open_enable == 0} "$open_enable scan flops do not take scan_en"
foreach gate [instances_of $clock_gate_cell] {
    set net [[$gate findITerm SCE] getNet]
    expect {$net ne "NULL" && [buffered_from $net $scan_enable]} "clock gate [$gate getName] does not take scan_en"
}

# =============================================================================
# Supplies
# =============================================================================

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr open_supply }
    }
}
expect {$open_supply == 0} "$open_supply supply pins are not on VDD or VSS"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
