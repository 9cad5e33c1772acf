..
   -----------------------------------------------------------------------------
   signoff_ihp_2.rst  Whole make signoff from an empty build folder
   -----------------------------------------------------------------------------

===============================================
Run signoff_ihp_2: make signoff from a clean build
===============================================

1. Run
======

``make signoff`` was run once more after the fix of route_ihp_4. It removed the
build folder, ran CI (model tests, bench, flow through placement, equivalence,
early sign-off), built the block to its GDS, ran the project's measurements,
the scan shift check, the four-state check and the trace comparison, then
``signoff run`` on both levels. It took 53 minutes, 43 of them in the KLayout
deck of the IHP level. The target failed.

2. IHP level
============

The IHP level ended with SIGNOFF FAIL, 28 checks passing. Every check of the
layout passed. The figures are given in the following table.

=================== ============================================================
Check               Result
=================== ============================================================
slack               setup 0.601 ns (slow), hold 0.092 ns (fast), every mode
clocks              insertion 2.46 ns (slow), skew 0.20 ns, slew 137 ps typical,
                    port skew 86 ps
placement           57,515 cells, 1,027,194 um2, utilization 54.4%
routing, drc        no router marker, no DRC marker, 3.50 m of wire
lvs, ir, power      clean, 0.093% static drop, 32.4 mW
bench, coverage     pass
=================== ============================================================

Two checks failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=channels of rsdec_tb does not pass
           on the RTL as Yosys reads it: BENCH FAIL: codeword 0 (channel 3, vector 100 ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rsdec: run once with --record

3. Project's checks
===================

The clock report, the TopMetal2 check and the utilization passed, as did the
scan shift check and the trace comparison. The four-state check failed on
``scan_out[1]``, ``[3]``, ``[5]`` and ``[7]``, unknown after reset, and fails
the same way on the placed netlist.

4. sky130 level
===============

Run whole, the sky130 reference passed design, size, bench, coverage and
mutants, and errored on every other check with "the configuration has no
files.odb", since that level is never laid out. The target now runs that
level on those checks, and its constraint checks by ``--early`` on the
synthesized netlist, which passed lock, sdc, constrained and exceptions.
