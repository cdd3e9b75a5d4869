.. ===========================================================================
.. route_08.rst: seventh routed pass, causes and runs
.. ===========================================================================

==========================
Route-08: causes and runs
==========================

This pass took the one miss that sign-off run so-07 left on route-07
(``route_07.rst``): clk_mem's insertion in the project's clock report,
3.019 ns against 3.0 ns at the slow corner. The placement (place-14), the
clock trees and the global route are route-07's, stage for stage (the make
stamps of every stage up to ``5_1_2_grt_fast`` held); a new stage on the
global-routed database puts a buffer at the clk_mem and clk_scan pins, and
the routing stage and the stages after it ran again. All stages ran at 12
threads.

**Route-08 is not signed off, and its flow is not the main flow.** The
clock-pin buffers met the insertion target with room, but the routed
design kept one SRAM input 9 ps over its slew limit, and the ECO stage
written to mend it broke 57 clock nets (Section 5). The signed-off design
stays route-07 (so-07, release 1.0). The pass's flow, from the clock-port
stage on, stands on the branch ``route-08`` of this repository; there the
ECO stage is removed again and the routing stage carries a rule for load
pins over their own slew limit (Section 6), whose report parse finds the
one pin on route-08's routed database with so-08b's SPEF but whose edit
has not yet run in a routed pass. ``make`` on the main branch builds
route-07.

Later: route-09 (``route_09.rst``) ran that flow with the load-pin rule,
was signed off (so-09), and its flow is the main flow since.

1. Causes
=========

clk_mem insertion (project clock report)
    Read on route-07's final database with the flow's parasitics (slow,
    func), the clk_mem pin drove its route to the root mux itself: 163 fF
    (159 fF of wire over the 788 um from the west pin to the mux), 0.224 ns
    from the clock edge to the mux input with a 0.284 ns slew there, under
    sign-off's ``sg13g2_buf_4`` as the chip's driver. The root mux
    (``sg13g2_mux2_2``) took 0.312 ns on that slew. The pin and the root
    mux are common to all three ratio trees, so time taken there counts in
    each tree's insertion and in no crossing's skew. In a trial on the
    same database, sign-off's driver replaced by an ``sg13g2_buf_8`` or
    ``sg13g2_buf_16`` at the pin (a driving-cell change in the session,
    not an edit) brought the root mux output from 0.536 to 0.389 and
    0.319 ns; that figure leaves out the chip driver's own delay into the
    buffer's input, so it overstates the gain.

clk_scan slew at the clock muxes (found on the way)
    The clk_scan pin drove an ``sg13g2_buf_1`` from the port buffering,
    and that cell drove 201 fF to the four clock muxes (the clk_mem mux and
    the shift-tree buffers of the other three): 0.96 ns and a 1.27 ns slew
    at the muxes at slow in shift mode. No check of the sign-off command or
    of the project reads the slew at a mux input (the clock-pin slew check
    reads register clock pins), and the SDC sets no clock-path slew limit;
    the figure was read in the trial above and stood unseen in every
    earlier pass.

Hold cells at SRAM inputs (a listed weakness)
    In route-07 an ``sg13g2_buf_1`` made hold at an SRAM address pin worse,
    because the macro's hold requirement grows with a faster input edge
    (``route_07.rst``, Section 3).

GDS checksum (a listed weakness)
    The stream wrote the time into its BGNLIB and BGNSTR records, so no
    rebuild reproduced the committed checksum.

Fanout in the flow's electrical report (a listed weakness, now traced)
    The flow's report gave ``fanout10585/X`` a fanout of 16 against
    sign-off's 6. The net has 6 logic loads and 10 antenna diodes
    (``sg13g2_antennanp``) from the routing stage's antenna repair: OpenSTA
    in the flow counts each diode's pin, sign-off does not. Read on
    route-07's final database; the flow's report was left as it is.

2. Changes
==========

These changes stand on the branch ``route-08``; the main branch keeps
route-07's flow.

Clock-port stage (``flow/clock_ports.tcl``, ``make clock-ports``)
    A stage between fast-corner hold repair at global route and routing.
    clk_mem gets a new ``sg13g2_buf_16`` (``clk_mem_pin_buffer``) beside
    its pin, which takes the root mux input and its antenna diode from the
    port net; clk_scan's port buffer becomes an ``sg13g2_buf_16``. Both are
    legalized by the detailed placer, the changed nets are routed again in
    the incremental global router, and a full global route follows, as in
    the stages before it. The stage fails unless each of the two ports
    drives its ``sg13g2_buf_16`` alone. clk_cfg keeps its pin on its mux:
    with 84 fF behind the pin, a buffer there took its insertion from 1.593
    to 1.623 ns (placement parasitics) in a trial of this stage, against
    2.7 ns, for no gain. The step belongs in ``flow/cts.tcl`` when the
    clock-tree stage runs again; it went in after global route so that the
    placement, trees and repairs that so-07 signed off stay as they are.

Hold cells at macro pins (``flow/route.tcl``)
    A hold endpoint on a macro pin always takes ``sg13g2_dlygate4sd1_1``.

GDS without timestamps (``flow/stream_gds.py``)
    Written with KLayout's ``gds2_write_timestamps`` off. Two streams of
    route-07's DEF then gave the same checksum.

3. Runs
=======

Clock-port stage, route-08 (80 s at 12 threads)
    ``reports/5_1_3_clock_ports.txt``, global-route parasitics, slow:

    ======== ============================ ============================ ==========================
    Port     pin of the root mux          before                       after
    ======== ============================ ============================ ==========================
    clk_mem  ``u_mem_mux`` A0             0.212 ns, slew 0.262 ns      0.212 ns, slew 0.102 ns
    clk_scan ``u_mem_mux`` A1             0.919 ns, slew 1.093 ns      0.217 ns, slew 0.117 ns
    ======== ============================ ============================ ==========================

    The clk_mem buffer adds its own delay where the pin's load was, so the
    mux input sees the edge at the same time; the gain is in the mux,
    which switches faster on the sharper edge. The detailed placer moved
    22 cells near the west pins, the farthest by 16.3 um (a comparison of
    both databases). The project's clock report with placement parasitics
    on the databases before and after the stage (slow):

    ============================== ======================= =======================
    Figure (ns)                    ``5_1_2_grt_fast``      ``5_1_3_clock_ports``
    ============================== ======================= =======================
    insertion clk_mem / pix / mesh 2.923 / 2.834 / 2.944   2.834 / 2.747 / 2.857
    insertion clk_cfg              1.593                   1.593
    skew, worst domain             0.302                   0.302
    crossing skew, worst pair      0.481 (pix to mem)      0.483 (pix to mem)
    ============================== ======================= =======================

    The clk_cfg figure of the first trial of the stage, which buffered
    clk_cfg too, was 1.623 ns. Fast-corner
    hold with global-route parasitics went from +0.053 to +0.028 ns in
    func mode and from +0.053 to +0.028 ns in shift mode, the new worst at
    ``cache.half[1].bank[3].bank_capture[17]_reg/SCD``, 0 failing; the
    routing stage judges hold again with extracted parasitics.

route-08, routing stage (99 minutes at 12 threads)
    ============================== ========= ========= ========= ====== ===== =========== =====
    Step                           Setup     TNS       Endpoints Slew   Cap   Hold, fast  Ends
    ============================== ========= ========= ========= ====== ===== =========== =====
    first detailed route (39 min)  -1.554 ns -17.067   55        9      2     +0.025 ns   0
    after repair round 1           +0.052 ns 0.000     0         1      0     -0.006 ns   1
    after repair round 2           +0.051 ns 0.000     0         1      0     +0.021 ns   0
    final, after antenna repair    +0.047 ns 0.000     0         1      0     +0.017 ns   0
    ============================== ========= ========= ========= ====== ===== =========== =====

    Figures as in route-07 (``reports/5_2_route_timing.txt``). Round 1
    buffered 121 drivers (10 by capacitance) and changed 707 cells; 587
    nets were routed again to 0 markers. Round 2 buffered 8 drivers and put
    2 hold cells in; round 3 found nothing to do under its rules. Antenna
    repair: 126 nets, then 6, then 0. Every detailed route ended with 0
    markers. The one slew pin left is
    ``cache.half[1].bank[1].macro.macro/A_ADDR[5]``: 0.605 ns against the
    macro's 0.595 ns at slow, behind an ``sg13g2_o21ai_1`` with 0.453 ns at
    its output, whose input comes from an ``sg13g2_nand2_1`` with 1.265 ns
    on 136 fF and 1.99 ns of setup slack. The weak-driver rule looks at a
    driver's own slew (0.6 ns near a critical path, 2.0 ns anywhere) and so
    passes both drivers; the route-07 rule had the same gap.

route-08, ECO stage (33 minutes at 12 threads)
    ``reports/5_2_2_eco.txt``; each round's figures are from a new
    extraction in the separate process, slow for setup, slew and
    capacitance, fast for hold:

    ====== ========= ========== ====== ===== =========== ======= ==================================
    Round  Setup     Endpoints  Slew   Cap   Hold, fast  Failing Edits
    ====== ========= ========== ====== ===== =========== ======= ==================================
    1      +0.047 ns 0          1      0     +0.017 ns   0       1 buffer at the SRAM pin, 1 hold
                                                                 cell (4 nets without wires
                                                                 routed)
    2      +0.014 ns 0          0      0     -0.022 ns   4       8 hold cells (68 nets without
                                                                 wires routed)
    3      +0.014 ns 0          0      0     -0.011 ns   1       1 hold cell (13 nets without
                                                                 wires routed)
    4      +0.014 ns 0          0      0     +0.021 ns   0       none; database saved
    ====== ========= ========== ====== ===== =========== ======= ==================================

    The first detailed route of the new session left 150 markers after its
    first iteration and routed again, besides the 4 nets of the edits, 119
    nets whose wires it had read back (123 changed nets in a comparison of
    the two databases, among them trunk and leaf nets of the cfg, clk_mem
    and blender trees). That moved the clock figures and setup by more
    than the edits could (on nets that so-08 then found open, Section 5):
    setup from +0.047 to +0.014 ns and fast-corner
    hold at four SRAM address pins and one scan input below zero, which
    rounds 2 and 3 mended with delay cells at the pins. Rounds 2 and 3
    found more nets without wires (68 and 13) than their edits had
    touched (16 and 2); where the others lost their wires was not traced.
    A first form of the stage, with one round and no hold repair, ended at
    the state of round 2 (-0.031 ns on 4 endpoints); the second form
    replaced its database.

route-08, fill and GDS
    After the ECO stage, the fill stage counted 38,537 routed nets carrying
    85,838 minimum-area patches, 60,031 standard cells without fill (545
    antenna diodes, 11 cells from the ECO stage), utilization 64.5%
    without fill. Two streams of route-07's DEF without timestamps gave
    the same checksum.

4. Results
==========

Flow figures come from the final reports (``make reports``, sign-off's
extraction method) and the project's clock report with the same
parasitics (``make clock-report``), func mode unless noted. route-08
(routed) is the routing stage's database; the last column is the database
after the ECO stage, whose clock nets were found broken by so-08
(Section 5), so its figures are withdrawn and stand here only as what the
flow reported.

=========================================== ====================== ====================== ======================
Figure                                      route-07               route-08 (routed)      after ECO (withdrawn)
=========================================== ====================== ====================== ======================
setup clk_mem / clk_pix, slow               +0.046 / +0.057 ns     +0.047 (stage)         +0.014 / +0.029 ns
setup clk_mesh / clk_cfg, slow              +1.794 / +9.901 ns     n/a                    +1.673 / +9.938 ns
hold func slow / fast                       +0.222 / +0.025 ns     n/a / +0.017 ns        +0.197 / +0.021 ns
hold shift slow / fast                      +0.206 / +0.025 ns     n/a                    +0.197 / +0.021 ns
insertion clk_mem / clk_pix / clk_mesh      3.019 / 2.849 / 2.993  2.859 / 2.718 / 2.882  2.849 / 2.627 / 2.833
insertion clk_cfg                           1.652 ns               1.641 ns               1.622 ns
skew, worst domain                          0.364 ns               0.355 ns (clk_mem)     0.473 ns (clk_mem)
crossing skew, worst pair                   0.459 ns               0.481 ns (pix to mem)  0.595 ns (mesh to pix)
clock report misses, slow / fast            1 / 0                  0 / 0                  0 / 0
latest clk_scan arrival, shift, slow        3.963 ns               n/a                    3.044 ns
slew / capacitance pins over (flow)         0 / 0                  1 / 0                  0 / 0
=========================================== ====================== ====================== ======================

The clock-port stage did what it was for: clk_mem's insertion fell by
0.16 ns in the routed database, with the crossing skew where it was. The
changes of the last column (clk_mem skew 0.473 ns, crossing skew
0.595 ns) came from the clock nets that the ECO stage's first detailed
route routed again and partly left open (Section 5).

5. Sign-off runs so-08 and so-08b
=================================

so-08: ``make signoff SIGNOFF_FLAGS=--record`` on the database after the ECO stage
    Started at 17:12 and stopped after 29 checks (DRC still running),
    since three had already failed: parasitics (57 of 59,928 nets with no
    or partial parasitics), routing (57 of 59,963 signal nets open, one
    Metal3 spacing result and 85 minimum-area results on Metal3 and
    Metal4, all on clock nets) and LVS (the same 57 opens). The open nets
    are clock nets that the ECO stage's first detailed route had routed
    again, for example ``clknet_5_16__leaf_blend.clk_mem_regs``, whose
    driver no longer reaches ``clk_mem_balance_15/A``. The router counted
    0 markers, and the flow's extraction read the broken nets without a
    word, so the ECO stage's summary (setup +0.014 ns, hold +0.021 ns) and
    the clock figures of the last column of Section 4 describe broken
    trees and are withdrawn. The other 26 checks that ran passed
    (electrical with 0 slew pins, slack, clocks, antenna, gatesim, power,
    IR drop, among them). No record was written.

    Cause, as far as it was read: a detailed route in an OpenROAD session
    that did not route the database itself does not keep all the wires it
    reads back (the note at the head of ``flow/reroute.tcl`` from route-04
    and route-05). With the minimum-area patches now kept, it no longer
    routed the whole design again, but it did route about 120 nets again
    that nobody had touched, clock nets with the trunk rule among them,
    and left some of them open. Why those nets, and why its own check
    missed the opens, was not traced.

so-08b: ``signoff run --only lock,design,parasitics,corners,slack,clocks,electrical,routing,antenna,placement`` on route-08 without the ECO stage
    Fill, final database and GDS rebuilt from the routing stage's database
    (``--out build/signoff/so08b``, 17:53 to 18:02): **SIGNOFF FAIL**, 9
    checks passed, electrical failed, the rest not run. The one miss:

    - slew at ``cache.half[1].bank[1].macro.macro/A_ADDR[5]``: 0.6046 ns
      against 0.5952 ns at slow, in both modes (the pin of Section 3).

    ============================== ==================================================
    Check                          so-08b
    ============================== ==================================================
    setup, slow                    +0.056 ns (``fill_rsp_data[9]`` to
                                   ``fetch.response_data[9]_reg``)
    hold, slow / typical / fast    +0.227 / +0.101 / +0.017 ns (func); shift at fast
                                   +0.024 ns
    routing                        0 of 59,952 nets open, 0 violations
    antenna, parasitics            passed
    clocks                         clock-pin slew 81.7 ps of 150 ps at typical; port
                                   skew 0.218 ns (clk_mem), 0.223 ns (clk_cfg)
    electrical                     1 slew pin over (above); capacitance at most
                                   261.1 fF of 300 fF
    not run                        DRC, LVS, IR drop, power and the function checks
    ============================== ==================================================

    The project's clock report with so-08b's parasitics gives the routed
    column of Section 4 to the picosecond: at slow clk_mem 2.859, clk_pix
    2.718, clk_mesh 2.882 and clk_cfg 1.641 ns, skew at most 0.355 ns,
    crossing skew at most 0.481 ns (clk_pix to clk_mem), setup on the
    crossings at least +0.098 ns; at fast at most 1.260 ns, hold on the
    crossings at least +0.017 ns; **0 misses at both corners**.

6. What the pass settles and what it leaves
===========================================

- The clock-pin buffer closes clk_mem's insertion: 2.859 ns against
  3.0 ns at slow with sign-off's parasitics (route-07: 3.019 ns), and
  every clock-report figure within its limit with 119 ps or more of room,
  crossing skew unchanged. It moved no path into a miss (so-08b slack
  passed at every corner in both modes). The shift-mode clock reached the
  clk_mem mux with a 0.117 ns slew at global route, against 1.093 ns
  before the stage.
- The routing stage's weak-driver rule leaves a load pin over its own
  limit when the drivers are each within the rule's bounds:
  ``A_ADDR[5]`` at 0.6046 ns against 0.5952 ns. The fix belongs in that
  rule, inside the routing session (a pin over its own limit gets a
  buffer at the pin, or its driver's driver is buffered), where the
  repair rounds route again without touching other nets.
- A detailed route in a new session is not a safe ECO on this design: it
  broke 57 clock nets while reporting 0 markers. An ECO stage must be
  checked for opens with the sign-off's own routing and LVS checks before
  its database is used.
- The clock-port step belongs in the clock-tree stage, ahead of repair and
  global route.
- Next pass, from the branch's flow: the clock-port buffers, the
  weak-driver rule for load pins, the routing stage again, and a full
  sign-off. The fanout difference between the flow's report and sign-off
  is now explained (Section 1) and needs no change.
