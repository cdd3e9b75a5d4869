# =============================================================================
# clock_ports.tcl: a strong buffer at the clk_mem and clk_scan pins
# =============================================================================

# clk_mem and clk_scan each drive one sg13g2_buf_16 placed at their pin,
# and the buffer drives the wire to the clock muxes at the root.
#
# Run route-07 left the clk_mem pin driving its 800 um wire to the root mux
# itself: 163 fF behind the pin, 0.224 ns from the edge to the root mux with
# a 0.284 ns slew there (flow parasitics, slow), and the root mux took
# 0.312 ns on that slew. With sign-off's sg13g2_buf_4 as the chip's driver,
# the pin and the root mux took 0.536 ns of clk_mem's 3.019 ns insertion
# against 3.0 ns. clk_scan had an sg13g2_buf_1 from the port buffering, which drove
# 201 fF to the four clock muxes: 0.96 ns and a 1.27 ns slew on the
# shift-mode clock at the muxes.
#
# clk_cfg keeps its pin on the cfg mux: it drives 84 fF there, 0.097 ns and
# a 0.131 ns slew at the mux (global-route parasitics, slow), and a buffer
# took its insertion from 1.593 to 1.623 ns against 2.7 ns in a trial of
# this stage (placement parasitics), for no gain in time.
#
# The buffers go in here, on the global-routed database after fast-corner
# hold repair, so that the placement, the trees and the repairs that run
# route-07 signed off stay as they are. The clk_mem buffer moves every
# sink behind the root mux by the same amount; the clk_scan buffer drives
# four mux inputs, whose arrivals move by nearly the same amount. The port
# budgets are measured from the mean clock arrival at the port registers
# (the sign-off's at_mean_arrival), so port paths keep their slack too.
# The step belongs in flow/cts.tcl when the clock-tree stage runs again.

source flow/common.tcl
source flow/global_route.tcl

read_db $build_dir/5_1_2_grt_fast.odb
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
set report_file $reports/5_1_3_clock_ports.txt
file delete $report_file

if {![grt::have_routes]} { utl::error FLW 180 "5_1_2_grt_fast.odb holds no global routes" }
routing_layers
estimate_parasitics -global_routing

set clock_ports  {clk_mem clk_scan}
set pin_buffer   sg13g2_buf_16
set buffer_names {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Pins where each port's clock enters the root muxes, for the report
set root_pins {
    clk_mem  clocks.u_mem_mux.u_cell/A0
    clk_scan clocks.u_mem_mux.u_cell/A1
}

proc port_figures {label} {
    global root_pins report_file
    set stream [open $report_file a]
    foreach {port pin} $root_pins {
        set p [get_pins $pin]
        puts $stream [format "%-8s %-8s %-28s arrival %.3f ns  slew %.3f ns" $label $port $pin \
            [get_property $p arrival_max_rise] [get_property $p slew_max_rise]]
    }
    puts $stream [format "%-8s worst setup slack %.3f ns (slow, global-route parasitics)" $label [sta::worst_slack -max]]
    close $stream
}

port_figures before

# =============================================================================
# Buffers
# =============================================================================

set master [[ord::get_db] findMaster $pin_buffer]
if {$master eq "NULL"} { utl::error FLW 181 "no master $pin_buffer" }
set core [$block getCoreArea]
set site_pitch [[[lindex [$block getRows] 0] getSite] getWidth]

global_route -start_incremental
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 182 "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { utl::error FLW 183 "port $port has no net" }
    set loads [$net getITerms]
    if {[llength $loads] == 0} { utl::error FLW 184 "port $port drives nothing" }

    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[$first getMaster] getName] in $buffer_names} {
        # A port buffer from the port buffering: strengthen it in place
        set buffer $first
        set old [[$first getMaster] getName]
        $buffer swapMaster $master
        utl::info FLW 185 "$port: [$buffer getName] $old -> $pin_buffer"
    } else {
        set buffer [odb::dbInst_create $block $master ${port}_pin_buffer]
        set buffered [odb::dbNet_create $block ${port}_pin_buffered]
        $buffered setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        utl::info FLW 186 "$port: new $pin_buffer [$buffer getName] for [llength $loads] loads"
    }
    # At the pin: the core's west edge, in the row of the pin
    set pin_box [$bterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {[$core xMin] + $site_pitch * 4}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
full_global_route 5_1_3_clock_ports
check_placement -verbose

foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set load [lindex [$net getITerms] 0]
    set location [[$load getInst] getLocation]
    utl::info FLW 187 [format "%s: %s at %.2f %.2f um" $port [[$load getInst] getName] \
        [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    if {[llength [$net getITerms]] != 1 || [[[$load getInst] getMaster] getName] ne $pin_buffer} {
        utl::error FLW 188 "$port does not drive one $pin_buffer alone"
    }
}

estimate_parasitics -global_routing
port_figures after
save_stage 5_1_3_clock_ports
puts [exec cat $report_file]
