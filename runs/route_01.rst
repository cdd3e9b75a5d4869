.. ===========================================================================
.. route_01.rst: first full pass to GDS
.. ===========================================================================

=================================
Run route-01: first pass to GDS
=================================

Run route-01 took the netlist synthesized from the RTL of 00:24 (box
address adder, one vertex multiplier) from placement to GDS. It is older
than the filter's slot 1 registers, so its netlists fail gate-level
simulation with the slot 1 race that run gs-02 removed. The table gives the
stages at 8 threads.

=================== ========= ==================================================
Stage               Time      Figures
=================== ========= ==================================================
chains              33 s      8 chains of 937 and 938 flops, 15 lockup latches
clock trees         289 s     delay buffers at the roots to match clk_mem
repair, slow        259 s     setup -0.178 ns, hold +0.080 ns, 433 hold buffers
repair, fast        53 s      hold +0.076 ns, 516 hold buffers
repair, shift       42 s      108 hold buffers, scan paths only
global route        253 s     no overflow; Metal2 54%, Metal3 53%, Metal4 25%
detailed route      2,818 s   18,172 to 0 router markers, 20 antenna nets left
final and GDS       33 s      55,201 cells, 61.5% utilization
=================== ========= ==================================================

The sign-off run (``signoff run signoff/warp.toml``) passed lock, design,
size, bench, crossings, placement, equiv, coverage, grid, parasitics,
corners, macros, exceptions, sdc, routing, mutants and LVS. It was stopped
during DRC. ``signoff/pending`` lists every miss with its figure: the worst
are setup at the slow corner into the SRAM address pins (-5.12 ns from
``mem_slot``), hold in shift mode (-1.73 ns on about 1,550 endpoints),
electrical misses on the SRAM outputs and 20 antenna nets.

Shift-mode hold fails because in shift mode the clk_pix, clk_mesh and clk_cfg
trees start without the divider ahead of them, so they arrive earlier than
clk_mem's tree, which was delayed to match the divided trees in func mode.
Repairing every such path added 5,967 buffers and global routing then did
not converge, so hold repair in shift mode is limited to scan paths. The fix
that follows is a delay of ``clk_scan`` into the three muxes, which is not
built yet.

The project's clock report (``runs/route01_clock_report.txt``) read the
routed database with the sign-off run's parasitics. It finds slow-corner
insertion of 4.1, 3.7 and 3.9 ns for clk_mem, clk_pix and clk_mesh against
3.0 ns, and 16 unconstrained endpoints, while the flow's own report, with
its own extraction, gave 2.9, 2.7 and 2.8 ns. The two extractions differ in
slew and load by a large factor, which is not explained yet. The scan shift
simulation (``make scan-sim``) passed 15,654 bits through all eight chains
of the final netlist and failed, as it must, on a copy with one scan input
rewired (chain 4, 539 bits wrong).
