..
   -----------------------------------------------------------------------------
   signoff_ihp_3.rst  Whole make signoff at RTL freeze, recorded
   -----------------------------------------------------------------------------

=================================================
Run signoff_ihp_3: make signoff at RTL freeze
=================================================

1. Run
======

``make signoff`` was run from an empty build folder on the frozen RTL. The
IHP level ran with ``--record``, which wrote runs/signoff.csv. The target
took 53.6 minutes, 41 of them in the KLayout deck. Its first part, ``make ci``
from the empty folder, took 215 seconds. The target passed.

Three flow changes came before the run. Each scan chain now ends on its
nearest flop with a functional reset, found by tracing RESET_B through the
buffers that timing-driven placement puts behind a tie cell. The die and
core are fixed in the settings at the size of the last layout, with the die
moved to the origin. The hand-off views are written by ``make handoff``.

A first attempt stopped at global routing, with four gcell edges 15 tracks
over capacity in the channel east of the symbol macro column, which the new
chain ends use. The capacity adjustment now ends at that column's east
edge, and the rerun routed with no overflow.

2. IHP level
============

The IHP level ended with SIGNOFF PASS, 29 checks passing and frozen,
rebuilt, levels, faults and record not applicable.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 316 s
   PASS  ir           2 of 2 items passed, 383 s
   PASS  lvs          11 of 11 items passed, 523 s
   PASS  drc          3 of 3 items passed, 2450 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_codeword=204 synth_cells=48727 die_area_um2=2.9528e+06
     core_area_um2=2.8677e+06 cell_area_um2=1.028e+06 wire_length_um=3.4874e+06
     power_mw=32.965 period_ns=7.3 setup_slack_ns=0.87735 hold_slack_ns=0.073937 ...
   SIGNOFF PASS rsdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table compares the figures with those of signoff_ihp_2.

======================== ====================== ======================
Figure                   signoff_ihp_2          signoff_ihp_3
======================== ====================== ======================
Verdict                  FAIL (mutants, record) PASS
Setup slack, slow        0.601 ns               0.877 ns
Hold slack, fast         0.092 ns               0.074 ns
Clock slew, typical      137 ps                 135 ps
Port skew, core, slow    86 ps                  114 ps
Cells                    57,515                 57,564
Cell area                1,027,194 um2          1,028,034 um2
Utilization              54.4%                  54.4%
Static IR drop           0.093%                 0.103% (VDD), 0.073% (VSS)
Power, workload          32.4 mW                33.0 mW
DRC, LVS                 clean                  clean
Four-state check         FAIL (scan_out)        PASS
======================== ====================== ======================

The slack at each corner in the functional mode is given in the following
table. The shift mode has the same hold slack and more setup slack.

=============== ========== ==========
Corner          Setup      Hold
=============== ========== ==========
slow            0.877 ns   0.220 ns
typical         2.259 ns   0.142 ns
fast            2.809 ns   0.074 ns
=============== ========== ==========

3. Project's checks
===================

Every check of the project passed on the final layout. The results are
given in the following table.

=================== ============================================================
Check               Result
=================== ============================================================
four-state          no unknown output in 8,992 samples, RTL and routed netlist
scan shift          8 chains (7 x 1,234 to 1,238 flops, 99 on ring_clk) flushed
trace comparison    11 runs, no differing cycle (scan_out not compared)
clock report        core_clk insertion 1.905 to 2.130 ns at slow, spread 0.226 ns
TopMetal2           no shape, no TM2.bR violation
utilization         54.4% of the 3386.88 x 846.72 um core
floorplan           0.520 at the floorplan and 0.535 placed, chains meet their rules
=================== ============================================================

4. sky130 level
===============

The reference now runs whole on a linked, unplaced database of its
netlist, with ``--record``. It ended with SIGNOFF OPEN, 12 checks passing,
among them equivalence, structure, crossings, gate simulation and mutants.
The checks that need a layout (placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions) stand in the pending list, since the reference
is synthesized only and never laid out. Its constraints passed in the
``--early`` run on the synthesized netlist (lock, sdc, constrained and
exceptions). The recorded die, core and wire figures of that level are 0.
