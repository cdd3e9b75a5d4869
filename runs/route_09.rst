.. ===========================================================================
.. route_09.rst: eighth routed pass, causes and runs
.. ===========================================================================

==========================
Route-09: causes and runs
==========================

This pass takes route-08's flow (``route_08.rst``) with one change in the
routing stage, the rule for load pins over their own slew limit, and runs
the routing stage and every stage after it again. The placement
(place-14), the clock trees, the global route and route-08's clock-port
stage are taken over stage for stage: the make stamps of every stage up to
``5_1_3_clock_ports`` held. All stages ran at 12 threads.

1. Cause and change
===================

SRAM address input over its slew limit (so-08b electrical)
    On route-08, ``cache.half[1].bank[1].macro.macro/A_ADDR[5]`` stood at
    0.6046 ns against the macro's 0.5952 ns at slow. Its driver, an
    ``sg13g2_o21ai_1``, had 0.453 ns at its own output pin and its input
    came from an ``sg13g2_nand2_1`` with a 1.265 ns slew on 136 fF and
    1.99 ns of setup slack. The routing stage's weak-driver rule judges a
    driver by its own slew (0.6 ns near a critical path, 2.0 ns
    anywhere), so it passed both drivers, and the pin, whose limit is
    lower than the library's, stayed over (``route_08.rst``, Sections 3
    and 6).

Load-pin rule in the routing stage (``flow/route.tcl``, ``buffer_slew_pins``)
    In each repair round, after the weak-driver rule, every input pin
    that ``report_check_types -max_slew -violators`` lists over its own
    limit, and whose driver is within that limit, gets an
    ``sg13g2_buf_4`` placed at the pin, which drives the pin alone. The
    round's detailed placement legalizes the cell and the round routes its
    nets again in the same session as every other repair, so no wire is
    read back into a new session. A report line that names a violation
    and does not parse stops the stage (FLW 178). The new-session ECO
    stage of route-08 is removed.

The other changes of route-08 stay: the ``sg13g2_buf_16`` at the clk_mem
and clk_scan pins (``flow/clock_ports.tcl``), the delay cell for hold at
macro pins, and the GDS stream without timestamps.

2. Runs
=======

route-09, routing stage (92 minutes at 12 threads)
    ``reports/5_2_route_timing.txt``; each round's figures are from an
    extraction in a process of its own, slow for setup, slew and
    capacitance, fast for hold:

    ============================== ========= ========= ========= ====== ===== =========== =====
    Step                           Setup     TNS       Endpoints Slew   Cap   Hold, fast  Ends
    ============================== ========= ========= ========= ====== ===== =========== =====
    first detailed route (32 min)  -1.554 ns -17.067   55        9      2     +0.025 ns   0
    after repair round 1           +0.047 ns 0.000     0         0      0     -0.004 ns   2
    after repair round 2           +0.051 ns 0.000     0         0      0     +0.015 ns   0
    final, after antenna repair    +0.049 ns 0.000     0         0      0     +0.024 ns   0
    ============================== ========= ========= ========= ====== ===== =========== =====

    The first detailed route is route-08's to the figure, as its inputs
    are. Round 1 buffered 121 weak drivers (10 by capacitance) and put
    one ``sg13g2_buf_4`` (``slew_1_1``) at
    ``cache.half[1].bank[1].macro.macro/A_ADDR[5]``, route-08's pin;
    709 cells changed and 589 nets were routed again to 0 markers. After
    it no pin was over its slew limit. Round 2 buffered 10 drivers and put
    2 hold cells in (46 cells changed), round 3 put 1 hold cell in for an
    endpoint at +0.015 ns, under the stage's 0.02 ns margin (2 cells
    changed). 757 cells changed by timing repair in all. Antenna repair:
    127 nets, then 2, then 0. Every detailed route ended with 0 markers,
    and no hold endpoint was left without a cell.

route-09, fill, final database and GDS (64 s)
    The fill stage counted 38,535 routed nets carrying 85,818
    minimum-area patches. Utilization 64.5% without fill
    (``reports/6_final_area.txt``).

route-09, hand-off (``make handoff HANDOFF_RUN=route-09``, 4 minutes)
    LEF abstract with 0 errors in its check, Liberty at slow and fast
    against flat timing with 0 arcs missed or over the 20 ps tolerance
    (``make check-liberty``), and the
    clock report with the flow's parasitics (Section 3).

3. Results
==========

Flow figures come from the final reports (``make reports``, sign-off's
extraction method) and the project's clock report with the same
parasitics (``make handoff-clock-report``), func mode unless noted.

=========================================== ====================== ====================== ======================
Figure                                      route-07               route-08 (routed)      route-09
=========================================== ====================== ====================== ======================
setup clk_mem / clk_pix, slow               +0.046 / +0.057 ns     +0.047 (stage)         +0.049 / +0.093 ns
setup clk_mesh / clk_cfg, slow              +1.794 / +9.901 ns     n/a                    +1.694 / +9.901 ns
hold func slow / fast                       +0.222 / +0.025 ns     n/a / +0.017 ns        +0.228 / +0.024 ns
hold shift slow / fast                      +0.206 / +0.025 ns     n/a                    +0.229 / +0.026 ns
insertion clk_mem / clk_pix / clk_mesh      3.019 / 2.849 / 2.993  2.859 / 2.718 / 2.882  2.866 / 2.721 / 2.889
insertion clk_cfg                           1.652 ns               1.641 ns               1.641 ns
skew, worst domain                          0.364 ns               0.355 ns (clk_mem)     0.355 ns (clk_mem)
crossing skew, worst pair                   0.459 ns               0.481 ns (pix to mem)  0.478 ns (pix to mem)
clock report misses, slow / fast            1 / 0                  0 / 0                  0 / 0
latest clk_scan arrival, shift, slow        3.963 ns               n/a                    3.067 ns
slew / capacitance pins over (flow)         0 / 0                  1 / 0                  0 / 0
=========================================== ====================== ====================== ======================

Route-07's and route-08's columns are from ``route_07.rst`` and
``route_08.rst`` (route-07 and route-08 with sign-off's parasitics of
so-07 and so-08b). At the fast corner route-09's clock report gives
insertion at most 1.263 ns (clk_mem), skew at most 0.192 ns and crossing
skew at most 0.228 ns, with hold on the crossings at least +0.024 ns
(clk_pix to clk_mem).

Clock breakdown of the latest sinks at slow with so-09's parasitics
(``make clock-breakdown``, ``reports/clock_breakdown_slow.txt``), in the
segments of specification 11.4:

============================================= ======== ============= =============
Segment                                       Budget   clk_pix       clk_mem
                                                       latest sink   latest sink
============================================= ======== ============= =============
port to root mux output                       0.55 ns  0.414 ns      0.414 ns
divider, mux and root buffer (clk_mem: delay) 0.95 ns  0.897 ns      0.848 ns
trunk and leaf levels                         0.95 ns  0.890 ns      1.088 ns
clock gate and gate net                       0.45 ns  0.520 ns      0.516 ns
total                                         2.90 ns  2.721 ns      2.866 ns
============================================= ======== ============= =============

Of the 0.414 ns to the root mux output, the pin buffer takes 0.133 ns,
its wire to the mux 0.028 ns and the mux 0.224 ns. The clock-gate segment
is over its budget by 0.07 ns in both domains, as in route-05, and
clk_mem's trunk and leaf levels by 0.14 ns. The port segment's 0.136 ns
of room and the room in the middle segments make up for both, and every
total is within its 2.90 ns budget. The breakdown script took the wrong input
at a clock mux once the clk_scan buffer was strong (clk_scan's data
arrival at the unselected input came later than the clock's); it now
skips inputs whose arc the mode's constants switch off.

The flow's electrical report (``reports/6_final_func_slow_electrical.txt``)
lists 35 pins with a fanout over 8, the largest 19 at ``fanout10585/X``.
OpenSTA in the flow counts the antenna diodes on a net as loads and
sign-off does not; this was traced on one net only (``route_08.rst``,
Section 1), and sign-off's electrical check is the judge (Section 4).

4. Sign-off run so-09
=====================

so-09a: ``make signoff SIGNOFF_FLAGS=--record`` on route-09 (stopped)
    Started at 20:18 and stopped at 20:53, during DRC, since one check had
    failed: **rebuilt**, on the slow Liberty model. The committed model
    (``make handoff``, 20:14) and the one that the sign-off target had
    just built from the same database and parasitics gave the two timing
    groups of ``rst_mem_n`` (its setup checks against clk_mem and
    clk_cfg) in opposite order; every value was the same. OpenROAD's
    ``write_timing_model`` does not keep the order of a pin's timing
    groups from one session to the next. The other 27 checks that had
    ended passed, LVS among them (frozen not applicable). No record was
    written.

    Change (``flow/views.tcl``): the timing groups of each pin are sorted
    by related pin, timing type and text before the model is written. Two
    builds after the change (``make handoff`` and ``make views
    HANDOFF_COPY=0``) gave byte-identical LEF and Liberty at both
    corners (``cmp``), and the hand-off Liberty was written again.

so-09: ``make signoff SIGNOFF_FLAGS=--record`` on route-09 (20:59 to 22:40)
    Flow from commit 6ad930c, 12 threads: **SIGNOFF PASS**, 30 checks
    passed in both modes at the slow, typical and fast corners (frozen,
    levels, faults and record not applicable), ``runs/signoff.csv``
    written. The project's checks after it passed: scan shift simulation
    (15,920 bits on 8 chains of 955 flops), four-state reset check,
    divider proof, and the clock report at both corners with so-09's
    parasitics (0 misses). Figures from the run's report
    (``route_09_excerpts.txt`` holds the paths and the verdicts):

    ============================== ==================================================
    Check                          so-09 (so-07 on route-07)
    ============================== ==================================================
    setup, slow / typical / fast   +0.059 / +0.932 / +1.423 ns (+0.057 / +0.921 /
                                   +1.420); worst ``fill_rsp_data[11]`` to
                                   ``fetch.response_data[11]_reg``
    hold func, slow / typ / fast   +0.228 / +0.103 / +0.024 ns (+0.222 / +0.098 /
                                   +0.025); worst at fast ``filter.pix_ix1[3]_reg``
                                   to ``cache.half[1].bank[3]`` ``A_ADDR[2]``
    hold shift, slow / typ / fast  +0.229 / +0.103 / +0.026 ns
    clocks                         clock-pin slew 81.1 ps of 150 ps at typical;
                                   port skew 0.217 ns (clk_mem), 0.225 ns
                                   (clk_cfg), 0.222 ns (clk_scan, shift)
    electrical                     0 pins over; largest load 273 fF of 300 fF;
                                   least slew margin 40 ps (``_83099__clone_1``
                                   GATE, 2.467 of 2.507 ns, slow)
    routing                        0 of 59,956 nets open, 0 violations, 0 shorts
    DRC                            0 results, 862 rules
    LVS                            passed, 288,806 instances, 59,958 nets and
                                   244 ports; the SRAMs as black boxes
    antenna, parasitics            passed
    power, typical                 32.64 mW (32.62), 17.88 mW in the clock network
    IR drop, static                0.30% VDD, 0.20% VSS
    size                           60,018 cells placed with 539 antenna diodes
    ============================== ==================================================

    Route-08's miss is gone: with so-09's slow parasitics
    ``cache.half[1].bank[1].macro.macro/A_ADDR[5]`` has a 0.087 ns slew
    behind ``slew_1_1``, whose input sees 0.392 ns from the
    ``sg13g2_o21ai_1``; the path through the pin has 2.252 ns of setup
    slack (OpenSTA on the final database).

    The project's clock report with so-09's parasitics gives the route-09
    column of Section 3 to the picosecond, 0 misses at both corners.
    Setup on the crossings is at least +0.093 ns (clk_mem to clk_pix) at
    slow and hold at least +0.024 ns (clk_pix to clk_mem) at fast.

Release run rel-1.1
    ``make signoff SIGNOFF_FLAGS=--release`` on the same build (22:40 to
    23:04): **SIGNOFF PASS** with the release bars, 31 checks passed
    (record included: every figure of so-09 found again within its
    tolerance), frozen, levels and faults not applicable. Its DRC ran the
    kit's 590 main rules in 987 s with 0 results and, as the command does
    for a release of over 10,000 cells, not the extra rules, which so-09
    ran with 0 results. The project's own checks gave so-09's results
    again: scan shift simulation 15,920 bits, four-state reset check,
    divider proof, and the clock report with 0 misses at both corners.
    This is release 1.1.

5. What the pass settles and what it leaves
===========================================

- clk_mem's insertion is met: 2.866 ns against 3.0 ns at slow with
  sign-off's parasitics (route-07: 3.019 ns), and every figure of the
  clock report is within its limit, with at least 111 ps of room on
  insertion and 122 ps on crossing skew. The pending list is empty.
- The load-pin rule buffered the one pin that route-08 left over its
  limit, inside the routing session, and moved nothing else into a miss:
  setup, hold, slew and capacitance pass at every corner in both modes.
- The timing models are now the same from one build to the next, and so
  is the GDS stream of a DEF.
- Left as they are: the clock-port stage runs after global route and not
  in the clock-tree stage; why a detailed route in a new OpenROAD session
  left clock nets open in route-08 was not traced, and the flow has no
  such step; setup stands at +0.059 ns, the least margin of the design,
  on an input port path whose budget the specification sets.
