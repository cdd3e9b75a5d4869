# =============================================================================
# synth.tcl: Yosys synthesis to the slow-corner library
# =============================================================================

yosys -import
source flow/settings.tcl
file mkdir $build_dir

# Libraries as black boxes
foreach lib [concat [list $cell_lib(slow)] $macro_libs(slow)] {
    read_liberty -lib $lib
}

# RTL
foreach file $::env(WARP_RTL) {
    read_verilog -sv -defer -I[file dirname $file] $file
}
if {[info exists ::env(VERTEX_MULTIPLIERS)]} {
    chparam -set VERTEX_MULTIPLIERS $::env(VERTEX_MULTIPLIERS) $design_top
}
hierarchy -check -top $design_top

# Per-bank crossbar selects
# They are equal in pairs, and merged they would reach both cache columns
# from one register again.
yosys proc
yosys flatten
set bank_selects {w:filter.bank[*].select %ci1:+$dff[Q] t:$dff %i}
yosys select -assert-count 8 {*}$bank_selects
yosys setattr -set keep 1 {*}$bank_selects

# Generic synthesis, flat
synth -top $design_top -flatten -noabc -extra-map $adder_map
opt_clean -purge

# Stable register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Clock gates
# The test enable is tied low here and moved to scan_en in the scan stage.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min

# Flip-flops
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay with area recovery
set constr_file $build_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load"
close $constr
abc -liberty $cell_lib(slow) {*}$dont_use_args -constr $constr_file -D $synth_period_ps \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Reports
set liberty_args {}
foreach lib [concat [list $cell_lib(slow)] $macro_libs(slow)] { lappend liberty_args -liberty $lib }
tee -o $build_dir/1_synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
