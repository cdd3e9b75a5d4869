# =============================================================================
# report.tcl: extracted timing and clock figures, one corner
# =============================================================================

source flow/common.tcl

set corner $::env(WARP_CORNER)
set mode   $::env(WARP_MODE)
set reports $build_dir/reports
file mkdir $reports

# One corner a session, as at sign-off, so that divided clocks take their
# own corner's latency.
read_db $build_dir/6_final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
read_sdc $flow_sdc

# Extraction as at sign-off: the kit's OpenRCX rules, the technology LEF's
# cut resistances, and each corner's capacitance scale as the C_UNIT of its
# SPEF (1.12 slow, 0.88 fast). On route-04 this SPEF equalled so-04's line
# for line, and its timing so-04's to the picosecond.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_scale [dict get {slow 1.12 fast 0.88} $corner]
restore_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set raw $reports/6_final_${mode}_$corner.raw.spef
write_spef $raw

set stream [open $raw]
set text [read $stream]
close $stream
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $cap_scale PF" text] != 1} {
    utl::error FLW 92 "$raw has no C_UNIT of 1 PF"
}
set spef $reports/6_final_$corner.spef
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
file delete $raw
foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
read_spef $spef
set stem $reports/6_final_${mode}_$corner

# Worst paths by clock
set summary [open $stem.txt w]
puts $summary [format "%-10s %12s %12s %12s" clock "setup (ns)" "hold (ns)" "latest (ns)"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_checks -path_delay max -path_group $name -format slack_only -digits 3
    set setup_text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -path_delay min -path_group $name -format slack_only -digits 3
    set hold_text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 3
    set latency_text [sta::redirect_string_end]
    set setup_slack [expr {[regexp {(-?\d+\.\d+)\s*$} [string trim $setup_text] -> value] ? $value : "none"}]
    set hold_slack  [expr {[regexp {(-?\d+\.\d+)\s*$} [string trim $hold_text] -> value] ? $value : "none"}]
    # Network latency runs from the clock pin, also for divided clocks
    set found [regexp -all -inline {(-?[\d.]+) network latency} $latency_text]
    set latest [expr {[llength $found] >= 4 ? [lindex $found 3] : "none"}]
    puts $summary [format "%-10s %12s %12s %12s" $name $setup_slack $hold_slack $latest]
}
close $summary

report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 3 > ${stem}_hold.txt
report_clock_latency -include_internal_latency -digits 3 > ${stem}_latency.txt
report_clock_skew -setup -digits 3 > ${stem}_skew.txt
report_clock_skew -hold -digits 3 >> ${stem}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.txt
puts [exec cat $stem.txt]
