..
   -----------------------------------------------------------------------------
   signoff_ihp_10.rst  Clean make signoff of release 1.5, all levels
   -----------------------------------------------------------------------------

==========================================
Run signoff_ihp_10: make signoff of 1.5
==========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit a780f24 with an empty
build folder, beside the locked limits and the locked bench and vectors. It
ran ``make ci``, which now also places the compact derivative and runs its
flow checks and early sign-off. It then rebuilt rsdec's layout from the RTL
with its hand-off views and the sky130 reference netlist, and ran rsdec's
checks and long benches, the gating equivalence of eight units and
``make release-digests`` with its test. The compact derivative, level
rsdec_compact, was laid out again from the same netlist with its hand-off
views, and its checks ran on the final layout: the clock report and its test,
the TopMetal2 and utilization measurements, the register to memory paths,
spare readiness and its tests, the worst paths, the abstract and pin checks,
the scan shift flush, the four-state check, the trace comparison with sky130,
the supply wiring and clock root checks with their tests, and the clock tree
report.

rsdec then ran whole with ``--record``. It passed 29 checks and failed the
rebuilt check alone: its entry ``views/rsdec_*.lib`` also took in the
derivative's six Liberty views, then in ``views/`` (12 files committed
against 6 built). Every figure of that run equals signoff_ihp_9's. At 11:48,
during rsdec_150's whole run, the run was stopped by a watcher meant to stop
it at its first release run, whose pattern matched the recipe's own command
line. ``make ci`` had taken 814 seconds, and the part of the run up to the
stop 91 minutes.

Commit 05c5d06 moves the derivative's views into ``views/compact/`` and
points its configuration there. It changes nothing that rsdec's build, its
views or the configurations of rsdec and rsdec_150 read. The rest of the
recipe then ran at that commit in the same clone and build folder, from
12:09: rsdec_compact whole with ``--record``, its hand-off constraint and
Liberty checks, scan enable report and power breakdown at 137 MHz, rsdec and
rsdec_150 at the release bars, rsdec's hand-off checks against rsdec's whole
run and rsdec_150's release run, the scan enable report on rsdec's layout
with the compact shift constraints, the power breakdown of both grades,
rsdec_compact at the release bars, and the sky130 reference whole and by
``--early`` on its netlist. rsdec_150's whole run was not repeated, since its
release run checks the same items. This part took 79 minutes and
ended with status 1, from the derivative's hand-off constraint check alone
(section 7). The DRC deck took 2,266 seconds in rsdec's whole
run and 2,089 seconds in the derivative's. The ``--record`` run of
the derivative wrote its row into the clone's ``runs/signoff.csv``, and
``make layout-picture`` had copied each level's picture into ``doc/``.

rsdec's layout is release 1.4's. Its final DEF equals that of run
signoff_ihp_9 byte for byte (SHA-256 f9f6205d), and
``make release-digests`` held the DEF, and the GDS with its dates zeroed, to
that run's digests. The compact derivative's layout is that of trial
compact_A9 (final DEF 6d57d0cf), which run compact_signoff_1 had judged
whole with the same sign-off configuration before this run. Its committed
abstract and Liberty views equal the rebuilt ones, as sign-off's rebuilt
check holds them. The run covers the changes that close findings G1 to G6 of
the release 1.4 review (Lastovo-RSD Design Review, section 8.1).

2. Verdicts
===========

The main lines of rsdec's whole run, at a780f24, are the following. Every
figure equals signoff_ihp_9's.

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail views/rsdec_*.lib: 12 files are committed and 6 built:
           rsdec_compact_func_fast.lib, rsdec_compact_func_slow.lib, ... and 1 more
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  rtl          7 of 7 items passed, 372 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  lvs          11 of 11 items passed, 534 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.0585e+06 wire_length_um=3.661e+06 power_mw=28.277
     period_ns=7.3 setup_slack_ns=1.2608 hold_slack_ns=0.098507
   SIGNOFF FAIL rsdec (not signed off): 29 passed; failed: rebuilt; not
     applicable: frozen, levels, faults, record

The figures it wrote into ``runs/signoff.csv`` left that file unchanged,
since they equal release 1.4's rows. The main lines of the compact
derivative's whole run, at 05c5d06, are the following.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    11 of 11 items passed, 86 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  rtl          7 of 7 items passed, 366 s
   PASS  ir           2 of 2 items passed, 389 s
   PASS  lvs          11 of 11 items passed, 498 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=2.5036e+06 core_area_um2=2.4254e+06 cell_area_um2=1.0554e+06
     wire_length_um=3.6482e+06 power_mw=27.884 period_ns=7.3 setup_slack_ns=1.0516
     hold_slack_ns=0.10622 timed_endpoints=47507 exceptions=13 excepted_endpoints=31877
     max_delays_ns=57.3
   SIGNOFF PASS rsdec_compact: 30 passed; not applicable: frozen, levels, faults, record

Run compact_signoff_1 gave the same checks and figures. Its verdict was FAIL
on the record check alone, because ``runs/signoff.csv`` had no row for the
level. The ``--record`` run of this record wrote that row. The goals of the
derivative hold the bench's 204 cycles a codeword, a die of at most
2,509,890 um2 and a power of at most 28.3 mW, release 1.4's 28.28 mW at
137 MHz rounded up. IR drop is 0.164% on VDD (1.97 mV at
``u_search.g_eval[1].u_eval.term[14][1]``, 18.8 um from the west edge) and
0.102% on VSS (1.22 mV at ``u_input.last_index[0]``). The shift mode times
``scan_en``, so the crossing check searched that mode too. It counted 1,040
crossings from ``core_rst_n`` under the configuration's entry for the
test-mode reset bypass, which sign-off lists as given with a reason and not
verified. Timed endpoints rose from 38,002 to 47,507, exceptions from 10 to
13 and excepted endpoints from 5,006 to 31,877 for the same reason.

The release bars and the reference gave the following lines.

.. code-block:: text

   SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN rsdec_sky130 (not signed off): 12 passed; open: placement, macros,
     grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
     clocks, electrical, sdc, constrained, exceptions; not applicable: frozen,
     rebuilt, levels, faults, record
   SIGNOFF PARTIAL rsdec_sky130 (not signed off): 4 passed; ... (--early)

The sky130 reference's open checks stand in ``signoff/pending``, since it is
synthesized only.

The project's checks of the compact derivative gave the results in the
following table. Those of rsdec are as in run signoff_ihp_9, section 6, with
the gating equivalence now proving eight units, the root search unit
included, and with ``make release-digests`` and its test added.

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
Clock and memory advance report             pass, least advance 1.416 ns slow and 0.505 ns
                                            fast, greatest 1.460 ns slow
Clock report test                           fails as it should, 14 memory clock pins over
                                            1.80 ns at slow and 14 under 0.30 ns at fast
Clock root check and its test               pass, 12 root cells on 24 rail segments, none
                                            shared. The test fails on the memory root moved
                                            onto the core clock buffer's segment
Clock tree report                           one root buffer, 8,791 registers, 116 spare flops,
                                            167 port registers
Spare readiness check and its tests         pass, 1,282 spares in 58 groups, spare flops
                                            behind their gate. The tests fail on a spare
                                            removed, moved, an input opened, a flop reclocked
                                            and the gate enabled
Supply wiring check and its test            final equals placed (36,761 lines). The test
                                            fails on a moved supply shape
Pin check and its test                      87 signal pins where the compact pin file puts
                                            them. The test fails on core_clk moved
Scan shift, 8 chains                        pass, chains of 1,240 (0 to 5), 1,235 and 99
                                            flops, 120 spare flops off the chains
Four-state, routed netlist                  pass, 8,992 output samples, none unknown
Trace comparison with sky130                12 runs, 590,280 cycles, no difference
Utilization, TopMetal2                      65.5% routed, 59.0% over the free rows, no
                                            TopMetal2 shapes
Hand-off Liberty check                      pass in both modes, port arcs within 4.0 ps of
                                            the flat block
Hand-off SDC check                          fails in the shift mode (section 7), passes in
                                            the functional mode
Scan enable report                          every path from ``scan_en`` timed, worst hold
                                            0.2707 ns at fast
Power breakdown                             27.884 mW, equal to sign-off's
=========================================== ==================================================

3. Against release 1.4
======================

The following table gives the compact derivative against release 1.4's rsdec
at 137 MHz (run signoff_ihp_9, level rsdec). Area, wire, slack, power, skew,
arrival and IR drop are sign-off's. Utilization is from
``scripts/utilization.py``, the memories' advance from the clock report, the
clock tree cells from the clock tree report, and the flow's cells and area
from its final report.

=============================================== ================== ==================
Item                                            signoff_ihp_9      signoff_ihp_10
                                                rsdec              rsdec_compact
=============================================== ================== ==================
Die                                             3,406.88 x         3,134.72 x
                                                866.72 um          798.68 um
Die area                                        2,952,811 um2      2,503,638 um2
                                                                   (84.8%)
Core area                                       2,867,739 um2      2,425,370 um2
Cells and macros over the core                  55.5%              65.5%
Cells over the rows outside macros and halos    47.4%              59.0%
Cells placed, flow                              60,375             59,765
Cell area, flow                                 1,058,167 um2      1,055,046 um2
Placed cells, sign-off                          60,433             59,823
Cell area, sign-off                             1,058,483 um2      1,055,362 um2
Wire length                                     3.661 m            3.648 m
Vias                                            450,660            450,713
Wire capacitance at slow                        599.8 pF           619.5 pF
Setup, functional, slow, typ and fast           1.261, 2.205,      1.052, 2.130,
                                                2.768 ns           2.728 ns
Hold, functional, slow, typ and fast            0.281, 0.181,      0.302, 0.185,
                                                0.0985 ns          0.106 ns
Setup, shift, slow, typ and fast                2.549, 4.362,      1.688, 3.847,
                                                5.385 ns           5.076 ns
Hold, shift, slow, typ and fast                 0.281, 0.181,      0.302, 0.185,
                                                0.0985 ns          0.106 ns
Fmax at slow, functional                        165.6 MHz          160.0 MHz
Power at 137 MHz                                28.28 mW           27.88 mW
Clock skew, core_clk registers at slow          0.169 ns           0.225 ns
Clock slew at typical, greatest                 135 ps             115 ps
Port register skew, functional, slow            60 ps              76 ps
Port register skew, sign-off's figure           60 ps              135 ps
core_clk arrival, slow, typ and fast            2.793, 1.783,      2.469, 1.548,
                                                1.203 ns           1.025 ns
ring_clk arrival, slow, typ and fast            0.923, 0.619,      0.845, 0.551,
                                                0.449 ns           0.386 ns
Memory advance at slow, least and greatest      1.526, 1.623 ns    1.416, 1.460 ns
Memory advance at fast, least and greatest      0.527, 0.614 ns    0.505, 0.568 ns
IR drop at 137 MHz, VDD and VSS                 0.141%, 0.075%     0.164%, 0.102%
Supply pin shapes, VDD and VSS                  33, 34             31, 31
Clock tree cells of core_clk                    1,921              1,871
Spares and readiness                            1,282 in 58        1,282 in 58
                                                groups, pass       groups, pass
=============================================== ================== ==================

The flow counts 58 cells fewer than sign-off in both layouts, the antenna
diodes of the spare groups. Shift setup includes recovery, as sign-off's
figure does. Fmax is 1 / (7.30 ns - slack) on the worst functional setup
path at slow, with the budgets and uncertainty of 137 MHz. In release 1.4 the
port budget of ``out_ready`` into ``u_output.queue[2][12]`` sets it. In the
derivative the node update of engine slice 1 sets it, from
``u_interp.g_slice[1].u_slice.capture[57]`` to ``wdata[42]`` at 1.0516 ns
(section 4). The memory advance bounds are 0.80 ns to 1.80 ns at slow and
0.30 ns at fast, and both layouts lie within them.

Sign-off's port register skew is the greatest of its modes. In the functional
mode the derivative's 167 core_clk port registers spread 76 ps from the mean
arrival at slow. The shift mode times ``scan_en``, which makes each of the
8,675 core_clk scan flops a port register, so the figure there is the
register tree's own spread below the mean, 135 ps at
``u_regs.g_count[4].failed_count[11]``, against a bound of 1.5 ns. In release
1.4's shift mode ``scan_en`` is held high, and both modes give 60 ps.

Power by class is given in the following table in mW, from sign-off's power
groups and from ``scripts/power_breakdown.py`` on sign-off's power of each
level at 137 MHz (``make power-breakdown``).

============================== ============ =============
Class                          rsdec        rsdec_compact
============================== ============ =============
Sign-off, internal             19.742       19.480
Sign-off, switching            8.454        8.350
Sign-off, leakage              0.081        0.054
Sign-off, clock                5.443        4.991
Sign-off, sequential           13.359       13.343
Sign-off, combinational        6.111        6.183
Sign-off, macro                3.364        3.367
Breakdown, clock tree          5.040        4.591
Breakdown, clock gates         0.405        0.401
Breakdown, flop clock pins     6.871        6.871
Breakdown, flop data           6.478        6.461
Breakdown, memories            3.363        3.366
Breakdown, combinational       6.035        6.135
Breakdown, spares              0.004        0.004
Breakdown, leakage             0.081        0.054
Total                          28.277       27.884
============================== ============ =============

The derivative draws 0.393 mW less. Its clock tree takes 0.449 mW less. The
core_clk tree ahead of the clock gates takes 2.881 mW in 148 cells against
3.335 mW in 185, and the trees behind the gates take 0.034 mW more. Its
combinational logic takes 0.100 mW more. The leakage falls by 0.027 mW, all
of it in the cells outside the units. The gated flops, 8,229 of 8,894, are
those of release 1.4.

The scan enable report of each level timed the tree from ``scan_en`` with the
compact shift constraints on that level's sign-off parasitics. Its figures
are given in the following table, release 1.4's as in run scan_enable_1.
Setup is at slow and hold at fast.

============================= ================== ==================
Figure                        rsdec              rsdec_compact
============================= ================== ==================
Buffers and inverters         1,968              2,081
Depth, cells                  3 to 34            7 to 21
Worst leaf slew at slow       1.156 ns           0.715 ns
Setup, scan flops             15.532 ns          25.638 ns
Setup, ring domain            18.415 ns          24.672 ns
Hold, scan flops              0.0356 ns          0.2707 ns
Hold, clock gates             0.7830 ns          0.4253 ns
Hold, memories                2.2924 ns          0.7716 ns
Hold, ring domain             0.3791 ns          0.4370 ns
============================= ================== ==================

The derivative's flow times and repairs the tree (``scan_enable_timed``), and
its worst hold from ``scan_en`` is 0.2707 ns at a scan flop. Release 1.4's
tree was built while no path from ``scan_en`` was timed, and it keeps
0.0356 ns, under the hold target of 0.05 ns (section 7).

4. Worst paths of the compact derivative
========================================

The five worst setup paths at the slow corner and hold paths at the fast
corner of each mode of the derivative, from ``make worst-paths`` on the
extracted final layout, are given in the following excerpt.

.. code-block:: text

   func setup at slow: worst slack 1.0519 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port
      1.0519 ...rp.g_slice[1].u_slice.capture[57]$_DFF_P_ ...terp.g_slice[1].u_slice.wdata[42]$_DFF_P_ core_clk             1%    13    3  -0.286 -         -
      1.0657 u_output.result_buffer[1]$_DFF_P_            u_sym_ram_0.u_macro                          core_clk             1%    20    6  -1.676 end       -
      1.0730 u_input.buffer[1]$_DFFE_PN0P_                u_sym_ram_1.u_macro                          core_clk             1%    18    5  -1.651 end       -
      1.0752 u_output.result_buffer[1]$_DFF_P_            u_sym_ram_0.u_macro                          core_clk             1%    20    6  -1.676 end       -
      1.0762 ...rp.g_slice[1].u_slice.capture[57]$_DFF_P_ ...terp.g_slice[1].u_slice.wdata[58]$_DFF_P_ core_clk             1%    13    4  -0.271 -         -

   func hold at fast: worst slack 0.1060 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port
      0.1060 u_interp.g_bank[1].held[299]$_DFF_P_         u_reenc.position[5][0]$_DFF_P_               core_clk             0%     0    0   0.135 -         -
      0.1072 u_interp.g_bank[1].held[292]$_DFF_P_         u_search.shadow_length[4]$_DFF_P_            core_clk             0%     0    0   0.131 -         -
      0.1072 u_input.desc_pos[32]$_DFF_P_                 u_reenc.position[4][0]$_DFF_P_               core_clk             0%     0    0   0.134 -         -
      0.1076 u_regs.g_count[1].failed_count[5]$_DFF_PN0_  u_regs.g_count[0].failed_count[11]$_DFF_PN0_ core_clk             0%     0    0   0.147 -         -
      0.1078 u_input.desc_pos[6]$_DFF_P_                  u_reenc.position[0][6]$_DFF_P_               core_clk             0%     0    0   0.135 -         -

   shift setup at slow: worst slack 1.7097 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port
      1.7097 core_rst_n                                   u_search.u_result.u_step_gate.u_cell         none>core_clk        2%    25   23       - -         start
      1.7191 core_rst_n                                   u_output.queue[3][10]$_DFFE_PN0P_            none>core_clk        2%    25   24       - -         start
      1.7195 core_rst_n                                   u_output.queue[3][11]$_DFFE_PN0P_            none>core_clk        2%    25   24       - -         start
      1.7196 core_rst_n                                   u_output.queue[2][11]$_DFFE_PN0P_            none>core_clk        2%    25   24       - -         start
      1.7200 core_rst_n                                   u_output.queue[3][13]$_DFFE_PN0P_            none>core_clk        2%    25   24       - -         start

   shift hold at fast: worst slack 0.1060 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port
      0.1060 u_interp.g_bank[1].held[299]$_DFF_P_         u_reenc.position[5][0]$_DFF_P_               core_clk             0%     0    0   0.135 -         -
      0.1072 u_interp.g_bank[1].held[292]$_DFF_P_         u_search.shadow_length[4]$_DFF_P_            core_clk             0%     0    0   0.131 -         -
      0.1072 u_input.desc_pos[32]$_DFF_P_                 u_reenc.position[4][0]$_DFF_P_               core_clk             0%     0    0   0.134 -         -
      0.1076 u_regs.g_count[1].failed_count[5]$_DFF_PN0_  u_regs.g_count[0].failed_count[11]$_DFF_PN0_ core_clk             0%     0    0   0.147 -         -
      0.1078 u_input.desc_pos[6]$_DFF_P_                  u_reenc.position[0][6]$_DFF_P_               core_clk             0%     0    0   0.135 -         -

The excerpt is the layout tool's timing on the project's own extraction, and
its worst functional slacks lie within 0.4 ps of sign-off's. Two kinds of
path set the functional setup. The first and last are the node update's
reduction in engine slice 1 (Lastovo-RSD Specification, section 3.3), from a
captured read data register through 13 cells to a write data register. The
capture clock of ``wdata`` leaves the tree through its own gate and is timed
0.29 ns ahead of the launch clock of ``capture``, of which the removal of
reconvergence pessimism gives back 0.16 ns. The second, third and fourth are enables of the symbol memories, from the
output stage's result buffer or the input stage's buffer register through the
input stage's write enable logic to port A's enable (A_MEN) and write enable
(A_WEN). On them the memory clock arrives 1.65 to 1.68 ns ahead of the
launching register's. The report's skew column carries the late derate of
the launch clock and the early derate of the memory clock. Without them the
same paths show advances of 1.48 to 1.50 ns (``make memory-input-paths``),
and the clock report's own advance of these memories is 1.42 to 1.45 ns.

The hold paths are direct transfers between registers with no cell between
them, where the capture clock is 0.13 to 0.15 ns late and the flow's hold
repair keeps its margin of 0.10 ns. Four end at a scan data input (SCD), the
links of a scan chain between neighbouring flops, and one at the functional
data input of ``u_reenc.position[4][0]``. The scan links are timed in both
modes, so the shift mode's hold paths are the functional ones.

In the shift mode the bound of 7.30 ns on ``core_rst_n`` sets setup. The
worst path runs through the test-mode reset bypass multiplexer (``_4344_``),
23 buffers of the reset tree and one gate of the root search, and ends at
the enable (GATE) of the clock gate ``u_search.u_result.u_step_gate`` with
1.7097 ns. The next four are recovery checks at the output queue's resets,
through 24 buffers. Sign-off times the worst at 1.6880 ns (section 7).

5. Clock trees
==============

The register tree of core_clk below its one root buffer in the derivative,
from ``make clock-tree-report`` at slow (the spare flops' gate read open), is
given in the following excerpt.

.. code-block:: text

   clock core_clk, corner slow, 1871 cells with the port, 8805 sinks

   Trunk from the port
   cell                               master                 level      x_um     y_um  input_ns
   clkbuf_0_core_clk                  sg13g2_inv_4               1    516.00   376.11     0.157
   clkbuf_leaf_0_core_clk             sg13g2_inv_4               2   1091.04   466.83     0.399
   u_core_clock_buf.u_cell            sg13g2_buf_8               3   1730.64   455.49     0.622
   register_tree_delay15365           sg13g2_dlygate4sd1_1       4   1729.44   444.15     0.794
   clkbuf_0__2846_                    sg13g2_buf_16              5   1726.32   364.77     1.111

   Branches below clkbuf_0__2846_
   branch                             registers spares  ports           x_um  levels  min_ns mean_ns  max_ns
   clkbuf_2_0_0__2846_                     2950      0      8      18-1730    11-13    2.352   2.477   2.548
   clkbuf_leaf_0__2846_                     908    116      0     120-3023    11-12    2.404   2.489   2.558
   clkbuf_leaf_1__2846_                    3168      0      1    1187-3090    11-12    2.399   2.465   2.543
   clkbuf_leaf_2__2846_                    1765      0    158    1324-3114    11-13    2.334   2.453   2.550
   all                                     8791    116    167      18-3114    11-13    2.334   2.469   2.558

The trunk has release 1.4's structure, from the port through the two
inverters that the tree builder put on the port net, the core clock buffer
and the register tree delay cell to the one root buffer,
``clkbuf_0__2846_``. The root is an sg13g2_buf_16 here, reached at 1.111 ns
against 1.217 ns in release 1.4, and it drives four branches in place of
three. The spare flops' gate hangs below ``clkbuf_leaf_0__2846_``. The port
registers number 167 against 168, since the scan chains are stitched by
location and their first and last flops differ between the two layouts.

The clock report of the derivative at slow is given in the following
excerpt, with four of its 14 memory clock pins.

.. code-block:: text

   clock      registers    min_ns   mean_ns    max_ns spread_ns setup_skew hold_skew
   core_clk       8675     2.334     2.469     2.558     0.224     2.007    -1.863
   ring_clk        103     0.838     0.845     0.852     0.014     1.231    -0.078

   pin                                      clock_ns   feed  feed_min feed_mean   read  read_min read_mean  advance_ns  hold_ns  read_ns
   u_node_ram.g_macro[1].u_macro/A_CLK         0.893     81     2.353     2.459     64     2.495     2.502       1.460    1.387    2.569
   u_node_ram.g_macro[5].u_macro/A_CLK         0.923     81     2.353     2.481     64     2.476     2.492       1.431    1.295    2.528
   u_sym_ram_0.u_macro/A_CLK                   0.976     60     2.392     2.460     16     2.470     2.480       1.416    1.340    2.677
   u_sym_ram_1.u_macro/A_CLK                   0.941     60     2.392     2.460     16     2.447     2.469       1.452    1.419    2.706

   gate                          flops    min_ns   mean_ns    max_ns    from_min    from_max
   clock_gate_spares               116     2.404     2.442     2.486       0.070      -0.073
   register tree                  8675     2.334     2.469     2.558

   clock report: pass

The memory clock tree starts at the port net through ``macro_clock_root``
and reaches the memories at 0.893 to 0.976 ns, against 1.134 to 1.232 ns in
release 1.4. The register tree's mean arrival fell by 0.325 ns and the
memories' by 0.24 to 0.29 ns, so the least advance fell by 0.110 ns.

6. Layout
=========

The picture of the derivative's final layout, from
``make LEVEL=rsdec_compact layout-picture``, is given below. The four symbol
memories stand in a column at the east end, and the node memories in two
rows along the north and south edges of the band.

.. image:: ../doc/layout_compact.png
   :width: 100%

7. Not run or open
==================

The hand-off SDC check of the compact derivative fails in the shift mode. It
holds the layout tool's worst slacks with the committed constraints to
sign-off's within 5 ps. Its figures are given in the following table.

=============== ================ ================ ================
Mode and corner Committed (ns)   Hand-off (ns)    Sign-off (ns)
=============== ================ ================ ================
func, slow      1.0519           1.0519           1.0516
func, fast      2.7293           2.7291           2.7284
shift, slow     1.7097           1.7097           1.6880
shift, fast     5.0823           5.0823           5.0758
=============== ================ ================ ================

The hand-off constraints give the committed ones' worst slacks within
0.2 ps, and the port slacks of the two sets agree within 42.5 ps
(``scan_out[6]``), under the check's bound of 50 ps. The miss lies between
the two timers, on the worst shift path of section 4. Both give the reset
bypass multiplexer ``_4344_`` (sg13g2_mux2_1) the same delay of 0.158 ns.
The layout tool's timer then takes a slew of 0.044 ns at its output, where
sign-off's takes 0.080 ns, and the buffer that it drives
(``rebuffer8895``) takes 0.129 ns in the layout tool against 0.151 ns in
sign-off. The arrival at the endpoint differs by the same 21.6 ps. The open
timer (sta) gives 1.6880 ns on the same netlist, parasitics and constraints,
as sign-off does. The check therefore fails on a difference of the layout
tool's timer from the other two, not on the hand-off constraints. It failed
so in this run, at 05c5d06, and makes ``make signoff`` fail. It is the
project's own check, so no sign-off row stands for it; it is listed in the
README.

The scan enable report on rsdec's layout gives a hold of 0.0356 ns at fast
at a scan flop's test enable, under the target of 0.05 ns. The report does
not judge slack, so it passes. This stands as a finding of release 1.4, to be
closed at its next base-layer spin (Lastovo-RSD Design Review, section 8.1,
G1). Release 1.4's own modes hold ``scan_en`` and are unaffected.

The upper bound of the memory advance at slow, 1.80 ns, was derived from
release 1.4's register to memory paths, and this run's clock report held the
derivative to it. On the derivative the worst such path,
``u_output.result_buffer[1]`` to the A_MEN of ``u_sym_ram_0``, keeps 1.066 ns
at an advance of 1.416 ns. By the rule of the Lastovo-RSD Specification,
section 8.5, that gives a bound of 1.47 ns, which commit 66c4b80 sets for the
derivative; the clock report passes with it (greatest advance 1.460 ns) and
its test fails on each bound on the same layout. The run's own part at
a780f24 ran before that commit.

The VDD IR drop of release 1.4 at 150 MHz, 0.153%, still misses its target
of 0.12% (run record spin_ihp, section 4). The derivative has no 150 MHz
grade, and its flow times 137 MHz alone. The flow's electrical report lists
the 384 data outputs of the node memories over a capacitance limit that
reads 0.00 pF in the memories' view, in both layouts. The flow's own count
leaves them out, and sign-off's electrical check passes. The clock report,
the worst paths and the register to memory paths are timed on the project's
own extraction, and the scan enable report and the hand-off checks on
sign-off's. The long bench, the GDS comparison test, the gating equivalence
and the release digests run on rsdec alone, since the derivative has rsdec's
RTL and netlist. No metal-only change was tried on either layout. The sky130
reference is synthesized only, and its layout checks are pending.
