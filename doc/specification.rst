.. ===========================================================================
.. specification.rst: Ankogel-WARP block specification
.. ===========================================================================

=================================
Ankogel-WARP block specification
=================================

1. Design
=========

Ankogel-WARP is the mesh-distortion warp engine of a surround-view and
projector chip. It builds each display frame of up to 80 x 48 blocks of
16 x 16 pixels (1280 x 768 in production) from four fisheye camera frames
held in DRAM. Blocks are produced in raster order, and the pixels of a
block in raster order. Every output pixel samples one or two camera frames
through a bilinear filter and blends the two samples with a seam weight.

The block is one flat level, top module ``warp``, on IHP SG13G2. It holds
about 31,000 standard cells (estimate) and ten SRAM macros. The RTL is
Verilog, and the flow is the project's own Yosys and OpenROAD Tcl.

The design contains six units. The table gives each unit, its clock and its
storage.

=========================== =============== ================== ===========================================
Unit                        Module          Clock              Storage
=========================== =============== ================== ===========================================
Register port               ``warp_regs``   clk_cfg            register file, shadow set on clk_mem
Vertex engine               ``warp_vertex`` clk_mesh           two 256x48 macros (three mesh rows)
Block setup, interpolator   ``warp_interp`` clk_pix            block terms for two blocks
Fill arbiter, box fetch     ``warp_fetch``  clk_mem            mesh staging buffer, eight 256x32 macros
Bilinear filter             ``warp_filter`` clk_mem            pipeline registers
Seam blender, output port   ``warp_blend``  clk_pix, clk_mem   16-entry output FIFO
=========================== =============== ================== ===========================================

Clock generation and the reset sequencer are in ``warp_clocks``. SRAMs,
clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_256x32``, ``sram_256x48``, ``clock_gate``, ``clock_mux``,
``sync_2ff`` and ``reset_sync``.

The only size parameter is ``VERTEX_MULTIPLIERS`` on ``warp`` (1 to 3). It
sets the number of signed 32 x 18 multipliers that the vertex engine shares
between its transform and reciprocal products. It changes the vertex
engine's cycle count and area, never its results. The default is 1, the
setting whose synthesized size comes nearest the 31,000-cell estimate
(Section 11).

2. Normal operation
===================

Software writes the frame, mesh and camera registers and the coefficients
of every camera that the mesh names in either slot, and then writes 1 to
CTRL.START. The register set
is copied into a shadow set on clk_mem when the frame starts, so writes
during a frame take effect at the next frame only. STATUS.BUSY is 1 from
the copy until the last pixel of the frame has been accepted at the output
port.

The frame passes through the units in this order.

1. The fill arbiter reads the mesh, row by row, over the fill port in bursts
   of 8 beats into an 8-beat staging buffer. A mesh burst is requested only
   when the staging buffer is empty and no mesh burst is outstanding.
2. The vertex engine takes each vertex from the staging buffer, applies the
   homography and divide of both named cameras (Section 5), and writes one
   96-bit vertex record into row slot ``k mod 3`` of its row memory.
3. Block setup reads the four corner vertices of a block, decides which
   camera each slot uses, computes the box origin of each slot in use and
   the interpolation terms (Section 6), and hands the boxes to box fetch.
   Setup runs two blocks ahead of the interpolator.
4. Box fetch reads a 20 x 20 pixel box of each camera in use into the
   tile-cache half that the filter is not reading: 20 requests of 10 beats
   each per camera.
5. The interpolator steps through the block, one pixel per clk_pix cycle,
   and produces both slots' box-relative coordinates and the seam weight.
6. The filter reads one 2x2 footprint per clk_mem cycle, slot 0 in the first
   clk_mem cycle of a clk_pix period and slot 1 in the second.
7. The blender weights the two samples and writes the pixel into the output
   FIFO, and the output port sends it.

2.1 Throughput
--------------

The block sends one output pixel per clk_pix cycle, seam blocks included,
when all of these hold:

- ``out_ready`` is high whenever ``out_valid`` is high;
- the fabric accepts one request per clk_mem cycle, returns the first beat of
  each request at most 64 clk_mem cycles after accepting it, or at once
  after the previous request's last beat if that is later, and one beat per
  cycle after that;
- the frame is at least 2 blocks wide.

A seam block needs 400 beats, so the fill of a block ends at most
64 + 8 + 400 + 6 = 478 clk_mem cycles after its half is freed, against the
512 clk_mem cycles of a block. The 8 cycles are a mesh burst that may be in
flight ahead of the box requests. Frames 1 block wide have less margin,
because their vertex engine has 128 clk_mesh cycles for two vertices and a
block's box requests can start well after its half is freed. In the
sustained 1 x 8 run of run fn-07 the fill of block 2 ended 505 cycles after
its half was freed. That run still reached one pixel per clk_pix cycle, but
the rate is not guaranteed below 2 blocks wide. A 1280 x 768 frame of 983,040
pixels then leaves the output port in 14.4 ms, and its last pixel leaves
14.65 ms after the START, within the 16.7 ms frame time, because mesh rows
0 and 1 pass the vertex engine before the first pixel (run tm-01).

The throughput figure is the number of clk_pix cycles from the first to the
last output beat of a frame, plus one, divided by the number of pixels.

3. Data formats
===============

3.1 Pixels
----------

A pixel is 10-bit YUV 4:4:4 in a 32-bit word. Camera frames in DRAM, the
tile cache and the output port use the same layout. Bits 31 and 30 are
ignored in DRAM and are 0 in the cache.

========= ========
Bits      Field
========= ========
29:20     Y
19:10     U
9:0       V
========= ========

A camera frame is a raster of such words, row ``y`` at
``CAM_BASE + y * CAM_STRIDE`` and pixel ``x`` at byte offset ``4 * x``. A
64-bit fill beat carries the pixels at an even x in bits 31:0 and x + 1 in
bits 63:32.

3.2 Mesh vertex
---------------

The mesh has ``(WIDTH + 1) x (HEIGHT + 1)`` vertices, one per 16 output
pixels in each direction. Row ``k`` starts at ``MESH_BASE + k * MESH_STRIDE``
and holds its vertices in order, 16 bytes each, as two 64-bit beats. The
table gives the fields.

====== ======= ============== ================================================
Beat   Bits    Field          Meaning
====== ======= ============== ================================================
0      15:0    ``u0``         slot 0 plane x, signed, 4 fraction bits
0      31:16   ``v0``         slot 0 plane y, signed, 4 fraction bits
0      47:32   ``u1``         slot 1 plane x
0      63:48   ``v1``         slot 1 plane y
1      1:0     ``cam0``       camera of slot 0
1      3:2     ``cam1``       camera of slot 1
1      12:4    ``weight``     weight of slot 0, 0 to 256 for 0 to 1.0
1      63:13   reserved       ignored
====== ======= ============== ================================================

A weight field above 256 is read as 256. Slot 1 has weight ``256 - weight``.

A row is fetched as ``ceil((WIDTH + 1) / 4)`` bursts of 8 beats, so the
mesh memory must hold that many whole bursts per row. Vertices beyond
column ``WIDTH`` in the last burst are read and discarded.

3.3 Vertex record
-----------------

The vertex engine writes one 96-bit record per vertex into its row memory.
Row slot ``k mod 3`` holds row ``k`` at words ``81 * (k mod 3)`` to
``81 * (k mod 3) + WIDTH``. Coordinates are unsigned 12.4 camera pixel
positions (0 to 4095.9375).

======= ============ ===========================================
Bits    Field        Meaning
======= ============ ===========================================
15:0    ``x0``       slot 0 camera x, 12.4
31:16   ``y0``       slot 0 camera y, 12.4
47:32   ``x1``       slot 1 camera x, 12.4
63:48   ``y1``       slot 1 camera y, 12.4
65:64   ``cam0``     camera of slot 0
67:66   ``cam1``     camera of slot 1
76:68   ``weight``   weight of slot 0, 0 to 256
95:77   zero
======= ============ ===========================================

4. Register port and registers
==============================

The register port, its handshake and every register are specified in the
interface specification (``doc/interface.rst``). The shadow set holds every
register of Sections 3 to 5 of that document.

5. Vertex transform
===================

Each slot of a vertex names a camera ``c`` whose coefficients
``H0`` to ``H8`` (signed 32-bit registers) form the homography from the
mesh plane to camera pixels. With ``u`` and ``v`` the signed 16-bit plane
coordinates in 1/16 units, the engine forms, exactly, as signed integers:

::

   X = H0 * u + H1 * v + 16 * H2
   Y = H3 * u + H4 * v + 16 * H5
   Z = H6 * u + H7 * v + 16 * H8

Each product is 48 bits and each sum fits in 51 bits. The camera position
is ``x = X / Z``, ``y = Y / Z`` pixels. It is computed through a reciprocal,
exactly as follows, so that the RTL and the reference model agree bit for
bit.

1. If ``Z <= 0``, the slot is invalid. Both coordinates are 0 and
   STATUS.VERTEX_ERR is set.
2. ``n`` is the bit length of ``Z`` (the position of its leading one plus
   one) and ``k = n - 17``. ``Zn = Z >> k`` when ``k >= 0``, else
   ``Zn = Z << -k``. ``Zn`` lies in ``[2^16, 2^17)``.
3. ``Xs = X >> k`` and ``Ys = Y >> k`` (arithmetic shifts, or left shifts
   by ``-k``), each then saturated to the signed 32-bit range.
4. ``R = floor((2^33 - 1) / Zn)``. ``R`` lies in ``[2^16, 2^17)`` and is
   computed by a restoring division, one quotient bit per clk_mesh cycle.
5. ``x = (Xs * R + 2^28) >> 29`` and ``y = (Ys * R + 2^28) >> 29``,
   arithmetic shifts of the signed 49-bit products.
6. Each of ``x`` and ``y`` is saturated to 0 to 65535 (12.4). A saturation
   sets STATUS.VERTEX_ERR.

The result is within 1.51/16 pixel of ``16 * X / Z`` for positions inside
the range. The truncations of ``Zn`` and ``R`` each move it by up to about
one unit for positions near 4096 pixels, and the rounding of step 5 adds
half a unit. Both slots of every vertex are transformed, whatever their
weights, so STATUS.VERTEX_ERR reports a fault in either slot.

The engine has ``WIDTH`` blocks of time, ``WIDTH x 128`` clk_mesh cycles,
for the ``WIDTH + 1`` vertices of a row. It uses 50 to 52 clk_mesh cycles
per vertex with one multiplier, 46 to 48 with two and 44 to 46 with three,
against the limit of 64 that keeps frames of one block width in reach.

6. Block setup and interpolation
================================

6.1 Corners and slots
---------------------

Block ``(r, c)`` (block row ``r``, column ``c``) has the corners
``P00 = V(r, c)``, ``P01 = V(r, c + 1)``, ``P10 = V(r + 1, c)`` and
``P11 = V(r + 1, c + 1)``, where ``V(k, j)`` is vertex ``j`` of mesh row
``k``. ``P01`` lies to the right and ``P10`` below.

A slot is in use when its weight is above zero at one or more corners. A slot
in use must name the same camera at all four corners. Setup takes the slot's
camera from ``P00``, and a corner that names another camera sets
STATUS.CAMERA_ERR; the block is then produced from ``P00``'s camera with
the corners' positions as they are. A slot not in use is neither fetched
nor filtered into the result. A block with both slots in use is a seam
block.

Note that a vertex on the boundary between a seam block and a single-camera
block serves both, so the mesh must name the single-camera block's camera
in the same slot at all four of its corners, with zero weight in the other
slot. A mesh that gives such a block camera 1 in slot 0 at one edge and
camera 0 in slot 0 at the other sets STATUS.CAMERA_ERR.

6.2 Box origin
--------------

For each slot in use, with ``xmin`` and ``ymin`` the smallest corner
coordinates of the slot (12.4) and ``W``, ``Hc`` the camera's size:

::

   ox = min((xmin >> 4) & ~1, W - 20)
   oy = min(ymin >> 4, Hc - 20)

``W`` must be even and both sizes at least 20, so the 20 x 20 box lies inside
the camera frame and starts at an even column.

6.3 Interpolation
-----------------

For each of the five quantities ``x0``, ``y0``, ``x1``, ``y1`` and
``weight``, with corner values ``Q00``, ``Q01``, ``Q10`` and ``Q11`` (in
1/16 pixel for coordinates, in 1/256 for the weight), setup forms

::

   A = Q00
   B = Q01 - Q00
   C = Q10 - Q00
   D = Q11 - Q10 - Q01 + Q00

and the pixel at column ``i`` and row ``j`` of the block (0 to 15) has

::

   V(i, j) = 256 * A + 16 * B * i + 16 * C * j + D * i * j
   Q(i, j) = (V(i, j) + 128) >> 8

``V`` is the exact bilinear interpolation with 12 fraction bits, so
``Q`` is within 1/32 pixel of it and lies inside the range of the four
corners. The interpolator reaches ``V`` by steps: the row start adds
``16 * C`` per row, the column step starts at ``16 * B`` and adds ``D`` per
row, and each pixel adds the column step. Every term fits in 25 signed bits.

6.4 Box-relative coordinates and clamp
--------------------------------------

For each slot in use, the box-relative coordinates in 1/16 pixel are
``rx = x - 16 * ox`` and ``ry = y - 16 * oy``. Each is clamped to 0 to 304
(19.0 pixels), and a clamp of either sets STATUS.CLAMP. The footprint is

::

   ix = min(rx >> 4, 18)     fx = rx - 16 * ix     (0 to 16)
   iy = min(ry >> 4, 18)     fy = ry - 16 * iy     (0 to 16)

so a relative coordinate of exactly 19.0 reads column 19 with weight 16/16
and is not a clamp.

7. Tile cache and filter
========================

7.1 Cache layout
----------------

The cache has two halves, each of four banks, one 256x32 macro per bank.
Bank ``2 * (ry & 1) + (rx & 1)`` holds the pixels whose box-relative row
and column have those parities. Block ``n`` uses half ``n mod 2``. Slot
``s`` of a block occupies words ``128 * s`` to ``128 * s + 99`` of each
bank of its half, the pixel at box row ``ry`` and column ``rx`` (0 to 19)
at word

::

   128 * s + 10 * (ry >> 1) + (rx >> 1)

A fill beat for box row ``ry`` and columns ``rx`` and ``rx + 1`` writes
both x-parity banks of that row's y parity at the same word.

A read takes one word from each bank of both halves, and the crossbar
forms the footprint's four corners as an AND-OR over the eight words. Each
bank has a one-hot select register per corner, loaded with the capture
registers, so that the selects sit beside their bank.

7.2 Filter arithmetic
---------------------

With ``p00``, ``p01``, ``p10`` and ``p11`` the pixels at
``(ix, iy)``, ``(ix + 1, iy)``, ``(ix, iy + 1)`` and ``(ix + 1, iy + 1)``,
each channel is filtered as

::

   h0 = p00 * (16 - fx) + p01 * fx
   h1 = p10 * (16 - fx) + p11 * fx
   sample = (h0 * (16 - fy) + h1 * fy + 128) >> 8

The footprint always holds one pixel of each bank.

7.3 Blend
---------

With ``w`` the interpolated slot 0 weight (0 to 256) and ``s0`` and ``s1``
the two samples, each channel of the output pixel is

::

   out = (s0 * w + s1 * (256 - w) + 128) >> 8

A slot not in use contributes 0 in place of its sample. Its weight is 0 at
every pixel by Section 6.1 and 6.3, so this changes no result and keeps
stale cache words out of the datapath.

8. Pipeline and latency
=======================

The table gives the clk_mem pipeline of one pixel. Edge 0 is the clk_pix
edge that launches the interpolator's output register, and edges count
clk_mem rising edges.

====== ======== =====================================================
Slot 0 Slot 1   Stage
====== ======== =====================================================
1      2        SRAMs latch the bank addresses
2      3        capture registers take ``A_DOUT`` at the macro pins
3      4        crossbar by parity, selected per bank
4      5        horizontal interpolation
5      6        vertical interpolation and rounding
6      6        the blender captures both samples on clk_pix
====== ======== =====================================================

Slot 0's sample is registered at edge 5 and held to edge 6. Slot 1's
vertical stage ends in the blender's clk_pix register at edge 6, from
horizontal registers of its own that hold across that edge. No clk_mem
register feeding a clk_pix or clk_mesh register changes on their common
capture edge in the sample path, which keeps hold at the fast corner wide
and makes zero-delay simulation of the netlist agree with the RTL. The sample
latency is 6 clk_mem cycles, against the limit of 7. The
pipeline never stalls. The interpolator issues a pixel only when the output
FIFO has room for every pixel in flight and the half of the block has been
filled. The filter frees a half in the clk_mem cycle after the SRAMs latch
the last footprint of its block.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The table gives the clocks. Setup uncertainty is 3% of each period.

========= ============================ ========== =========================
Clock     Source                       Period     Uncertainty setup / hold
========= ============================ ========== =========================
clk_mem   port ``clk_mem``, master     7.326 ns   0.2198 / 0.050 ns
clk_pix   divide by 2 of clk_mem       14.652 ns  0.4396 / 0.050 ns
clk_mesh  divide by 4 of clk_mem       29.304 ns  0.8792 / 0.050 ns
clk_cfg   port ``clk_cfg``, async      25.000 ns  0.7500 / 0.050 ns
clk_scan  port ``clk_scan``, shift     40.000 ns  1.2000 / 0.050 ns
========= ============================ ========== =========================

``warp_clocks`` holds a clock mux per domain, selecting ``clk_scan`` when
``scan_mode`` is 1, and the two divider flops. The clk_pix flop toggles on
every clk_mem edge. The clk_mesh flop toggles on the clk_mem edges at which
the clk_pix flop rises, so every clk_mesh rising edge coincides with a
clk_pix rising edge. The divided clocks are defined on their muxes' outputs.

Paths among clk_mem, clk_pix and clk_mesh are timed from the divider
relationship, with no false path, clock group or multicycle path among them.
Every crossing to and from clk_cfg passes a synchronizer or a qualified
register bounded by ``set_max_delay`` of at most 7.0 ns.

9.2 Resets
----------

``rst_mem_n`` resets the ratio-clock family and ``rst_cfg_n`` the register
port. Both are active low, asserted asynchronously and released through
synchronizers. The interface specification gives what each does alone, its
minimum length and its exit time.

The release of ``rst_mem_n`` passes a two-flop clk_mem synchronizer, which
releases the divider flops. A clk_mem sequencer then releases the clk_mem,
clk_pix and clk_mesh logic on the same clk_mem edge, the one on which both
divided clocks rise, so the first clk_mem cycle after release is slot 0 of
a clk_pix period. In shift mode each ``reset_sync`` output is replaced by its
reset pin, so shifting through a synchronizer never resets a domain. The
two divider flops are held out of reset in scan mode, because both dividers
are bypassed there and the flops hang on the clk_mem root, well ahead of
every other register that ``rst_mem_n`` reaches.

9.3 Modes
---------

The modes are ``func`` and ``shift``. In shift mode ``scan_mode`` and
``scan_en`` are 1, every domain runs on clk_scan and the dividers are
bypassed. Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) are
stitched by location after placement, and the RTL ties ``scan_out`` low.
Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.

10. Unit boundaries
===================

The table lists the signals between units. Each is driven by a register in
its source clock, except where noted. Shadow registers change only at frame
start, while every unit is idle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Clock
     - Meaning
   * - ``frame_run``
     - regs to all
     - clk_mem
     - high from the shadow copy until the last output beat is accepted; a
       unit starts its frame on the rising edge seen in its own clock
   * - ``sh_*``
     - regs to all
     - clk_mem
     - shadow set (Section 3 to 5 of the interface specification)
   * - ``frame_done``
     - blend to regs
     - clk_mem
     - one-cycle pulse when the end-of-frame beat is accepted
   * - ``err_clamp``, ``err_camera``
     - interp to regs
     - clk_pix
     - one-cycle pulses that set the sticky flags
   * - ``err_vertex``
     - vertex to regs
     - clk_mesh
     - one-cycle pulse
   * - ``err_fill``
     - fetch to regs
     - clk_mem
     - one-cycle pulse
   * - ``mesh_ready``, ``mesh_beat[63:0]``
     - fetch to vertex
     - clk_mem
     - the staging buffer holds a whole burst; ``mesh_beat`` is the beat
       that ``mesh_index`` selects (a multiplexer after the registers)
   * - ``mesh_index[2:0]``, ``mesh_taken``
     - vertex to fetch
     - clk_mesh
     - beat select, and a toggle when the burst has been used
   * - ``box_req``
     - interp to fetch
     - clk_pix
     - toggle: a box descriptor for the next block is posted
   * - ``box_used[1:0]``, ``box_cam0/1[1:0]``, ``box_ox0/1[11:0]``, ``box_oy0/1[11:0]``
     - interp to fetch
     - clk_pix
     - held from the toggle until ``box_ack``
   * - ``box_ack``
     - fetch to interp
     - clk_mem
     - toggle: descriptor taken, its fill started
   * - ``half_full[1:0]``
     - fetch to interp
     - clk_mem
     - the half holds a whole block
   * - ``half_free[1:0]``
     - filter to fetch
     - clk_mem
     - one-cycle pulse after the last read of a half
   * - ``pix_valid``, ``pix_half``, ``pix_last``, ``pix_ix/fx/iy/fy0``, ``..1`` (5 bits each)
     - interp to filter
     - clk_pix
     - the interpolator's output register
   * - ``pix_weight[8:0]``, ``pix_used[1:0]``, ``pix_sof/eob/eof``
     - interp to blend
     - clk_pix
     - same register, for the blender
   * - ``sample0[29:0]``, ``sample1[29:0]``
     - filter to blend
     - clk_mem
     - slot samples, captured by the blender at clk_pix edge 3
   * - ``issue_ok``
     - blend to interp
     - clk_pix
     - the FIFO has room for one more pixel beyond those in flight

11. Floorplan and budgets
=========================

11.1 Size
---------

The first synthesis of the full design (run place-06, one vertex
multiplier) gives 46,296 cells and ten macros. After the flow removes
8,185 buffers that ABC inserted and gives each tie load its own cell, the
netlist holds 46,635 cells in 712,695 um2. Of those, 8,536 are tie cells,
because every IHP flip-flop has a reset pin and about 7,500 registers have
no reset, so the logic and flip-flops come to about 38,100 cells, of them
7,498 flip-flops and 168 clock gates. The estimate of 31,000 cells is not
reached by any setting of ``VERTEX_MULTIPLIERS``, and no function was cut to
reach it. Each further multiplier adds about 4,000 cells (estimate, from a
synthesis of the unit alone). The limit's planned size is 62,000 cells.

The outline was fixed at RTL freeze from the netlist of run place-13
(route-04). After the flow removes ABC's buffers and gives each tie load its
own cell, that netlist holds 48,864 cells in 736,844 um2, with 537,608 um2 of
macros. At 52% utilization and 1.4:1 the core is:

::

   core area = (736,844 + 537,608) / 0.52 = 2,450,869 um2
   height    = 350 rows x 3.78 um          = 1323.00 um
   width     = 3859 sites x 0.48 um        = 1852.32 um

The die adds 10.08 um in x and 11.34 um in y on each side, so both edges
stay on the routing tracks, and is 1872.48 x 1345.68 um (2,519,760 um2,
against the specification's limit of 2,520,000 um2). The flow settings hold
the core as these two fixed numbers, so a later netlist change raises
utilization and leaves the outline. The per-bank crossbar selects of run
place-14 raise the floorplan netlist to 49,396 cells in 741,690 um2, which is
52.2% of the core.

11.2 Macros and channels
------------------------

The table gives the macro placement, with y measured from the die's south
edge.

=========================== ========== ============== ====================
Macros                      Rows (um)  Orientation    Pins face
=========================== ========== ============== ====================
half 0, banks 0 and 1       1204.2     R0             channel A
half 0, banks 2 and 3       985.4      MX             channel A
half 1, banks 0 and 1       856.7      R0             channel B
half 1, banks 2 and 3       637.9      MX             channel B
row memory, low and high    11.3       MX             north
=========================== ========== ============== ====================

Each 256x32 macro is 416.64 x 118.78 um. Two columns either side of a
120.5 um spine make the cache block 953.8 um wide, centred on the die.
Channels A and B are 100 um high, and rows 2 and 3 stand back to back with
10 um between them. The macros' pins lie on one long edge, so every pin row
faces a channel, and the capture registers sit in the channel at the pins.
Each macro has a keep-out of 5 um on its pin side and 10 um on the other
sides. The fill port pins lie on the north edge above the spine.

11.3 Timing budgets
-------------------

The table derives the budgets that bind the design at the slow corner.

============================ ====================================== ==========
Path                         Derivation                             Budget
============================ ====================================== ==========
fill response to register    7.326 - 4.762 - 0.220                  2.344 ns
``fill_req_ready`` to valid  7.326 - 4.762 - 0.220                  2.344 ns
``out_ready`` to valid       7.326 - 2.930 - 0.220                  4.176 ns
SRAM read to capture         7.326 - 0.220 - 1.05 x 5.40            1.436 ns
clk_cfg crossings            maximum delay                          7.0 ns
sample latency               Section 8                              6 of 7 cycles
seam block fill              64 + 8 + 400 + 6                       478 of 512 cycles
vertex row                   52 clk_mesh cycles x (W + 1)           <= 128 W
============================ ====================================== ==========

The SRAM figure leaves the wire from the macro pin and the capture
register's setup time, so the capture registers must sit at the pins.

11.4 Clock trees
----------------

The three ratio clocks start at one root, placed at the centroid of their
sinks (788.6, 650.2 um in run route-05) and legalized beside it. The root
row holds the clk_mem mux, both divider flops (``sg13g2_sdfrbpq_2``) and
the clk_pix and clk_mesh muxes. Each divided mux drives an
``sg13g2_buf_16`` beside it, from which its tree hangs. The clk_mem tree
hangs from an ``sg13g2_buf_8`` behind ``sg13g2_buf_4`` delay cells that
match it to the divided roots. The clk_mem pin drives one
``sg13g2_buf_16`` beside it, and that buffer drives the route from the west
edge to the root mux; the clk_scan pin likewise drives one
``sg13g2_buf_16``, which reaches the clk_mem mux and the shift-tree buffers
of the other three muxes (Section 9). Without the clk_mem buffer (route-07)
the pin carried 163 fF of route and the root mux saw a 0.28 ns slew at
slow; without a strong clk_scan buffer the shift-mode clock reached the
muxes with a 1.27 ns slew. clk_cfg has a tree of its own from its mux near
the west edge, and its pin drives the mux directly (84 fF).

Synthesis gives one clock gate per enable, so before the tree is built
every gate with more than 8 registers is cloned, one clone to each group of
at most 8 registers split by location (1,003 clones in route-05). A gate
whose registers lie within 150 um drives them through one ``sg13g2_buf_8``
beside it (a leaf buffer), and one whose group spans more gets a tree of
its own. The clock gate ``sg13g2_slgcp_1`` is too weak to drive its group
itself: in route-05, without the leaf buffer, it gave 365 ps of clock-pin
slew at the typical corner against the limit of 150 ps. The tree builder
puts ``sg13g2_buf_16`` trunk buffers at most 300 um apart and leaf clusters
of 8 within 120 um, with the gates, the ungated registers and the SRAM
clock pins as sinks. Every leaf net whose registers arrive more than 0.3 ns
before their domain's latest sink then gets an ``sg13g2_buf_8`` at the
centre of its registers, in up to six rounds, which holds skew near 0.3 ns.
The capture registers of the filter-to-blender crossing (Section 8) that
are within 0.3 ns of failing get the same pad while they stay 0.15 ns
below clk_pix's latest sink, because their clock arrives ahead of the
launching registers'.

The table gives the insertion budget of the latest clk_pix sink at the slow
corner, against the figures of route-05 after repair with estimated wires.
clk_mem and clk_mesh take the same budget, clk_mem with the delay cells in
place of the divider.

================================ ================================= ======== =========
Segment                          Cells                             Budget   route-05
================================ ================================= ======== =========
port to root mux output          driving cell, pin buffer,         0.55 ns  0.51 ns
                                 ``sg13g2_mux2_2``
divider to divided root buffer   flop, mux, ``sg13g2_buf_16``      0.95 ns  0.89 ns
trunk and leaf levels            four to five ``sg13g2_buf_16``    0.95 ns  0.91 ns
clock gate and gate net          ``sg13g2_slgcp_1``, 1 to 2 levels 0.45 ns  0.52 ns
total                                                              2.90 ns  2.83 ns
================================ ================================= ======== =========

12. RTL freeze
==============

The RTL is frozen at its state of commit ``c0f7c2d`` (the start-address
addend register), the RTL that run route-03 routed. A
later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, named in its commit message and in the run record that
follows it; the bench, coverage, mutants and gate-level simulation are run
again on the changed RTL before it is routed. Timing misses that the flow
can close (placement, clock trees, buffering, constraints) are not reasons
for an RTL change.

Two changes followed the freeze, each with its reason:

- The crossbar selects by a one-hot register per bank and footprint corner
  in place of one shared half select (Section 7.1). The shared select set
  the slow corner's worst setup path in sign-off run so-04
  (``filter.capture_half_reg`` to ``filter.p10[11]``, -1.026 ns), because
  it had to reach both cache columns.
- The divider flops are held out of reset in scan mode (Section 9.2). In
  so-04 ``rst_mem_n`` reached them 2.78 ns (slow) ahead of the mean clk_scan
  arrival of its other registers, against a limit of 1.2 ns.

Bench, coverage and mutants passed on the changed RTL in run fn-07, and
gate-level simulation of the routed netlists passed in sign-off runs so-06
(route-06), so-07 (route-07) and so-09 (route-09).
