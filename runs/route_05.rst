.. ===========================================================================
.. route_05.rst: fourth routed pass, causes and runs
.. ===========================================================================

==========================
Route-05: causes and runs
==========================

This pass took so-04's misses (``route_04.rst``) class by class. The
clock trees came first, because they set the setup and hold of every other
class. All stages ran at 12 threads.

1. Causes
=========

Clock insertion
    The clock path of each domain's latest sink was broken down segment by
    segment at the slow corner with so-04's parasitics (``make
    clock-breakdown``, table below). The root mux stood 400 um north of
    the sinks' centroid, so the clk_pix and clk_mesh muxes drove 600 um
    nets to their first buffers (0.57 ns for the clk_pix mux). clk_mem was
    padded by eight ``sg13g2_buf_4`` (1.12 ns) to match the divided roots.
    Synthesis had given each enable one clock gate: one gate drove 1,463
    registers over 891 x 801 um through five levels of its own, and the
    tree builder padded the other branches to it with chains of up to nine
    delay buffers.

The table gives the segments of each domain's latest and earliest sink
(ns), at the slow corner with so-04's parasitics (``make clock-breakdown``
on route-04). Wire is the sum of the steps into each cell input.

========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====
Clock     Sink      Total  Port  Root mux Divider Divided  Delay  Trunk   Balance  Gate  Gate   Wire
                                                  mux      cells                         tree
========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====
clk_mem   latest    3.696  0.297 0.350    -       -        1.119  0.395   0.770    0.270 0.402  0.095
clk_mem   earliest  3.186  0.297 0.350    -       -        1.119  0.405   -        0.220 0.702  0.092
clk_pix   latest    3.523  0.297 0.350    0.485   0.570    -      0.556   1.145    -     -      0.123
clk_pix   earliest  3.203  0.297 0.350    0.485   0.570    -      0.678   0.146    0.215 0.359  0.104
clk_mesh  latest    3.702  0.297 0.350    0.444   0.243    0.867  0.501   -        0.309 0.447  0.242
clk_mesh  earliest  3.396  0.297 0.350    0.444   0.243    0.867  0.478   0.124    0.217 0.287  0.086
clk_cfg   latest    1.721  0.088 0.309    -       -        -      0.430   0.129    0.235 0.470  0.058
clk_cfg   earliest  1.539  0.088 0.309    -       -        -      0.465   0.124    0.214 0.300  0.041
========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====

After the new tree and repair (route-05, estimated wires), the same
breakdown reads:

========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====
Clock     Sink      Total  Port  Root mux Divider Divided  Delay  Trunk   Balance  Gate  Gate   Wire
                                                  mux      cells                         tree
========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====
clk_mem   latest    2.922  0.206 0.300    -       -        0.874  0.940   -        0.222 0.278  0.102
clk_mem   earliest  2.622  0.206 0.300    -       -        0.874  0.903   -        0.280 -      0.061
clk_pix   latest    2.832  0.206 0.300    0.455   0.437    -      0.841   -        0.219 0.290  0.086
clk_pix   earliest  2.532  0.206 0.300    0.455   0.437    -      0.768   -        0.304 -      0.062
clk_mesh  latest    2.942  0.206 0.300    0.439   0.336    0.550  0.534   -        0.221 0.300  0.052
clk_mesh  earliest  2.642  0.206 0.300    0.439   0.336    0.550  0.532   -        0.240 -      0.037
clk_cfg   latest    1.577  0.092 0.307    -       -        -      0.609   -        0.236 0.302  0.031
clk_cfg   earliest  1.280  0.092 0.307    -       -        -      0.582   -        0.269 -      0.031
========= ========= ====== ===== ======== ======= ======== ====== ======= ======== ===== ====== =====

Crossbar select
    so-04's worst path ran from ``filter.capture_half_reg`` through the
    half mux to ``filter.p10[11]``: one select register reached 128 muxes
    in both cache channels through 150 to 248 fF nets.

Divider flops in shift mode
    ``rst_mem_n`` reached the two divider flops, which hang on the clk_mem
    root, directly in scan mode, 2.78 ns ahead of the mean clk_scan arrival
    of its other registers.

scan_in in func mode
    A 40% budget on clk_mem for every scan_in put the four chains whose
    heads sit in the register file on clk_cfg under the 7.0 ns crossing
    bound, counted from the mean clk_mem arrival (2.67 ns) plus the 2.93 ns
    budget: -1.27 ns in route-05's first attempt.

Antennas
    so-04's worst antenna net was ``scan_in[4]``: the chain's input buffer
    sat at the chain head, so the port's own wire ran the width of the
    block on Metal3 to one gate.

2. Fixes
========

RTL (specification Section 12)
    The crossbar is an AND-OR over the eight bank words with a one-hot
    select register per bank and footprint corner, kept apart through
    synthesis. The divider flops are held out of reset in scan mode.
    Run fn-07 passed bench, coverage and mutants on this RTL.

Clock trees (specification 11.4)
    The root row is placed at the sinks' centroid and legalized; the
    divider flops are ``sg13g2_sdfrbpq_2``; each divided mux drives an
    ``sg13g2_buf_16`` beside it. Clock gates with more than 8 registers
    are cloned, one clone to each group of at most 8 registers split by
    location (1,003 clones). Gates whose group lies within 150 um drive it
    directly, and only the others and the domain roots get trees. Leaf
    nets that arrive more than 0.3 ns ahead of their domain's latest sink
    are padded with an ``sg13g2_buf_4``, in up to six rounds, against the
    latest sinks taken once before padding.

Constraints
    Each scan_in is timed against its chain head's clock at 40%: chains 0
    to 3 on clk_cfg, 4 to 7 on clk_mem. The chain stage stops
    (FLW-0053) when a head lies on another clock.

Flow
    The core is pinned at 1852.32 x 1323.0 um. The scan_in buffers sit at
    their ports. Shift-mode hold repair covers every D pin. Global route's
    reports start empty on every run.

3. Runs
=======

All stages ran at 12 threads (``make route NUM_THREADS=12``).

place-14 (placement of route-05)
    The RTL of fn-07 in the pinned outline: 49,396 cells in the
    floorplan netlist (52.2%), 53,996 after placement repair (58.2%).
    clk_mem +0.008 ns, clk_pix -0.044 ns (6 endpoints, the filter's
    vertical stage into the blender), clk_mesh +2.184 ns, clk_cfg
    +11.333 ns. The crossbar select paths, which set so-04's worst path,
    were +1.56 ns at placement and +0.70 ns at global route before repair.

Tree experiments (on place-14, estimated wires, slow corner)
    The table gives each step, judged by the own clock report or the
    stage's latest sinks.

    ============================================= ==================== ===============
    Tree                                          Insertion (ns)       Skew (ns)
    ============================================= ==================== ===============
    route-04's tree (so-04 parasitics)            3.70 / 3.52 / 3.70   0.51 / 0.32 / 0.31
    root at the centroid, gates cloned to 16      3.44 / 3.32 / 3.39   -
    gates cloned to 8, direct within 150 um       2.93 / 2.89 / 2.86   0.70 / 0.76 / 0.58
    and balancing, latest sinks re-read           3.03 / 2.94 / 2.86   0.79 / 0.35 / 0.35
    direct within 300 um, fixed latest sinks      3.11 / 3.07 / 3.00   0.62 / 0.42 / 0.30
    direct within 150 um, fixed latest sinks      2.93 / 2.86 / 2.85   0.30 / 0.30 / 0.30
    ============================================= ==================== ===============

    Insertion is clk_mem / clk_pix / clk_mesh. Balancing that re-read the
    latest sinks every round chased them up (900 nets a round at 300 um).
    At 300 um a gate driving eight registers took 0.53 ns, and the padding
    buffers had also moved clock gates behind them with their registers;
    the last form pads register loads only. A variant that split
    every gate's group down to 150 um (exp-06, 1,507 clones) reached the
    same latest sink before balancing (2.91 against 2.87 ns) and was
    stopped. The root row first sat FIRM on a macro's keep-out, which the
    repair stage's placement check stopped (DPL-0033); it is now legalized
    before it is held.

route-05, first attempt
    After repair, estimated wires, slow: setup -0.581 ns (clk_mem to
    clk_pix, ``blend.blend_sample1``), fast hold +0.079 ns, shift hold
    from -0.391 ns to +0.080 ns with 217 hold buffers on every D pin. Own
    clock report 0 insertion or skew misses. At global route the scan_in
    paths of chains 0 to 3 missed their 7.0 ns bound by 1.27 ns, so the
    run was stopped and the constraints changed (Section 2). The clock
    report's own crossing figure had read +0.969 ns on this database
    (``own_checks.rst``).

route-05, second attempt
    Global route: before repair -2.021 ns; repair took the worst path to
    -1.106 ns (``blend.blend_sample1[27]``, TNS -36.2 ns). The removal of
    71 chained rebuffer cells then crashed (signal 11 in
    ``GlobalRouter::removeNet``); the same had happened with 56 cells in
    the first attempt's global route. The removal is dropped.

route-05
    Third attempt, from the same placement and tree. Global route: before
    repair -2.021 ns (TNS -165.0 ns); after repair clk_pix -1.139 ns
    (``blend.blend_sample1[27]``), clk_mem -0.923 ns (an address pin of
    ``cache.half[0].bank[2]``), TNS -19.7 ns, with 71 chained rebuffer
    cells kept; no overflow after the full global route. The crossbar
    select paths no longer appear among the worst. Fast-corner hold at
    global route +0.048 ns.
    Detailed routing (12 threads, 39 minutes): 24,479 markers after the
    first iteration, 7,732 after the third, none at the end. The router's
    antenna check found 100 nets over the ratio (route-04: 84); the
    scan_in port nets are no longer among them.

4. Results
==========

The figures of this section come from ``make reports``, which now extracts and times the layout as
sign-off does, one corner a session, and from the project's own checks on
the flow's SPEFs. On route-04 the same reports gave so-04's slack to the
picosecond.

The table compares route-05 with route-04 (so-04) at the slow corner in
func mode unless noted.

=========================================== ====================== ======================
Figure                                      route-04 (so-04)       route-05 (flow report)
=========================================== ====================== ======================
setup clk_mem                               -1.026 ns (crossbar)   -1.048 ns (SRAM address)
setup clk_pix / clk_mesh / clk_cfg          +0.157 / +2.09 / +8.41 -0.579 / +0.971 / +9.885
hold func slow / fast                       +0.201 / +0.047 ns     +0.134 / +0.018 ns
hold shift slow / fast                      -0.063 / -0.077 ns     +0.134 / +0.035 ns
insertion clk_mem / clk_pix / clk_mesh      3.696 / 3.523 / 3.702  2.956 / 2.798 / 2.993
insertion clk_cfg                           1.721 ns               1.608 ns
skew, worst domain                          0.510 ns               0.384 ns
crossing skew, worst pair                   0.869 ns               0.555 ns
clock report misses, slow / fast            5 / 0                  2 / 0 (crossing setup)
slew / capacitance / fanout pins over       4 / 0 / 0              15 / 3 / 19
antenna nets after routing                  84                     100
scan shift simulation                       15,877 bits PASS       15,920 bits PASS
utilization with fill cells excluded        not recorded           63.3%
=========================================== ====================== ======================

The worst clk_mem path now runs from ``clocks.mem_slot_reg`` to an address
pin of ``cache.half[0].bank[2]``, where an ``sg13g2_o21ai_1`` drives
216 fF (2.51 ns, also the worst slew pin). The clk_pix miss is the
filter's vertical stage into ``blend.blend_sample1``, one clk_mem cycle
with the crossing's clock skew (0.555 ns) and derates against it. Both
call for driver sizing on the routed database, which the flow cannot do
yet: a scripted ECO (``repair_design``, ``repair_timing``, locked
placement, incremental global route) was written and repaired route-04's
worst path to 0.000 ns with estimated wires, but every ``detailed_route``
in a new session re-routed the whole design (583,412 markers in the first
iteration at 4 threads), even with the guides of kept nets held back. A
second detailed route in the routing session itself kept its wires in the
route-03 experiment; the ECO and the antenna repair will move there.

Section 5 gives the partial sign-off run that followed. Not checked on
route-05: DRC, LVS, power, IR drop, gate-level simulation, equivalence and
crossings, which wait for the full sign-off run.

5. Sign-off run so-05 (partial)
===============================

``signoff run signoff/warp.toml --only lock,design,parasitics,corners,
slack,clocks,electrical,sdc,constrained,exceptions,routing,antenna -j 12``
on route-05, 02:01 to 02:09 (the full run, with DRC of about two hours,
did not fit before the landing): SIGNOFF FAIL, 8 passed. Passed: lock,
design, parasitics, corners, exceptions, constrained, sdc (the scan_in
budget closes) and routing (6 of 6). Slack: setup -1.048 ns on 42 of
16,893 endpoints (TNS -12.01 ns), every hold item met; the flow's report
had given the same worst slack. Electrical: 15 slew and 3 capacitance
pins at slow as in the flow's report; fanout passed. Antenna: 100 nets.
Clocks: the shift-mode port skew now passes (divider flops out of reset in
scan mode), but clock-pin slew at the typical corner fails: 365 ps against
150 ps, on 2,601 of 7,657 pins. so-04 passed that item. The cause is this
pass's own tree: the clock gates that drive up to 8 registers directly are
``sg13g2_slgcp_1``, too weak for a 150 um net. The next tree must give
those gates a leaf buffer or a stronger drive, within the insertion margin
of 7 ps that clk_mesh has now. Not run: bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
grid, power, IR, DRC, LVS, rebuilt, levels, goals, faults and record.
