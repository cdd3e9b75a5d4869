# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-01](doc/images/warp_routed.png)

The picture shows run route-01: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The design has been routed to GDS once (run route-01, from an RTL older
than the current one) and is **not signed off**; `signoff/pending` lists
every miss with its figure. The table
gives each target against its measured figure and the run that gave it.
Figures at placement use ideal clocks and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-05, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-05, bench `narrow` |
| clk_mem setup, slow corner, placed | slack >= 0 | -0.352 ns on the current RTL (+0.022 ns before the filter's slot 1 registers) | place-08 (place-07) |
| clk_pix / clk_mesh / clk_cfg setup, slow, placed | slack >= 0 | +0.059 / +1.483 / +11.401 ns | place-08 |
| Setup and hold after routing, sign-off extraction | slack >= 0 | setup -5.12 ns (slow, SRAM address), hold -0.181 ns (fast), shift hold -1.73 ns | route-01 |
| Insertion delay clk_mem family / clk_cfg, slow | 3.0 / 2.7 ns | 4.14 / 1.85 ns | route-01 clock report |
| Skew within clk_pix / clk_mesh / clk_cfg, slow | 0.6 ns | 0.37 / 0.37 / 0.31 ns (crossing bounds 3.1 to 3.3 ns) | route-01 clock report |
| Scan shift through all eight chains | bit for bit | 15,654 bits pass | route-01 scan-sim |
| Starting utilization, aspect | 52%, 1.4:1 | 52%, 1836.48 x 1311.66 um | place-07 |
| Utilization after placement | | 57.9% | place-07 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | not judged (workload fails on route-01's netlist) | route-01 |
| Size | about 31,000 cells (estimate) | about 38,100 logic and flop cells, 46,635 with tie cells | place-07 synthesis |
| Line and branch coverage | 90% | 99.8% lines, 98.2% branches | fn-05 |
| Mutants caught | 26 of 30, 14 of 20 control | all caught | fn-05 |
| Gate-level simulation, synthesized netlist | every run from three random starts and all ones | 12 of 12 runs pass | gs-02 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`. The
specification (`doc/specification.rst`) derives the core size, the macro
rows and the timing budgets in its Section 11.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
full RTL, the testbench (twelve runs), the constraints of both modes, and the
flow through placement with scan flops and the power grid.

Open: a routed pass of the current RTL, closure of the misses in
`signoff/pending` (slow-corner setup into the SRAMs, hold in shift mode,
clock insertion, electrical and antenna), DRC, power and IR drop, and RTL
freeze. The crossing and clock-tree report (`flow/clock_report.tcl`), the
scan shift simulation and `make signoff` exist and have run on route-01. The bench does not toggle clk_scan, and gate-level simulation has
run on the synthesized netlist only.

## Tools

The project needs the machine's sign-off command `signoff`, which judges
every build; only its verdict SIGNOFF PASS is a sign-off. It also uses
Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with ABC, KLayout, Python 3 and GNU make, the IHP SG13G2
PDK in `$PDK_ROOT/ihp-sg13g2`, and the ORFS ihp-sg13g2 platform files in
`$FLOW_HOME` for tracks, RC values and the grid's via rules, all read where
they lie.

## Use

The test command is `.ci/run`, which runs `make ci`:

| Target | What it does |
|---|---|
| `make model` | reference model against every case, unit checks, interpolation check (R8) |
| `make formal` | divider phase and reset release proof (R2) |
| `make xcheck` | four-state reset simulation of the control outputs (Icarus) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, macros and pins, scan flops, grid, placement |
| `make check-floorplan` | floorplan, pin, layer, supply and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make final` | chains, clock trees, repair, routing, fill and GDS |
| `make scan-sim` | alternating pattern through every scan chain |
| `make signoff` | full sign-off run, then the project's own checks |

Each flow stage writes its database to `build/warp` and is redone when the
content of its inputs changes. `NUM_THREADS` (default 8) pins the thread
count. `python3 model/make_cases.py` regenerates `tests/cases`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases and the four-state reset check |
| `formal/` | the divider proof |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per flow stage and the floorplan check |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, review table, model notes |
| `runs/` | run table and records |
