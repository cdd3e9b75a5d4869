.. ===========================================================================
.. interface.rst: ports, registers, protocols and resets
.. ===========================================================================

===========================
Ankogel-WARP interface
===========================

1. Ports
========

The block has four port groups and the clock, reset and scan pins. Every
fill and output port bit is registered at its pin. The table lists every
port.

================== ===== ===== ========== ==================================================
Port               Dir   Width Clock      Description
================== ===== ===== ========== ==================================================
``clk_mem``        in    1                main clock, 136.5 MHz
``clk_cfg``        in    1                register clock, 40 MHz, asynchronous to clk_mem
``clk_scan``       in    1                scan shift clock, 25 MHz
``rst_mem_n``      in    1     async      video reset, active low
``rst_cfg_n``      in    1     async      register port reset, active low
``scan_mode``      in    1     static     1 in shift mode
``scan_en``        in    1     clk_scan   scan shift enable
``scan_in``        in    8     clk_scan   scan chain inputs
``scan_out``       out   8     clk_scan   scan chain outputs
``cfg_req``        in    1     clk_cfg    register request
``cfg_write``      in    1     clk_cfg    1 for a write
``cfg_addr``       in    8     clk_cfg    word address
``cfg_wdata``      in    32    clk_cfg    write data
``cfg_ack``        out   1     clk_cfg    register acknowledge
``cfg_rdata``      out   32    clk_cfg    read data, valid while ``cfg_ack`` is high
``fill_req_valid`` out   1     clk_mem    fill request valid
``fill_req_ready`` in    1     clk_mem    fill request accepted
``fill_req_addr``  out   32    clk_mem    byte address, 8-byte aligned
``fill_req_len``   out   8     clk_mem    burst length in beats, minus one
``fill_rsp_valid`` in    1     clk_mem    response beat valid
``fill_rsp_ready`` out   1     clk_mem    response beat accepted
``fill_rsp_data``  in    64    clk_mem    response data
``fill_rsp_last``  in    1     clk_mem    last beat of a burst
``out_valid``      out   1     clk_mem    output pixel valid
``out_ready``      in    1     clk_mem    output pixel accepted
``out_pixel``      out   30    clk_mem    Y, U, V (bits 29:20, 19:10, 9:0)
``out_sof``        out   1     clk_mem    first pixel of a frame
``out_eob``        out   1     clk_mem    last pixel of a block
``out_eof``        out   1     clk_mem    last pixel of a frame
================== ===== ===== ========== ==================================================

The fill ports lie on the north edge, the output ports on the east edge,
and the register, clock, reset and scan ports on the west edge.

2. Register port
================

2.1 Handshake
-------------

The register port is a four-phase request and acknowledge on clk_cfg. The
master sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises
``cfg_req``. The block performs the access and raises ``cfg_ack``. For a
read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. The master then
lowers ``cfg_req``, and the block lowers ``cfg_ack``. The master must hold
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the rise of ``cfg_req``
until ``cfg_ack`` has fallen, and must not raise ``cfg_req`` again before
``cfg_ack`` is low.

``cfg_ack`` rises two clk_cfg cycles after ``cfg_req`` is first sampled high,
except where Section 2.2 holds the access. A write takes effect in the
cycle in which ``cfg_ack`` rises. ``cfg_ack`` falls one cycle after
``cfg_req`` is sampled low. ``cfg_rdata`` is 0 while ``cfg_ack`` is low.

2.2 Accesses that meet
----------------------

Every case in which two requests can meet on one register or resource is
listed here with its outcome.

- A write of any register while a START handshake is in progress (CTRL.START
  reads 1) is held, with ``cfg_ack`` low, until the handshake has
  completed, so the shadow copy always sees one whole register set. Reads
  are not held.
- A write of 1 to CTRL.START while CTRL.START reads 1 or STATUS.BUSY is 1
  completes normally and starts nothing. STATUS.BUSY here is the value that
  a read returns, which stays 1 for up to three clk_cfg cycles after the
  end-of-frame beat.
- A write of 1 to CTRL.START while ``rst_mem_n`` is low, or during its
  exit (Section 7.1), is held with ``cfg_ack`` low until the video side is
  out of reset. A START request that is pending when ``rst_mem_n`` falls is
  cancelled, so no frame starts from it.
- STATUS bits are taken through two-flop synchronizers, so a read returns
  the video side's state of two to three clk_cfg cycles before the rise of
  ``cfg_ack``.

3. Registers
============

Addresses are word addresses. Unlisted addresses read as 0 and ignore
writes. Bits not listed read as 0. Registers hold what software wrote,
and fields are saturated to their supported range only in the shadow copy.
The register file has no reset: its contents are undefined after power-up
until written, and neither reset changes them. The table lists the
registers.

=========== ============== ====== ==========================================================
Address     Name           Access Fields
=========== ============== ====== ==========================================================
0x00        ID             RO     0x5741_5250
0x01        CTRL           RW     0: START, write 1 to start a frame; reads 1 while pending
0x02        STATUS         RO     0: BUSY, 1: CLAMP, 2: CAMERA_ERR, 3: VERTEX_ERR, 4: FILL_ERR
0x03        FRAME          RW     6:0 WIDTH in blocks (1 to 80), 21:16 HEIGHT (1 to 48)
0x04        MESH_BASE      RW     31:6 byte address of mesh row 0
0x05        MESH_STRIDE    RW     15:6 bytes from one mesh row to the next
0x08+4c     CAMc_BASE      RW     31:3 byte address of camera c's pixel (0, 0)
0x09+4c     CAMc_STRIDE    RW     15:3 bytes from one camera row to the next
0x0A+4c     CAMc_SIZE      RW     11:1 width in pixels (even), 27:16 height
0x20+16c    +k CAMc_Hk     RW     31:0 homography coefficient k (0 to 8), signed
=========== ============== ====== ==========================================================

``c`` is the camera number, 0 to 3, and ``k`` the coefficient index, 0 to 8
(Section 5 of the block specification).

The shadow copy saturates WIDTH to 1 to 80, HEIGHT to 1 to 48, and each
camera's width and height to at least 20. A camera height above 4095 cannot
be written. Camera frames must be at least 20 x 20 pixels.

CTRL.START reads 1 from the write of 1 until the video side has taken the
shadow copy and the handshake has returned to idle. A START that starts
nothing leaves CTRL.START at 0. While clk_mem runs and ``rst_mem_n`` is
high, a write held behind a START is acknowledged at most eight clk_cfg
cycles after the rise of the START's ``cfg_ack``. The acknowledge takes two
clk_cfg edges through its synchronizer to rise and two to fall, or three
where its first flop resolves late, and the release of the request and the
held write's own ``cfg_ack`` take one edge each. The clk_mem side of each
leg, at most three clk_mem cycles (22.0 ns), fits in one clk_cfg cycle. Run
tm-01 gave six edges at every phase tried. STATUS.BUSY is 1 from
the shadow copy until the end-of-frame beat is accepted. CLAMP, CAMERA_ERR,
VERTEX_ERR and FILL_ERR are cleared by the shadow copy, set during a frame
by the events of Section 4 and kept after the frame until the next START.

4. Status events
================

The table lists what sets each status flag.

=============== ================================================================
Flag            Set by
=============== ================================================================
CLAMP           a box-relative coordinate of a slot in use clamped at 0 or 19.0
CAMERA_ERR      a slot in use whose four corners do not name one camera
VERTEX_ERR      a vertex slot with ``Z <= 0`` or a camera position outside 0 to 4095.9375
FILL_ERR        ``fill_rsp_last`` on a beat other than the last of its burst, or missing
                on the last, or a response beat with no request outstanding
=============== ================================================================

A response beat with no request outstanding also sets FILL_ERR between
frames, and the shadow copy clears it. Bursts end on their beat count, so a
misplaced ``fill_rsp_last`` only sets FILL_ERR, a beat with no request
outstanding is discarded, and the frame still ends with all its pixels.

5. Fill port
============

5.1 Requests and responses
--------------------------

A request is a burst read of ``fill_req_len + 1`` beats of 64 bits from
``fill_req_addr``. A request is transferred on a clk_mem edge where
``fill_req_valid`` and ``fill_req_ready`` are both high. ``fill_req_valid``
and the request fields are held unchanged until the request is
transferred, and a request is never sent twice. ``fill_req_ready`` drives
only the ``fill_req_valid`` flop, and ``fill_req_valid`` never waits for
``fill_req_ready``.

The fabric returns the beats of each request in request order, with
``fill_rsp_last`` on the final beat of each burst. The block keeps at most 16
requests outstanding, and ``fill_rsp_ready`` is high whenever the block is
out of reset, so the fabric never waits for the block. The block issues
two kinds of request.

============ ============= ===================================================
Kind         Length        Address
============ ============= ===================================================
mesh burst   8 beats       ``MESH_BASE + k * MESH_STRIDE + 64 * b``
box row      10 beats      ``CAM_BASE + (oy + r) * CAM_STRIDE + 4 * ox``
============ ============= ===================================================

Mesh bursts cover row ``k`` = 0 to HEIGHT in order, with ``b`` = 0 to
``ceil((WIDTH + 1) / 4) - 1``. A block's box rows are issued for slot 0
and then slot 1, the slots not in use left out, ``r`` = 0 to 19 for each.
A mesh burst is issued ahead of the next box row whenever the staging buffer
is empty and no mesh burst is outstanding. Address sums wrap at 2^32.

5.2 Fabric reset rule
---------------------

The fabric's port belongs to the ``rst_mem_n`` domain and must drop every
outstanding request when ``rst_mem_n`` falls. The block also protects
itself against a fabric that does not: after ``rst_mem_n`` is released it
accepts and discards every response beat without setting FILL_ERR, and
issues no request, until
``fill_rsp_valid`` has been low for 64 consecutive clk_mem cycles.

6. Output port
==============

A pixel is transferred on a clk_mem edge where ``out_valid`` and
``out_ready`` are both high. ``out_valid``, ``out_pixel`` and the markers
are held unchanged until the transfer. After each transfer ``out_valid`` is
low for at least one cycle, so the port carries at most one beat per two
clk_mem cycles, the production rate of one pixel per clk_pix cycle.
``out_ready`` drives only the ``out_valid`` flop, and ``out_valid`` never
waits for ``out_ready``.
Pixels leave in block raster order, raster order inside each block.
``out_sof`` marks the first pixel of a frame, ``out_eob`` the last pixel of
each block, and ``out_eof`` the last pixel of the frame.

7. Resets
=========

Both resets are active low and asserted asynchronously. ``clk_mem`` and
``clk_cfg`` must run during both resets. Outside the resets clk_cfg may stop
at any time, which only stalls the register port, and clk_mem may stop
while no frame runs. A START written meanwhile stays pending, and holds
later writes, until clk_mem runs again. The table gives what each reset
does when it is asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_cfg_n``
     - the register port handshake, ``cfg_ack``, ``cfg_rdata``, a pending
       START request
     - the register file, and a frame in progress
   * - ``rst_mem_n``
     - every video unit, the frame in progress, the status flags, the fill
       and output ports; a pending START request is cancelled
     - the register file and the register port

While ``rst_cfg_n`` is low, ``cfg_ack`` is low. While ``rst_mem_n`` is low,
``fill_req_valid``, ``fill_rsp_ready`` and ``out_valid`` are low. A START
handshake cut by ``rst_cfg_n`` either has started the frame or not,
depending on whether the video side had seen the request. Software reads
STATUS.BUSY after the reset to tell. This tells only if the read follows
the START write within the shortest frame time, 11.0 us for every setting
of ``VERTEX_MULTIPLIERS``, because a later read sees BUSY 0 whether the
frame ran or not. With one vertex multiplier, a 1 x 1 frame from a fabric
that returns each first beat one cycle after the request ends 11.79 us
after the START's ``cfg_ack`` at 136.5 MHz (run tm-01); with three, which
give the shortest frame, it ends 11.08 us after it (run tm-02). With both
resets asserted together, each clears what it clears alone.

7.1 Length and exit
-------------------

Each reset must stay low for at least 50 ns, two clk_cfg cycles and
about seven clk_mem cycles, so that every synchronizer of either clock is
held through two of its edges. The table gives the exit times, counted in
rising edges of each clock after the rising edge of the reset. A reset that
rises within a flop's setup time of an edge exits one edge later.

=============== ====================================================================
Reset           Exit
=============== ====================================================================
``rst_cfg_n``   ``cfg_req`` is sampled from the third clk_cfg rising edge; a request
                raised earlier is held until then
``rst_mem_n``   the dividers are released on the second clk_mem rising edge and the
                video units on the third, where both divided clocks rise; requests
                start after 64 cycles of ``fill_rsp_valid`` low; a START write takes
                effect from the third clk_cfg rising edge
=============== ====================================================================

A request raised in the first cycle after either reset ends is completed,
only later.
