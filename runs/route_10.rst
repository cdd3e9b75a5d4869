.. ===========================================================================
.. route_10.rst: ninth routed pass, causes and runs
.. ===========================================================================

==========================
Route-10: causes and runs
==========================

This pass routed an RTL in which the two divider flops have a module of
their own, ``clock_divider``, so that only that module is kept out of the
mutant draw and the rest of ``warp_clocks`` is drawn. The flow was
route-09's with two changes that the pass needed. Every stage ran again
from synthesis, at 12 threads, on an OpenROAD 26Q2 build that the earlier
passes had not used. Its clock trees missed the insertion limit, so the
RTL change and the layout were not released: the RTL and layout of
release 1.1 stand, and the sign-off configuration still keeps the whole of
``warp_clocks`` out of the draw.

1. Cause and change
===================

Mutant draw kept out of the reset sequencer and slot phases
    The keep on ``warp_clocks`` had a reason for the divider flops alone,
    whose blocking assignments race once a netlist is written, but it took
    the release flop, the scan-mode reset bypass and both slot-phase flops
    out of the draw as well. The flops moved, as they were, into
    ``rtl/clock_divider.v``, and ``[[mutants.keep]]`` named that module.
    Synthesis flattens it, and the flops keep their names
    (``clocks.pix_divider_reg``, ``clocks.mesh_divider_reg``), so the
    constraints and flow scripts needed no change. ABC mapped the netlist
    differently, so the layout was built again.

Root cluster moved while FIRM (``flow/cts.tcl``)
    The clock-tree stage stopped with ``[ERROR ODB-0359] Attempt to change
    the origin of FIRM instance clocks.pix_divider_reg``: the root cells
    are set FIRM after their legalization and moved again beside the clk_mem
    mux, which this OpenROAD build refuses. The stage now sets them PLACED
    before it moves them.

Two antenna nets left after the last round (route-10a, ``flow/route.tcl``)
    The routing stage's antenna repair ran its two rounds, 113 and then 14
    nets, and ended with 2 nets over the ratio on Metal2
    (``interp.quantity[2].value[8]`` at 225.75 and ``vertex.ram_addr[0]``
    at 261.48 against 200). The stage allows four rounds now, and stops at
    the first round that finds none. Both changes are in the flow.

2. Runs
=======

place-15 (``make final`` up to placement)
    49,358 cells at the floorplan without ABC's buffers, 53,897 placed in
    887,443 um2 (58.2% of the core). Setup at placement with ideal clocks:
    clk_mem +0.014 ns, clk_pix +0.026 ns, clk_mesh +2.490 ns, clk_cfg
    +11.296 ns (place-14: clk_mem +0.008 ns).

route-10, tree, repair and global route
    Repair after the tree left -0.623 ns at slow with estimated wires, with
    231, 137 and 287 hold buffers at slow, fast and in shift mode. Global
    route: -2.777 ns before repair (TNS -148.4 ns), -0.548 ns after it
    (TNS -4.99 ns), no overflow (route-06: -2.217 and -1.145 ns).

route-10a, routing stage (61 minutes at 12 threads)
    ``reports/5_2_route_timing.txt``, each round extracted in a process of
    its own, slow for setup, slew and capacitance, fast for hold:

    ============================== ========= ========= ========= ====== ===== =========== =====
    Step                           Setup     TNS       Endpoints Slew   Cap   Hold, fast  Ends
    ============================== ========= ========= ========= ====== ===== =========== =====
    first detailed route (23 min)  -1.293 ns -9.947    30        6      10    +0.033 ns   0
    after repair round 1           +0.009 ns 0.000     0         0      0     +0.031 ns   0
    after repair round 2           +0.073 ns 0.000     0         0      0     +0.031 ns   0
    final, after antenna repair    +0.054 ns 0.000     0         0      0     +0.016 ns   0
    ============================== ========= ========= ========= ====== ===== =========== =====

    Round 1 buffered 126 weak drivers and changed 646 cells, round 2
    buffered one. No load pin was over its slew limit and no hold cell was
    needed. Antenna repair: 113 nets, then 14, then 2 left, and the stage
    ended there, so the database was not used. Gate-level simulation of
    every bench run, the scan capture run included, passed on its
    synthesized and routed netlists (``signoff run --only gatesim``, 24 of
    24).

route-10, routing stage (68 minutes at 12 threads)
    The same stage with four antenna rounds. Every figure up to the third
    antenna round repeated route-10a's, and the third round found 0 nets:
    113, 14, 2, 0. Setup +0.054 ns, fast-corner hold +0.016 ns, 0 router
    markers, 0 slew or capacitance pins over.

route-10, hand-off (``make handoff HANDOFF_RUN=route-10``)
    LEF abstract with 0 errors, Liberty check with 0 arcs missed at either
    corner, and the clock report with the flow's parasitics: 2 misses at
    slow, 0 at fast.

    ========= ================ ================ ========== ===================
    Clock     Latest, slow     route-09, slow   Skew, slow Latest, fast
    ========= ================ ================ ========== ===================
    clk_mem   3.023 ns (MISS)  2.866 ns         0.370 ns   1.346 ns
    clk_pix   2.895 ns         2.721 ns         0.320 ns   1.252 ns
    clk_mesh  3.032 ns (MISS)  2.889 ns         0.334 ns   1.306 ns
    clk_cfg   1.704 ns         1.641 ns         0.341 ns   0.720 ns
    ========= ================ ================ ========== ===================

    Crossing skew was at most 0.550 ns (clk_mesh to clk_pix), and setup and
    hold on every crossing were met at both corners.

3. Insertion miss
=================

The clock breakdown of clk_mem's latest sink (``make clock-breakdown``,
flow parasitics, slow) against route-09's with so-09's parasitics shows
where the time went:

============================================= ============= =============
Segment                                       route-09      route-10
============================================= ============= =============
port to root mux output                       0.414 ns      0.437 ns
delay chain to the clk_mem tree root          0.848 ns      0.848 ns
trunk and leaf levels                         1.088 ns      1.181 ns
clock gate and gate net                       0.516 ns      0.557 ns
total                                         2.866 ns      3.023 ns
============================================= ============= =============

The leaf buffers that drive the latest clock gates took 0.228 ns in both
clk_mem and clk_pix, against 0.168 to 0.190 ns in route-09, and the gates
behind their slower edges 0.248 to 0.254 ns against 0.216 to 0.220 ns. The
balancing chains cannot give the time back: one buffer less (0.128 ns) in
clk_mem's chain would take the clk_mem to clk_pix crossing skew from
0.526 ns to about 0.65 ns, and one less in clk_mesh's would take clk_mesh
to clk_pix from 0.550 ns to about 0.68 ns, both over the 0.6 ns limit. The
fix belongs in the tree stage and needs the tree, global route and routing
stages again.

4. Mutant draw on this RTL
==========================

With only ``clock_divider`` kept out, sign-off's draw (run fn-08, the
testbench of release 1.1) put four mutants into ``warp_clocks`` and its
``reset_sync`` and ``clock_mux`` instances, and every one was caught; the
bars were met with 30 of 30 and 19 of 20, the survivor being number 97
in ``warp_fetch``. Its equivalence is now proved (``make formal``,
``runs/own_checks.rst``). Draws with other seeds (``signoff run --only
mutants --seed N``, N = 1 to 6) found survivors in ``warp_clocks`` that no
bench run reached, and the testbench gained two kinds of check for them:

================================================================= ==================================
Probe survivor                                                    Caught by
================================================================= ==================================
seed 2, 10: ``rst_mem_pin_n`` stuck at 1 in the scan-mode bypass  scan capture run
seed 2, 11: the clk_cfg mux's select stuck at 0                   scan capture run
seed 3, 12: ``scan_mode`` inverted in the clk_cfg reset bypass    scan capture run
seed 4, 11: clk_scan inverted at the clk_cfg mux                  scan capture run
seed 4, 93: the divider reset synchronizer's first stage unreset  reset exit checks
seed 5, 7: ``pix_slot_q`` never reset                             reset exit checks
seed 3, 11: clk_scan inverted at the clk_pix mux                  not caught
================================================================= ==================================

The last one shifts the clk_pix logic by half a clk_scan cycle in scan
mode, where no frame result is defined and clk_pix drives no pin. The
same six draws left 28 survivors outside ``warp_clocks`` (in
``warp_interp``, ``warp_vertex``, ``warp_fetch``, ``warp_blend`` and
``warp_filter``), each draw within the bars; they have no better test
yet.

5. Sign-off run so-10
=====================

so-10: ``make signoff SIGNOFF_FLAGS=--record`` on route-10 (15:47 to 17:02)
    The ``signoff`` command gave SIGNOFF PASS, 30 checks passed (frozen,
    levels, faults and record not applicable), on that RTL and its
    configuration. Scan shift simulation (15,920 bits on 8 chains), the
    four-state reset check and ``make formal`` passed. The clock report
    with so-10's parasitics repeated the flow's figures: 2 misses at slow
    (clk_mem 3.023 ns, clk_mesh 3.032 ns), 0 at fast, so the target
    failed. The figures it recorded were not kept, and
    ``runs/signoff.csv`` holds so-09's.

    ============================== ==================================================
    Check                          so-10
    ============================== ==================================================
    setup, slow                    +0.072 ns (``fill_rsp_data[41]`` to
                                   ``fetch.response_data[41]``)
    hold func slow / typ / fast    +0.214 / +0.091 / +0.016 ns
    hold shift fast                +0.016 ns
    clock-pin slew, typical        113.1 ps, 0 of 7,657 pins over
    electrical                     0 pins over; largest load 281.3 of 300 fF
    routing                        0 of 60,650 nets open, 0 violations, 0 shorts
    DRC, LVS                       0 results of 862 rules; LVS passed, the SRAMs as
                                   black boxes
    power, typical                 33.83 mW
    IR drop, static                0.31% VDD, 0.19% VSS
    ============================== ==================================================

