# =============================================================================
# macros.tcl: SRAM placement, keep-outs, rows and pins
# =============================================================================

source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_center [expr {($core_left + $core_right) / 2}]

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down {value} { return [expr {$::site_width * floor($value / $::site_width)}] }
proc snap_up {value}   { return [expr {$::site_width * ceil($value / $::site_width)}] }

# Macro pins sit on the bottom edge in R0, so MX turns them to face north.
# The instance halo is the narrow pin-side width all round, and a placement
# blockage widens the keep-out on the other three sides. The instance halo
# cannot differ above and below, because odb orders the corners of its box.
proc place_sram {inst x y orient} {
    global halo_pin_side halo_other
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set pin_side   [ord::microns_to_dbu $halo_pin_side]
    set other_side [ord::microns_to_dbu $halo_other]
    odb::dbBox_create $inst $pin_side $pin_side $pin_side $pin_side
    set box [$inst getBBox]
    set bottom [expr {$orient eq "R0" ? $pin_side : $other_side}]
    set top    [expr {$orient eq "R0" ? $other_side : $pin_side}]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $other_side}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $other_side}] [expr {[$box yMax] + $top}]
}

# =============================================================================
# Tile cache
# =============================================================================

# Half 0 takes rows 1 and 2 from the north edge, half 1 rows 3 and 4. Banks 0
# and 1 take the upper row of their half and banks 2 and 3 the lower one.
# Even banks go west of the spine and odd banks east. Rows 1 and 3 (R0) face
# down and rows 2 and 4 (MX) face up, so each half has its pins in one channel.
set cache_macros [instances_of $cache_master]
if {[llength $cache_macros] != 8} {
    utl::error FLW 10 "expected 8 $cache_master, found [llength $cache_macros]"
}
lassign [master_size $cache_master] cache_width cache_height

set row_y(0) [expr {$core_top - $cache_height}]
set row_y(1) [expr {$row_y(0) - $channel_height - $cache_height}]
set row_y(2) [expr {$row_y(1) - $cache_height - $stack_gap}]
set row_y(3) [expr {$row_y(2) - $channel_height - $cache_height}]
set column_x(0) [snap_down [expr {$core_center - $spine_width / 2 - $cache_width}]]
set column_x(1) [snap_up [expr {$core_center + $spine_width / 2}]]

# Half and bank are the last two indices in the instance name, as in
# u_bank_h1_b2 or half[1].bank[2].
set slots {}
foreach inst $cache_macros {
    lassign [lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] half bank
    if {$half eq "" || $bank eq "" || $half > 1 || $bank > 3 || [dict exists $slots $half,$bank]} {
        utl::error FLW 13 "no distinct half and bank in [$inst getName]"
    }
    dict set slots $half,$bank 1
    set row [expr {2 * $half + $bank / 2}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    place_sram $inst $column_x([expr {$bank % 2}]) $row_y($row) $orient
}

# =============================================================================
# Vertex rows
# =============================================================================

set vertex_macros [instances_of $vertex_master]
if {[llength $vertex_macros] != 2} {
    utl::error FLW 11 "expected 2 $vertex_master, found [llength $vertex_macros]"
}
lassign [master_size $vertex_master] vertex_width vertex_height

set x [snap_up $core_left]
foreach inst $vertex_macros {
    place_sram $inst $x $core_bottom MX
    set x [snap_up [expr {$x + $vertex_width + $halo_other}]]
}

# =============================================================================
# Rows
# =============================================================================

# The kit has no tap or end cap cells, so the rows are only cut at the macros.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pin_side

# =============================================================================
# Pins
# =============================================================================

place_warp_pins

save_stage 2_2_macros
