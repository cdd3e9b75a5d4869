.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

==============================
Ankogel-WARP integration notes
==============================

1. Block
========

Ankogel-WARP is one flat hard block of 1856.64 x 1334.34 um with ten SRAM
macros inside. Its signals and clocks use Metal1 to Metal5. Its supplies
VDD and VSS are TopMetal1 straps running north to south, which are the
block's supply pins. TopMetal2 above the block belongs to the chip, which
feeds the straps from its own grid. The static IR drop limit of 2.5% per
rail is shared between the chip grid and the block's grid, since the two
drops add.

2. Pins
=======

The fill port lies on the north edge above the block's centre, where the
tile cache's write data enters. The output port lies on the east edge. The
register port, clocks, resets and scan pins lie on the west edge. The
interface specification lists every port.

The table gives the port budgets, counted from the mean clock arrival at the
block's registers. Inputs are expected from an ``sg13g2_buf_4`` and outputs
drive 20 fF.

============== ========= ================================
Ports          Clock     Input and output delay
============== ========= ================================
``fill_*``     clk_mem   4.762 ns (65%)
``out_*``      clk_mem   2.930 ns (40%)
``cfg_*``      clk_cfg   11.25 ns (45%)
every port     clk_scan  16.0 ns (40%), shift mode
============== ========= ================================

``fill_req_ready`` and ``out_ready`` reach the block's port registers with
no logic in front, so the fabric and the writeback DMA can drive them from
combinational logic within their budgets.

3. Clocks and resets
====================

``clk_mem`` must run during both resets. clk_pix and clk_mesh are made in
the block from clk_mem, and no port is timed on them. ``clk_cfg`` is
asynchronous to clk_mem. In shift mode ``scan_mode`` is held at 1 and every
domain runs on ``clk_scan``.

The fabric's fill port belongs to the ``rst_mem_n`` domain and must drop
outstanding requests when ``rst_mem_n`` falls (interface specification,
Section 5.2). The block discards owed beats after the release as well.

4. Test
=======

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` with
``scan_en`` as the shift enable. The clock gates take ``scan_en`` as their
test enable.
