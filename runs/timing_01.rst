.. ===========================================================================
.. timing_01.rst: register port and frame timing in RTL simulation
.. ===========================================================================

=========================================
tm-01: register port and frame timing
=========================================

Run tm-01 measured three figures that the interface specification and the
block specification quote: how long a START holds a later write, the
shortest frame, and the span of a production frame. It simulated the RTL of
commit ``d20a7ee`` in Verilator with the bench's own build (the command line
of ``signoff run --only bench``, the kit cells from their Liberty models),
the bench's fabric and sink, and a harness of its own around them. clk_mem ran at 7.326 ns and clk_cfg at
25.0 ns, and the phase of clk_cfg against clk_mem was swept.

1. Write held behind a START
============================

The harness wrote 1 to CTRL.START and raised the next request, a write to
FRAME, on the falling clk_cfg edge at which the START's ``cfg_ack`` was
seen low. Edges are clk_cfg rising edges after the rise of the START's
``cfg_ack``.

==================================================== ====== ============================
Phase sweep                                          Runs   Held write's ``cfg_ack``
==================================================== ====== ============================
64 steps over one clk_mem period, aligned and +-1 ps 67     edge 6 in every run
25 steps of 1 ns over one clk_cfg period             25     edge 6 in every run
128 steps over one clk_mesh period                   128    edge 6 in every run
==================================================== ====== ============================

In every run the shadow copy kept the old FRAME and FRAME then read the new
value. The acknowledge synchronizer ``u_ack_sync`` rises two clk_cfg edges
after ``start_request`` and falls two edges after ``start_request`` is
cleared on edge 3, and the held write's ``cfg_ack`` follows one edge after
that. The clk_mem side of each leg takes at most three clk_mem cycles
(21.98 ns), less than a clk_cfg cycle, so zero-delay simulation always
gives six edges. A synchronizer whose first flop resolves one edge late
adds an edge to each leg, which gives the bound of eight that the interface
specification states. Simulation cannot show that case. With clk_mem at
9.0 ns, where three clk_mem cycles exceed a clk_cfg cycle, the same sweep
gave six, seven and eight edges, so the sweep does see a late leg.

2. Shortest frame
=================

A 1 x 1 block frame named camera 0 in both slots, slot 1 with weight 0,
and made 22 requests (two mesh bursts and 20 box rows). Its 256 pixels
matched the reference model in every run. ``fill_req_ready`` and
``out_ready`` stayed high. Times are from the rise of the START's
``cfg_ack``, over 67 phases.

=============================================== ======================== ========================
Event                                           Fabric latency 1 cycle   Fabric latency 64 cycles
=============================================== ======================== ========================
first fill request                              36.6 to 44.0 ns          36.6 to 44.0 ns
first output beat                               8.051 to 8.081 us        8.982 to 9.011 us
end-of-frame beat accepted                      11.788 to 11.817 us      12.718 to 12.747 us
earliest STATUS read with BUSY 0 (its cfg_ack)  11.850 to 11.875 us      12.800 to 12.825 us
=============================================== ======================== ========================

With a latency of one cycle the first beat of each request leaves on the
clk_mem edge after the request is accepted, the earliest that the bench's
fabric can answer. The shortest frame therefore ends 11.79 us after the
START, and the interface specification asks for the STATUS read within
11.7 us.

3. Production frame
===================

An 80 x 48 block frame (983,040 pixels) used camera 0, 1296 x 784 pixels,
with an identity homography, and the bench's fabric at a latency of 64
cycles, one beat per cycle and one request per cycle, as the block
specification, Section 2.1, allows. Times are over 19 phases.

============================================ ==============================
Event                                        Time after the START's cfg_ack
============================================ ==============================
first fill request                           36.6 to 44.0 ns
first output pixel                           241.66 to 241.68 us
last output pixel (``out_eof``)              14.6451 to 14.6452 ms
============================================ ==============================

The output beats spanned 983,039 clk_pix cycles (14.403 ms) at every
phase, so the throughput figure was 1.000000. The frame made 77,829
requests and ended with STATUS 0. The first pixel waits for mesh rows 0
and 1, 81 vertices each, to pass the vertex engine.

4. Not checked
==============

The production frame's pixel values were not compared with the model, only
their count, the end-of-frame marker and STATUS. The late resolution of a
synchronizer is a derivation, not a simulation. The harness and its cases
were not committed, so these figures are not rebuilt by the make targets.
