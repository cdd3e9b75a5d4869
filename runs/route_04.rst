.. ===========================================================================
.. route_04.rst: third routed pass, causes and runs
.. ===========================================================================

==========================
Route-04: causes and runs
==========================

This pass took so-03's misses (``route_03.rst``) by their causes, read from
so-03's own reports and parasitics. The RTL is the frozen one of route-03.

1. Causes
=========

Wire estimates against sign-off's extraction
    so-03's worst setup path (-2.471 ns, ``filter.capture_half_reg`` to
    ``filter.p00[10]``) had the same cells as at global route, where it
    met by 0.152 ns. Its nets had twice the capacitance there: for
    instance the ``sg13g2_nand2b_1`` net into ``_67155_`` read 0.116 pF
    with global-route parasitics and 0.244 pF in so-03's slow SPEF, and
    the slew pins (worst 4.215 ns at ``wire9120/A``) were such nets.
    Two things add up. The detailed routes between the two cache channels
    run round the macro columns (the net into ``wire9120`` is 920 um long
    for 320 um between its pins), mostly on Metal4 and Metal5. And the
    platform's RC values, which the flow used, give Metal5 0.086 fF/um,
    while sign-off extracts about 0.164 fF/um at the typical corner, and
    sign-off scales every capacitance by 1.12 at the slow corner (its
    SPEF's C_UNIT) and by 0.88 at the fast one. ``flow/fit_rc.py`` fits
    capacitance and resistance per layer and a via resistance to
    route-03's routed DEF and so-03's typical SPEF (47,123 nets, median
    capacitance error 13.5%): 0.155 / 0.167 / 0.172 / 0.164 fF/um and
    about 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via (the platform:
    2.5 ohm/um and 2 ohm). Every stage now takes these values, scaled by
    corner (``flow/rc.tcl``, generated).

Router markers on clock trunks
    60 of route-03's 74 markers had a clock trunk of a gated tree on one
    side, and 66 were on Metal2, where the pins are. Trunks now keep
    double width and spacing on Metal3 to Metal5 only.

Antennas after detailed routing
    85 nets were over the ratio after detailed routing, though global
    route's repair (margin 40%) had left none: 23 of them between 200 and
    220, the rest up to 940, on long Metal3 runs. The margin is now 60%.

Shift-mode hold on ports
    so-03's shift-mode hold misses were from ports: ``cfg_wdata`` to
    ``regs.wdata_q`` (-0.192 ns slow), whose D pins the flow's shift repair
    had set false (a scan flop ignores D while shifting, but sign-off times
    it), and ``scan_in[0]`` to ``regs.coef[505]`` (-0.012 ns), where the
    routed cfg tree came 0.64 ns after the port budgets' reference pin.
    The flow's shift repair now keeps the D pins that a ``cfg_*`` port
    reaches, and repairs the ports' hold against an arrival 0.3 ns earlier.

Rebuffer chains at global route
    In route-04's first attempt, repair at global route left
    ``blend.sample0[9]`` at -0.304 ns behind twelve single-load rebuffer
    cells in a row (1.6 ns), and 37 such chained cells in all. Global
    route's repair now removes them and repairs those paths again by
    sizing alone, as placement did.

Clock root fanout
    The tree builder left ``clkbuf_0__40601_`` driving 16 leaf buffers, in
    route-03 and again in route-04. Clock nets over the kit's fanout of 8
    are split into groups by position at global route, each behind a new
    ``sg13g2_buf_16``, so that the branches stay level.

2. Runs
=======

All stages of route-04 ran at 12 threads (``make final NUM_THREADS=12``).
A re-run of placement at that count gave a ``3_place.odb`` identical byte
for byte to the first, so the stamps of the later stages held.

place-13 (placement of route-04)
    With the fitted wire values: clk_mem +0.003 ns, clk_pix +0.076 ns,
    clk_mesh +2.562 ns, clk_cfg +9.597 ns, 53,363 cells, 58.0%
    utilization (place-12: -0.018 ns, 53,325 cells). After the tree and
    repair: setup -0.052 ns slow (TNS -0.212 ns), hold +0.081 ns slow,
    +0.076 ns fast; shift-mode hold went from -0.363 ns to +0.080 ns
    with 77 hold buffers, now including the ports' D pins.

route-04, first global-route attempt
    Before repair -1.966 ns (TNS -98.5 ns); after it clk_pix -0.534 ns
    (``blend.blend_sample1``), clk_mem -0.304 ns (``blend.sample0[9]``
    behind twelve chained rebuffer cells), TNS -4.18 ns, no overflow.
    The 37 chained cells and the root with fanout 16 called for the two
    global-route fixes above; detailed routing was stopped at its start.

route-04
    Global route: the wide root split over two buffers; before repair
    -2.016 ns (TNS -97.1 ns); after repair and the removal of the 37
    chained cells, clk_pix -0.560 ns, clk_mem -0.161 ns
    (``filter.p01[10]``), TNS -3.89 ns; no overflow after the full global
    route; antenna repair with 121 diodes and jumpers left no violation.
    Fast-corner hold at global route +0.052 ns after one buffer.
    Detailed routing (12 threads, 32 minutes): 24,195 markers after the
    first iteration, 203 after the fourth, none after the sixth. The
    router's own antenna check found 84 nets over the ratio.

Antenna repair after routing (experiment on route-03)
    ``repair_antennas`` on route-03's routed database (140 diodes for 85
    nets), then a second ``detailed_route`` in the same session, at 3
    threads: no DRT-1010 this time, but the placement of the diodes moved
    cells, and the router's iterations went from 6,245 markers to 71
    (route-03's hotspot held 74) in about 90 minutes. It was stopped in
    its eighth iteration, before its antenna check, to free the cores for
    sign-off; it is not part of the flow.

exp-05 (global-route experiment, not part of the flow)
    On route-04's databases, rebuilt at 12 threads in a build of its own
    (placement, tree and repairs identical to route-04's by file hash):
    shift-mode repair with every D pin left in gave 250 hold buffers
    (route-04: 77) and +0.078 ns shift hold; at global route, repair with
    ``-max_wire_length 300`` and a setup margin of 0.3 ns. The resizer
    warned that wires shorter than 3,201 um only add delay (RSZ-0065),
    and ``repair_design`` had not finished its first pass after an hour;
    the run was stopped. A wire-length bound is not the way to the
    crossbar's long net.

3. Sign-off run so-04
=====================

``signoff run signoff/warp.toml --record -j 12`` (the command of ``make
signoff``) was started by hand, and the project's own checks after it with
the recipe's commands: a ``make check-floorplan`` at one thread had redone
the floorplan and placement stages, so ``make signoff`` at 12 threads
started to redo them and was stopped. Placement re-run at 12 threads then
gave a ``3_place.odb`` identical to route-04's, so every later stamp held
and the routed database is the one that this flow builds. The run went
in full on route-04 from 17:05 to 19:20 (DRC 7,722 s):
SIGNOFF FAIL, 21 checks passed. Routing (0 violations, 0 opens, 0 shorts),
LVS (0 opens, 0 shorts, 293,514 instances compared) and DRC (862 deck
rules, no marker) were clean; they failed only because their route-03
pending rows had nothing left under them, and those rows are removed.
Power 24.49 mW (typical, workload run), IR drop 0.13% VDD and 0.31% VSS,
gatesim, equiv, crossings, structure, coverage and mutants passed.
Misses, each in ``signoff/pending``:

- setup func slow -1.026 ns (was -2.471 ns), 33 endpoints (was 106), TNS
  -12.66 ns (was -81.3 ns): ``filter.capture_half_reg`` to
  ``filter.p10[11]``. The select of the filter crossbar crosses between
  the cache channels; an ``sg13g2_o21ai_1`` drives 248 fF there (slew
  3.66 ns), where global route's estimate, with the fitted values, gave
  183 fF: the detailed route is about 35% longer than its guide. clk_pix
  +0.157 ns, clk_mesh +2.089 ns, clk_cfg +8.407 ns.
- func hold met at every corner (so-03: -0.013 ns fast). Shift-mode hold
  on ports met (so-03: -0.192 ns); shift-mode hold on D pins
  (``fetch.mesh_buffer`` to ``vertex.plane``) -0.063 / -0.083 / -0.077 ns
  slow / typical / fast on 8 / 29 / 41 endpoints, D paths that the
  flow's shift repair leaves out.
- slew over the limit at 4 pins (so-03: 42), all on the crossbar net;
  capacitance and fanout met (so-03: 5 pins and the root with fanout 16).
- 84 antenna nets (so-03: 85), worst 848.6 on ``scan_in[4]``.
- the divider flops' shift-mode port skew (2.78 ns slow) and the scan_in
  budget in func mode, as in so-03.

The project's own checks on route-04, with so-04's parasitics: scan shift
simulation 15,877 bits on 8 chains, PASS; four-state reset check PASS;
divider proof and cover PASS; clock report (slow) insertion 3.696 /
3.523 / 3.702 / 1.721 ns (clk_mem / clk_pix / clk_mesh / clk_cfg), skew
0.510 / 0.321 / 0.306 / 0.182 ns, crossing skew 0.675 ns (clk_pix to
clk_mem) and 0.869 ns (clk_mesh to clk_pix), 5 misses, exit 1; fast
corner within every limit (insertion at most 1.560 ns, crossing skew at
most 0.392 ns), 0 unconstrained endpoints. The report's crossing setup
and hold figures (clk_mem to clk_pix +0.672 ns slow) are withdrawn: the
report took the first path end of each pair as its worst, and path ends
come by path group, not by slack (found and fixed in route-05, see
``route_05.rst``). so-04's own slack figures stand.
Excerpts (worst path, clock report, global-route usage) are in
``route_04_excerpts.txt``.
