# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-05](doc/images/warp_routed.png)

The picture shows run route-05: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The design is **not signed off**. The last full sign-off run, so-04 on
route-04, gave SIGNOFF FAIL. Route-05 (built from commit 755c571) carries
the RTL changes of specification Section 12 and new clock trees, and was
routed to GDS. A partial run of the `signoff` command on it (so-05: lock,
design, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, routing, antenna) gave SIGNOFF FAIL with 8 checks passed:
setup -1.048 ns, 15 slew and 3 capacitance pins, 100 antenna nets, and a
new clock-pin slew miss at the typical corner (365 ps against 150 ps,
from clock gates that drive their registers without a leaf buffer). Hold,
the sdc budgets and the shift-mode port skew passed. DRC, LVS, power, IR
and the simulation checks of route-05 are not yet judged. Other figures
come from the flow's final reports, which extract and time the layout as
sign-off does, and from the project's own checks. Figures marked "est."
rest on estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-07, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-07, bench `narrow` |
| Seam-block fill, cycles after the half is freed | 478 of 512 | 473 at worst, margin 39 (1 x 8, not bound: 505) | fn-07, bench `mesh_race` |
| clk_mem setup, slow corner, placed | slack >= 0 | +0.008 ns | place-14 (route-05) |
| clk_pix / clk_mesh / clk_cfg setup, slow, placed | slack >= 0 | -0.044 / +2.184 / +11.333 ns | place-14 (route-05) |
| Setup at global route after repair, slow, est. | slack >= 0 | clk_pix -1.139 ns, clk_mem -0.923 ns (TNS -19.7 ns); no overflow | route-05 global route |
| Setup after routing, slow | slack >= 0 | clk_mem -1.048 ns (SRAM address pin; 42 endpoints, TNS -12.01 ns), clk_pix -0.579 ns, clk_mesh +0.971 ns, clk_cfg +9.885 ns | so-05, route-05 `make reports` |
| Hold after routing, func and shift | slack >= 0 | met at every corner in both modes; func +0.018 ns fast, shift +0.035 ns fast | so-05, route-05 `make reports` |
| Clock-pin slew, typical | 150 ps | 365 ps, 2,601 of 7,657 pins over | so-05 |
| Insertion clk_mem / clk_pix / clk_mesh / clk_cfg, slow | 3.0 / 3.0 / 3.0 / 2.7 ns | 2.956 / 2.798 / 2.993 / 1.608 ns (fast 1.271 / 1.162 / 1.273 / 0.676 ns) | route-05 clock report, flow extraction |
| Skew within each domain, slow | 0.6 ns | 0.384 / 0.312 / 0.363 / 0.339 ns; fast at most 0.206 ns | route-05 clock report |
| Crossing skew, worst ordered pair, slow | 0.6 ns | 0.555 ns (clk_mem to clk_pix); fast 0.225 ns | route-05 clock report |
| Crossing setup, slow | slack >= 0 | clk_mem to clk_pix -0.579 ns, clk_pix to clk_mem -0.468 ns, others met | route-05 clock report |
| Routing | clean | 0 router markers; routing check 6 of 6 | route-05, so-05 |
| DRC, LVS | clean | clean on route-04 (862 deck rules); not yet run on route-05 | so-04 |
| Antenna ratio after routing | 200 | 100 nets over | so-05 |
| Slew, capacitance, fanout | Liberty limits | 15 slew and 3 capacitance pins over (worst slew 3.196 ns against 2.507 ns); fanout passed | so-05 |
| Scan shift through all eight chains | bit for bit | 15,920 bits pass on 8 chains, longest 955 | route-05 scan-sim |
| Outline, utilization | die at most 2,520,000 um2 | die 1872.48 x 1345.68 um (2,519,760 um2), 52.2% at the floorplan, 58.2% placed, 63.3% routed | place-14, route-05 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | 0.13% VDD, 0.31% VSS, at 24.49 mW (typical, workload run); not yet run on route-05 | so-04 |
| Size | about 31,000 cells (estimate) | 49,597 cells synthesized, 53,996 after placement repair | place-14 |
| Line and branch coverage | 90% | 99.79% lines, 98.15% branches | fn-07 |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 95% (one survivor, equivalent by reasoning) | fn-07 |
| Gate-level simulation | every run from three random starts and all ones | passed on route-04's netlists; not yet run on route-05 | so-04 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`; the passes
and their causes are in `runs/route_03.rst`, `runs/route_04.rst` and
`runs/route_05.rst`. The specification (`doc/specification.rst`) derives
the outline, the macro rows, the timing budgets and the clock tree plan in
its Section 11 and lists the RTL changes after the freeze in Section 12.
The chip team's notes are in `doc/integration.rst`, and the hand-off
views and clock report in `handoff/`.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
RTL (frozen, two changes after the freeze with their reasons), the
testbench (twelve runs, with a fill-margin check against the 478-cycle
budget), coverage in CI, the constraints of both modes, the flow to GDS
with scan chains, clock trees planned per segment, repair at global route
and both corners, and the hand-off scripts.

Open: a full run of the `signoff` command on route-05 (over two hours,
of which DRC about two); clock-pin slew from the gates that drive their
registers directly (365 ps against 150 ps at the typical corner); setup at the slow corner on a weak
gate driving an SRAM address pin (-1.05 ns) and on the clk_mem to clk_pix
crossing into the blender (-0.58 ns), which need driver sizing on the
routed database; 100 antenna nets; slew, capacitance and fanout pins; and
a post-route ECO and antenna stage, because a detailed route in a new
OpenROAD session re-routes every net (`runs/route_05.rst`). The divider
flops' shift-mode port skew and the scan_in budget closed in so-05. The hand-off views in `handoff/` are written
from route-05 with the flow's extraction, not yet with a sign-off run's
parasitics, and release 1.0 waits for SIGNOFF PASS.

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
| `make clock-breakdown` | clock path of each domain's latest and earliest sink, segment by segment (`CLOCK_DB`, `CLOCK_SPEF`) |
| `make views` | hand-off views from the final database and its sign-off parasitics: GDS and checksum, LEF abstract (checked), Liberty at slow and fast, netlist, SPEF, SDC |
| `make check-liberty` | the Liberty models against flat timing on 36 port arcs a corner |
| `make handoff-clock-report` | crossing and clock-tree report at both corners into `handoff/clock_report.txt` |
| `make handoff` | the three targets above; `HANDOFF_DB`, `HANDOFF_SPEF_DIR` and `HANDOFF_RUN` name the inputs |
| `make signoff` | everything from synthesis to GDS, the full sign-off run, then the project's own checks (scan shift simulation, four-state reset check, divider proof, crossing and clock-tree report at both corners); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Each flow stage writes its database to `build/warp` and is redone when the
content of its inputs or its command changes. `NUM_THREADS` (default 12)
pins the thread count and is part of every stage's command, so a different
count redoes every stage; route-04 and route-05 were built at 12.
`python3 model/make_cases.py` regenerates `tests/cases`; `python3
flow/fit_rc.py DEF SPEF RUN > flow/rc.tcl` regenerates the wire values from
a routed DEF and the typical SPEF of its sign-off run.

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
| `handoff/` | the LEF abstract, the Liberty models and the clock report, written by `make handoff` |
