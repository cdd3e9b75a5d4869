.. ===========================================================================
.. timing_02.rst: shortest frame for each setting of VERTEX_MULTIPLIERS
.. ===========================================================================

=======================================================
tm-02: shortest frame for each vertex multiplier count
=======================================================

Run tm-02 measured the shortest frame with one, two and three vertex
multipliers, the three settings of ``VERTEX_MULTIPLIERS`` that the block
specification, Section 1, accepts. It used run tm-01's harness and build
(Verilator, the command line of ``signoff run --only bench``, the kit cells
from their Liberty models, the bench's fabric and sink) on the RTL of
commit ``929cc7d``, which is that of release 1.1. The harness was built
once for each setting, with the parameter on the ``warp`` instance. clk_mem
ran at 7.326 ns and clk_cfg at 25.0 ns. Each case ran at 67 phases of
clk_cfg against clk_mem: 64 steps over 29.304 ns and the three offsets that
put the START's ``cfg_ack`` on a clk_mem edge and 1 ps to either side.

Cases
=====

Both are 1 x 1 block frames. ``fill_req_ready`` and ``out_ready`` stayed
high, and the fabric returned each first beat on the clk_mem edge after it
accepted the request, then one beat per cycle.

- One camera: camera 0 in both slots, slot 1 at weight 0; 22 requests (two
  mesh bursts and 20 box rows). This is run tm-01's case.
- Seam block: camera 0 in slot 0 and camera 1 in slot 1, both at weight
  128; 42 requests (two mesh bursts and 40 box rows).

In every run the 256 pixels matched the reference model and STATUS read 0
at the end.

Results
=======

Times are from the rise of the START's ``cfg_ack`` to the clk_mem edge that
accepted the end-of-frame beat, shortest and longest over the 67 phases.

=================== ======================== ========================
VERTEX_MULTIPLIERS  One camera               Seam block
=================== ======================== ========================
1                   11.788 to 11.817 us      13.253 to 13.282 us
2                   11.319 to 11.348 us      12.784 to 12.813 us
3                   11.084 to 11.114 us      12.549 to 12.579 us
=================== ======================== ========================

The shortest frame of any setting is 11.084 us, with three multipliers and
one camera, so the interface specification, Section 7, asks for the STATUS
read within 11.0 us. The one-multiplier figures are those of run tm-01.

The first output beat came 1099, 1035 and 1003 clk_mem cycles after the
START's ``cfg_ack`` at the earliest, for one, two and three multipliers.
The steps of 64 and 32 cycles are 16 and 8 clk_mesh cycles over the four
vertices of a 1 x 1 mesh, 4 and 2 cycles a vertex, which the vertex engine's
cycle counts in the block specification, Section 5, give.

Not checked
===========

Only 1 x 1 frames were run. The harness and its cases were not committed,
so these figures are not rebuilt by the make targets.
