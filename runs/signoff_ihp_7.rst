..
   -----------------------------------------------------------------------------
   signoff_ihp_7.rst  Clean make signoff of release 1.2, both grades
   -----------------------------------------------------------------------------

===========================================================
Run signoff_ihp_7: make signoff of both grades, release 1.2
===========================================================

1. Run
======

``make signoff`` was run in a fresh clone of commit b8742c6 with an empty
build folder, beside the locked limits. It rebuilt both kits from the RTL to
the GDS and the hand-off views, ran the project's checks and long benches,
among them the spare readiness check and its own test, ran the 137 MHz level
(``rsdec``) and the 150 MHz level (``rsdec_150``) whole on the one layout with
``--record``, checked the hand-off views against those runs, ran both levels
at the release bars, and ran the sky130 reference. The target passed in 121.0 minutes. ``make ci`` took
449 seconds, and the KLayout deck of the whole runs 36 and 34 minutes. The
recorded figures were copied into ``runs/signoff.csv`` and the layout
pictures into ``doc/``.

The layout is that of run spares_ihp_8. Against signoff_ihp_6 the RTL is the
same. The layout holds 1,282 spare cells in 58 groups, placed FIXED after the
scan chains are stitched, with the spare flops on the register trees, setup
is repaired to no margin, the ECO stage judges setup with ``scan_en`` low, a
Via1 landing is kept clear over each open spare output while the block is
routed, and decap cells are placed before detailed routing.

2. Verdicts
===========

The main lines of the two whole runs are the following.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  ir           2 of 2 items passed, 434 s
   PASS  drc          3 of 3 items passed, 2155 s
   PASS  lvs          11 of 11 items passed, 554 s
   figures: ... cell_area_um2=1.0682e+06 wire_length_um=3.5269e+06
     power_mw=33.907 period_ns=7.3 setup_slack_ns=1.3562 hold_slack_ns=0.083121
   SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels, faults, record

   PASS  drc          3 of 3 items passed, 2040 s
   figures: ... power_mw=36.648 period_ns=6.667 setup_slack_ns=0.72324
     hold_slack_ns=0.083121
   SIGNOFF PASS rsdec_150: 30 passed; not applicable: frozen, levels, faults, record

The release bars and the reference gave the following lines.

.. code-block:: text

   SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN rsdec_sky130 (not signed off): 12 passed; open: placement,
     macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
     slack, clocks, electrical, sdc, constrained, exceptions
   SIGNOFF PARTIAL rsdec_sky130 (not signed off): 4 passed (--early)

The sky130 reference ran whole on a linked, unplaced database of its netlist,
every open check a layout check of the pending list, and its constraints
passed the ``--early`` run on the synthesized netlist.

Sign-off needed no setting for the spares: their constant, open outputs, the
spare flops held in reset and off the chains, and the tie cells passed the
structure, equivalence, RTL, crossings and electrical checks as they stand.

3. Against signoff_ihp_6
========================

The following table compares the figures of the release runs of 1.1 and
1.2, with run spares_ihp_7 between them: the flow of release 1.2 without the
spare cells and without decap cells, whose placement equals release 1.1's.
Its power, IR drop and clock figures come from sign-off's slack, clocks,
power and IR checks run on it alone. The column of spares_ihp_7 against
signoff_ihp_6 gives the share of the other changes (repair margin, ECO
criterion), and signoff_ihp_7 against spares_ihp_7 the share of the spares
and the decap cells.

================================ ================ ================ ================
Figure                           signoff_ihp_6    spares_ihp_7     signoff_ihp_7
================================ ================ ================ ================
Setup, func, slow, 137 MHz       1.364 ns         1.487 ns         1.356 ns
Setup, func, typical, 137 MHz    2.273 ns         2.361 ns         2.243 ns
Setup, func, fast, 137 MHz       2.784 ns         2.850 ns         2.772 ns
Setup, func, slow, 150 MHz       0.731 ns         0.854 ns         0.723 ns
Setup, func, typical, 150 MHz    1.640 ns         1.728 ns         1.610 ns
Setup, func, fast, 150 MHz       2.151 ns         2.217 ns         2.139 ns
Setup, shift, slow               2.328 ns         2.015 ns         2.170 ns
Hold, slow                       0.288 ns         0.276 ns         0.296 ns
Hold, typical                    0.182 ns         0.143 ns         0.183 ns
Hold, fast                       0.105 ns         0.065 ns         0.083 ns
core_clk insertion, slow         2.261 ns         2.285 ns         2.195 ns
core_clk insertion, typical      1.462 ns         1.482 ns         1.405 ns
core_clk insertion, fast         1.004 ns         1.020 ns         0.952 ns
ring_clk insertion, slow         1.002 ns         1.001 ns         1.022 ns
ring_clk insertion, typical      0.663 ns         0.664 ns         0.668 ns
ring_clk insertion, fast         0.478 ns         0.475 ns         0.464 ns
Clock skew, sign-off             0.186 ns         0.196 ns         0.553 ns
Port register skew               0.090 ns         0.087 ns         0.234 ns
Clock slew, typical              125 ps           132 ps           132 ps
Power, 137 MHz                   32.80 mW         32.91 mW         33.91 mW
Power, 150 MHz                   35.44 mW         35.56 mW         36.65 mW
Clock power, 150 MHz             6.58 mW          6.59 mW          7.06 mW
Leakage, 150 MHz                 0.01 mW          0.01 mW          0.08 mW
IR drop, 137 MHz                 0.091%           0.077%           0.180%
IR drop, 150 MHz                 0.099%           0.084%           0.197%
Placed cells                     60,510           60,760           60,959
Cell area                        1,054,128 um2    1,062,690 um2    1,068,159 um2
Utilization                      55.3%            -                55.8%
Wire length                      3.452 m          -                3.527 m
================================ ================ ================ ================


Of the 449 cells that the layout gained, 1,282 are spares, and the repairs
placed 1,083 fewer cells than in the same flow without spares, with 250 more
than release 1.1 from the repair margin and the ECO criterion. Of the
14,031 um2 gained, 19,000 um2 are spares, the rest of the layout lost
13,531 um2 against the flow without spares and gained 8,562 um2 against
release 1.1. Utilization rose by 0.5 points. The flow's own counts in
spares_ihp leave out the 58 antenna diodes, which sign-off counts.

The spares' share of the timing is the wider clock tree. With the spare
flops among its sinks, the tree builder clocked the east of the core about
0.3 ns earlier than the west (spares_ihp, section 6): sign-off's skew rose from
0.196 to 0.553 ns and the port registers' skew from 87 to 234 ps, within the
bound of 0.5 ns, the mean insertion fell by 90 ps at slow, and setup at slow
fell by 0.131 ns at both grades against spares_ihp_7. Hold at fast rose from
0.065 to 0.083 ns. The memories' advance at fast is 0.373 ns against a target
of 0.30 ns (0.419 ns in release 1.1).

Power at 150 MHz rose by 1.09 mW against spares_ihp_7. The spares take
1.02 mW of it, 0.725 mW in the spare cells (their clock pins toggle every
cycle) and 0.48 mW in the tree's buffers, less 0.18 mW in the rest of the
logic (spares_ihp, section 4), and the decap cells add 0.067 mW of leakage. The static IR drop doubled, to 0.197% on VDD
at 150 MHz, at a cell of the root search in the middle of the band
(935.96, 460.76 um), where spares_ihp_5, without decap cells, read it too and
spares_ihp_7 did not. The cause was not found. It stays far under the 2%
limit.

4. Spare readiness
==================

The readiness check of the final layout passed. Its figures are given in the
following table.

================================================ ===========================================
Item                                             Result
================================================ ===========================================
Spares of the plan, placed, FIXED and as         1,282 of 1,282: 120 flops (4 on ring_clk),
recorded                                         116 each of nand2, nor2 and mux2, 58 each of
                                                 nand4, xor2, a21oi, o21ai, inv_2, buf_4,
                                                 delay cell, tie-high and diode, 292 tie-low
Inputs on their own group's tie net              2,220, at most 8 on one tie cell
Spare flop clock pins on their ungated tree      116 core_clk, 4 ring_clk
Outputs open                                     932
Greatest distance, register to a spare of each   band 242.5 um (bound 265), corridor 153.5
type (x plus y)                                  (170), south of the column 142.0 (175),
                                                 channels 564.4 (580), ring node to a
                                                 ring_clk flop 160.6 (170)
Ring_clk reset synchronizer flops to a           2,360.9 um, reported without a bound
ring_clk spare flop
Least free track share round a group             Metal2 71.7%, Metal3 64.9%, Metal4 67.9%,
                                                 Metal5 46.9% (bound 20% on Metal2 to Metal4)
Spare pins with no free Metal2 track             0 of 3,444
Test on bad copies of the layout                 fails on a spare removed, a spare moved by
                                                 three sites and an input left open, each
                                                 with the line of its fault
================================================ ===========================================

The check runs in about 10 seconds. Its report gives the method, the
distance of each type by area, and the free tracks of each group.

5. Worst paths
==============

``make worst-paths`` agreed with sign-off within 0.7 ps on setup and hold.
The five worst setup paths at slow in the functional mode at 150 MHz start
at ``out_ready`` (0.723 ns, into the output queue) and at ``in_chan``
(0.840 to 0.848 ns, into the input stage), set by the port budgets, which
count from the mean arrival, and by the earlier clock of these registers
(skew -0.35 to -0.38 ns with the derates), so the layout's Fmax is 168.2 MHz,
1 / (6.667 ns - 0.723 ns). The five worst hold paths at fast (0.083 to
0.092 ns) are direct register to register connections in the engine's bank
descriptors and between the output and input stages, with 0.14 to 0.15 ns of
skew. In the shift mode the worst setup path is the bounded crossing from
``u_ring.xfer_addr[0]`` to ``u_regs.xfer_rdata[14]`` (2.170 ns).

6. Project's checks
===================

Every check of the project passed on the final layout. The results are given
in the following table.

=================== ============================================================
Check               Result
=================== ============================================================
Model tests         65 pass
Unit benches        re-encoder, engine, root search, ring and schedule pass
Long bench          13 runs with the probes bound in pass, among them
                    test=saturation (185 s)
Scan shift          8 chains traced and shifted, 120 spare flops off the
                    chains
Four-state          RTL and routed netlist, no unknown control output after
                    reset
Trace comparison    12 runs, 584,087 core cycles, no differing cycle
Equivalence         the placed netlist equals the RTL
Clock report        memory advance 1.354 to 1.366 ns (node) and 0.990 to
                    1.023 ns (symbol) at slow, 0.549 to 0.568 ns and 0.373 to
                    0.386 ns at fast, against 0.80 and 0.30 ns
Floorplan and scan  outline, pins, keep-outs, layers, chains and the spare
                    flops' scan pins tied low pass
Utilization         55.8%, 60,959 cells of 1,068,159 um2
TopMetal2           no shape
LEF                 87 signal pins on their edges and layers
Hand-off SDC        worst slacks within 2.7 ps of the committed constraints and
                    of sign-off, 165 or 166 port slacks within 2.7 ps
Hand-off Liberty    each port arc within 3.3 ps (slow) and 1.0 ps (fast) of
                    the flat block
Spare readiness     passes (section 4), and fails on each bad copy
=================== ============================================================
