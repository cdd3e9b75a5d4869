# =============================================================================
# shift_repair.sdc: shift constraints for hold repair in the flow
# =============================================================================

source constraints/shift.sdc

# A scan test's capture cycle runs on the clk_scan trees with scan_en low,
# so every D pin is repaired for hold in this mode as well as the scan pins.

# The ports' budgets count from the clk_scan sink of mean arrival, which
# moves once the design is routed: in run so-03 the cfg tree's sinks came
# 0.64 ns after it (scan_in[0] to regs.coef[505], -0.012 ns slow). The
# ports' hold is repaired here against an arrival 0.3 ns earlier.
set_input_delay {*}$scan_arrival -min -0.30 $data_inputs
