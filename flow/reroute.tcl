# =============================================================================
# reroute.tcl: detailed route after a change to a routed database
# =============================================================================

# Signal nets with two or more pins and no wire
proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
    }
    return $open
}

# A detailed_route in a session that did not route the database itself does
# not keep the wires it reads back. On route-04 it stopped with DRT-1010 on
# wires that end at the edge of an off-grid macro or port pin, and with those
# nets unrouted its first iteration routed nearly every net again and left
# 583,412 markers. The first call of a session therefore removes every
# signal wire and routes the design again along the saved guides, which each
# detailed route updates to its own wires. Later calls in the same session
# start from the router's own wires and route the nets without wires.
set routed_in_session 0

proc route_unrouted {drc_report} {
    global routed_in_session
    if {!$routed_in_session} {
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {$wire ne "NULL" && ![$net isSpecial]} { odb::dbWire_destroy $wire }
        }
    }
    utl::info FLW 130 "[llength [open_nets]] nets to route"

    file delete $drc_report
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter 8
    set routed_in_session 1

    set open [open_nets]
    if {[llength $open] > 0} {
        utl::error FLW 132 "[llength $open] nets left without wires: [lrange $open 0 9]"
    }
    if {![file exists $drc_report]} { utl::error FLW 133 "detailed routing wrote no $drc_report" }
    set stream [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $markers
}
