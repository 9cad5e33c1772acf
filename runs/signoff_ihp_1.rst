..
   -----------------------------------------------------------------------------
   signoff_ihp_1.rst  First whole sign-off run on the routed block
   -----------------------------------------------------------------------------

==========================================
Run signoff_ihp_1: first whole sign-off
==========================================

1. Run
======

``signoff run signoff/rsdec.toml --out build/signoff_full`` was run once, whole,
on the final DEF and GDS of route_ihp_3. It took 47 minutes, most of them in
the KLayout deck with its extra rules (2,812 s). The
verdict was SIGNOFF FAIL, with 26 checks passing.

2. Layout checks
================

Every check of the layout passed. The figures are given in the following table.

=================== ============================================================
Check               Result
=================== ============================================================
slack               setup 0.552 ns (slow), hold 0.078 ns (fast), every mode
clocks              clock slew 140 ps at typical, port skew 74 ps
electrical          no slew, capacitance or fanout over, every port buffered
placement, macros   utilization 54.3%, 57,422 cells
routing             no router marker, no open or short, 3.50 m of wire
antenna             no violation
grid, ir            static drop 0.088% on VDD and 0.071% on VSS
power               32.7 mW on the workload at the typical corner
drc                 862 rules, no marker (density not checked)
lvs                 171,169 instances, 57,988 nets, 89 ports, no fault
=================== ============================================================

3. Failures
===========

Four checks failed, none of them of the layout:

.. code-block:: text

   FAIL  bench        14 of 15 items passed
           fail run/test=registers: BENCH FAIL: no transfer for 8000 cycles ...
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=channels of rsdec_tb does not pass ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rsdec: run once with --record

The bench runs used the testbench of the working copy, which was being changed
at the time of the run. The record check needs one run with ``--record``,
which was not made. These are left to the bench and to the sign-off record.

4. Not checked
==============

The metal density rules were not run (``[decks] density`` is not set), and the
memories are black boxes in DRC and LVS. The sky130 reference level was not run.
