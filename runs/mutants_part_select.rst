.. ===========================================================================
.. mutants_part_select.rst: bench failure on the RTL as Yosys reads it
.. ===========================================================================

============================================
Run fn-01: bench fails on the Yosys reading
============================================

The first mutants run (``signoff run signoff/warp.toml --only mutants``)
could not start, because every bench run failed with no mutant on the RTL
as Yosys reads it, while the same RTL passed every run in Verilator:

::

   error run: with no mutant on, run test=workload,case=workload of warp_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL: stopped after 40
   errors, after: ERROR 38128.167 ns fabric: box request 0: expected
   0x00100aa0, got 0x00100020

Each module was read alone by ``read_slang`` and put back into the
Verilator build in place of its RTL. Only ``warp_vertex`` failed. A monitor
on the row memory writes showed that the Yosys reading wrote the slot 0 x
position and left y0, x1 and y1 at zero. The cause is a variable part-select
on the left-hand side inside a loop:

::

   positions[32 * ex_slot + 16 * unit_y[writer] +: 16] <= unit_position[writer];

The positions are now written through four constant part-selects, chosen by
combinational write flags. In the same change the record written into the
row memory was moved into clk_pix registers, so the macros never sample a
clk_mesh register on the edge where it can change.

The table gives the runs before and after.

============================ ============= ============
Run                          Bench (RTL)   Mutants
============================ ============= ============
fn-01, before                17 of 17      cannot run
fn-02, after (``lead_fn``)   17 of 17      2 survivors of 50
fn-03, with the new tests    17 of 17      no survivor
============================ ============= ============

The two survivors of fn-02 were a lost reset of the register port's
request register and a misplaced leading one of Z for one bit length. The
bench now holds a read through ``rst_cfg_n`` and checks that it is
acknowledged on the fifth clk_cfg edge after the release, and the ``depth``
case gives Z of every bit length from 1 to 46. Each new test was seen to
fail on its mutant: the request-register mutant, planted by hand, failed
``reset_cfg`` with ``cfg_ack rose on clk_cfg edge 4 after rst_cfg_n, not 5``.
The depth case was checked against its mutant in the reference model only,
and the signoff draw in fn-03 no longer has a survivor.
