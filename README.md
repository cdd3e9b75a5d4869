# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-03](doc/images/warp_routed.png)

The picture shows run route-03: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The frozen RTL (specification Section 12) was routed to GDS in run
route-03 and judged by the full sign-off run so-03 (`make signoff`'s
command, both modes, three corners, with `--record`). The design is **not
signed off**: the verdict was SIGNOFF FAIL, with slack, electrical, clocks,
antenna, routing, LVS, DRC and sdc misses, each in `signoff/pending` with
its figure and cause. The table gives each target
against its measured figure and the run that gave it. Figures at placement
use ideal clocks and estimated wires; figures marked "est." rest on
estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-06, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-06, bench `narrow` |
| clk_mem setup, slow corner, placed | slack >= 0 | -0.018 ns (TNS -0.035 ns, 2 endpoints) | place-12 |
| clk_pix / clk_mesh / clk_cfg setup, slow, placed | slack >= 0 | +0.059 / +2.305 / +10.103 ns | place-12 |
| Setup / hold after the tree and repair, est. | slack >= 0 | setup -0.037 ns slow; hold +0.061 slow, +0.078 fast, +0.080 ns shift | route-03 repair stages |
| Setup at global route after repair, slow, est. | slack >= 0 | clk_mem -0.668 ns, clk_pix -0.593 ns (TNS -11.6 ns); no overflow | route-03 global route |
| Setup and hold after routing, sign-off extraction | slack >= 0 | setup -2.471 ns slow (106 endpoints, filter crossbar); hold -0.013 ns fast (2), shift hold -0.192 ns slow (5 input endpoints) | so-03 |
| Insertion / skew / crossing skew with sign-off parasitics, slow | 3.0 / 0.6 / 0.6 ns | 3.69 / 3.61 / 3.58 ns; 0.47 / 0.44 / 0.16 ns; 0.68 ns worst (fast: 1.55 ns, 0.20 ns) | so-03 clock report |
| Routing, DRC, LVS | clean | 74 router markers, 19 deck errors, 9 LVS shorts, one region | route-03, so-03 |
| Insertion delay clk_mem / clk_pix / clk_mesh, slow, est. | 3.0 ns | 3.82 / 3.71 / 3.74 ns (fast 1.83 / 1.78 / 1.81 ns) | route-03 clock report, global-route database |
| Insertion delay clk_cfg, slow, est. | 2.7 ns | 1.70 ns | route-03 clock report |
| Skew within clk_mem / clk_pix / clk_mesh / clk_cfg, slow, est. | 0.6 ns | 0.44 / 0.33 / 0.12 / 0.18 ns | route-03 clock report |
| Crossing skew, worst ordered pair, slow / fast, est. | 0.6 ns | 0.75 ns (clk_mesh to clk_pix) / 0.32 ns | route-03 clock report |
| Shift-mode tree alignment, latest sinks, slow, est. | | 4.97 / 5.10 / 4.99 / 5.02 ns (clk_mem / clk_pix / clk_mesh / clk_cfg) | route-03 shift-tree stage |
| Scan shift through all eight chains | bit for bit | 15,877 bits pass on 8 chains, longest 952 | route-03 scan-sim |
| Starting utilization, aspect | 52%, 1.4:1 | 52%, 1836.48 x 1311.66 um | check-floorplan on place-12 |
| Utilization after placement | | 58.0% | place-12 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | 0.15% VDD, 0.28% VSS, at 24.38 mW | so-03 |
| Size | about 31,000 cells (estimate) | 48,895 cells in the synthesized netlist, 53,325 after placement repair | place-12 |
| Line and branch coverage | 90% | 99.8% lines, 98.2% branches | fn-06 |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 95% (one survivor, equivalent by reasoning) | fn-06 |
| Gate-level simulation | every run from three random starts and all ones | passes on the synthesized and final netlists | so-03 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`; the second
pass and its causes are in `runs/route_03.rst`. The specification
(`doc/specification.rst`) derives the core size, the macro rows and the
timing budgets in its Section 11 and declares the RTL freeze in Section 12.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
RTL (frozen), the testbench (twelve runs), coverage in CI, the constraints
of both modes, and the flow to GDS with scan chains, clock trees lined up
in both modes, repair at global route and both corners.

Open: closure of so-03's misses: setup on the filter crossbar from the
capture registers (-2.47 ns), a routing hotspot at the west end of the
lower cache channel (shorts, DRC, LVS), 85 antenna nets after detailed
routing, 42 slew pins, one gated clock root with fanout 16, clock
insertion 3.6 to 3.7 ns against 3.0 ns, and the divider flops' shift-mode
port skew.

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
| `make final` | chains, clock trees, shift-mode tree alignment, repair, global routing with repair at both corners, routing, fill and GDS |
| `make scan-sim` | alternating pattern through every scan chain |
| `make signoff` | everything from synthesis to GDS, the full sign-off run, then the project's own checks (scan shift simulation, four-state reset check, divider proof, crossing and clock-tree report at both corners); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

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
