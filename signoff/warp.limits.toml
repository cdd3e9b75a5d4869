# Ankogel-WARP: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                         # twice the 31,000-cell estimate

[limits]
ir_drop_pct = 2.5                     # static drop per rail

[routing]
top_layer = "Metal5"                  # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"        # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.0                    # bound on clk_cfg crossings and asynchronous resets

# Clocks: periods and uncertainty [hold, setup], setup 3% of each period
[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 7.326
uncertainty_ns = [0.05, 0.2198]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 14.652
uncertainty_ns = [0.05, 0.4396]

[[timing.clock]]
name = ["clk_mesh"]
modes = ["func"]
period_ns = 29.304
uncertainty_ns = [0.05, 0.8792]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, as a share of the port's clock period
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Scan ports in functional mode: scan_in reaches only the chain heads' scan
# inputs and scan_out follows each chain's last register; they keep the
# share that they have in scan shift, of the clock that their delay names
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one output pixel per clk_pix cycle over the sustained run
[[goal]]
figure = "bench_pix_cycles_per_pixel"
max = 1.0

# Outline at RTL freeze: 1.4:1 at 52% starting utilization of the frozen
# netlist (cells and macros), 1872.48 x 1345.68 um with the die margins
[[goal]]
figure = "die_area_um2"
max = 2520000
