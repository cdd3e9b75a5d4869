# =============================================================================
# func.sdc: functional mode constraints
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

set mem_period 7.326
set cfg_period 25.0

create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# Divided clocks are defined on the clock mux outputs behind the divider
# flops, so their latency includes the flop.
create_generated_clock -name clk_pix -source [get_ports clk_mem] -divide_by 2 \
    [get_pins clocks.u_pix_mux.u_cell/X]
# The clk_mesh flop toggles only where clk_pix rises, so both edges line up
# with clk_pix and the divide by 4 holds.
create_generated_clock -name clk_mesh -source [get_ports clk_mem] -divide_by 4 \
    [get_pins clocks.u_mesh_mux.u_cell/X]

# Uncertainty
set_clock_uncertainty -setup 0.2198 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.4396 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.8792 [get_clocks clk_mesh]
set_clock_uncertainty -setup 0.7500 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.0500 [get_clocks {clk_mem clk_pix clk_mesh clk_cfg}]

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

# Functional mode: the clock muxes select the functional clocks, the reset
# bypass is off and the scan flops take their data input.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free]} {
    # Functional mode: scan shift is off and the clock gates follow their
    # enables. The flow leaves scan_en free so that its tree gets buffered.
    set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# Drive and load
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Fill port (clk_mem, 65%)
# =============================================================================

set fill_inputs  [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set mem_arrival  [at_mean_arrival clk_mem]

set_input_delay  {*}$mem_arrival -max [expr {0.65 * $mem_period}] $fill_inputs
set_input_delay  {*}$mem_arrival -min 0.0 $fill_inputs
set_output_delay {*}$mem_arrival -max [expr {0.65 * $mem_period}] $fill_outputs
set_output_delay {*}$mem_arrival -min 0.0 $fill_outputs

# =============================================================================
# Output port (clk_mem, 40%)
# =============================================================================

set out_inputs  [get_ports -filter "direction == input" out_*]
set out_outputs [get_ports -filter "direction == output" out_*]

set_input_delay  {*}$mem_arrival -max [expr {0.40 * $mem_period}] $out_inputs
set_input_delay  {*}$mem_arrival -min 0.0 $out_inputs
set_output_delay {*}$mem_arrival -max [expr {0.40 * $mem_period}] $out_outputs
set_output_delay {*}$mem_arrival -min 0.0 $out_outputs

# =============================================================================
# Register port (clk_cfg, 45%)
# =============================================================================

set cfg_inputs  [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set cfg_arrival [at_mean_arrival clk_cfg]

set_input_delay  {*}$cfg_arrival -max [expr {0.45 * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg_arrival -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max [expr {0.45 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $cfg_outputs

# =============================================================================
# Scan ports in func mode (chain head's clock, 40%)
# =============================================================================

# With scan_en low, scan_in reaches only the scan input of its chain's head,
# which the flop does not select, so each scan_in is timed against its head's
# clock. Chains 0 to 3 start in the register file on clk_cfg and chains 4 to
# 7 on clk_mem, which the flow's chain stage checks.
set scan_cfg_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_mem_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

set_input_delay {*}$cfg_arrival -max [expr {0.40 * $cfg_period}] $scan_cfg_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $scan_cfg_inputs
set_input_delay {*}$mem_arrival -max [expr {0.40 * $mem_period}] $scan_mem_inputs
set_input_delay {*}$mem_arrival -min 0.0 $scan_mem_inputs

# scan_out follows each chain's last register and keeps the bound of the
# asynchronous ports.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check to scan_out: it has no capturing clock in func mode.
set_false_path -hold -to [get_ports scan_out*]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Both resets are asserted asynchronously and released through synchronizers,
# so only a bound on the wire to the first stage and the bypass muxes applies.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_mem_n rst_cfg_n}]
# No hold check on the reset inputs because they have no launching clock.
set_false_path -hold -from [get_ports {rst_mem_n rst_cfg_n}]

# =============================================================================
# Crossings between clk_cfg and the ratio clocks
# =============================================================================

# The register port reaches the video clocks only through synchronizers and
# shadow registers qualified by a synchronized handshake, so the data path is
# bounded instead of timed against an unrelated edge.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_cfg] \
    -to [get_clocks {clk_mem clk_pix clk_mesh}]
# Status flags and the handshake return to clk_cfg through synchronizers, so
# the same bound applies in the other direction.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks {clk_mem clk_pix clk_mesh}] \
    -to [get_clocks clk_cfg]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_mem clk_pix clk_mesh}]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks {clk_mem clk_pix clk_mesh}] -to [get_clocks clk_cfg]
