.. ===========================================================================
.. route_03.rst: second pass to GDS, from route-01's misses to route-03
.. ===========================================================================

==========================================
Runs place-09 to route-03: second pass
==========================================

These runs took the misses of route-01 (``route_01.rst``) one by one and
ended in route-03, the routed pass of the frozen RTL. All ran at 8 threads
(6 for route-02) on the committed scripts of their time; the figures are at
the slow corner in func mode unless a corner is named.

1. Causes found in route-01
===========================

Setup into the SRAM address pins (-5.12 ns at sign-off)
    Route-01 repaired timing only on placement estimates. Its global route
    already read -2.0 ns, and sign-off's extraction found gates such as an
    ``sg13g2_o21ai_1`` driving 399 fF (slew 5.9 ns) into ``A_ADDR``. The
    flow's and sign-off's extraction agree: the same rules file, and
    sign-off's SPEF gave the same wire capacitance as the flow's own
    ``extract_parasitics`` on the nets compared. The estimates are close on
    short nets (median ratio of extracted to estimated wire capacitance
    1.02 over 2,014 sampled signal nets) and low on long ones (1.33 overall
    and 2.1 at the 90th percentile above 50 fF), where routes detour round
    the macros. The platform's RC script also sets 2 ohm per via where the
    technology LEF gives 20; the flow's reports now take the LEF values.
    Fix: repair at global route with global-route parasitics, 20% slew and
    capacitance margins in every ``repair_design``.

Clock trees (insertion 4.1 ns, clock-pin slew 870 ps, long tree nets)
    179 clock nets spanned more than 300 um, up to 1,600 um from one
    level-3 buffer of clk_mem's register tree, and the capture registers of
    the lower cache half sat 300 um from their SRAMs, in the upper half's
    channel, so their ``A_DOUT`` nets reached 270 fF (limit 64 fF) and
    their leaf clock nets 870 ps of slew. Fix: capture registers fixed at
    their pins before the placement that follows the pins; the tree built
    with ``-repair_clock_nets``, 200 um buffer distance, ``sg13g2_buf_16``
    at the root and 120 um clusters.

Shift-mode hold (-1.73 ns)
    In shift mode the clk_pix, clk_mesh and clk_cfg trees start at
    clk_scan without the divider and the root delay of clk_mem. Fix: a new
    stage (``flow/shift_tree.tcl``) buffers the clk_scan input of each
    early mux until every tree's latest sink is within 0.2 ns of the
    latest of all: 33 buffers in route-03, latest sinks 4.97 / 5.10 /
    4.99 / 5.02 ns for clk_mem / clk_pix / clk_mesh / clk_cfg (estimated
    wires). Shift hold before repair went from -1.73 ns to -0.18 ns.

Unconstrained scan ports
    Since the chains were stitched, ``scan_in`` had no arrival and
    ``scan_out`` no bound in func mode. ``scan_in`` now counts from the mean
    clk_mem arrival and ``scan_out`` keeps the 7.0 ns bound.

2. Runs
=======

place-09
    Capture registers moved after global placement, the tree with
    ``-repair_clock_nets`` and the old settings. After the tree the latest
    sinks were 3.81 to 4.35 ns, clk_mem skew 0.64 ns and clk_pix to
    clk_mem crossing skew 0.79 ns (own clock report, estimated wires).
    Global routing ran past 170 extra iterations and disabled trunk rules
    one by one: the capture registers' fanout had stayed in the upper
    channel and their nets crossed the macro columns. Stopped.

place-10 (tree settings)
    On place-09's placement, three tree builds were compared: stock
    (latest sink 4.28 ns, skew 0.64 / 0.54 / 0.24 ns), 200 um distance with
    ``sg13g2_buf_16`` and 120 um clusters (3.78 ns, 0.48 / 0.40 / 0.15 ns)
    and ``-no_insertion_delay`` (4.25 ns, 0.84 to 1.74 ns). The second
    became the flow's. With the global-route adjustments of route-01
    (0.65 / 0.5 / 0.15 / 0.15) this tree still overflowed 79 edges after
    five iterations; with 0.4 / 0.3 / 0.15 / 0.15 none.

route-02
    place-10's tree, repaired after the tree (-0.696 ns of setup at the
    slow corner) and at global route with the new adjustments: no overflow,
    -3.023 ns before and -1.352 ns after repair, TNS -26.1 ns, all of it on
    ``fetch.calc_acc`` and ``fetch.start_addr0``. The path ran from the
    slot select through the camera mux and the step select into the 29-bit
    adder (38 levels, 7.3 ns of logic, 0.44 ns of skew against it). That
    called for the RTL change below. Detailed routing was stopped after 52
    minutes in its first iteration (17,841 markers at 80%) to free the
    cores for route-03.

fn-06 (RTL change)
    The start-address addend became a register one step ahead
    (``rtl/warp_fetch.v``), so the adder sees only registers. ``make
    function``: bench 17 of 17, coverage and mutants pass. One control
    mutant survived (number 97: ``calc_origin`` forced to 1 in the
    ``accept`` branch). It is equivalent by this reasoning, not by a proof:
    ``accept`` needs ``calc_done``, which is set only on the last step,
    where ``calc_load`` is set too; while ``calc_load`` is 1 the data
    branch takes the load and ignores ``calc_origin``, and the first active
    cycle sets ``calc_origin`` from ``calc_load`` as the design does.

place-11
    The capture registers fixed at their pins ahead of the second global
    placement, on the old RTL: clk_mem -0.365 ns at placement. Stopped at
    the tree for the RTL change.

place-12 and route-03
    The frozen RTL with every fix above. Placement: clk_mem -0.018 ns (TNS
    -0.035 ns), clk_pix +0.059 ns, 58.0% utilization. After the tree and
    repair: setup -0.037 ns slow, hold +0.061 ns slow, +0.078 ns fast,
    +0.080 ns in shift mode. The first global-route attempt read -1.445 ns
    (``A_ADDR``) before and -0.545 ns after repair, then stopped on
    GRT-0116 in the incremental pass after repair; both global-route
    stages now finish with a full global route that is checked for
    overflow.

    In the second attempt, repair at global route took setup from
    -1.445 ns to -0.668 ns (clk_mem, ``filter.p00``) and -0.593 ns
    (clk_pix, ``blend.blend_sample1``), TNS -11.6 ns, with no overflow
    after the full global route and no antenna violation left (101 found,
    0 after four rounds). Fast-corner hold after its repair: +0.036 ns.
    The own clock report on that database (estimated wires) gives:

    ========= =========== =========== ==========
    Clock     Latest slow Latest fast Skew slow
    ========= =========== =========== ==========
    clk_mem   3.817 ns    1.827 ns    0.440 ns
    clk_pix   3.709 ns    1.776 ns    0.334 ns
    clk_mesh  3.739 ns    1.810 ns    0.123 ns
    clk_cfg   1.695 ns    0.767 ns    0.175 ns
    ========= =========== =========== ==========

    Crossing skew reaches 0.630 / 0.613 / 0.751 ns at the slow corner
    (clk_mem to clk_pix, clk_pix to clk_mem, clk_mesh to clk_pix) and at
    most 0.323 ns at the fast corner; no endpoint is unconstrained; every
    crossing meets setup and hold at both corners. Insertion stays above
    the 3.0 ns target: the clock gates' subtrees and the tree builder's
    balancing buffers set the latest sinks.

    Detailed routing took the markers from 30,532 after the first
    iteration to 86 after the eighth (85 minutes at 8 threads). The
    guide-tile iterations that followed ran on one thread, 22 and 17
    minutes each, and left 74 markers; the run was stopped in the tenth.
    ``flow/route.tcl`` now ends the router after iteration 8, and route-03
    was routed again with that bound: 74 markers, 85 antenna nets.

3. Sign-off run so-03
=====================

``signoff run signoff/warp.toml --record`` ran in full (10:35 to 12:33,
DRC 7,033 s): SIGNOFF FAIL. Passed: lock, design, size, bench, crossings,
coverage, equiv, placement, parasitics, corners, grid, macros, mutants,
exceptions. Misses, each in ``signoff/pending``: setup -2.471 ns slow
(106 endpoints, filter crossbar), hold -0.013 ns fast and -0.192 ns in
shift mode; 42 slew pins, 5 capacitance pins, one clock root with fanout
16; the divider flops' shift-mode port skew (2.72 ns); 85 antenna nets;
routing, DRC (19) and LVS (9 shorts) in one region at the west end of the
lower cache channel; the scan_in func budget (sdc). Structure failed on
seven constant fill-port bits that the configuration now allows (a
``--only structure`` run then passed). gatesim, rtl, power (24.38 mW) and
IR (0.15% / 0.28%) passed under stale pending rows, which are removed.
The own clock report with so-03's parasitics: insertion 3.69 / 3.61 /
3.58 / 1.76 ns slow, skew at most 0.47 ns, crossing skew up to 0.68 ns and
clk_pix to clk_mem setup -0.532 ns slow; all within limits at the fast
corner. The scan shift simulation passed 15,877 bits on all eight chains.
