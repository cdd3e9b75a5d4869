.. ===========================================================================
.. model.rst: reference model and test cases
.. ===========================================================================

======================================
Ankogel-WARP reference model and cases
======================================

1. Design
=========

The reference model is a bit-exact Python description of one Ankogel-WARP
frame. It takes the register file and the DRAM image and returns the output
beats of the frame and the STATUS register after it. It does not model
cycles, so it says nothing about throughput, resets or the order in which
requests of different kinds meet at the fill port. Every computation is in
integers and follows the block specification, Sections 3, 5, 6 and 7, and the
interface specification, Sections 3 to 6, step by step.

The model uses the Python 3 standard library only, so CI needs no extra
package. The table lists the files.

========================= =====================================================
File                      Content
========================= =====================================================
``model/warp_model.py``   the model, and a check of case folders against it
``model/make_cases.py``   the generator of ``tests/cases``
``model/check_interp.py`` the interpolator check against exact bilinear values
``model/test_model.py``   directed unit checks and the ``depth`` coverage check
========================= =====================================================

The commands below are run from the top of the repository. Each exits
non-zero on a failure.

::

   python3 model/make_cases.py
   python3 model/warp_model.py tests/cases/*
   python3 -m unittest model/test_model.py
   python3 model/check_interp.py

``make_cases.py`` rewrites every case folder from fixed seeds, and a second
run gives identical files. ``warp_model.py`` reads a case folder the way the
testbench does and compares its own result with ``expect.hex``,
``status.hex`` and ``requests.txt``.

2. Model functions
==================

The table gives the functions that a testbench or a later script can call.

========================================== ===================================================
Function                                   Result
========================================== ===================================================
``apply_writes(writes)``                   register file after ``(address, data)`` writes
``run_frame(registers, memory)``           output beats and STATUS of one frame
``fill_requests(registers, memory)``       mesh bursts and box rows as ``(address, beats)``
``prepare_frame(registers, memory)``       shadow set, vertex rows, block setups, vertex error
``camera_position(h, u, v)``               12.4 position and error flag of one vertex slot
``interpolate(q00, q01, q10, q11)``        16 x 16 interpolated values by the stepping form
``footprint(coordinate, origin)``          integer part, fraction and clamp flag
``filter_sample``, ``blend``               the filter and blend of one pixel
========================================== ===================================================

The memory is a dictionary from word index (byte address >> 3) to a 64-bit
value. A read of a word that is not in the image raises an error, so a case
never depends on memory that it does not define.

3. Case format
==============

Each case is a folder ``tests/cases/NAME``. Every file in it is written by
``model/make_cases.py`` and must not be edited, which ``info.txt`` repeats on
its first line. The table gives the files.

================ ==================================================================
File             Content
================ ==================================================================
``regs.hex``     register writes in order, one per line, 10 hex digits
                 ``{addr[7:0], data[31:0]}``, ending at ``FFFFFFFFFF``
``mem.hex``      DRAM image for ``$readmemh`` into ``reg [63:0] mem [0:1048575]``,
                 indexed by byte address >> 3, with an ``@`` line (word index)
                 before each contiguous run
``expect.hex``   output beats in order, one per line, 9 hex digits, ending at
                 ``FFFFFFFFF``
``status.hex``   STATUS after the frame, 8 hex digits
``requests.txt`` fill requests, one per line, as ``mesh ADDR LEN`` or ``box ADDR LEN``
``info.txt``     geometry, cameras, seam blocks, request counts and purpose
================ ==================================================================

The register list never contains CTRL.START, which the testbench writes after
the list. It writes every register of all four cameras, so the frame never
depends on the undefined contents of the register file after power-up.

Memory is little-endian: the byte at address ``A`` is bits
``8 * (A % 8) + 7`` to ``8 * (A % 8)`` of word ``A >> 3``. Every address used
lies below 8 MiB.

The bits of an ``expect.hex`` beat are given in the table.

======== ===========
Bits     Field
======== ===========
29:0     pixel
30       eof
31       eob
32       sof
======== ===========

In ``requests.txt`` ADDR is the byte address in 8 hex digits and LEN is the
``fill_req_len`` value in 2 hex digits, one less than the number of beats
(``07`` for a mesh burst, ``09`` for a box row). All mesh bursts are listed
first, in issue order, and then all box rows in issue order. The order in
which the two kinds interleave at the port depends on timing and is not
given.

4. Cases
========

The table lists the cases. Blocks are named (row, column). Every camera frame
is at most 320 x 200 pixels and holds pseudo-random pixels, with random values
in the ignored bits 31 and 30. Mesh vertices past column WIDTH in the last
burst of a row point far outside every camera, so a transform of one of them
would set VERTEX_ERR.

============== ========= ============================ =========== =========================================================
Case           Blocks    Seam blocks                  STATUS      Purpose
============== ========= ============================ =========== =========================================================
``small``      2 x 2     (0,1)                        0x00        reset and register tests
``workload``   10 x 4    (0..3, 5)                    0x00        sustained run, cameras 0 and 1 with mild perspective
``narrow1``    1 x 8     (2..5, 0)                    0x00        one block wide, consecutive seam blocks
``narrow2``    2 x 8     (1,1) (2,0) (2,1) (3,0)      0x00        two blocks wide, consecutive seam blocks
                         (3,1) (4,0) (5,0)
``clamp``      5 x 3     14 blocks                    0x02        clamps at 19.0, the even-origin footprint, the last pixel
``camera_err`` 5 x 2     (0..1, 1) (0..1, 2)          0x04        a block that names two cameras in one slot
``vertex_err`` 2 x 2     none                         0x0A        Z = 0, Z < 0, Z = 1 and a negative position
``seam_edge``  5 x 2     (0..1, 1) (0..1, 2)          0x00        seam columns beside single-camera columns
``random``     3 x 3     (0,1) (0,2) (1,2) (2,0)      0x00        random legal mesh and homographies, four cameras
``saturate``   1 x 48    none                         0x00        shadow saturation and bits outside the fields
``depth``      8 x 5     (0,0..7) (2,0..7) (4,0..7)   0x00        Z of every bit length from 1 to 46, four cameras
============== ========= ============================ =========== =========================================================

In ``clamp``, block (0,0) is a seam block whose slot 0 footprint runs from
x = 101.0 to 119.94 in a box that starts at column 100, so it clamps at 19.0.
Block (0,2) has its box at column 0 and row 0. Block (0,4) clamps at 19.0 in
y. Block (2,4) maps camera 2 (320 x 200) one to one, its box is limited to
column 300 and row 180, and its last pixel reads camera pixel (319, 199) at
exactly 19.0 without a clamp. The blocks between these clamp because their
corners are far apart.

In ``seam_edge``, camera 1 is a pure translation and block (1,4) ends on the
camera's last column and row, so the same 19.0 reading is covered in a frame
whose STATUS is 0. Columns 4 and 5 name camera 2 in slot 0, which no block
uses, so the differing cameras there set no flag.

In ``camera_err``, block column 1 is a seam from camera 1 (slot 0) to camera
0 (slot 1). Block column 2 names camera 1 in slot 0 at its left edge and
camera 0 at its right edge, which is the case of the block specification,
Section 6.1. Cameras 0 and 1 share one homography, so the positions agree and
only CAMERA_ERR is set.

In ``vertex_err``, slot 0 of vertex (2,2) has Z = 0 in a slot in use, so
block (1,1) reads a box at the camera origin and clamps. Slot 1 is in use
nowhere and still sets VERTEX_ERR at four vertices.

In ``saturate``, FRAME is written with WIDTH 0 and HEIGHT 63, camera 0 with
width 0 and camera 1 with size 0, and the address and stride registers have
every bit outside their fields set. The frame is therefore 1 x 48 blocks from
a 20-pixel-wide camera.

In ``depth``, every bit length of ``Z`` from 1 to 46 occurs in a slot in
use, so every shift of the block specification, Section 5, step 2, is taken
from ``k = -16`` to ``k = 29``. Camera ``c`` has ``Z = S * -u`` with ``S``
equal to 1, 2^12, 2^24 and 2^30, and ``-u`` doubles from one mesh column to
the next, so each camera covers twelve bit lengths. Even columns give ``Z``
at a power of two and odd columns a value just below the next power. Slot 0
changes from camera 0 to camera 3 across block row 3 and slot 1 from camera 1
to camera 2 across block row 1, where each slot is out of use. As ``Z`` grows
the positions converge on the column x = 20 (x = 2 in camera 3), while the
mesh rows stay apart in y. Every block therefore reads varying pixels, and a
change of 1/16 pixel in either coordinate of any corner in use changes the
output. ``info.txt`` lists the number of slots in use for each bit length,
and ``test_model.py`` checks from the case files that all 46 occur and that
no slot has ``Z <= 0``. The testbench runs the case after ``random`` in the
same test.

5. Interpolator check
=====================

``check_interp.py`` runs the model's interpolator over 4,000 random, 4,000
rotated and 4,000 trapezoid cells and 64 cells with corners at 0 and 65535,
256 pixels and two coordinates each. It compares every value with the exact
bilinear value of the corners as a Python fraction, checks that it lies
within the corners' range and that every stepping term fits in 25 signed
bits. The table gives the result of the run with the default seed.

=========================== ====================== ===========================
Quantity                    Result                 Limit
=========================== ====================== ===========================
cells                       12,064
largest error               1/32 pixel             1/32 pixel
values outside the corners  0                      0
largest term                16,776,960             25 signed bits
=========================== ====================== ===========================

The largest error equals the rounding of Section 6.3 at a tie. The option
``--truncated-steps`` replaces the steps by whole 1/16 pixel steps, only to
show that the check fails. That run reports a largest error of about 15.8
pixels and exits with status 1.

6. Readings of the specification
================================

The model reads the following points of the specifications as stated here.

- A clamp at 0 cannot occur. Every interpolated coordinate lies at or above
  the smallest corner, and the box origin lies at or below it, so only the
  clamp at 19.0 is covered.
- Vertices past column WIDTH in the last burst of a row are not
  transformed and set no flag.
- The saturation of ``Xs`` and ``Ys`` in step 3 of Section 5 sets no flag of
  its own. It always leads to a saturation in step 6, which does.
- A position of exactly 0 after step 5 is not a saturation. A negative one
  is saturated to 0 and sets VERTEX_ERR.
- A legal 3 x 3 frame can fetch from at most three cameras, because two
  cameras in one slot force the centre block's weights to 0 and two in the
  other slot force them to 256. The ``random`` case names all four cameras
  and fetches from three.
