# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-06](doc/images/warp_routed.png)

The picture shows run route-06: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The design is **not signed off**. The full run of the `signoff` command
on route-06 (so-06, `make signoff SIGNOFF_FLAGS=--record`, built from
commit 48436ce) gave SIGNOFF FAIL. Setup is met at every corner in both
modes, and the clock-pin slew, antenna, power, IR drop, equivalence,
gate-level simulation and crossing checks pass. The misses are:

- routing and DRC: 9,760 minimum-area markers on Metal2 to Metal4 in the
  routing check, 48,042 minimum-area results (M2.d, M3.d, M4.d) and 7
  width or spacing results on Metal2 in DRC. The parasitic extraction
  that the routing stage runs on its own routed design rewrote every wire
  without the router's minimum-area patches, and the stage saved that
  database (`runs/route_06.rst`);
- slack: hold at the fast corner misses by 5 ps on one SRAM address pin,
  which the routing stage's setup repair sped up;
- electrical: one cache capture register output drives 309 fF against
  300 fF.

The project's own clock report also finds clk_mem's insertion 10 ps over
its 3.0 ns target at the slow corner. Figures marked "est." rest on
estimated wires; the others come from so-06 or from the flow's final
reports, which extract and time the layout as sign-off does (`make
reports`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-07, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-07, bench `narrow` |
| Seam-block fill, cycles after the half is freed | 478 of 512 | 473 at worst, margin 39 (1 x 8, not bound: 505) | fn-07, bench `mesh_race` |
| Setup after routing, slow | slack >= 0 | +0.054 ns worst in so-06 (fill_rsp_data[35] into fetch.response_data[35]); by clock in the flow report clk_mem +0.048 ns, clk_pix +0.061 ns, clk_mesh +1.793 ns, clk_cfg +9.930 ns; met at every corner in both modes | so-06, route-06 `make reports` |
| Hold after routing, func | slack >= 0 | slow +0.184 ns; fast -0.005 ns on 1 of 15,419 endpoints (an SRAM address pin, clk_pix to clk_mem) | so-06, route-06 `make reports` |
| Hold after routing, shift | slack >= 0 | slow +0.207 ns, fast +0.018 ns | so-06, route-06 `make reports` |
| Clock-pin slew, typical | 150 ps | within the limit on every pin (so-05: 365 ps) | so-06 clocks |
| Insertion clk_mem / clk_pix / clk_mesh / clk_cfg, slow | 3.0 / 3.0 / 3.0 / 2.7 ns | 3.010 / 2.847 / 2.997 / 1.652 ns (fast 1.287 / 1.189 / 1.259 / 0.677 ns) | route-06 clock report, flow extraction |
| Skew within each domain, slow | 0.6 ns | 0.355 / 0.299 / 0.305 / 0.343 ns; fast at most 0.193 ns | route-06 clock report |
| Crossing skew, worst ordered pair, slow | 0.6 ns | 0.459 ns (clk_mesh to clk_pix); fast 0.223 ns | route-06 clock report |
| Crossing setup and hold | slack >= 0 | setup met (clk_mem to clk_pix +0.061 ns, slow); hold clk_pix to clk_mem -0.005 ns fast, others met | route-06 clock report |
| Routing | clean | 0 markers from the router after every detailed route; so-06: 9,760 minimum-area and 7 spacing markers (patches dropped by the stage's extraction) | route-06, so-06 |
| DRC, LVS | clean | DRC: 48,042 minimum-area results (M2.d 41,425, M3.d 5,126, M4.d 1,491), M2.a 2, M2.b 5; LVS passed (11 of 11 items) | so-06 |
| Antenna ratio after routing | 200 | 0 nets over (109 before the routing stage's repair) | so-06, route-06 |
| Slew, capacitance, fanout | Liberty limits | slew and fanout within limits; capacitance 309 fF against 300 fF at one cache capture register output | so-06 |
| Scan shift through all eight chains | bit for bit | 15,920 bits pass on 8 chains of 955 flops | route-06 scan-sim |
| Outline, utilization | die at most 2,520,000 um2 | die 1872.48 x 1345.68 um (2,519,760 um2), 52.2% at the floorplan, 58.2% placed, 64.4% routed | place-14, route-06 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | 0.30% VDD, 0.20% VSS, static, at 32.6 mW | so-06 |
| Power, typical corner, workload activity | not specified | 32.6 mW (so-04: 24.49 mW) | so-06 |
| Size | about 31,000 cells (estimate) | 49,587 cells synthesized (so-06), 53,996 after placement repair (place-14), 59,989 routed with 523 antenna diodes (route-06) | so-06, place-14, route-06 |
| Line and branch coverage | 90% | 99.79% lines, 98.15% branches | fn-07; coverage passed in so-06 |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 95% (one survivor, equivalent by reasoning) | fn-07; mutants passed in so-06 |
| Gate-level simulation | every run from three random starts and all ones | passed on route-06's netlists | so-06 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`; the passes
and their causes are in `runs/route_03.rst` to `runs/route_06.rst`, with
report excerpts in `runs/route_06_excerpts.txt`. The specification
(`doc/specification.rst`) derives the outline, the macro rows, the timing
budgets and the clock tree plan in its Section 11 and lists the RTL
changes after the freeze in Section 12. The chip team's notes are in
`doc/integration.rst`, and the hand-off views and clock report of route-06
in `handoff/`.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
RTL (frozen, two changes after the freeze with their reasons), the
testbench (twelve runs, with a fill-margin check against the 478-cycle
budget), coverage in CI, the constraints of both modes, the flow to GDS
with scan chains, clock trees planned per segment with leaf buffers behind
the clock gates, repair at global route and both corners, timing and
antenna repair inside the routing session, setup at every corner,
clock-pin slew, antennas, and the hand-off views, which sign-off rebuilds
and compares (`[[rebuilt]]`).

Open, each in `signoff/pending`: the minimum-area patches that the
routing stage's own extraction drops (putting them back after the
extraction crashed OpenROAD in two tries; the next step is to extract a
copy of the database in a process of its own, `runs/route_06.rst`); hold
at the fast corner on one SRAM address pin (-0.005 ns), which the routing
stage's setup repair sped up, because that session times the slow corner
only; capacitance at one cache capture register output (309 fF against
300 fF), which the stage's buffering rule, keyed to slew, leaves alone;
and clk_mem's insertion in the project's clock report, 3.010 ns against
3.0 ns at the slow corner. Release 1.0 waits for SIGNOFF PASS. No limit in
the locked file misstates the requirements.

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
| `make clock-slew` | clock-pin slew at the typical corner from estimated wires on a stage's database (`CLOCK_SLEW_INPUT`, default `4_2_cts`), an estimate for judging a tree before routing |
| `make views` | hand-off views from the final database and the flow's extraction (`HANDOFF_SPEF_DIR`): GDS and checksum, LEF abstract (checked), Liberty at slow and fast, netlist, SPEF, SDC; `HANDOFF_COPY=0` leaves the committed LEF and Liberty alone |
| `make check-liberty` | the Liberty models against flat timing on 36 port arcs a corner |
| `make handoff-clock-report` | crossing and clock-tree report at both corners into `handoff/clock_report.txt` |
| `make handoff` | the three targets above; `HANDOFF_DB`, `HANDOFF_SPEF_DIR` and `HANDOFF_RUN` name the inputs |
| `make signoff` | everything from synthesis to GDS, the final reports and the hand-off views (into `build/warp/handoff`), the full sign-off run, then the project's own checks (scan shift simulation, four-state reset check, divider proof, crossing and clock-tree report at both corners); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Each flow stage writes its database to `build/warp` and is redone when the
content of its inputs or its command changes. `NUM_THREADS` (default 12)
pins the thread count and is part of every stage's command, so a different
count redoes every stage; route-04 to route-06 were built at 12.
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
