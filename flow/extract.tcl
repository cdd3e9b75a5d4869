# =============================================================================
# extract.tcl: extraction of a routed database in a session of its own
# =============================================================================

# The routing stage runs this script as a child process on a copy of its
# database, and reads back only the SPEF. OpenRCX's extract_parasitics
# rewrites every routed wire of the database that it extracts, without the
# detailed router's minimum-area patches: on route-05's routed database
# the nets with patches went from 36,877 to 0, and route-06, which
# extracted inside the routing session, reached sign-off with 9,760
# minimum-area markers. This session's database is thrown away.
#
# Inputs (environment):
#   WARP_EXTRACT_DB      routed database to extract
#   WARP_EXTRACT_STEM    output stem: STEM.slow.spef, STEM.fast.spef and
#                        STEM.fast_hold.txt are written
#   WARP_HOLD_MARGIN     fast-corner hold endpoints with less slack (ns)
#                        are listed in STEM.fast_hold.txt
#
# Extraction as at sign-off: the kit's OpenRCX rules, the technology LEF's
# cut resistances, and each corner's capacitance scale as the C_UNIT of its
# SPEF (1.12 slow, 0.88 fast), as in report.tcl.

source flow/common.tcl

foreach variable {WARP_EXTRACT_DB WARP_EXTRACT_STEM WARP_HOLD_MARGIN} {
    if {![info exists ::env($variable)]} { utl::error FLW 160 "$variable is not set" }
}
set database    $::env(WARP_EXTRACT_DB)
set stem        $::env(WARP_EXTRACT_STEM)
set hold_margin $::env(WARP_HOLD_MARGIN)
if {![file readable $database]} { utl::error FLW 161 "cannot read $database" }

read_db $database
define_corners fast
read_liberty -corner fast $cell_lib(fast)
foreach lib $macro_libs(fast) { read_liberty -corner fast $lib }
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc
warp_rc fast

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file exists $rcx_rules]} { utl::error FLW 162 "no extraction rules $rcx_rules" }
restore_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set raw $stem.raw.spef
write_spef $raw
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
        utl::error FLW 163 "$raw has no C_UNIT of 1 PF"
    }
    set stream [open $stem.$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
}

# Fast-corner hold with the fast SPEF, in both modes (scan_en is free in
# the flow's constraints). One line an endpoint: slack, instance and pin
# (or "port" and the port's name).
foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
read_spef $stem.fast.spef
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set where "port [get_full_name $pin]"
    } else {
        set where "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    lappend ends [list [get_property $path_end slack] $where]
}
set stream [open $stem.fast_hold.txt w]
puts $stream "# fast-corner hold endpoints under [format %.3f $hold_margin] ns, worst hold [format %.3f [sta::worst_slack -min]] ns, [sta::endpoint_violation_count min] failing"
foreach end [lsort -real -index 0 $ends] {
    puts $stream [format "%.4f %s" [lindex $end 0] [lindex $end 1]]
}
close $stream
utl::info FLW 164 "[llength $ends] fast-corner hold endpoints under $hold_margin ns"
