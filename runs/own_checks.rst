.. ===========================================================================
.. own_checks.rst: the project's own checks and their failing inputs
.. ===========================================================================

=====================================
Own checks and their failing inputs
=====================================

Each check that the project writes was run on the design and once on a bad
input, to show that it can fail. The table gives the results.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Design
     - Bad input and result
   * - divider proof (R2)
     - ``make formal``
     - PASS (abc pdr), 3 covers reached
     - clk_mesh toggling where clk_pix falls: FAIL at ``clocks_props.sv:69``, step 7
   * - mutant 97 equivalence proof
     - ``make formal`` (``formal/fetch_mutant.py``)
     - 90 register pairs, ``calc_origin`` free where ``calc_load`` is 1 in both copies:
       FETCH MUTANT EQUIVALENT, k-induction in 11 s
     - ``calc_origin <= 1'b1`` in every active step (line 203): base case FAIL,
       ``FETCH MUTANT NOT PROVEN (sby status 2)``, exit 1; mutant 97 with ``calc_origin`` held
       equal too: induction FAIL, NOT PROVEN
   * - four-state reset check
     - ``make xcheck``
     - 417 cycles, 0 unknown, PASS
     - ``fill_rsp_ready`` never reset: unknown from 22 ns, XCHECK FAIL, exit 1
   * - floorplan and scan check
     - ``make check-floorplan``
     - 1316 passed, 0 failed (place-14, pinned outline)
     - vertex macro turned to R0: ``MISS vertex.row_high.macro is R0, planned MX``, exit 1;
       core height set to 1330.56 um: ``MISS core setting is 1852.32 x 1330.56 um, planned
       1852.32 x 1323.0``, 2 failed
   * - interpolation check (R8)
     - ``python3 model/check_interp.py``
     - largest error 1/32 pixel
     - ``--truncated-steps``: largest error 15.77 pixel, exit 1
   * - crossing and clock-tree report
     - ``flow/clock_report.tcl`` (run by ``make signoff``, ``make clock-report`` and
       ``make handoff-clock-report``)
     - see ``route_05.rst``
     - place-09's tree (estimated wires): 8 misses (insertion, skew, crossing skew, unconstrained ends), exit 1; a missing SPEF: ``FLW-0040 cannot read``, exit 1;
       ``func.sdc`` without the ``out_*`` output delays (route-04, fast): ``unconstrained
       endpoints: 34``, exit 1; ``WARP_SKEW_MAX=0.1 WARP_INSERTION_MAX=1.5``: 9 misses, exit 1
   * - chain head clocks
     - ``flow/chains.tcl`` (chain stage)
     - chains 0 to 3 on clk_cfg, 4 to 7 on clk_mem (route-05)
     - chain 3 planned on clk_mem: ``FLW-0053 chain 3 starts on clk_cfg, but func.sdc times
       scan_in[3] on clk_mem``, exit 1
   * - LEF abstract check
     - ``make views``
     - 0 errors (route-04)
     - the tool's own abstract: 251 errors (Metal2 obstructions cover pins 105 times,
       Metal5 covered 52.26%, 242 pins without antenna area), exit 1
   * - Liberty check
     - ``make check-liberty``
     - 36 arcs a corner, largest difference 0.7 ps slow, 0.6 ps fast (route-04, so-04)
     - slow model against fast flat timing: all 36 arcs missed (``fill_rsp_data[0] clk_mem
       setup rise differs by -545.6 ps``), exit 1; a model written with the driving cell:
       all 36 missed, exit 1
   * - seam-block fill margin (R6)
     - bench run ``mesh_race``
     - worst fill 473 cycles after the free, margin 39 (fn-07)
     - ``+box_gap=1``: ``seam block 5 filled 504 cycles after its half was freed, budget
       478``, ``BENCH FAIL: 36 errors``
   * - scan shift simulation (R10)
     - ``make scan-sim``
     - see ``route_04.rst`` (route-04)
     - route-01's netlist with one scan input rewired: chain 4, 539 bits wrong, exit 1
   * - minimum-area patch count
     - ``flow/fill.tcl`` (fill stage, ``make final``)
     - 38,608 routed nets with 85,850 patches (route-07)
     - route-06's routed database, whose wires an in-session extraction had rewritten:
       ``0 routed nets carry 0 minimum-area patches``, ``FLW-0171``, exit 1
   * - wire RC fit
     - ``python3 flow/fit_rc.py DEF SPEF RUN > flow/rc.tcl``
     - route-03's DEF and so-03's typical SPEF: 47,123 nets, median capacitance error 13.5%
     - so-03's slow SPEF in place of the typical one: ``C_UNIT 1.12 PF, a typical-corner SPEF in pF expected``, exit 1

The floorplan check also found a real fault on its first full run: 4,575
repair buffers added after the power grid had no supply connection
(``MISS 9150 supply pins are not on VDD or VSS``). The placement stage now
runs ``global_connect`` before it writes its database.

The clock report once passed a miss. It took the first path end of each
crossing as the worst, but path ends come by path group, not by slack: on
route-05's first attempt after repair it gave clk_mem to clk_pix +0.969 ns
where the worst end was -0.533 ns. It now takes the worst over every end,
and the same database reads -0.533 ns and fails. Its crossing slack
figures for route-04 are withdrawn.

The bad inputs were made in scratch copies under ``build/``: a sed edit of
``warp_clocks.v`` for the proof, of ``warp_fetch.v`` for the reset check, and
an odb script that turned one macro for the floorplan check. None of them is
kept in the repository.

Gate-level simulation
=====================

The sign-off command's gatesim runs every bench run on the synthesized
netlist from three random starts and from all ones. Run gs-01 failed all
twelve runs on the synthesized netlist with wrong slot 1 samples (for
instance ``beat 257 (block 1, x 1, y 0): expected pixel 2a58f989, got
2af92589``). The filter's slot 1 sample was combinational from registers
that both slots shared and that reloaded on the blender's capture edge. In
the netlist, the divided clock rises one delta after clk_mem, so the blender
took the next pixel's value. Slot 1 now has horizontal registers of its own
that hold across that edge. In gs-02 all twelve runs passed on the
synthesized netlist from every start. The final-netlist items of gs-02 ran
on a placed database of the older RTL and failed, as expected.
