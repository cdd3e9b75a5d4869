.. ===========================================================================
.. route_07.rst: sixth routed pass, causes and runs
.. ===========================================================================

==========================
Route-07: causes and runs
==========================

This pass took the misses of sign-off run so-06 on route-06
(``route_06.rst``): minimum-area markers in routing and DRC, one
fast-corner hold endpoint, and one output over its capacitance limit. The
placement (place-14), the clock trees and everything up to global route
are route-06's, stage for stage (the make stamps of every stage up to
``5_1_2_grt_fast`` held); only the routing stage and the stages after it
ran again. All stages ran at 12 threads.

1. Causes
=========

Minimum-area markers (routing and drc)
    so-06 found 9,760 minimum-area markers on Metal2 to Metal4 and DRC
    48,042 M2.d, M3.d and M4.d results. The detailed router meets the
    minimum-area rules with patch rectangles in the wires. OpenRCX's
    ``extract_parasitics`` rewrites every routed wire of the database that
    it extracts, without those patches: on route-05's routed database the
    nets with patches went from 36,877 to 0 (route-06's record). route-06's
    routing stage extracted its own database for each repair round and
    once at the end, and saved the database that the last extraction had
    rewritten: route-06's ``5_2_route.odb`` carries 0 patched nets (the
    count of ``flow/fill.tcl`` below). The router's own marker count read
    0 because the patches were still in place when it counted.

Hold at the fast corner (slack)
    so-06's one failing hold endpoint (-0.005 ns, ``A_ADDR[1]`` of
    ``cache.half[1].bank[1]``, from ``filter.pix_ix1[2]_reg``) lies on a
    net that the routing stage's setup repair had buffered
    (``eco_1_31``): the buffer took the net's other loads, and the
    address pin saw a faster edge. The stage timed the slow corner alone
    and never looked at hold after its own changes.

Capacitance (electrical)
    ``cache.half[1].bank[2].bank_capture[18]_reg/Q`` (``sg13g2_sdfrbpq_1``)
    drove 308.8 fF against its 300 fF limit. Its slew stayed under the
    0.6 ns of the weak-driver rule, which looked at slew alone.

clk_mem insertion (project clock report)
    3.010 ns against 3.0 ns at slow. With so-06's parasitics the clk_mem
    path (late, a setup report into ``fetch.calc_multiplier[1]_reg``)
    runs 0.224 ns in the port (163 fF from the west pin to the root mux),
    0.312 ns in the root mux, 0.87 ns in the five ``sg13g2_buf_4`` and one
    ``sg13g2_buf_8`` that match clk_mem to the divided roots, and 1.09 ns
    in the tree to the leaf buffer ahead of the clock gates; the gate of
    ``fetch.calc_multiplier`` and the two levels of its own tree add
    about 0.46 ns (early delays, from the capture side of the same
    report). The
    next sinks lie at 2.997 ns (clk_mesh, ``vertex.plane``) and 2.995 ns
    (clk_mem), and 301 sinks of the three ratio clocks lie above 2.90 ns:
    the whole tree stands at the limit, not one branch. One matching
    buffer fewer (0.13 ns at slow, 0.054 ns at fast) moves the miss to the
    clk_pix to clk_mem crossing skew (the probe in Section 3). A tree that
    meets both with room needs less insertion in every domain, from the
    trunk and root work of specification 11.4 and a new clock-tree stage,
    which this pass did not run.

2. Changes
==========

Extraction in a process of its own (``flow/extract.tcl``)
    The routing session no longer extracts. For each repair round and at
    the end, it writes its database to a file and runs
    ``flow/extract.tcl`` on that copy in a separate OpenROAD process,
    which extracts as sign-off does (the kit's OpenRCX rules, the
    technology LEF's cut resistances, C_UNIT 1.12 slow and 0.88 fast),
    writes both SPEFs, and lists the fast-corner hold endpoints under
    0.02 ns with the fast SPEF, one corner a session. The routing session
    reads back only the slow SPEF and the hold list.

Hold in the routing stage (``flow/route.tcl``)
    Each listed hold endpoint gets an ``sg13g2_buf_1`` (up to 30 ps
    missing) or an ``sg13g2_dlygate4sd1_1`` in front of its pin, placed at
    the pin, where the endpoint's slow setup slack leaves 0.25 or 0.6 ns;
    the next extraction judges the result. Up to three repair rounds
    (was two); a round ends the loop only with setup above 0.05 ns, no
    slew or capacitance pin over, and no hold endpoint listed. Each round's
    summary line now carries fast-corner hold.

Capacitance in the weak-driver rule
    A driver whose extracted load exceeds 90% of its Liberty
    ``max_capacitance`` is buffered as well, whatever its slew.

Patch check (``flow/fill.tcl``)
    The stage after routing counts the routed nets that carry patch
    rectangles and stops if there are none. On route-06's database it
    reported 0 nets and failed (``runs/own_checks.rst``).

3. Runs
=======

All stages ran at 12 threads (``make route final reports NUM_THREADS=12``)
on route-06's global-route database, which the stage stamps showed
unchanged.

Trial of the new procedures on route-06's routed database
    A copy of the routing stage without its detailed routes, run on
    route-06's ``5_2_route.odb`` at 3 threads, extracted in the separate
    process and gave route-06's final figures again (setup +0.048 ns,
    1 capacitance pin, fast hold -0.005 ns on 1 endpoint), buffered 8
    drivers (5 by capacitance) and put a hold cell in front of each of
    the 4 endpoints under 0.02 ns, with 3.6 to 4.8 ns of slow setup slack
    there. Its first form failed on cell names that route-06's own repair
    had already taken (``eco_1_1``); new cells now take the lowest free
    number.

route-07, routing stage (116 minutes at 12 threads)
    ============================== ========= ========= ========= ====== ===== =========== =====
    Step                           Setup     TNS       Endpoints Slew   Cap   Hold, fast  Ends
    ============================== ========= ========= ========= ====== ===== =========== =====
    first detailed route (41 min)  -1.342 ns -22.040   63        12     4     +0.035 ns   0
    after repair round 1           +0.033 ns 0.000     0         0      0     -0.009 ns   1
    after repair round 2           +0.055 ns 0.000     0         0      0     -0.025 ns   2
    final, after antenna repair    +0.046 ns 0.000     0         0      0     +0.025 ns   0
    ============================== ========= ========= ========= ====== ===== =========== =====

    Figures are extracted as at sign-off by the separate process, slow
    corner for setup, slew and capacitance, fast corner for hold, with
    scan_en free (``reports/5_2_route_timing.txt``). The first detailed
    route gave route-06's figures to the picosecond. Round 1 buffered 129
    drivers (10 of them by capacitance) and changed 747 cells; 650 nets
    were routed again to 0 markers. Round 2 buffered 4 drivers and gave
    3 endpoints an ``sg13g2_buf_1`` each (16 nets routed again); round 3
    gave the 2 endpoints that then failed an ``sg13g2_dlygate4sd1_1``
    each (4 nets). Antenna repair: 109 nets, then 5, then 0, as in
    route-06. Every detailed route ended with 0 markers.

    The ``sg13g2_buf_1`` cells made hold worse, not better: at
    ``A_ADDR[1]`` of ``cache.half[1].bank[1]`` the slack went from
    -0.009 to -0.025 ns. The cell adds 0.05 ns at fast, but it drives the
    pin over a short wire, and the SRAM's hold requirement grows as the
    address edge gets faster: 0.319 ns with the cells against 0.263 ns in
    so-06. With the delay cell behind it the pin meets hold by +0.054 ns
    (flow extraction, fast). The rule's 30 ps step for ``sg13g2_buf_1``
    is too small for SRAM inputs; it is listed as a weakness and was not
    changed after the run.

Probe: one clk_mem matching buffer fewer (estimate)
    On a scratch copy of route-07's final database, ``clk_mem_delay_2``
    was removed and ``clk_mem_delay_0`` joined to the net before it; the
    clock report then ran with route-07's flow parasitics, so the joined
    net kept its old extraction only in part. At slow: clk_mem insertion
    2.880 ns (3.019 ns in route-07), clk_mem to clk_pix setup +0.196 ns,
    0 misses, but the clk_pix to clk_mem crossing skew rose from 0.452 to
    0.591 ns against 0.6 ns; at fast, hold from clk_mem to clk_mesh fell
    from +0.096 to +0.044 ns, 0 misses. One buffer moves clk_mem by
    0.13 ns at slow, and both settings leave one limit within 10 ps, so
    neither went into the flow: the clk_pix to clk_mem crossing carries
    0.45 ns of skew in the built tree, and only a tree with less
    insertion in every domain meets both limits with room.

route-07, fill and GDS
    The fill stage counted 38,608 routed nets carrying 85,850
    minimum-area patches (route-06: 0). 59,996 standard cells without
    fill (515 antenna diodes; route-06: 59,989 and 523), utilization
    64.5% without fill (route-06: 64.4%).

4. Results
==========

Flow figures come from the final reports (``make reports``, sign-off's
extraction method) and the project's clock report with the same
parasitics, slow corner, func mode unless noted.

=========================================== ====================== ======================
Figure                                      route-06               route-07
=========================================== ====================== ======================
setup clk_mem / clk_pix                     +0.048 / +0.061 ns     +0.046 / +0.057 ns
setup clk_mesh / clk_cfg                    +1.793 / +9.930 ns     +1.794 / +9.901 ns
hold func slow / fast                       +0.184 / -0.005 ns     +0.222 / +0.025 ns
hold shift slow / fast                      +0.207 / +0.018 ns     +0.206 / +0.025 ns
insertion clk_mem / clk_pix / clk_mesh      3.010 / 2.847 / 2.997  3.019 / 2.849 / 2.993
insertion clk_cfg                           1.652 ns               1.652 ns
skew, worst domain                          0.355 ns               0.364 ns
crossing skew, worst pair                   0.459 ns               0.459 ns
clock report misses, slow / fast            1 / 1                  1 / 0
slew / capacitance pins over (flow)         0 / 1                  0 / 0
minimum-area patches in the routed database 0 nets                 38,608 nets
=========================================== ====================== ======================

5. Sign-off run so-07
=====================

``make signoff SIGNOFF_FLAGS=--record`` at 12 threads, the views built
first into ``build/warp/handoff`` (10:56 to 12:53, DRC 6,422 s):
**SIGNOFF PASS**, 30 checks passed; frozen, levels, faults and record not
applicable. The pending list held only the project's own clock-report
row. A routing-only run before it (``--only routing``, its own
``--out``) had already found nothing under the routing row. Excerpts are
in ``route_07_excerpts.txt``.

================================ ===================================================
Check                            so-07
================================ ===================================================
setup, slow / typical / fast     +0.057 / +0.921 / +1.420 ns (func); worst at slow
                                 ``filter.channel[2].top1[1]_reg`` to
                                 ``blend.blend_sample1[27]_reg`` (clk_mem to clk_pix)
hold, slow / typical / fast      +0.222 / +0.098 / +0.025 ns (func), +0.206 / +0.098 /
                                 +0.025 ns (shift); worst at fast
                                 ``fetch.calc_acc[12]_reg`` to ``fetch.box_addr[4]_reg``
routing                          0 markers, 0 opens, 0 shorts
drc                              0 results
antenna                          0 nets over the rule
electrical                       0 pins over; largest load 271.3 fF of 300 fF
                                 (``vertex.state[1]_reg/Q``, slow), largest slew
                                 0.584 of 0.595 ns (an SRAM data input, slow)
clocks                           clock-pin slew 78.7 ps of 150 ps at typical; port
                                 skew 0.217 ns (clk_mem), 0.221 ns (clk_cfg),
                                 0.220 ns (clk_scan)
power, typical, workload         32.62 mW (clock 17.86 mW)
IR drop, static                  0.30% VDD, 0.20% VSS
LVS, gatesim, equiv, rtl         passed
size                             49,587 cells synthesized, 59,996 placed
================================ ===================================================

The project's own checks of ``make signoff``: scan shift simulation PASS
(15,920 bits on 8 chains of 955 flops), four-state reset check PASS,
divider proof and cover PASS, and the clock report with so-07's
parasitics: 1 miss at slow (clk_mem insertion 3.019 ns against 3.0 ns,
``fetch.calc_multiplicand[19]_reg``) and 0 at fast. The target therefore
exits non-zero, as it should while that row is open.

Release run rel-1.0
    ``make signoff SIGNOFF_FLAGS=--release`` on the same build (13:08 to
    13:37; the command refuses ``--record`` together with ``--release``):
    **SIGNOFF PASS** with the release bars, 31 checks passed (record
    included: every figure of so-07 found again within its tolerance),
    frozen, levels and faults not applicable. Its DRC ran the kit's 590
    main rules in 1,349 s with 0 results and, as the command does for a
    release of over 10,000 cells, not the extra rules, which so-07 ran
    with 0 results. The project's own checks gave so-07's results again,
    the clock report included (1 miss at slow).

6. Open
=======

- clk_mem insertion 3.019 ns at slow against 3.0 ns (the project's clock
  report; the sign-off command's own clock checks pass). Section 1 gives
  the cause and Section 3 the probe; a tree with less insertion in every
  domain is the fix, and it needs a new clock-tree stage and a new
  routed pass.
- The hold cell rule's ``sg13g2_buf_1`` step does not suit SRAM inputs,
  whose hold requirement grows with a faster edge; the delay cell of the
  next round closed those endpoints here.
- The flow's electrical report counts fanout differently from sign-off
  (16 against 6 at ``fanout10585/X``); sign-off's figure stands, and the
  difference was not traced.
- The GDS stream writes the time into its BGNLIB and BGNSTR records, so a
  rebuild does not reproduce the committed checksum
  (``handoff/warp.gds.sha256``); a second stream of route-07's DEF
  differed in those 261 records only. Streaming without timestamps
  changes the signed-off file, so it waits for the next routed pass.
