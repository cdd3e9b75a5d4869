# Ankogel-WARP

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each 1280 x 768 display frame in 16 x 16 blocks
from four fisheye camera frames in DRAM: a vertex engine transforms a
sparse mesh through each camera's homography, an interpolator steps exact
bilinear coordinates per pixel, a tile cache of eight SRAMs feeds a
bilinear filter, and a seam blender mixes two cameras. It is implemented
flat on IHP SG13G2 at 136.5 MHz (clk_mem), with clk_pix and clk_mesh
divided on the block, an asynchronous register clock and a scan clock.

![Routed design, run route-09](doc/images/warp_routed.png)

The picture shows run route-09: the eight cache macros north around the
spine, the two row-memory macros south-west, fill pins north, output pins
east, register, clock and scan pins west.

## Status

The design is **signed off**, and every performance, timing, clock and
layout target of the requirements in the table below is met, the
project's clock report included. The full run of the `signoff`
command on route-09 (so-09, `make signoff SIGNOFF_FLAGS=--record`, flow
from commit 6ad930c) gave SIGNOFF PASS, with all 30 checks passed in both
modes at every corner (frozen, levels, faults and record not applicable),
and the project's own checks that `make signoff` runs after it passed:
scan shift simulation, four-state reset check, divider proof, and the
crossing and clock-tree report at both corners with so-09's parasitics
(0 misses). The release run rel-1.1 (`make signoff SIGNOFF_FLAGS=--release`,
same flow and layout) gave SIGNOFF PASS with the release bars, 31 checks
passed, and found so-09's recorded figures again: this is **release 1.1**
(`CHANGELOG.md`, commit d20a7ee).

The testbench has grown since so-09 by a scan capture run and exact reset
exit checks. On the RTL it passed in run fn-10 (`make function`), and
gate-level simulation of the new runs passed on the synthesized and routed
netlists of route-10a (`runs/route_10.rst`), but was not run on route-09's,
which this machine does not hold.

`signoff/pending` is empty. Figures marked "est." rest on estimated
wires; the others come from so-09, from the project's clock report with
so-09's parasitics, or from the flow's final reports, which extract and
time the layout as sign-off does (`make reports`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, 10 x 4 blocks, four seam blocks | 1.0 clk_pix cycles per pixel | 1.0000 | fn-07, bench `workload` |
| Narrow frames 2 x 8 (1 x 8 not guaranteed) | 1.0 | 1.0000 (1 x 8: 1.0000) | fn-07, bench `narrow` |
| Seam-block fill, cycles after the half is freed | 478 of 512 | 473 at worst, margin 39 (1 x 8, not bound: 505) | fn-07, bench `mesh_race` |
| Setup after routing, slow | slack >= 0 | +0.059 ns worst in so-09 (fill_rsp_data[11] into fetch.response_data[11], port to clk_mem); by clock in the flow report clk_mem +0.049 ns, clk_pix +0.093 ns, clk_mesh +1.694 ns, clk_cfg +9.901 ns; met at every corner in both modes | so-09, route-09 `make reports` |
| Hold after routing, func | slack >= 0 | slow +0.228 ns, typical +0.103 ns, fast +0.024 ns | so-09 |
| Hold after routing, shift | slack >= 0 | slow +0.229 ns, typical +0.103 ns, fast +0.026 ns | so-09 |
| Clock-pin slew, typical | 150 ps | 81.1 ps worst, 0 of 7,657 pins over | so-09 clocks |
| Insertion clk_mem / clk_pix / clk_mesh / clk_cfg, slow | 3.0 / 3.0 / 3.0 / 2.7 ns | 2.866 / 2.721 / 2.889 / 1.641 ns (fast 1.263 / 1.168 / 1.247 / 0.682 ns); release 1.0 (route-07): clk_mem 3.019 ns | route-09 clock report, so-09 parasitics |
| Skew within each domain, slow | 0.6 ns | 0.355 / 0.296 / 0.320 / 0.335 ns; fast at most 0.192 ns | route-09 clock report, so-09 parasitics |
| Crossing skew, worst ordered pair, slow | 0.6 ns | 0.478 ns (clk_pix to clk_mem); fast 0.228 ns | route-09 clock report, so-09 parasitics |
| Crossing setup and hold | slack >= 0 | met on every ordered pair at both corners (setup clk_mem to clk_pix +0.093 ns slow, hold clk_pix to clk_mem +0.024 ns fast) | route-09 clock report, so-09 parasitics |
| Routing | clean | 0 markers, 0 of 59,956 nets open, 0 shorts; 38,535 nets keep the router's minimum-area patches | so-09, route-09 |
| DRC, LVS | clean | DRC 0 results (862 rules); LVS passed (11 of 11 items, the SRAMs as black boxes) | so-09 |
| Antenna ratio after routing | 200 | 0 nets over (127 before the routing stage's repair) | so-09, route-09 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; largest load 273 of 300 fF, least slew margin 40 ps (a clock gate's GATE pin, 2.467 of 2.507 ns, slow) | so-09 |
| Scan shift through all eight chains | bit for bit | 15,920 bits pass on 8 chains of 955 flops | route-09 scan-sim (make signoff) |
| Outline, utilization | die at most 2,520,000 um2 | die 1872.48 x 1345.68 um (2,519,759 um2), 52.2% at the floorplan, 58.2% placed, 64.5% routed | place-14, so-09 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set | check-floorplan |
| Static IR drop | 2.5% per rail | 0.30% VDD, 0.20% VSS, static, at 32.6 mW | so-09 |
| Power, typical corner, workload activity | not specified | 32.6 mW, of it 17.9 mW in the clock network | so-09 |
| Size | about 31,000 cells (estimate) | 49,587 cells synthesized, 53,996 after placement repair (place-14), 60,018 routed with 539 antenna diodes | so-09, place-14 |
| Line and branch coverage | 90% | 99.79% lines, 98.56% branches (so-09: 98.15%) | fn-10 coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 95% (one survivor, number 97, proved equivalent by `make formal`); no mutant is drawn in `warp_clocks` | so-09 and fn-10 mutants |
| Gate-level simulation | every run from three random starts and all ones | passed on route-09's netlists | so-09 |
| Sample latency | 7 clk_mem cycles | 6 | specification Section 8 |

Run records are in `runs/`, with the table in `runs/runs.rst`; the passes
and their causes are in `runs/route_03.rst` to `runs/route_09.rst`, with
report excerpts in `runs/route_09_excerpts.txt`. The specification
(`doc/specification.rst`) derives the outline, the macro rows, the timing
budgets and the clock tree plan in its Section 11 and lists the RTL
changes after the freeze in Section 12. The chip team's notes are in
`doc/integration.rst`, and the hand-off views and clock report of route-09
in `handoff/`.

Closed: the specification and interface, the review table
(`doc/design_review.rst`), the bit-exact reference model and its cases, the
RTL (frozen, two changes after the freeze with their reasons), the
testbench (twelve runs, with a fill-margin check against the 478-cycle
budget, a scan capture run and exact reset exit times), coverage in CI, the constraints of both modes, the flow to GDS
with scan chains, clock trees planned per segment with leaf buffers behind
the clock gates and a strong buffer at the clk_mem and clk_scan pins,
repair at global route and both corners, timing, slew, hold and antenna
repair inside the routing session with extraction in a process of its own
(so that the router's minimum-area patches stay), setup and hold at every
corner in both modes, the clock insertion, skew and crossing targets at
both corners, routing, DRC, LVS, antennas, slew and capacitance,
clock-pin slew, power and IR drop, and the hand-off views, which sign-off
rebuilds and compares (`[[rebuilt]]`).

Open: nothing in `signoff/pending`. No limit in the locked file misstates
the requirements. The mutant figures say nothing of `warp_clocks`: the
sign-off configuration keeps the whole module out of the draw for its two
divider flops, and so also the release flop `domain_release` and the
release of the three ratio domains, the scan-mode reset bypass
(`divider_flop_rst_n`, `domain_rst_n`) and the slot-phase flops
`mem_slot_q` and `pix_slot_q`. Route-10 (`runs/route_10.rst`) routed an
RTL with the divider flops in a module of their own, so that only they
were kept out. Sign-off run so-10 on it gave SIGNOFF PASS, but its clock
trees missed the 3.0 ns insertion of clk_mem and clk_mesh by 23 and 32 ps
in the project's clock report, so it was not released. That pass
also ran on an OpenROAD build that stopped the released flow's tree
stage (ODB-0359, fixed in `flow/cts.tcl`); the flow was not run again on
the released RTL with this build, so whether it gives route-09's layout
here is not known. Known weaknesses: the clock-pin buffers are put in by a
stage after global route rather than by the clock-tree stage
(`runs/route_08.rst`, Section 6); a detailed route in a new OpenROAD
session left 57 clock nets open in route-08 while its router counted 0
markers, which was not traced, and the flow has no such step; the flow's
own electrical report counts antenna diodes as fanout (sign-off does
not); mutant draws with six other seeds each met the bars but left 28
survivors outside `warp_clocks` that no bench run catches
(`runs/route_10.rst`, Section 4); the conditions that were not checked are listed in
`doc/integration.rst`, Section 10.

Earlier releases: release 1.0 (commit a5a7f1c, route-07, so-07 and rel-1.0)
missed clk_mem's insertion by 0.019 ns in the project's clock report. Pass
route-08 (`runs/route_08.rst`) brought the clock-pin buffers and was not
signed off: one SRAM address input stayed 9 ps over its slew limit, and an
ECO stage in a new OpenROAD session broke 57 clock nets. Route-09 carries
its flow with a slew rule for load pins in the routing stage.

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
| `make formal` | divider phase and reset release proof (R2), and the proof that mutant 97 is equivalent, with a copy that must fail |
| `make xcheck` | four-state reset simulation of the control outputs (Icarus) |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, macros and pins, scan flops, grid, placement |
| `make check-floorplan` | floorplan, pin, layer, supply and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make final` | chains, clock trees, shift-mode tree alignment, repair, global routing with repair at both corners, a buffer at the clk_mem and clk_scan pins, routing with timing, hold and antenna repair (each extraction in an OpenROAD process of its own, `flow/extract.tcl`), fill (which stops on a routed database without minimum-area patches) and GDS |
| `make scan-sim` | alternating pattern through every scan chain |
| `make clock-breakdown` | clock path of each domain's latest and earliest sink, segment by segment (`CLOCK_DB`, `CLOCK_SPEF`) |
| `make clock-slew` | clock-pin slew at the typical corner from estimated wires on a stage's database (`CLOCK_SLEW_INPUT`, default `4_2_cts`), an estimate for judging a tree before routing |
| `make views` | hand-off views from the final database and the flow's extraction (`HANDOFF_SPEF_DIR`): GDS and checksum, LEF abstract (checked), Liberty at slow and fast, netlist, SPEF, SDC; `HANDOFF_COPY=0` leaves the committed LEF and Liberty alone |
| `make check-liberty` | the Liberty models against flat timing on 36 port arcs a corner |
| `make handoff-clock-report` | crossing and clock-tree report at both corners into `handoff/clock_report.txt` |
| `make handoff` | the three targets above; `HANDOFF_DB`, `HANDOFF_SPEF_DIR` and `HANDOFF_RUN` name the inputs |
| `make signoff` | everything from synthesis to GDS, the final reports and the hand-off views (into `build/warp/handoff`), the full sign-off run, then the project's own checks (scan shift simulation, four-state reset check, divider proof, crossing and clock-tree report at both corners); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` makes the release run; the target exits non-zero when any of these fails, the clock report's misses included |

The GDS (76 MB) is not committed. `make final` streams it into
`build/warp/6_final.gds`, and `make views` copies it into
`build/warp/handoff/warp.gds` with its checksum, which is committed as
`handoff/warp.gds.sha256` for route-09, the GDS of so-09. The stream
writes no timestamps, so a stream of the same DEF gives the same bytes: a
second stream of route-09's DEF gave the committed checksum. Release 1.0's
GDS (route-07) was written with timestamps and differs from a rebuild in
its 261 timestamp records only.

Each flow stage writes its database to `build/warp` and is redone when the
content of its inputs or its command changes. `NUM_THREADS` (default 12)
pins the thread count and is part of every stage's command, so a different
count redoes every stage; route-04 to route-09 were built at 12.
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
| `formal/` | the divider proof and the mutant proof |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per flow stage and the floorplan check |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, review table, model notes |
| `runs/` | run table and records |
| `handoff/` | the LEF abstract, the Liberty models and the clock report, written by `make handoff` |
