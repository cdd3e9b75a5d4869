.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

==============================
Ankogel-WARP integration notes
==============================

1. Block
========

Ankogel-WARP is one flat hard block, top module ``warp``, on IHP SG13G2. It
contains about 60,000 standard cells (60,018 in run route-09, the released
layout, placed with 539 antenna diodes) and ten SRAM macros. Eight
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros form the tile cache in the
northern half, and two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros hold the
vertex rows along the south edge. The outline is fixed at the one derived
from the frozen netlist (block specification, Section 11.1). The table
gives the outline and layers of route-09's final database.

==================== ===================================================
Item                 Value
==================== ===================================================
Die                  1872.48 x 1345.68 um (2.51976 mm2)
Core                 1852.32 x 1323.00 um (2.45062 mm2)
Core origin          (10.08, 11.34) um from the die's south-west corner
Long edges           north and south
Signal routing       Metal2 to Metal5
Supply grid          Metal1 rails, Metal5 straps, TopMetal1 straps
Supply pins          ``VDD`` and ``VSS`` straps on TopMetal1
Free for the chip    TopMetal2
==================== ===================================================

The chip can route over the block on TopMetal2 only, because Metal1 to
Metal5 carry the block's cells, wiring and grid.

2. Pin map
==========

The block has 242 signal pins, 109 on the north edge, 35 on the east edge
and 98 on the west edge, and none on the south edge. Each pin is a
0.20 x 0.72 um shape at the die edge. Positions are measured along the edge
from the die's south-west corner, as x on the north edge and as y on the
west and east edges. A single pin is given by its centre and a bus by the
span of its pins. The pin placer assigns positions by wire length, so the
bits of a bus do not run in order and are interleaved with other ports of
the same edge. Exact positions are in the hand-off views (Section 9), and
the ports are defined in the interface specification, Section 1. The table
gives the pins of route-09's abstract by edge, as ``flow/pin_table.py``
prints them from ``handoff/warp.lef``.

===== ============================ === ===== ====== ==================
Edge  Port                         Dir Width Layer  Position (um)
===== ============================ === ===== ====== ==================
north ``fill_req_valid``           out 1     Metal2 986.40
north ``fill_req_ready``           in  1     Metal2 984.48
north ``fill_req_addr[31:0]``      out 32    Metal2 901.92 to 980.64
north ``fill_req_len[7:0]``        out 8     Metal2 949.92 to 982.56
north ``fill_rsp_valid``           in  1     Metal4 986.40
north ``fill_rsp_ready``           out 1     Metal4 985.44
north ``fill_rsp_data[63:10,8:0]`` in  63    Metal2 886.56 to 985.44
north ``fill_rsp_data[9]``         in  1     Metal4 886.56
north ``fill_rsp_last``            in  1     Metal4 984.48
east  ``out_valid``                out 1     Metal3 673.26
east  ``out_ready``                in  1     Metal3 674.94
east  ``out_pixel[29:0]``          out 30    Metal3 646.38 to 821.10
east  ``out_sof``                  out 1     Metal3 653.94
east  ``out_eob``                  out 1     Metal3 652.26
east  ``out_eof``                  out 1     Metal3 679.98
west  ``clk_mem``                  in  1     Metal3 633.78
west  ``clk_cfg``                  in  1     Metal3 632.94
west  ``clk_scan``                 in  1     Metal3 634.62
west  ``rst_mem_n``                in  1     Metal3 632.10
west  ``rst_cfg_n``                in  1     Metal3 625.38
west  ``cfg_req``                  in  1     Metal3 690.90
west  ``cfg_write``                in  1     Metal3 636.30
west  ``cfg_addr[7:0]``            in  8     Metal3 551.46 to 592.62
west  ``cfg_wdata[31:0]``          in  32    Metal3 366.66 to 882.42
west  ``cfg_ack``                  out 1     Metal3 646.38
west  ``cfg_rdata[31:0]``          out 32    Metal3 513.66 to 887.46
west  ``scan_mode``                in  1     Metal3 631.26
west  ``scan_en``                  in  1     Metal3 1248.66
west  ``scan_in[7:0]``             in  8     Metal3 1319.22 to 1325.10
west  ``scan_out[7:0]``            out 8     Metal3 307.86 to 313.74
===== ============================ === ===== ====== ==================

The fill port lies above the spine between the two cache columns, because
no signal layer crosses a cache macro from north to south. Note that
``fill_rsp_data[9]`` is on Metal4 at x = 886.56 um, unlike the other data
bits. ``fill_req_addr[2:0]`` and ``fill_req_len[7:4]`` are constant 0,
because requests are 8-byte aligned and 8 or 10 beats long (interface
specification, Section 5.1).

3. Clocks
=========

3.1 Clocks and their relationship
---------------------------------

The chip supplies three clocks. ``clk_mem`` is the master, and clk_pix and
clk_mesh are divided from it on the block by two divider flops. These three
are the ratio clocks. A clock mux per domain selects ``clk_scan`` when
``scan_mode`` is 1. The table gives each clock as the constraints define
it.

========= ========================= =========== ========== ==================
Clock     Source                    Frequency   Period     Uncertainty
                                                           setup / hold
========= ========================= =========== ========== ==================
clk_mem   port ``clk_mem``          136.5 MHz   7.326 ns   0.2198 / 0.050 ns
clk_pix   clk_mem divided by 2      68.25 MHz   14.652 ns  0.4396 / 0.050 ns
clk_mesh  clk_mem divided by 4      34.125 MHz  29.304 ns  0.8792 / 0.050 ns
clk_cfg   port ``clk_cfg``, async   40 MHz      25.000 ns  0.7500 / 0.050 ns
clk_scan  port ``clk_scan``, shift  25 MHz      40.000 ns  1.2000 / 0.050 ns
========= ========================= =========== ========== ==================

The clk_mesh flop toggles only on the clk_mem edges at which the clk_pix
flop rises, so every clk_mesh rising edge coincides with a clk_pix rising
edge (block specification, Section 9.1). Paths among clk_mem, clk_pix and
clk_mesh are timed as synchronous from that relationship, with no false
path, clock group or multicycle path among them. No port is timed on
clk_pix or clk_mesh, so the chip sees only clk_mem, clk_cfg and clk_scan.

3.2 What the chip provides
--------------------------

The constraints define each clock at its port with no source latency,
allow the uncertainties of the table and apply derates of 5% early and late.
Jitter or skew of the chip's clock beyond those uncertainties is not
covered. Port budgets count from the mean clock arrival at the block's
registers, so the chip's registers at the fill, output and register ports
must be clocked at the same time as the block's. The table gives the
block's insertion delay from each clock pin, measured by the clock report
of route-09 with the parasitics of sign-off run so-09. The clk_mem and
clk_scan pins each drive one ``sg13g2_buf_16`` beside the pin, so they
present 20.9 and 20.1 fF at slow (Liberty models); clk_cfg drives its
clock mux directly, 82.4 fF.

========= ======= ============= ============= ========== =============
Clock     Sinks   Latest, slow  Earliest,     Skew,      Latest, fast
                                slow          slow
========= ======= ============= ============= ========== =============
clk_mem   3335    2.866 ns      2.511 ns      0.355 ns   1.263 ns
clk_pix   2212    2.721 ns      2.425 ns      0.296 ns   1.168 ns
clk_mesh  560     2.889 ns      2.569 ns      0.320 ns   1.247 ns
clk_cfg   1558    1.641 ns      1.305 ns      0.335 ns   0.682 ns
========= ======= ============= ============= ========== =============

The target insertion is 3.0 ns for the ratio clocks and 2.7 ns for
clk_cfg. Route-09 meets it for every clock, with at least 111 ps of room
(clk_mesh) at the slow corner; route-07 (release 1.0) had clk_mem 19 ps
over.

3.3 Crossings
-------------

The crossings between clk_cfg and the ratio clocks are handled inside the
block, and the chip needs no synchronizer at any port. The table gives each
crossing and where it is specified.

========================= =================================== ==================
Crossing                  Handling                            Reference
========================= =================================== ==================
among ratio clocks        synchronous, timed from the         block spec. 8, 9.1
                          divider relationship
clk_cfg to ratio clocks   start request through a two-flop    block spec. 2, 9.1
                          synchronizer, register set copied
                          into the shadow set when the
                          synchronized request is seen
ratio clocks to clk_cfg   start handshake, busy and status    interface 2.2,
                          flags through two-flop              block spec. 9.1
                          synchronizers
resets                    clk_mem and clk_cfg synchronizers   block spec. 9.2
========================= =================================== ==================

The clk_cfg crossings and both reset inputs are bounded by
``set_max_delay 7.0`` with ``-ignore_clock_latency`` and carry no hold
check. The clock report of route-09 (so-09's parasitics) found setup and
hold met on all crossings among the ratio clocks at both corners; the
least hold margin is clk_pix to clk_mem at the fast corner (+0.024 ns, an
SRAM address pin).

4. Resets
=========

Both resets are active low, asserted asynchronously and released through
synchronizers on the block, so the chip need not synchronize their release.
A release within a flop's setup time of an edge exits one edge later.
``clk_mem`` and ``clk_cfg`` must run during both resets. Each reset can be
asserted alone, and with both asserted together each clears what it clears
alone (interface specification, Section 7). That specification sets no
order between them. The table gives the length and exit of each reset.

============== ============= ========= ========================================
Reset          Clears        Minimum   Exit, in rising edges after release
============== ============= ========= ========================================
``rst_mem_n``  video units,  50 ns     dividers on the second clk_mem edge,
               fill and                video units on the third, requests after
               output ports            64 cycles of ``fill_rsp_valid`` low
``rst_cfg_n``  register      50 ns     ``cfg_req`` sampled from the third
               port                    clk_cfg edge
============== ============= ========= ========================================

The minimum of 50 ns is two clk_cfg cycles and about seven clk_mem cycles,
so that each synchronizer is held through two of its clock's edges. While
``rst_mem_n`` is low, ``fill_req_valid``, ``fill_rsp_ready`` and
``out_valid`` are low, and while ``rst_cfg_n`` is low, ``cfg_ack`` is
low. The fabric's fill port belongs to the ``rst_mem_n`` domain and must
drop all outstanding requests when ``rst_mem_n`` falls (interface
specification, Section 5.2). The register file has no reset, and its
contents are undefined after power-up until software writes them.

5. Port budgets
===============

The table gives the input and output delays that the constraints set in
each mode, as a share of the period of the clock that the delay names. The
delays count from the mean arrival of that clock at the block's registers,
and the chip's logic outside the port may use them. The resets and
``scan_out`` have a maximum delay bound in func mode instead. Where a
minimum delay is set, it is 0.0 ns. Each input, the clocks included, is
driven by an ``sg13g2_buf_4``, and each output drives 20 fF.

================== ======= ========== ==================== ====================
Ports              Mode    Clock      Input delay          Output delay
================== ======= ========== ==================== ====================
``fill_*``         func    clk_mem    4.762 ns (65%)       4.762 ns (65%)
``out_*``          func    clk_mem    2.930 ns (40%)       2.930 ns (40%)
``cfg_*``          func    clk_cfg    11.25 ns (45%)       11.25 ns (45%)
``scan_in[3:0]``   func    clk_cfg    10.0 ns (40%)
``scan_in[7:4]``   func    clk_mem    2.930 ns (40%)
``scan_out[7:0]``  func                                    7.0 ns maximum delay
``rst_*``          func               7.0 ns maximum delay
all but clocks     shift   clk_scan   16.0 ns (40%)        16.0 ns (40%)
================== ======= ========== ==================== ====================

``fill_req_ready`` drives only the ``fill_req_valid`` flop, and
``fill_req_valid`` never waits for ``fill_req_ready``. In the same way
``out_ready`` drives only the ``out_valid`` flop, and ``out_valid`` never
waits for ``out_ready`` (interface specification, Sections 5.1 and 6).
The block leaves itself 2.344 ns on the fill port and 4.176 ns on the
output port for these paths (block specification, Section 11.3), so the
fabric and the writeback DMA can drive them from logic within their
budgets. The other fill and output bits are registered at their pins.

The sign-off limits give the scan ports in func mode 40% of the clock that
their delay names. ``scan_in`` has that share of the clock of its chain's
head, but ``scan_out`` has only the 7.0 ns bound.

The fill port sustains one output pixel per clk_pix cycle only when the
fabric accepts one request per clk_mem cycle, returns the first beat of
each request at most 64 clk_mem cycles after accepting it, or at once after
the previous request's last beat if that is later, and one beat per cycle
after that, and
``out_ready`` stays high (block specification, Section 2.1).

6. Scan
=======

6.1 Chains
----------

The block has full scan. In route-09, whose chains are route-06's,
``scan_en`` drives the scan select of 7,640 scan flops and the test enable of 1,173 ``sg13g2_slgcp_1`` clock
gates. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. They
are stitched by location after placement, and the RTL ties ``scan_out`` low
until then. Where a chain passes from one clock tree to another, an
``sg13g2_dllrq_1`` lockup latch, open while the launching clock is low,
holds the bit for the next tree's edge. The table gives the 17 latches and
the chains of route-09, each of 955 flops.

====== ======= ======== ==================================
Chain  Flops   Latches  Trees in order
====== ======= ======== ==================================
0      955     2        clk_cfg, clk_mem, clk_pix
1      955     3        clk_cfg, clk_mem, clk_pix, clk_mesh
2      955     3        clk_cfg, clk_mem, clk_pix, clk_mesh
3      955     3        clk_cfg, clk_mem, clk_pix, clk_mesh
4      955     2        clk_mem, clk_pix, clk_mesh
5      955     2        clk_mem, clk_pix, clk_mesh
6      955     1        clk_mem, clk_pix
7      955     1        clk_mem, clk_pix
====== ======= ======== ==================================

The scan shift simulation of route-09 passed 15,920 bits on the eight
chains (``make signoff`` after so-09).

6.2 Test control
----------------

The table gives the control pins in test.

============== =========== =================================================
Pin            Shift       Effect
============== =========== =================================================
``scan_mode``  1           every clock mux selects ``clk_scan``, the dividers
                           are bypassed and each reset synchronizer output is
                           replaced by its reset pin
``scan_en``    1           scan flops take ``scan_in``, clock gates are open
``clk_scan``   25 MHz      clocks all domains
``rst_*``      1           held high, because in scan mode the reset pins
                           reach the domains directly
============== =========== =================================================

``scan_mode`` is static and must be held at 1 for the whole test, and at 0
in functional operation. With ``scan_mode`` at 1, clk_pix and clk_mesh are
taken from ``clk_scan`` at their muxes, and the divider flops, which are
scan flops on the clk_mem root, no longer set any clock. The scan shift
simulation held ``clk_mem`` and ``clk_cfg`` at 0. Capture takes place on
``clk_scan`` with ``scan_mode`` at 1 and ``scan_en`` at 0.

In shift mode the clk_scan input of each early clock mux is padded with
buffers, so that the four trees end together. The latest sinks at the slow
corner are 4.94, 5.13, 5.07 and 5.06 ns for clk_mem, clk_pix, clk_mesh and
clk_cfg (estimate from estimated wires, route-04 shift-tree stage).

7. Supply grid
==============

The block has one supply pair, ``VDD`` and ``VSS``, and no ring. The SRAM
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run upright on Metal4 and
are joined to ``VDD`` and ``VSS`` inside the block, so the chip provides no
separate array supply. The table gives the grid as the flow settings define
it, with the pitch between straps of one net and the offset from the core
edge.

=========== ========================== ======== ======== ======== ============
Layer       Use                        Width    Pitch    Offset   Direction
=========== ========================== ======== ======== ======== ============
Metal1      rails along the rows       0.44 um                    east-west
Metal5      straps over the cells      2.2 um   75.6 um  1.89 um  east-west
Metal5      straps over the SRAMs      2.2 um   20.0 um  10.0 um  east-west
TopMetal1   straps, the supply pins    2.2 um   75.6 um  13.6 um  north-south
=========== ========================== ======== ======== ======== ============

Route-04's database has 24 ``VDD`` and 25 ``VSS`` straps on TopMetal1,
alternating 37.8 um apart. The first is a ``VSS`` strap centred at
x = 23.68 um and the last a ``VSS`` strap at x = 1838.08 um. They span the
core from y = 10.71 um to 1334.97 um (``VSS``) and from 11.12 um to
1334.56 um (``VDD``), and stop short of the die edge, so they can be
reached only from above. The chip joins them with TopMetal2 straps running
east-west across the block and TopVia2 cuts where the two cross. The drop
figures of Section 8 assume that all 49 straps are fed.

8. Power and IR drop
====================

Power was computed on the final netlist with the activity of the
testbench's sustained workload run (a 10 x 4 block frame with four seam
blocks), in func mode at the typical corner (1.20 V, 25 C). The static drop
was computed at that power with each net fed at its TopMetal1 pins as
ideal sources. The table gives the results of sign-off run so-09 on
route-09.

===================== =========== ============ ==========
Figure                Value       Limit        Run
===================== =========== ============ ==========
Total power           32.6 mW                  so-09
Static drop, VDD      0.30%       2.5%         so-09
Static drop, VSS      0.20%       2.5%         so-09
===================== =========== ============ ==========

The drop of the chip's grid down to the TopMetal1 straps adds to these
figures, so the limit of 2.5% per rail is shared between the two grids.
The activity came from a simulation without cell delays, and glitch power
is not included.

9. Views
========

The views are written from the final database and its extracted
parasitics by ``make views``. The database is named by ``HANDOFF_DB`` and
the parasitics folder by ``HANDOFF_SPEF_DIR``, which default to the flow's
final database and the flow's extraction of ``make reports``, which uses
sign-off's method; a sign-off run's parasitics folder serves as well. The files are
written to ``HANDOFF_OUT`` (``build/warp/handoff``), and the abstract and
both timing models are also copied to ``handoff/`` in the repository.
``make handoff`` runs ``views``, ``check-liberty`` and
``handoff-clock-report`` and fails when any of them fails. The views in
``handoff/`` name in their headers the run, database and parasitics that
they were written from.

The table lists the files.

================================== ===============================================
File                               Content
================================== ===============================================
``warp.gds``, ``warp.gds.sha256``  layout of the block and its SHA-256 checksum
``warp.lef``                       abstract (Section 9.1)
``warp_slow_1p08V_125C.lib``       timing model, func mode, slow corner (9.2)
``warp_fast_1p32V_m40C.lib``       timing model, func mode, fast corner (9.2)
``warp.v``                         final netlist
``warp_slow_1p08V_125C.spef``      sign-off parasitics, slow corner
``warp_fast_1p32V_m40C.spef``      sign-off parasitics, fast corner
``func.sdc``, ``shift.sdc``        constraints of both modes
``clock_report.txt``               crossing and clock-tree report (9.4), in
                                   ``handoff/`` only
================================== ===============================================

9.1 Abstract
------------

The pins of the abstract are written by OpenROAD's ``write_abstract_lef``.
Its obstructions follow the shapes inside the block, covered only 52% to
97% of Metal1 to Metal5 on route-04 and overlapped the pins, so they are
replaced. Metal1 to TopMetal1 are obstructed over the whole die, except
one spacing of the layer around each pin. Each signal pin carries
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, summed from the kit's LEF
over the cells on its net, because the tool writes no antenna data.

``make views`` checks the abstract against the database and fails on any
of these errors:

- a line that does not read as the expected LEF statement;
- a size other than the die's;
- a port without a pin, a pin without a port, or a pin whose direction or
  shapes differ from the database;
- a signal pin outside Metal2 to Metal5, a supply pin outside TopMetal1,
  or a signal pin without antenna area;
- any use of TopVia2 or TopMetal2;
- obstructions that overlap each other or a pin, or leave any part of a
  layer open beyond the pin clearances.

On route-04 the check found the die size of 1872.48 x 1345.68 um, 242
signal pins (105 on Metal2, 133 on Metal3, 4 on Metal4), ``VDD`` on 24 and
``VSS`` on 25 TopMetal1 straps, Metal1 to Metal5 fully obstructed,
TopMetal1 85.86% obstructed, no TopVia2 or TopMetal2, and 0 errors. A
single read of route-04's GDS with KLayout, outside ``make views``, found
the top cell ``warp``, the same bounding box, and no shape on TopVia2 or
TopMetal2.

9.2 Timing models
-----------------

The models are written by ``write_timing_model`` in func mode, one corner
per OpenROAD session, because with several corners loaded the fast model
takes the slow corner's delays. They are written from ``func.sdc``
without ``set_driving_cell``, since the tool counts a driving cell into
every arc. On route-04 at the slow corner a driving cell moved the clk_mem
arcs by about 0.3 ns and the clk_cfg arcs by about 0.11 ns.

``clk_mem`` and ``clk_cfg`` are the model's clock pins. clk_pix and
clk_mesh are made in the block from clk_mem (Section 3) and reach no port,
so every arc of the model is stated against clk_mem or clk_cfg. The
block's insertion is held in the clock pins' clock tree path arcs, which
OpenSTA adds to the clock-to-output arcs only when the clock is
propagated. With ideal clocks the chip therefore sees the outputs about
3.2 ns early at the slow corner (route-04), so the chip must time the
block with propagated clocks. The minimum clock tree path of clk_mem is
that of the divider flops at the root.

The arcs carry no on-chip variation derate and no clock uncertainty, so
the chip applies its own to the block's arcs. Input checks are single
values at an ideal input transition. Each output has one clock-to-output
table over load, which is used for setup and hold alike. The supplies are
``pg_pin`` groups with a voltage map.
The timing groups of each pin are sorted by related pin, timing type and
text after ``write_timing_model``, whose own order changed between two
sessions on route-09's database; two builds then gave identical models at
both corners (``runs/route_09.rst``).

9.3 Liberty check
-----------------

``make check-liberty`` compares each model with flat timing of the routed
design at the same corner and with the same parasitics. It covers the
setup and hold of ``fill_rsp_data[0]``, ``fill_rsp_valid``,
``fill_req_ready``, ``out_ready``, ``cfg_wdata[0]`` and ``cfg_req``, and
the clock-to-output delay of ``fill_req_valid``, ``fill_rsp_ready``,
``out_valid``, ``out_pixel[0]``, ``cfg_ack`` and ``cfg_rdata[0]``, each
for a rising and a falling transition.

The flat side is timed in OpenROAD without driving cells or derates, as
the model is written. The model is timed in OpenSTA in a wrapper, with
propagated clocks and 20 fF on the outputs. An arc fails when the two
differ by more than 20 ps. A correct model agreed within a picosecond on
route-04 (36 arcs a corner, largest difference 0.7 ps slow and 0.6 ps
fast), while a driving cell left in the model's SDC moved the arcs by
0.1 ns or more. Ports other than these twelve, loads other than 20 fF and
shift mode are not checked, and no typical-corner model is written.

9.4 Clock report
----------------

``make handoff-clock-report`` runs the crossing and clock-tree report at
the slow and fast corners with the parasitics of ``HANDOFF_SPEF_DIR`` and
writes
``handoff/clock_report.txt``. It fails on any miss of the insertion and
skew limits, any setup or hold miss between the ratio clocks, and any
unconstrained endpoint.

10. Open items
==============

The block is signed off: sign-off run so-09 on route-09 gave SIGNOFF
PASS, with every check passed in both modes at every corner, and the
project's clock report has no miss at either corner. The pending list is
empty.

The views in ``handoff/`` were written from route-09 with the flow's
parasitics, and sign-off's rebuilt check compares them with views built
afresh from the final database. The throughput of one pixel per clk_pix cycle is guaranteed
for frames at least two blocks wide. The 1 x 8 frame reached it in run
fn-07, with a seam fill of 505 cycles against the 478-cycle budget.

Some conditions were not checked. Capture in scan mode (``scan_mode`` at 1
with ``scan_en`` at 0) is not one of the two timed modes, the testbench's
scan capture run checks its function only, and the scan shift simulation
covers shifting only. No mutant is drawn in ``warp_clocks``: the sign-off
configuration keeps the whole module out of the draw for its two divider
flops, and with them the release flop ``domain_release`` and the release
of the three ratio domains, the scan-mode reset bypass
(``divider_flop_rst_n``, ``domain_rst_n``) and the slot-phase flops
``mem_slot_q`` and ``pix_slot_q``. so-09 compared the netlists for
equivalence with ``scan_en`` at 0 only, checked no metal density, and
treated the SRAM macros as black boxes in DRC and LVS, as every sign-off
run since so-04 did. The IR drop is static only.
