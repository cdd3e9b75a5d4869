.. ===========================================================================
.. place_closure.rst: placed timing of the first full RTL
.. ===========================================================================

========================================
Runs place-01 to place-06: setup closure
========================================

The first placement of the full RTL (place-01) missed clk_mem by 1.761 ns
at the slow corner, with 77 failing endpoints, and met the other clocks.
The milestone's target is a clk_mem WNS no worse than -0.37 ns. Flow changes
between place-01 and place-04 removed strings of up to 42 ``rebuffer``
cells that timing repair had left on one path, gave each tie load its own
cell, and mapped adders to a Kogge-Stone carry tree. Two RTL paths then
remained.

Filter crossbar (place-03, place-04). The worst path ran from the capture
half select through the parity crossbar into the horizontal products:

::

   Startpoint: filter.capture_half_reg
   Endpoint: filter.channel[1].row_top[13]_reg
     1.58 ns  select fanout, six sg13g2_buf_16 in a row
     7.59 ns  data arrival time
    -0.93     slack (VIOLATED)

The half select and crossbar now have their own register stage. Slot 1's
vertical stage ends in the blender's clk_pix register at edge 6 instead of
a clk_mem register, so the sample latency stays at 6 clk_mem cycles.

Box address adder (place-05). The worst path ran from the step counter of
the start-address calculation through its decode and the operand
multiplexers into a 29-bit adder (38 to 40 logic levels, -0.48 ns). The
adder now adds a partial product or the column offset to an accumulator
register, selected by registered flags.

The table gives clk_mem before and after.

========== =========== =========== ========== ===================================
Run        WNS (ns)    TNS (ns)    Failing    Worst path
========== =========== =========== ========== ===================================
place-01   -1.761      -43.094     77         filter crossbar
place-04   -0.623      -15.105     49         filter crossbar
place-05   -0.477      -3.358      10         fetch start-address adder
place-06   0.022       0.000       0          filter horizontal products
========== =========== =========== ========== ===================================

In place-06 clk_pix met with 0.000 ns, clk_mesh with 2.085 ns and clk_cfg
with 10.922 ns. Timing repair ran with a setup margin of 0, so nothing is
in reserve for the clock tree and routing. Hold was not checked, because
no clock tree exists yet.
