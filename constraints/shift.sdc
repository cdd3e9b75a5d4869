# =============================================================================
# shift.sdc: scan shift mode constraints
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

set scan_period 40.0

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

# Uncertainty
set_clock_uncertainty -setup 1.2000 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift mode: every clock mux selects clk_scan, the dividers are bypassed and
# each reset synchronizer output is replaced by its reset pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the scan flops take their scan input and the clock gates are
# held open by their test enable.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drive and load
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Every port (clk_scan, 40%)
# =============================================================================

set data_inputs  [get_ports -filter "direction == input && name !~ clk_*" *]
set data_outputs [all_outputs]
set scan_arrival [at_mean_arrival clk_scan]

set_input_delay  {*}$scan_arrival -max [expr {0.40 * $scan_period}] $data_inputs
set_input_delay  {*}$scan_arrival -min 0.0 $data_inputs
set_output_delay {*}$scan_arrival -max [expr {0.40 * $scan_period}] $data_outputs
set_output_delay {*}$scan_arrival -min 0.0 $data_outputs
