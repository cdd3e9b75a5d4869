# =============================================================================
# fill.tcl: filler cells on the routed database
# =============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# The detailed router meets the minimum-area rules with patch rectangles in
# the wires. route-06 lost all of them to an extraction of the routed
# database and reached sign-off with 9,760 minimum-area markers; its
# database gives 0 nets with patches here and fails this check. A routed
# database of this design without a single patch is that fault, so the
# stage stops on it.
proc patched_nets {} {
    set nets 0
    set rects 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set found 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_RECT} { incr found }
        }
        if {$found > 0} {
            incr nets
            incr rects $found
        }
    }
    return [list $nets $rects]
}
lassign [patched_nets] patch_nets patch_rects
utl::info FLW 170 "$patch_nets routed nets carry $patch_rects minimum-area patches"
if {$patch_nets == 0} {
    utl::error FLW 171 "the routed database carries no minimum-area patches: its wires were rewritten after detailed routing"
}

# Plain fill only, because the decap cells break M1.b on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage 5_3_fill
