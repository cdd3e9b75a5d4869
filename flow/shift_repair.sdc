# =============================================================================
# shift_repair.sdc: shift constraints for hold repair in the flow
# =============================================================================

source constraints/shift.sdc

# Hold repair in shift mode serves the scan paths. A scan flop ignores D
# while scan_en is high, and the trees line up differently in shift mode
# (no divider ahead of the clk_pix and clk_mesh trees), so hold buffers on D
# paths would cost functional setup for nothing. The exception is flow-only.
set functional_inputs {}
foreach flop [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
    lappend functional_inputs [get_pins [get_full_name $flop]/D]
}
set_false_path -hold -to $functional_inputs
