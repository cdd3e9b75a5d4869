# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-07](doc/images/warp_routed.png)

The picture shows run route-07: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The design is **signed off**: the full run of the `signoff` command on
route-07 (so-07, `make signoff SIGNOFF_FLAGS=--record`, flow from commit
a176371) gave SIGNOFF PASS, with all 30 checks passed in both modes at
every corner (frozen, levels, faults and record not applicable). The
release run rel-1.0 (`make signoff SIGNOFF_FLAGS=--release`, same flow
and layout) gave SIGNOFF PASS with the release bars, 31 checks passed,
and found so-07's recorded figures again: this is **release 1.0**
(`CHANGELOG.md`, tag `v1.0`).

One target of the requirements is still missed, in the project's own
clock report and so in `signoff/pending` under its own key: clk_mem's
insertion is 3.019 ns against 3.0 ns at the slow corner (0.019 ns over);
every other insertion, skew and crossing figure meets its limit at both
corners. The sign-off command's clock checks (clock-pin slew, port skew)
pass. Figures marked "est." rest on estimated wires; the others come from
so-07 or from the flow's final reports, which extract and time the layout
as sign-off does (`make reports`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-07, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-07, bench `narrow` |
| Seam-block fill, cycles after the half is freed | 478 of 512 | 473 at worst, margin 39 (1 x 8, not bound: 505) | fn-07, bench `mesh_race` |
| Setup after routing, slow | slack >= 0 | +0.057 ns worst in so-07 (filter.channel[2].top1[1] into blend.blend_sample1[27], clk_mem to clk_pix); by clock in the flow report clk_mem +0.046 ns, clk_pix +0.057 ns, clk_mesh +1.794 ns, clk_cfg +9.901 ns; met at every corner in both modes | so-07, route-07 `make reports` |
| Hold after routing, func | slack >= 0 | slow +0.222 ns, typical +0.098 ns, fast +0.025 ns | so-07 |
| Hold after routing, shift | slack >= 0 | slow +0.206 ns, typical +0.098 ns, fast +0.025 ns | so-07 |
| Clock-pin slew, typical | 150 ps | 78.7 ps worst, 0 of 7,657 pins over | so-07 clocks |
| Insertion clk_mem / clk_pix / clk_mesh / clk_cfg, slow | 3.0 / 3.0 / 3.0 / 2.7 ns | **3.019** / 2.849 / 2.993 / 1.652 ns (fast 1.294 / 1.189 / 1.256 / 0.676 ns); clk_mem missed by 0.019 ns | route-07 clock report, so-07 parasitics |
| Skew within each domain, slow | 0.6 ns | 0.364 / 0.302 / 0.302 / 0.341 ns; fast at most 0.197 ns | route-07 clock report, so-07 parasitics |
| Crossing skew, worst ordered pair, slow | 0.6 ns | 0.459 ns (clk_mesh to clk_pix); fast 0.230 ns | route-07 clock report, so-07 parasitics |
| Crossing setup and hold | slack >= 0 | met on every ordered pair at both corners (setup clk_mem to clk_pix +0.057 ns slow, hold clk_pix to clk_mem +0.027 ns fast) | route-07 clock report, so-07 parasitics |
| Routing | clean | 0 markers, 0 opens, 0 shorts; 38,608 nets keep the router's minimum-area patches | so-07, route-07 |
| DRC, LVS | clean | DRC 0 results; LVS passed (11 of 11 items, the SRAMs as black boxes) | so-07 |
| Antenna ratio after routing | 200 | 0 nets over (109 before the routing stage's repair) | so-07, route-07 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; largest load 271.3 of 300 fF, largest slew 0.584 of 0.595 ns (slow) | so-07 |
| Scan shift through all eight chains | bit for bit | 15,920 bits pass on 8 chains of 955 flops | route-07 scan-sim (make signoff) |
| Outline, utilization | die at most 2,520,000 um2 | die 1872.48 x 1345.68 um (2,519,759 um2), 52.2% at the floorplan, 58.2% placed, 64.5% routed | place-14, so-07 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | 0.30% VDD, 0.20% VSS, static, at 32.6 mW | so-07 |
| Power, typical corner, workload activity | not specified | 32.6 mW, of it 17.9 mW in the clock network | so-07 |
| Size | about 31,000 cells (estimate) | 49,587 cells synthesized, 53,996 after placement repair (place-14), 59,996 routed with 515 antenna diodes | so-07, place-14 |
| Line and branch coverage | 90% | 99.79% lines, 98.15% branches | so-07 coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 95% (one survivor, equivalent by reasoning) | so-07 mutants |
| Gate-level simulation | every run from three random starts and all ones | passed on route-07's netlists | so-07 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`; the passes
and their causes are in `runs/route_03.rst` to `runs/route_07.rst`, with
report excerpts in `runs/route_07_excerpts.txt`. The specification
(`doc/specification.rst`) derives the outline, the macro rows, the timing
budgets and the clock tree plan in its Section 11 and lists the RTL
changes after the freeze in Section 12. The chip team's notes are in
`doc/integration.rst`, and the hand-off views and clock report of route-07
in `handoff/`.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
RTL (frozen, two changes after the freeze with their reasons), the
testbench (twelve runs, with a fill-margin check against the 478-cycle
budget), coverage in CI, the constraints of both modes, the flow to GDS
with scan chains, clock trees planned per segment with leaf buffers behind
the clock gates, repair at global route and both corners, timing, hold and
antenna repair inside the routing session with extraction in a process of
its own (so that the router's minimum-area patches stay), setup and hold
at every corner in both modes, routing, DRC, LVS, antennas, slew and
capacitance, clock-pin slew, power and IR drop, and the hand-off views,
which sign-off rebuilds and compares (`[[rebuilt]]`).

Open, in `signoff/pending` under the project's own key: clk_mem's
insertion in the project's clock report, 3.019 ns against 3.0 ns at the
slow corner. The tree stands near the limit as a whole (301 sinks of the
three ratio clocks above 2.90 ns in route-06), and a probe with one clk_mem
matching buffer fewer brought clk_mem to 2.880 ns but the clk_pix to
clk_mem crossing skew to 0.591 ns against 0.6 ns (an estimate,
`runs/route_07.rst`); the fix is a tree with less insertion in every
domain, which needs a new clock-tree stage and routed pass. No limit in
the locked file misstates the requirements.

A later pass, route-08 (`runs/route_08.rst`), is not signed off and is
not in the main flow; its flow stands on the branch `route-08`. It put an
`sg13g2_buf_16` at the clk_mem and clk_scan pins, which brought clk_mem's
insertion to 2.859 ns and left the clock report with 0 misses at both
corners (sign-off's parasitics from the partial run so-08b), but its
routed layout has one SRAM address input 9 ps over its 0.595 ns slew
limit (so-08b electrical), which the routing stage's weak-driver rule
does not catch. An ECO stage meant to mend it, run as a detailed route in
a new OpenROAD session, left 57 clock nets open (so-08, stopped before
its end). The next pass takes the clock-pin buffers and a weak-driver
rule for load pins over their own limit into the routing session. The
release stays route-07.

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
| `make final` | chains, clock trees, shift-mode tree alignment, repair, global routing with repair at both corners, routing with timing, hold and antenna repair (each extraction in an OpenROAD process of its own, `flow/extract.tcl`), fill (which stops on a routed database without minimum-area patches) and GDS |
| `make scan-sim` | alternating pattern through every scan chain |
| `make clock-breakdown` | clock path of each domain's latest and earliest sink, segment by segment (`CLOCK_DB`, `CLOCK_SPEF`) |
| `make clock-slew` | clock-pin slew at the typical corner from estimated wires on a stage's database (`CLOCK_SLEW_INPUT`, default `4_2_cts`), an estimate for judging a tree before routing |
| `make views` | hand-off views from the final database and the flow's extraction (`HANDOFF_SPEF_DIR`): GDS and checksum, LEF abstract (checked), Liberty at slow and fast, netlist, SPEF, SDC; `HANDOFF_COPY=0` leaves the committed LEF and Liberty alone |
| `make check-liberty` | the Liberty models against flat timing on 36 port arcs a corner |
| `make handoff-clock-report` | crossing and clock-tree report at both corners into `handoff/clock_report.txt` |
| `make handoff` | the three targets above; `HANDOFF_DB`, `HANDOFF_SPEF_DIR` and `HANDOFF_RUN` name the inputs |
| `make signoff` | everything from synthesis to GDS, the final reports and the hand-off views (into `build/warp/handoff`), the full sign-off run, then the project's own checks (scan shift simulation, four-state reset check, divider proof, crossing and clock-tree report at both corners); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` makes the release run; the target exits non-zero while the clock report has a miss (route-07: clk_mem insertion) |

The GDS (76 MB) is not committed. `make final` streams it into
`build/warp/6_final.gds`, and `make views` copies it into
`build/warp/handoff/warp.gds` with its checksum, which is committed as
`handoff/warp.gds.sha256` for route-07, the GDS of so-07. The stream
writes the time into the library and structure headers, so a rebuild
gives another checksum: a second stream of route-07's DEF differed from
the signed-off file in its 1 BGNLIB and 260 BGNSTR timestamp records and
in no other of its 8,102,523 records (a record-by-record comparison).

Each flow stage writes its database to `build/warp` and is redone when the
content of its inputs or its command changes. `NUM_THREADS` (default 12)
pins the thread count and is part of every stage's command, so a different
count redoes every stage; route-04 to route-07 were built at 12.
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
