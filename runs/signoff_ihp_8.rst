..
   -----------------------------------------------------------------------------
   signoff_ihp_8.rst  Clean make signoff of release 1.3, four levels
   -----------------------------------------------------------------------------

=====================================================================
Run signoff_ihp_8: make signoff of release 1.2 and its change, 1.3
=====================================================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 5f3f810 with an empty
build folder, beside the locked limits. It rebuilt release 1.2's layout from
the RTL, checked its DEF against the hash that sign-off recorded in run
signoff_ihp_7 (``build/rsdec/final/final.def: OK``), made the metal-only
change of release 1.3 on it, built the hand-off views of both, ran the
project's checks of both, ran the four levels whole with ``--record`` and at
the release bars, and ran the sky130 reference. The target passed in
254.5 minutes. ``make ci`` took 541 seconds. The recorded figures were
copied into ``runs/signoff.csv`` and the layout pictures into ``doc/``. An
earlier start of the same run stopped after 16 minutes, because the plan's
log was written before its folder existed (fixed in 5f3f810).

Release 1.2's levels (``rsdec``, ``rsdec_150``) gave every figure of run
signoff_ihp_7 again, to the last digit, since the rebuilt DEF is the same.
The change's levels (``rsdec_eco1``, ``rsdec_150_eco1``) judge the changed
layout against that DEF with a frozen table and goals of 0 cells added,
removed, moved and resized and at most 15 nets rerouted.

2. Verdicts
===========

The main lines of the change's whole runs are the following.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed, 286 s
   PASS  rtl          6 of 6 items passed, 364 s
   PASS  drc          3 of 3 items passed, 2288 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... wire_length_um=3.5281e+06 power_mw=33.91 period_ns=7.3
     setup_slack_ns=1.34 hold_slack_ns=0.083121
   SIGNOFF PASS rsdec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=36.651 period_ns=6.667 setup_slack_ns=0.70698
     hold_slack_ns=0.083121
   SIGNOFF PASS rsdec_150_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars and the other levels gave the following lines.

.. code-block:: text

   SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsdec_150: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rsdec_150_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN rsdec_sky130 (not signed off): 12 passed; open: placement,
     macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
     slack, clocks, electrical, sdc, constrained, exceptions
   SIGNOFF PARTIAL rsdec_sky130 (not signed off): 4 passed (--early)

The sky130 reference is the base netlist's, as in signoff_ihp_7, with its
layout checks on the pending list. The change's trace comparison used a
sky130 netlist synthesized from the patched RTL (48,766 IHP and 42,661 sky130
cells), which ``make signoff`` builds but sign-off does not run as a level.
The build folder held 18 GB at the end of the run.

3. Against release 1.2
======================

The following table compares the change with release 1.2 in the same run,
whose figures equal those of signoff_ihp_7. Setup is functional unless the
mode is named.

============================================ =============== ===============
Figure                                       Release 1.2     Release 1.3
============================================ =============== ===============
Setup at slow, 137 MHz                       1.356 ns        1.340 ns
Setup at typical, 137 MHz                    2.243 ns        2.232 ns
Setup at fast, 137 MHz                       2.772 ns        2.766 ns
Setup at slow, 150 MHz                       0.723 ns        0.707 ns
Setup at typical, 150 MHz                    1.610 ns        1.599 ns
Setup at fast, 150 MHz                       2.139 ns        2.133 ns
Setup at slow, shift mode                    2.170 ns        2.176 ns
Hold at slow, functional                     0.296 ns        0.296 ns
Hold at fast, functional and shift           0.083 ns        0.083 ns
Clock skew, sign-off                         0.553 ns        0.553 ns
Port register skew                           234 ps          234 ps
Power at 137 MHz, workload                   33.907 mW       33.910 mW
Power at 150 MHz, workload                   36.648 mW       36.651 mW
IR drop at 150 MHz, VDD and VSS              0.197%, 0.102%  0.197%, 0.102%
IR drop at 137 MHz, VDD and VSS              0.180%, 0.093%  0.180%, 0.093%
Signal wire                                  3,526,896 um    3,528,054 um
Vias                                         453,680         453,706
Placed cells                                 60,959          60,959
Cells added, removed, moved, resized         none            0, 0, 0, 0
Nets rerouted                                none            15
Router and DRC violations                    0               0
============================================ =============== ===============

The send strobe of the output queue now also drives the new hold mux, which
cost the paths from ``out_ready`` into the queue 16 ps at both grades. The
worst paths through the changed logic, from the change's own timing on the
open extractor's parasitics at 150 MHz, are the following.

================================================================ ======== ========
Path                                                             Setup    Hold
                                                                 slow     fast
================================================================ ======== ========
``u_output.queue[0][16]`` to ``out_byte[7]`` (a21oi, inverter)   1.52 ns  0.26 ns
``out_ready`` to ``spare_g51_flop_1`` (send strobe, hold mux)    1.78 ns  0.23 ns
``spare_g51_flop_1`` to ``u_output.queue[1][16]`` (scan link)    5.31 ns  0.27 ns
``out_ready`` to ``u_output.queue[2][16]`` (send strobe)         0.707 ns
================================================================ ======== ========

The change used four spares, one each of the flop, mux, a21oi and inverter
types, from groups 51 and 43 (run eco_ihp_2), and left 1,278. The layers
that changed are Metal2 to Metal5 and Via1 to Via4, and Metal1 and every
other layer are equal to release 1.2's, by the GDS comparison of this run.

4. Project checks
=================

Every project check of both releases passed in the run. Those of the change
are given in the following table.

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
Release 1.2's DEF hash                      equal to signoff_ihp_7's (c8785d4a...f30e4)
Spare choice                                4 spares, 39 nearer choices passed over for the
                                            readiness reach, 1,254.7 um of estimated wire
ECO stage                                   15 nets with new pins, 4 of them new, 0 router and
                                            0 antenna violations
Patched bench on release 1.2's RTL          fails: "out_fail high without the transport error
                                            indicator, bit 7 of 49 low"
Scan shift, 8 chains                        pass, chain 4 of 1,241 flops with the used flop
Four-state, RTL and routed netlist          pass
Trace comparison against the patched        12 runs, 590,280 cycles, no difference
sky130 reference
GDS comparison with release 1.2             Metal2 to Metal5 and Via1 to Via4 differ, every other
                                            layer equal, 187,215 cells in place
GDS comparison test                         fails on a copy with spare_g31_flop_1 moved, passes
                                            the base and a copy with a Metal3 box
Supply wiring                               equal to release 1.2's (44,148 DEF lines), and the
                                            check fails on a moved Metal5 strap
Spare readiness with the used record        pass: 4 used as recorded, 1,278 left tied, within
                                            reach and reachable
Spare readiness test of the record          fails on a record pin moved off its net
Hand-off views of the change                LEF and SDC equal to release 1.2's, Liberty views
                                            over 1 ps only at the output stream and out_ready
=========================================== ==================================================

5. Not run or open
==================

The typical corner's port arcs of the change's Liberty views are not
compared with the flat block, and the change's hand-off views are not held
by sign-off's rebuilt check, since ``views/`` holds release 1.2's. No mutant
of sign-off's draw falls in the changed lines of the output stage. The
patched bench was seen to fail on an XOR in place of the OR only in a
scratch copy, not in make signoff.
