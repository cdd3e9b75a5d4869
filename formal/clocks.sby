[tasks]
prove
cover

[options]
multiclock on
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 24

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_verilog -formal cells.v reset_sync.v sync_2ff.v clock_mux.v warp_clocks.v
read_verilog -formal -sv clocks_props.sv
prep -top clocks_props

[files]
cells.v
../rtl/reset_sync.v
../rtl/sync_2ff.v
../rtl/clock_mux.v
../rtl/warp_clocks.v
clocks_props.sv
