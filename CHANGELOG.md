# Changelog

## Unreleased

Changes since release 1.1. The RTL and the layout are those of release 1.1.

- Documents: the corrections and closed points of the specification, the
  interface and the integration notes (transform bound, register port
  timing, fill errors, clocks outside the resets, the STATUS read after a
  cut START, frame times, the fabric condition), with run tm-01's
  simulation figures; the integration notes' outline and pin table from
  route-09.
- Testbench: a scan capture run and exact reset exit times at the ports
  (run fn-10: 17 of 17).
- Mutants: survivor 97 is proved equivalent (`make formal`). No mutant is
  drawn in `warp_clocks`, which the README and the integration notes
  (Section 10) list.
- Flow: the tree stage runs on the machine's OpenROAD 26Q2 build, which
  stopped it with ODB-0359; the routing stage allows four antenna rounds.
- Route-10, on an RTL with the divider flops in a module of their own,
  missed the 3.0 ns insertion of clk_mem and clk_mesh by 23 and 32 ps and
  was not released (`runs/route_10.rst`).

## 1.1 (2026-12-25)

Second release of the warp block, from route-09. Every timing, clock and
layout target of the requirements is met, the project's clock report
included.

- Sign-off: `make signoff SIGNOFF_FLAGS=--release` (run rel-1.1) gave
  SIGNOFF PASS with the release bars, 31 checks passed in both
  modes (func, shift) at the slow, typical and fast corners; its record
  check found every figure of so-09 in `runs/signoff.csv` again within
  tolerance. Its DRC ran the kit's 590 main rules with 0 results and not
  the extra rules (the command leaves them out of a release of over
  10,000 cells); so-09 ran 862 rules, the extra rules among them, with 0
  results. The recorded run so-09 (`make signoff SIGNOFF_FLAGS=--record`)
  gave SIGNOFF PASS with 30 checks passed, flow from commit 6ad930c.
- Clock insertion: an `sg13g2_buf_16` beside the clk_mem pin takes the
  route to the root clock mux off the pin. clk_mem's insertion at the
  slow corner is now 2.866 ns against 3.0 ns with so-09's parasitics
  (release 1.0: 3.019 ns), and the clock report has 0 misses at both
  corners. The clk_mem pin's capacitance in the Liberty models fell from
  162.5 to 20.9 fF (slow).
- Scan clock: clk_scan's port buffer is an `sg13g2_buf_16` (was
  `sg13g2_buf_1`); the shift-mode clock reaches the clock muxes with a
  0.117 ns slew at global route instead of 1.093 ns, and the pin's
  capacitance is 20.1 fF (was 6.4 fF).
- Routing stage: a load pin over its own slew limit gets a buffer at the
  pin (an SRAM address pin in route-08 and route-09); hold cells at SRAM
  pins are delay cells.
- Reproducible views: the GDS is streamed without timestamps (a second
  stream of route-09's DEF gave the same checksum), and the timing groups
  of the Liberty models are sorted, so that two builds give identical
  models.
- Hand-off in `handoff/`: LEF abstract, Liberty models at slow and fast,
  the clock report and the GDS checksum, all of route-09.
- Open: nothing in `signoff/pending`.
- Known weaknesses: the clock-pin buffers are put in after global route,
  not in the clock-tree stage (`runs/route_08.rst`, Section 6); why a
  detailed route in a new OpenROAD session left 57 clock nets open in
  route-08 was not traced, and the flow has no such step; the flow's
  electrical report counts antenna diodes as fanout, which sign-off does
  not; the conditions that were not checked are listed in
  `doc/integration.rst`, Section 10.

## 1.0 (2026-12-25)

First release of the warp block, from route-07.

- Sign-off: `make signoff SIGNOFF_FLAGS=--release` (run rel-1.0, which runs
  `signoff run signoff/warp.toml --release`) gave SIGNOFF PASS with 31
  checks passed in both modes (func, shift) at the slow, typical and fast
  corners, release bars included; its record check found every figure of
  so-07 in `runs/signoff.csv` again within tolerance. The release's DRC
  ran the kit's 590 main rules and not its extra rules (the command leaves
  them out of a release of over 10,000 cells); so-07 ran both, with 0
  results.
- Hand-off in `handoff/`: LEF abstract, Liberty models at slow and fast
  (func mode), the crossing and clock-tree report, and the checksum of the
  GDS; `make views` rebuilds the GDS, netlist, SPEF and the SDC of both
  modes into `build/warp/handoff`. Integration notes in
  `doc/integration.rst`.
- Open: clk_mem's insertion delay is 3.019 ns against the 3.0 ns target at
  the slow corner, in the project's own clock report (listed in
  `signoff/pending`); every other insertion, skew and crossing figure is
  met at both corners. The chip's clock tree must allow for the block's
  insertion as given in the integration notes, Section 3.2.
- Known weaknesses: the GDS stream writes timestamps, so a rebuild does not
  reproduce the committed GDS checksum (only the 261 timestamp records
  differ); the routing stage's first hold cell (`sg13g2_buf_1`) does not
  suit SRAM inputs (`runs/route_07.rst`).
