# Changelog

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
