.. ===========================================================================
.. route_06.rst: fifth routed pass, causes and runs
.. ===========================================================================

==========================
Route-06: causes and runs
==========================

This pass took the misses of sign-off run so-05 on route-05
(``route_05.rst``): clock-pin slew, setup on weak drivers after routing,
slew and capacitance pins, and antennas. The placement (place-14) and the
RTL are route-05's. All stages ran at 12 threads.

1. Causes
=========

Clock-pin slew
    so-05 gave 365 ps of clock-pin slew at the typical corner against
    150 ps on 2,601 of 7,657 register clock pins. Every one of them hangs
    from a clock gate (``sg13g2_slgcp_1``, the kit's only gate with a test
    enable) that route-05's tree let drive its group of up to 8 registers
    over up to 150 um directly. The project's own estimate on route-05's
    tree (``flow/clock_slew.tcl``, typical corner, placement wires) gave
    2,294 pins over and 339 ps at worst, so the estimate reads about 8%
    low. It also showed six registers at 197 ps behind one leaf-balancing
    ``sg13g2_buf_4`` that stood at its driver, 870 um from its loads.

Setup after routing
    so-05's worst path (-1.048 ns, ``clocks.mem_slot_reg`` to an address
    pin of ``cache.half[0].bank[2]``) spent 2.51 ns in one
    ``sg13g2_o21ai_1`` that drives 216 fF, and the clk_mem to clk_pix
    crossing (-0.579 ns, ``filter.channel[1].top1[0]_reg`` to
    ``blend.blend_sample1[17]_reg``) 1.19 ns in one ``sg13g2_xnor2_1``
    that drives 117 fF. Global route's repair had seen far smaller
    loads on both nets; the flow had no repair after detailed routing. On
    the crossing, the capture register was also clocked 0.465 ns before
    its launch register.

Slew and capacitance
    The 15 slew and 3 capacitance pins of so-05 are the same weak drivers
    and the cache capture registers' outputs: again loads that only the
    extraction of the routed design shows.

Antennas
    Global route's repair with a 60% margin left 100 nets over the ratio
    after detailed routing. A repair after detailed routing needs a second
    detailed route, and a detailed route in a new OpenROAD session
    re-routed every net of route-05 (583,412 markers in its first
    iteration).

2. Changes
==========

Clock trees (specification 11.4)
    Each clock gate that drives its group without a tree of its own now
    drives one ``sg13g2_buf_8`` beside it (902 leaf buffers). Leaf
    balancing pads stand at the centre of their registers, not at their
    driver, and are ``sg13g2_buf_8``. The capture registers of the
    filter-to-blender crossing within 0.3 ns of failing are padded while
    they stay 0.15 ns below clk_pix's latest sink (was 0.25 ns, failing
    registers only).

Routing stage (``flow/route.tcl``)
    Timing repair and antenna repair now run in the session that routes
    the design, after its first detailed route, and each ends in an
    incremental detailed route of the nets whose pins, cells or places
    changed. A round of timing repair extracts the routed design as
    sign-off does (OpenRCX with the kit's rules, the technology LEF's cut
    resistances, C_UNIT 1.12 at the slow corner), gives every driver whose
    output slew exceeds 0.6 ns on a path within 0.3 ns of failing, or
    2.0 ns anywhere, an ``sg13g2_buf_8`` beside it that takes its loads,
    and then sizes and swaps pins (``repair_timing -setup``, margin
    0.05 ns), in up to two rounds. Antenna repair follows in up to two
    rounds: diodes beside the gates (every other cell locked), the
    violating nets routed again. The session loads the slow corner alone;
    fast-corner hold is judged by the final reports.

Sign-off and hand-off
    ``make signoff`` builds the hand-off views from the final database and
    the flow's extraction into ``build/warp/handoff`` without touching the
    committed ones, and ``signoff/warp.toml`` names the LEF and both
    Liberty files under ``[[rebuilt]]``. The views' headers no longer carry
    the database checksum, which a rebuild does not reproduce.

3. Runs
=======

All stages ran at 12 threads (``make route NUM_THREADS=12``), on
place-14, the placement of route-05.

ECO trial on route-05 (eco-05)
    route-05's global-route database was routed again in a session of
    8 threads with the first form of the routing stage, whose repair was
    ``repair_design`` and ``repair_timing -setup``. The first detailed
    route took 51 minutes and left 0 markers. The repair round changed 487
    cells, and the incremental detailed route of its 1,443 open nets took
    12 minutes to 0 markers: within the routing session the router keeps
    its own wires. Extracted, the slow corner went from -1.048 ns (TNS
    -11.79 ns, 39 endpoints, 15 slew and 3 capacitance pins) to -1.170 ns
    (TNS -7.41 ns, 26 endpoints, 13 and 2): ``repair_design`` had failed
    to rebuffer the weak drivers on extracted wires (RSZ-0075 on the
    drivers of both so-05 paths), and the cells it did change took 847
    nets into new routes. The trial was stopped in its second round, and
    the repair became the driver buffering above.

route-06, clock trees (on place-14, estimated wires, slow corner)
    902 clock gates got a leaf buffer; 275 clock nets got a tree, as in
    route-05. Latest sinks before balancing and after the root matching
    were route-05's to the picosecond (clk_mem 2.768, clk_pix 2.856,
    clk_mesh 2.856 ns), and balancing padded 392 leaf nets (route-05:
    567). The crossing step padded 13 capture nets. Clock-pin slew at the
    typical corner, estimated on the tree's database by
    ``flow/clock_slew.tcl``: 0 of 7,667 pins over 150 ps, worst 76 ps (a
    first form with ``sg13g2_buf_4`` pads at their loads: worst 139 ps; the
    same estimate on route-05's tree: 2,294 pins over, worst 339 ps,
    against so-05's 2,601 and 365 ps).

route-06, repair and global route
    After the tree, repair at slow left -0.551 ns with estimated wires
    (route-05: -0.574 ns); 225, 189 and 246 hold buffers at slow, fast and
    in shift mode. Global route: -2.217 ns before repair (TNS -171.5 ns),
    -1.145 ns after it (TNS -22.8 ns), 69 chained rebuffer cells kept, no
    overflow; fast-corner hold +0.053 ns after its own repair.

route-06, routing stage (105 minutes at 12 threads)
    ============================== ========= ========= ========= ====== =====
    Step                           Setup     TNS       Endpoints Slew   Cap
    ============================== ========= ========= ========= ====== =====
    first detailed route (35 min)  -1.342 ns -22.040   63        12     4
    after repair round 1           +0.036 ns 0.000     0         0      2
    final, after antenna repair    +0.048 ns 0.000     0         0      1
    ============================== ========= ========= ========= ====== =====

    Figures are extracted as at sign-off, slow corner, func mode
    (``reports/5_2_route_timing.txt``). The worst path after the first
    route was the crossbar select again: ``filter.bank[1].select[3]_reg``
    through three ``sg13g2_buf_1`` fanout buffers and an ``sg13g2_inv_1``,
    each driving about 230 fF, into ``filter.p11[0]``. Round 1 buffered
    121 weak drivers and changed 702 cells; 634 nets were routed again in
    26 minutes to 0 markers. Round 2 buffered 2 drivers and changed 8
    cells. Antenna repair: 109 nets over the ratio, 200 diodes, routed
    again; 5 nets, 12 diodes, routed again; 0 nets. Every detailed route
    ended with 0 markers.

route-06, fill and GDS
    Fill, the final database and the GDS took under 2 minutes. 59,989
    standard cells without fill (523 antenna diodes), utilization 64.4%
    without fill (route-05: 63.3%).

4. Results
==========

The table compares route-06 with route-05 at the slow corner in func mode
unless noted. Figures come from the flow's final reports (``make
reports``, sign-off's extraction method), the project's clock report with
the same parasitics, and sign-off run so-06.

=========================================== ====================== ======================
Figure                                      route-05               route-06
=========================================== ====================== ======================
setup clk_mem                               -1.048 ns (SRAM addr.) +0.048 ns
setup clk_pix / clk_mesh / clk_cfg          -0.579 / +0.971 / +9.9 +0.061 / +1.793 / +9.930
hold func slow / fast                       +0.134 / +0.018 ns     +0.184 / -0.005 ns
hold shift slow / fast                      +0.134 / +0.035 ns     +0.207 / +0.018 ns
insertion clk_mem / clk_pix / clk_mesh      2.956 / 2.798 / 2.993  3.010 / 2.847 / 2.997
insertion clk_cfg                           1.608 ns               1.652 ns
skew, worst domain                          0.384 ns               0.355 ns
crossing skew, worst pair                   0.555 ns               0.459 ns
clock slew at the sinks, slow (own report)  up to 0.607 ns         up to 0.114 ns
clock-pin slew at typical (sign-off)        365 ps, 2,601 pins over within 150 ps
clock report misses, slow / fast            2 / 0                  1 / 1
slew / capacitance pins over (sign-off)     15 / 3                 0 / 1
antenna nets after routing                  100                    0
routing markers at sign-off                 0                      9,767
power, typical, workload activity           not run                32.6 mW
IR drop VDD / VSS                           not run                0.30% / 0.20%
=========================================== ====================== ======================

The fast-corner hold miss is one endpoint: ``filter.pix_ix1[2]_reg`` to the
``A_ADDR[1]`` pin of ``cache.half[1].bank[1]`` (clk_pix to clk_mem), where
the SRAM asks 0.263 ns of hold. The path runs through ``eco_1_31``, a
buffer that the routing stage put on that net for setup. The stage times the slow corner alone, so it does not see hold at the
fast one. clk_mem's latest sink (3.010 ns, ``fetch.calc_multiplier[1]``)
hangs from a clock gate with a tree of its own, behind the nine delay
cells that match clk_mem to the divided roots. At estimated wires the
latest sinks were route-05's, and routing added 0.24 ns to clk_mem's
(0.19 ns in route-05).

5. Sign-off run so-06
=====================

``make signoff SIGNOFF_FLAGS=--record`` at 12 threads, the views built
first into ``build/warp/handoff`` (05:46 to 07:27, DRC 5,402 s): SIGNOFF FAIL, 26 checks passed, routing
and drc failed, slack and electrical open (on the pending list).
Excerpts are in ``route_06_excerpts.txt``.

Passed: lock, rebuilt (the committed LEF and Liberty equal the views just
built), design, size, bench, structure, coverage, crossings, antenna,
placement, equiv, parasitics, corners, grid, macros, mutants, exceptions,
clocks (clock-pin slew within 150 ps at typical), constrained, sdc, power
(32.6 mW), gatesim, IR drop (0.30% VDD, 0.20% VSS), rtl, LVS (11 of 11 items) and
goals. Not applicable: frozen, levels, faults; record wrote 17 figures to
``runs/signoff.csv``.

Misses:

- routing: 7,730 minimum-area markers on Metal2, 1,533 on Metal3 and 497
  on Metal4, on 6,114 nets, and 7 spacing markers on Metal2. Net
  ``_00549_`` carried a Metal2 patch at its stacked via in route-05's DEF
  and none in route-06's, with the same wires otherwise. On route-05's
  routed database, ``extract_parasitics`` took the nets with patches from
  36,877 to 0: the routing stage extracts its own routed design for timing
  repair, and saved the database that extraction had rewritten. The
  router's marker count after the last detailed route read 0, because the
  patches were still there when it counted.
- drc: M2.d 41,425, M3.d 5,126 and M4.d 1,491 (minimum area, the same
  cause), M2.a 2 and M2.b 5 (width and spacing on Metal2; the routing
  check's 7 spacing markers lie at the same places, for instance
  977.85, 857.45 um, and were not traced further).
- slack (pending): hold func fast -0.005 ns on 1 of 15,419 endpoints.
- electrical (pending): capacitance 308.8 fF against 300 fF at
  ``cache.half[1].bank[2].bank_capture[18]_reg/Q``, in both modes.

The own checks of ``make signoff``: scan shift simulation PASS (15,920
bits on 8 chains of 955 flops), four-state reset check PASS (417 clk_mem
cycles), divider proof and cover PASS, and the clock report with so-06's
parasitics, which gave the figures of Section 4 to the picosecond: 1 miss
at slow (clk_mem insertion 3.010 ns) and 1 at fast (clk_pix to clk_mem
hold -0.005 ns). The setup figure of so-06 (+0.054 ns, ``fill_rsp_data[35]``
into ``fetch.response_data[35]``) is 6 ps above the flow report's clk_mem
figure (+0.048 ns); the difference was not traced.

6. Open
=======

- Minimum-area patches. Three tries after so-06, none of them in the
  committed flow. A save of every net's patches (from a DEF of the
  database) before each later detailed route, put back after it, was run
  in a shortened form of the stage (exp-07, one repair round, no antenna
  round): 37,203 nets had patches after the first route and 0 at the end,
  and the guard put back none, because the extraction before it had
  already dropped them. That showed the cause, which the test on route-05's
  database above confirmed. The same save and restore around the
  extraction crashed OpenROAD twice (signal 11 with a corrupted heap):
  once with the patches put back while the parasitics stood, and once in
  the order save, extract, write and read the SPEF, remove the
  parasitics, put back. The next form should leave the routing
  session's database alone: write it to a file, extract that copy in an
  OpenROAD process of its own, and read back only its SPEF.
- Fast-corner hold after the routing stage's repair: the stage should
  judge hold at the fast corner before it leaves, or keep its buffers off
  hold-critical nets into the SRAM address pins.
- Capacitance: the buffering rule should also take drivers over 90% of
  their capacitance limit.
- clk_mem insertion 3.010 ns: 10 ps over at slow, from a gated branch with
  two levels of its own under the clock gate.
