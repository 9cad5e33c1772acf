..
   -----------------------------------------------------------------------------
   signoff_ihp_6.rst  Clean make signoff of release 1.1, both grades
   -----------------------------------------------------------------------------

===========================================================
Run signoff_ihp_6: make signoff of both grades, release 1.1
===========================================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 5db67bf with an empty
build folder, beside the locked limits. It rebuilt both kits from the RTL to
the GDS and the hand-off views, ran the project's checks and long benches,
ran the 137 MHz level (``rsdec``) and the 150 MHz level (``rsdec_150``) whole
on the one layout with ``--record``, checked the hand-off views against those
runs, ran both levels at the release bars, and ran the sky130 reference. The
target passed in 127.9 minutes, of which ``make ci`` took 468 seconds and
the KLayout deck of the whole runs 41 and 39 minutes. The recorded figures
were copied into ``runs/signoff.csv`` and the layout picture into
``doc/layout.png``.

The layout is that of the final flow of route_ihp_150 (run 16), built for
6.667 ns. Against signoff_ihp_4 the RTL is the same. Synthesis and layout
take the 150 MHz constraints, the estimates take the LEF's via resistance
and sign-off's corner scale, the repairs keep 0.3 ns of setup margin, a delay
cell stands ahead of the register tree, and the ECO and finish stages read
the constraints again once the parasitics are in.

2. Verdicts
===========

The main lines of the two whole runs are the following.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 180 s
   PASS  ir           2 of 2 items passed, 336 s
   PASS  drc          3 of 3 items passed, 2468 s
   figures: ... cell_area_um2=1.0541e+06 wire_length_um=3.4519e+06
     power_mw=32.796 period_ns=7.3 setup_slack_ns=1.3644 hold_slack_ns=0.10499
   SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels, faults, record

   PASS  slack        39 of 39 items passed, 108 s
   PASS  ir           2 of 2 items passed, 315 s
   PASS  drc          3 of 3 items passed, 2358 s
   figures: ... power_mw=35.44 period_ns=6.667 setup_slack_ns=0.73144
     hold_slack_ns=0.10499
   SIGNOFF PASS rsdec_150: 30 passed; not applicable: frozen, levels, faults, record

   SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels, faults

The sky130 reference ran whole on a linked, unplaced database of its netlist
(41,154 cells) and ended with SIGNOFF OPEN, 12 checks passing, every open
check a layout check of the pending list.
Its constraints passed the ``--early`` run on the synthesized netlist.

3. Against signoff_ihp_4
========================

The following table compares the figures of the release runs of 1.0 and
1.1. The insertion delay is sign-off's mean at the registers, and the slack
of each corner is that of sign-off's timing in each mode.

================================ ====================== ======================
Figure                           signoff_ihp_4          signoff_ihp_6
================================ ====================== ======================
Verdict, 137 MHz                 PASS, and PASS at      PASS, and PASS at
                                 release                release
Verdict, 150 MHz                 not run                PASS, and PASS at
                                                        release
Setup, func, slow, 137 MHz       0.563 ns               1.364 ns
Setup, func, typical, 137 MHz    2.107 ns               2.273 ns
Setup, func, fast, 137 MHz       2.715 ns               2.784 ns
Setup, func, slow, 150 MHz       -                      0.731 ns
Setup, func, typical, 150 MHz    -                      1.640 ns
Setup, func, fast, 150 MHz       -                      2.151 ns
Setup, shift, slow               2.249 ns               2.328 ns
Hold, slow                       0.268 ns               0.288 ns
Hold, typical                    0.159 ns               0.182 ns
Hold, fast                       0.084 ns               0.105 ns
core_clk insertion, slow         2.223 ns               2.261 ns
core_clk insertion, typical      1.406 ns               1.462 ns
core_clk insertion, fast         0.949 ns               1.004 ns
ring_clk insertion, slow         0.776 ns               1.002 ns
ring_clk insertion, typical      0.503 ns               0.663 ns
ring_clk insertion, fast         0.351 ns               0.478 ns
Clock skew, sign-off             0.20 ns                0.19 ns
Port register skew               94 ps                  90 ps
Clock slew, typical              139 ps                 125 ps
Synthesized cells                48,947                 48,773
Placed cells                     57,292                 60,510
Cell area                        1,024,501 um2          1,054,128 um2
Utilization                      54.3%                  55.3%
Wire length                      3.538 m                3.452 m
Static IR drop                   0.076% (VDD),          0.091% (VDD), 0.072%
                                 0.085% (VSS)           (VSS) at 137 MHz;
                                                        0.099%, 0.079% at
                                                        150 MHz
Power, workload, 137 MHz         32.7 mW                32.8 mW
Power, workload, 150 MHz         -                      35.4 mW
Coverage, lines and branches     99.8%, 98.3%           99.8%, 98.3%
Mutants, all and control         29/30, 18/20           29/30, 18/20
Latency at n = 204               702 cycles             702 cycles
DRC, LVS                         clean                  clean
================================ ====================== ======================

Setup at 137 MHz rose by 0.801 ns, because the layout is now built for
6.667 ns and the repairs see the slow corner's capacitance. The core clock's
insertion grew by 38 ps at slow and 55 ps at fast through the delay cell
ahead of the register tree, which keeps the memories' clock advance at
1.137 ns slow and 0.419 ns fast. The ring clock's insertion grew by 0.23 ns
at slow, because the tree builder, on the new estimates, buffers the wire
from the ``ring_clk`` pin to the ring's root buffer with two inverters and
adds one level below it. The cells grew by 5.6% from the repair margin and
the repairs on pessimistic estimates (route_ihp_150, section 3).

4. Worst paths at 150 MHz
=========================

``make worst-paths`` times the final layout on the open extractor's SPEF of
each corner, one corner in a session, and agreed with sign-off within 2.2 ps
(0.7336 against 0.7314 ns setup at 150 MHz, 0.1050 ns hold in both). The
Fmax of the layout at the slow corner in the functional mode is 168.5 MHz,
1 / (6.667 ns - 0.731 ns). The five worst setup paths at the slow corner in
the functional mode at 150 MHz are given in the following table, with the
columns of signoff_ihp_4.

======== ========================= ================================== ===== ====== ======== =====================================
Slack ns Start                     End                                Depth Wire   Skew ns  Set by
======== ========================= ================================== ===== ====== ======== =====================================
0.734    ``out_ready``             u_output ``queue[3][1]``           15    2%     -0.239   port budget (3.3 ns) and the derates
                                                                                            on the clock paths
0.742    ``out_ready``             u_output ``queue[3][2]``           15    2%     -0.239   the same
0.753    ``out_ready``             u_output ``queue[3][8]``           15    2%     -0.230   the same
0.810    ``in_chan[1]``            u_input ``head[2]``                10    2%     -0.274   port budget (2.9 ns) and the derates
                                                                                            on the clock paths
0.811    ``in_chan[1]``            u_input ``head[7]``                10    2%     -0.268   the same
======== ========================= ================================== ===== ====== ======== =====================================

Skew here is the capture register's early clock arrival less the late
arrival of the register that the port budget counts from, derates included.
The tree clocks the output and input stages' registers at most 90 ps before
the mean (sign-off's port skew, against a bound of 500 ps), and the 5% early
and late derates on 2.2 ns of insertion take the rest of the 0.23 to 0.27 ns
that each budget loses. The paths that
start at a register follow at 0.940 ns, from the output stage's
``result_buffer[0]`` to the write enable of symbol buffer 3, which loses the
delay cell's 0.3 ns against the memory's advanced clock, then at 1.021 to
1.033 ns the locator's denominator, the engine's write data in slice 2 and
the degree test from ``u_search.arrive_q1`` to ``u_search.passed_valid``. The
137 MHz mode has the same paths with 0.633 ns more slack.

The five worst hold paths at the fast corner are the same in every mode, and
are given in the following table. Each is a direct connection between two
registers whose capture flop is clocked later than its launch flop.

======== ============================================= ============================================= ======== ================
Slack ns Start                                         End                                           Skew ns  Set by
======== ============================================= ============================================= ======== ================
0.1050   u_interp ``g_bank[1].held[406]``              u_interp ``g_bank[1].held[399]``              0.144    skew
0.1071   u_search eval 0 ``g_root[0].entry_numerator`` u_search eval 0 ``g_root[1].entry_numerator`` 0.144    skew
0.1071   u_search eval 0 ``g_root[0].entry_numerator`` u_search eval 0 ``g_root[2].entry_numerator`` 0.142    skew
0.1073   u_search ``shadow_u_y_hard[99]``              u_search.u_locator ``u_y_hard[99]``           0.123    skew
0.1080   ``in_hard[4]``                                u_input ``spare[33]``                         0.075    port, skew
======== ============================================= ============================================= ======== ================

In the shift mode the five worst setup paths at the slow corner are the
bounded crossing from the ring node's held address ``u_ring.xfer_addr[1]``
to the register file's read data ``u_regs.xfer_rdata`` (2.327 to 2.445 ns,
14 or 15 cells, 1% wire), timed by its ``set_max_delay`` of one core period
of the 137 MHz grade. No memory pin ends any of these paths.

The 150 MHz clock is limited by the stream ports' budgets on registers that
the tree clocks early, then by the memory write enables behind the register
tree's delay cell, the locator, the engine's slices and the degree test,
which the repair margin keeps about 0.3 ns behind. Wires are at most 2% of
the port paths' delay.

5. Project's checks
===================

Every check of the project passed on the final layout. The results are given
in the following table.

=================== ============================================================
Check               Result
=================== ============================================================
Unit benches        re-encoder, engine, root search, ring and schedule pass
Long bench          13 runs with the probes bound in pass, among them
                    test=saturation (193 s). Node update 6 cycles for every
                    child write, stage 2 166 cycles (up to 224 in queued
                    streams), worst ring response 8 ring cycles, least
                    symbol buffer overwrite margin 118 cycles at full rate
                    and n = 204 and 1 where the input waited, every
                    codeword of 121 in the lengths run within the mixed
                    stream bound (227.933 against 244.067 cycles per
                    codeword in its mixed stream)
Four-state          no unknown output in 8,992 samples, RTL and routed netlist
Scan shift          8 chains (7 of 1,234 to 1,240 flops on core_clk, 99 on
                    ring_clk) traced and flushed
Trace comparison    12 runs, 584,087 core cycles, no differing cycle
                    (scan_out not compared)
Clock report        core_clk arrival 2.155 to 2.341 ns at slow, 0.956 to
                    1.047 ns at fast; memory advance at least 1.137 ns slow
                    and 0.419 ns fast
Worst paths         agree with sign-off within 2.2 ps (section 4)
TopMetal2           no shape, no TM2.bR violation
Utilization         55.3% of the 3,386.88 x 846.72 um core
Floorplan and scan  0.520 at the floorplan and 0.537 placed, chains meet their
                    rules
LEF abstract        87 signal pins on their edges and layers, supplies on
                    TopMetal1, nothing on TopMetal2
Hand-off SPEF       each corner's file equal to sign-off's line for line but
                    for the date, 61,011 nets
Hand-off SDC        worst setup and hold within 1.2 ps of the committed
                    constraints and 3.4 ps of sign-off in each of the three
                    modes at slow and fast, each port within 37.5 ps
Hand-off Liberty    each port arc within 2.4 ps (slow) and 0.7 ps (fast) of
                    the flat block, both modes, against the bound of 10 ps
=================== ============================================================

6. Not checked
==============

Sign-off's equivalence checks proved every compare point in this run, the
RTL's 8,304 registers included. Density rules were not run, and the memory
macros are black boxes in DRC and LVS. The trace comparison ran at the bench's
clocks of release 1.0, while sign-off's bench and netlist simulation of the
150 MHz level ran at a core clock of 6.668 ns. No run has codewords of 190
symbols. The probes of the long bench do not run in CI. The typical Liberty
views are not compared with the flat block. The comment in ``flow/cts.tcl``
says that the memories' write paths have nanoseconds to spare, where the
least such slack is 0.940 ns at 150 MHz (section 4).
