.. ===========================================================================
.. runs.rst: table of runs
.. ===========================================================================

============
Run records
============

1. Runs
=======

The table lists the runs that decided something. Placement figures are at
the slow corner in func mode, with ideal clocks, scan flops, clock gates,
5% derates and the specification's uncertainties. For routed runs, WNS,
TNS and hold come from the sign-off run on the extracted layout; where a
run stopped earlier, the stage is named. DRC counts the router's markers.
Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - RTL
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - place-01
     - placement
     - first full
     - -1.761
     - -43.094
     -
     -
     -
     -
     - flow settings, see place-04
   * - place-03
     - placement
     - first full
     - -0.930
     - -29.949
     -
     -
     -
     -
     - crossbar path in the filter
   * - place-04
     - placement
     - first full
     - -0.623
     - -15.105
     -
     -
     -
     -
     - same path after flow repair changes
   * - place-05
     - placement
     - filter split
     - -0.477
     - -3.358
     -
     -
     -
     -
     - box address adder in fetch
   * - place-06
     - placement
     - adder, M = 1
     - 0.022
     - 0.000
     -
     -
     -
     - 856,542
     - timing within the milestone target
   * - place-07
     - placement
     - same
     - 0.022
     - 0.000
     -
     -
     -
     - 856,542
     - supply pins of repair buffers
   * - fn-01
     - mutants
     - first full
     -
     -
     -
     -
     -
     -
     - Yosys reading fails the bench
   * - fn-03
     - function
     - depth case
     -
     -
     -
     -
     -
     -
     - no surviving mutant
   * - place-08
     - placement
     - slot 1 registers
     - -0.352
     - -2.504
     -
     -
     -
     -
     - current RTL, within the -0.37 ns target; fetch start-address adder again worst
   * - gs-01
     - gatesim
     - filter split
     -
     -
     -
     -
     -
     -
     - slot 1 sample race on the synthesized netlist
   * - gs-02
     - gatesim
     - slot 1 registers
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs pass on the synthesized netlist
   * - fn-04
     - function
     - adder, M = 1
     -
     -
     -
     -
     -
     -
     - coverage 99.8% and 98.1%, mutants all caught
   * - fn-05
     - function
     - slot 1 registers
     -
     -
     -
     -
     -
     -
     - coverage 99.8% and 98.2%, mutants all caught, throughput 1.0
   * - route-01
     - GDS
     - adder, M = 1
     - -5.12
     -
     - -0.181
     - 0
     - 0
     - 944,001
     - first pass to GDS, misses in signoff/pending
   * - place-09
     - global route
     - slot 1 registers
     - -0.337 (placed)
     - -2.289 (placed)
     -
     - stopped
     -
     - 880,082
     - capture registers moved after placement crowd the macro column ends
   * - place-10
     - clock tree
     - slot 1 registers
     -
     -
     -
     - 79 edges
     -
     -
     - tree settings (200 um, buf_16, 120 um clusters); adjustments 0.4 / 0.3
   * - route-02
     - detailed route
     - slot 1 registers
     - -1.352 (global route)
     - -26.054 (global route)
     - +0.051 fast
     - 0
     - stopped
     -
     - start-address adder path calls for an RTL change
   * - fn-06
     - function
     - addend register
     -
     -
     -
     -
     -
     -
     - coverage 99.8% and 98.2%, mutants 100% and 95% (one equivalent survivor)
   * - place-11
     - clock tree
     - slot 1 registers
     - -0.365 (placed)
     -
     -
     -
     -
     -
     - capture registers fixed at their pins ahead of placement
   * - place-12
     - placement
     - addend register
     - -0.018
     - -0.035
     -
     -
     -
     - 882,883
     - start-address path closed at placement
   * - route-03
     - detailed route
     - addend register
     - -2.471
     -
     - -0.192 shift
     - 0
     - 74
     - 882,883
     - full sign-off so-03: SIGNOFF FAIL, misses in signoff/pending
   * - place-13
     - placement
     - addend register
     - +0.003
     - 0.000
     -
     -
     -
     - 883,526
     - wire values fitted to sign-off's extraction
   * - route-04
     - detailed route
     - addend register
     - -1.026
     - -12.66
     - -0.083 shift
     - 0
     - 0
     - 883,526
     - full sign-off so-04: SIGNOFF FAIL, routing and LVS clean, misses in signoff/pending
   * - place-14
     - placement
     - per-bank crossbar selects
     - +0.008
     - 0.000
     -
     -
     -
     - 889,642
     - pinned outline (52.2% at the floorplan)
   * - route-05
     - detailed route
     - per-bank crossbar selects
     - -1.048
     - n/a
     - +0.018 fast, +0.035 shift
     - 0
     - 0
     - 889,642
     - clock trees within insertion and skew; figures from the flow's sign-off-style extraction, no sign-off run yet
   * - route-06
     - detailed route
     - per-bank crossbar selects
     - +0.048
     - 0.000
     - -0.005 fast (1 endpoint), +0.018 shift
     - 0
     - 0
     - 889,642
     - leaf buffers behind clock gates, repair inside the routing session; full sign-off so-06: SIGNOFF FAIL, minimum-area patches lost to the stage's extraction, misses in signoff/pending
   * - route-07
     - detailed route
     - per-bank crossbar selects
     - +0.046
     - 0.000
     - +0.025 fast, +0.025 shift
     - 0
     - 0
     - 889,642
     - route-06's trees and global route; extraction in a process of its own (patches kept), fast-corner hold and capacitance in the routing stage's repair; full sign-off so-07: SIGNOFF PASS, the project's clock report 1 miss (clk_mem insertion 3.019 ns); release run rel-1.0: SIGNOFF PASS with the release bars
   * - route-08
     - detailed route
     - per-bank crossbar selects
     - +0.056
     - 0.000
     - +0.017 fast, +0.024 shift
     - 0
     - 0
     - 889,642
     - route-07's placement, trees and global route; sg13g2_buf_16 at the clk_mem and clk_scan pins: clk_mem insertion 2.859 ns, clock report 0 misses at both corners (so-08b parasitics); so-08b (routing, slack, clocks, electrical and six more): SIGNOFF FAIL on 1 SRAM input 9 ps over its slew limit; an ECO stage in a new session broke 57 clock nets (so-08, stopped); not signed off, flow on the branch route-08
   * - route-09
     - detailed route
     - per-bank crossbar selects
     - +0.059
     - 0.000
     - +0.024 fast, +0.026 shift
     - 0
     - 0
     - 889,642
     - route-08's flow to global route and clock-pin stage; a buffer at each load pin over its own slew limit inside the routing session (1 SRAM address pin); Liberty timing groups sorted (so-09a stopped on the rebuilt check); full sign-off so-09: SIGNOFF PASS, the project's clock report 0 misses at both corners (clk_mem insertion 2.866 ns); release run rel-1.1: SIGNOFF PASS with the release bars
   * - place-15
     - placement
     - divider flops in their own module
     - +0.014
     - 0.000
     -
     -
     -
     - 887,443
     - the RTL that lets mutants into warp_clocks; netlist mapped anew by ABC
   * - route-10a
     - detailed route
     - divider flops in their own module
     - +0.054 (flow)
     - 0.000
     - +0.016 fast (flow)
     - 0
     - 0
     - 887,443
     - 2 nets over the antenna ratio after the stage's two rounds; not used
   * - route-10
     - detailed route
     - divider flops in their own module
     - +0.072
     - 0.000
     - +0.016 fast, +0.016 shift
     - 0
     - 0
     - 887,443
     - four antenna rounds (113, 14, 2, 0); so-10: SIGNOFF PASS, but the project's clock report has clk_mem and clk_mesh insertion 3.023 and 3.032 ns against 3.0 ns; not released

The WNS and TNS figures are clk_mem's. clk_mesh and clk_cfg met in every
run, and clk_pix in every run but route-05 (-0.579 ns). The records below give the causes and fixes.

2. Records
==========

- ``place_closure.rst``: place-01 to place-06, the filter and fetch paths.
- ``mutants_part_select.rst``: fn-01 to fn-03.
- ``own_checks.rst``: the project's checks and their failing inputs.
- ``route_01.rst``: the first pass to GDS.
- ``route_03.rst``: place-09 to route-03, the second pass, and sign-off run so-03.
- ``route_04.rst``: place-13 and route-04, the third pass, and sign-off run so-04.
- ``route_05.rst``: place-14 and route-05, the fourth pass, with the clock tree breakdown.
- ``route_06.rst``: route-06, the fifth pass, with repair inside the routing session, and sign-off run so-06.
- ``route_07.rst``: route-07, the sixth pass, with extraction in a process of its own, and sign-off run so-07.
- ``route_08.rst``: route-08, the seventh pass, with the clock-pin buffers, the ECO trial and sign-off runs so-08 and so-08b; not signed off.
- ``route_09.rst``: route-09, the eighth pass, with the load-pin slew rule, and sign-off runs so-09a (stopped) and so-09; signed off, release 1.1.
- ``route_10.rst``: place-15, route-10a and route-10, the ninth pass, on the RTL with the divider flops in their own module; not released.
- ``timing_01.rst``: tm-01, register port and frame timing in RTL simulation.
- ``timing_02.rst``: tm-02, the shortest frame for each setting of ``VERTEX_MULTIPLIERS``.
