.. ===========================================================================
.. design_review.rst: review findings and their tests
.. ===========================================================================

=====================
Design review record
=====================

1. Findings
===========

The architecture plan was checked against the requirements by working
concrete cases through it: area and pin counts, timing budgets across
corners, the clock and reset plans, and the design's own hazards. The table
below keeps each fault that was shown with a failing case, the fix taken
into the specification, and the test or run that covers it. Test names are
testbench runs (``+test=NAME``), scripts of the project, or flow stages.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Dividers held by ``rst_mem_n`` and domains released slowest first:
       clk_mesh has no edge, its synchronizer never releases, and the block
       never leaves reset.
     - high
     - A two-flop clk_mem synchronizer releases the dividers first, and a
       clk_mem sequencer releases all three domains on the edge where both
       divided clocks rise (specification 9.2).
     - ``reset_mem`` (release in each clk_mem phase of clk_mesh, access in
       the first cycle after); four-state reset simulation
   * - R2
     - A plain 2-bit counter raises clk_mesh on a falling edge of clk_pix,
       so clk_pix to clk_mesh paths have 7.33 ns where STA times 14.65 ns.
     - high
     - The clk_mesh flop toggles only on edges where the clk_pix flop rises
       (specification 9.1).
     - divider proof ``make formal``; the sign-off command's equivalence check
   * - R3
     - ``rst_mem_n`` in mid-burst leaves owed beats that are taken as the
       next frame's mesh, shifting every later burst.
     - high
     - Fabric reset rule, and a drain after release until
       ``fill_rsp_valid`` has been low for 64 cycles (interface 5.2).
     - ``fill_reset`` (fabric that keeps and fabric that drops its queue)
   * - R4
     - ``rst_cfg_n`` during the shadow copy mixes old, reset and metastable
       register bits into the shadow set.
     - high
     - The register file has no reset, and writes are held while a START
       handshake is in progress (interface 2.2 and 3).
     - ``reset_cfg`` (reset swept in 1 ns steps across the handshake)
   * - R5
     - A registered ready input accepts a request twice or withdraws it.
     - high
     - ``fill_req_ready`` and ``out_ready`` drive their output registers'
       load enables directly (interface 5.1 and 6).
     - ``stalls`` (ready held high for long runs, single-acceptance
       scoreboard), ``backpressure``; placed STA of the ready paths
   * - R6
     - Mesh beats queued in the shared response stream end a seam block's
       fill at 560 to 720 of 512 cycles.
     - high
     - An 8-beat mesh staging buffer, with a mesh burst requested only when
       it is empty (specification 2).
     - ``mesh_race`` (fill margin figure), ``workload``
   * - R7
     - Vertex rows needed two blocks earlier than planned: 1.07 cycles per
       pixel at row transitions, narrow frames stall.
     - medium
     - A row starts as soon as setup releases its slot, tracked by row
       counters, and throughput is guaranteed from 2 blocks wide
       (specification 2.1).
     - ``narrow`` (1 x 8 and 2 x 8), ``workload``
   * - R8
     - Steps truncated to 1/16 pixel drift 0.9 pixel across a block and the
       missing cross term loses 2.2 pixels on a trapezoid.
     - high
     - Exact bilinear stepping with 12 fraction bits and rounding at the
       output (specification 6.3).
     - ``model/check_interp.py`` (error at most 1/32 pixel), ``clamp``
   * - R9
     - An even box origin cannot hold a footprint that starts on an odd
       column and spans 20 columns.
     - medium
     - The even origin stays, the clamp is defined once for the RTL and the
       model, and a clamp sets STATUS.CLAMP (specification 6.4).
     - ``clamp`` (footprint from x = 101.0 to 119.94)
   * - R10
     - Shifting a 0 through a reset synchronizer resets its domain in the
       middle of a scan shift.
     - medium
     - Each ``reset_sync`` output is replaced by its reset pin in shift mode
       (specification 9.2).
     - ``make scan-sim``, an alternating pattern through every chain
   * - S1
     - A block beside a seam shares vertices whose slot 0 names camera 0 at
       one edge and camera 1 at the other, so a column of 16 pixels is
       interpolated between two cameras.
     - high
     - A slot in use must name one camera at all four corners; the camera
       is taken from ``P00`` and a mismatch sets STATUS.CAMERA_ERR
       (specification 6.1).
     - ``clamp`` (cases ``camera_err`` and ``seam_edge``)
   * - S2
     - ``rst_mem_n`` during a START handshake either replays or loses the
       request depending on the cycle, and a START written in video reset
       is run later.
     - high
     - The video reset is synchronized into clk_cfg, cancels a pending
       START and holds a START write until it ends (interface 2.2).
     - ``reset_mem`` (reset during a pending START)
   * - S3
     - The last column and row of a camera frame cannot be reproduced,
       because the footprint stops at 18.9375 and sets CLAMP.
     - medium
     - The relative coordinate reaches 19.0 as integer 18 with weight
       16/16, and only a value above 19.0 clamps (specification 6.4).
     - ``clamp`` (last-column case)

2. Not taken
============

One reading took the locked cell figure of 62,000 as a ceiling on
synthesized cells. It is the planned-size setting, of which synthesis may
hold 1.5 times, so no change followed.

3. Risks
========

The clk_pix insertion delay (clock mux, divider flop, mux, tree and clock
gate) was estimated at 2.4 to 3.0 ns against the 3.0 ns limit. With
sign-off parasitics route-03 and route-04 missed it (3.5 to 3.7 ns), set
by the clock gates' own subtrees and the tree builder's balancing buffers.
Route-05's tree (specification 11.4) meets it with the flow's extraction
at 2.956 / 2.798 / 2.993 ns, clk_mesh by only 7 ps (``runs/route_05.rst``),
so the margin is the risk now. Route-07 missed clk_mem by 19 ps; with a
buffer at the clk_mem pin, route-09 meets every insertion target with at
least 111 ps of room with so-09's parasitics (``runs/route_09.rst``). The SRAMs' input hold requirement at the
slow corner is 0.85 to 1.4 ns, so hold is repaired at the slow corner too.
