..
   -----------------------------------------------------------------------------
   scan_enable_1.rst  Release 1.4 timed with scan_en free in shift
   -----------------------------------------------------------------------------

=====================================================================
Run scan_enable_1: release 1.4's layout with the scan enable timed
=====================================================================

1. Run
======

Sign-off holds ``scan_en`` by case analysis in both modes of rsdec, low in the
functional mode and high in the shift mode, and the layout flow sets a false
path from it. The scan enable tree is therefore timed in no mode of release
1.4. The compact level's shift constraints of commit b3d95df leave
``scan_en`` free and time it as a test input. This run times release 1.4's
final layout with those constraints as it stands, to see whether it meets
them.

The layout is that of build commit 0c54ffb, copied from the build folder of
the clean run signoff_ihp_9 (its final layout and its synthesized netlist).
Sign-off extracted the parasitics afresh. The sign-off configuration is the
rsdec configuration of commit 8e7ac28 with only the shift mode's constraints
replaced by the compact ones. It was run with the groups slack, sdc,
constrained, exceptions, clocks and electrical alone, on 3 cores in 4.8
minutes, and gave SIGNOFF PARTIAL with all six groups passed. The functional
mode is unchanged, and its figures equal those of signoff_ihp_9.

``make scan-enable`` of commit 5fc021e then timed the same layout in the same
shift mode with the layout tool's timer, on sign-off's SPEF of this run, and
walked the tree from the port. Its slacks lie within 3 ps of sign-off's own
(0.1829 ns against 0.18589 ns at slow, 0.0356 ns against 0.036365 ns at
fast). Sections 4 to 6 give its figures.

2. Constraints
==============

The compact shift mode keeps rsdec's clocks, budgets and ``test_mode`` held
high, and times ``scan_en`` as given in the following table. The test budget
is 40% of the 50 ns shift period on each clock. Hold counts from the mean
clock arrival of each domain's registers, as every port budget does.

================================ ===================== =================================
Launch                           Endpoints             Constraint
================================ ===================== =================================
core_clk, 20 ns late, 0 ns early core_clk              Setup and hold on core_clk
ring_clk, 20 ns late, 0 ns early ring_clk              Setup and hold on ring_clk
core_clk                         ring_clk test enables ``set_max_delay`` 50 ns, no hold
ring_clk                         core_clk test enables ``set_max_delay`` 50 ns, no hold
================================ ===================== =================================

Without the two bounds, the launch of one clock into the other domain falls
under the crossing bound of 7.30 ns, which a 20 ns port delay cannot meet. The
interface's false paths for hold between the clocks remove the hold checks of
those two launches, and each domain's own launch keeps its hold check. The
bounds name their endpoints, which are the test enables (SCE) of each
domain's registers and clock gates and the enables of the memories, because
sign-off's exceptions check counted no path for either bound when it was
written with ``-through`` the port or the pins that the port drives, although
sign-off's timer applied them to 99 and 8,858 endpoints. That timer also
reported no path for ``-through`` with both ``-from`` and ``-to`` clocks,
and it stopped with a crash on ``-through`` the port's net.

3. Slack by corner
==================

Sign-off's worst slacks of the shift mode are given in the following table,
against those of run signoff_ihp_9 on the same layout with ``scan_en`` held
high. Setup includes recovery, which sets it at every corner. Hold now ends
at a scan flop's test enable near the port at every corner.

====== =============== =============== =============== ===============
Corner Setup (ns)      Setup (ns)      Hold (ns)       Hold (ns)
       signoff_ihp_9   scan_enable_1   signoff_ihp_9   scan_enable_1
====== =============== =============== =============== ===============
slow   2.5489          2.5489          0.28109         0.18589
typ    4.3616          4.3616          0.18113         0.091273
fast   5.3845          5.3845          0.098507        0.036365
====== =============== =============== =============== ===============

The whole run's hold figure falls from 0.098507 ns, a functional path, to
0.036365 ns. The other checks of the six groups passed as in signoff_ihp_9.
The core clock's port registers in the shift mode are now the 8,675 scan
flops that ``scan_en`` reaches, with a port skew of 0.093784 ns at slow
against a bound of 1.5 ns. The run has 11 exceptions, covering 31,877
endpoints, against 10 and 5,006.

4. Paths by endpoint class
==========================

The worst slack of the paths from ``scan_en`` to each class of endpoint is
given in the following table. A ring domain endpoint is any endpoint on
ring_clk. The setup figures include the 50 ns bounds of the other clock's
launch, which set the worst setup of the scan flops and of the ring domain.

=========== ========= ========= ========= ========= ========= ========= =========
Class       Endpoints Setup     Setup     Setup     Hold      Hold      Hold
                      slow (ns) typ (ns)  fast (ns) slow (ns) typ (ns)  fast (ns)
=========== ========= ========= ========= ========= ========= ========= =========
Scan flop   8,675     15.5323   21.3584   24.6274   0.1829    0.0897    0.0356
Clock gate  149       17.6323   22.5940   25.3815   2.1578    1.2707    0.7830
Memory      34        17.9685   22.8158   25.4869   6.6592    3.8147    2.2924
Ring domain 99        18.4154   23.0065   25.5474   1.0240    0.6074    0.3791
=========== ========= ========= ========= ========= ========= ========= =========

Timed on its own launch, the worst scan flop keeps 16.0002 ns of setup at
slow and the ring domain 20.0547 ns. The memory endpoints are the enables of
the six node memories and of both ports of the four symbol memories, which
``scan_en`` holds off.

5. Worst paths
==============

The five worst setup paths from ``scan_en`` at slow are given in the
following table. All five are the ring_clk launch into the core domain under
its 50 ns bound, whose arrival counts from the ring clock's mean arrival of
0.9756 ns. The tree takes 13.10 ns from the port to these flops.

===================================== ======== ============= ========== =========
Endpoint (SCE)                        Launch   Check         Tree (ns)  Slack (ns)
===================================== ======== ============= ========== =========
u_input.g_list[0].entry[26]           ring_clk 50 ns bound   13.1026    15.5323
u_input.g_list[4].entry[25]           ring_clk 50 ns bound   13.1020    15.5424
u_input.g_list[5].entry[23]           ring_clk 50 ns bound   13.1029    15.5469
u_input.desc_locator[6]               ring_clk 50 ns bound   13.1022    15.5507
u_reenc.locator[5][3]                 ring_clk 50 ns bound   13.1032    15.5627
===================================== ======== ============= ========== =========

The five worst hold paths from ``scan_en`` at fast are given in the
following table. They end at flops of the first two evaluators. The worst is
reached through the port's buffer and two inverters, 0.108 ns from the port,
and the other four through one buffer more. Their clock arrives 0.11 to
0.12 ns after the mean arrival of 1.1422 ns, from which the port's early
delay counts.

========================================= ======== ========== =========== ==========
Endpoint (SCE)                            Launch   Tree (ns)  Clock (ns)  Slack (ns)
========================================= ======== ========== =========== ==========
u_search.g_eval[0].u_eval.term[14][2]     core_clk 0.1079     1.2606      0.0356
u_search.g_eval[0].u_eval.shadow_set[64]  core_clk 0.1919     1.2629      0.1223
u_search.g_eval[1].u_eval.term[8][0]      core_clk 0.1913     1.2566      0.1280
u_search.g_eval[1].u_eval.shadow_set[64]  core_clk 0.1920     1.2513      0.1351
u_search.g_eval[0].u_eval.term[14][7]     core_clk 0.2128     1.2611      0.1485
========================================= ======== ========== =========== ==========

These lines of the report show the worst hold path at fast.

.. code-block:: text

                              0.0000    1.1422 v input external delay
     1    0.0031    0.0118    0.0026    1.1448 v scan_en (in)
     1    0.0039    0.0148    0.0379    1.1828 v input15640/X (sg13g2_buf_1)
     1    0.0072    0.0237    0.0245    1.2073 ^ rebuffer7284/Y (sg13g2_inv_1)
     4    0.0340    0.0419    0.0379    1.2452 v rebuffer7518/Y (sg13g2_inv_2)
                    0.0429    0.0049    1.2501 v u_search.g_eval[0].u_eval.term[14][2]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                        1.2501   data arrival time
   ...
                                        1.2145   data required time
                                       -1.2501   data arrival time
                                        0.0356   slack (MET)

6. Scan enable tree
===================

The tree from the port is given in the following table. Buffers and
inverters form the tree, and every other pin that it drives is a leaf. The
leaves of logic are the gates ahead of the memory enables. The 120 spare
flops take their test enable from a tie cell and are not on the tree. The
slews are the worst at any leaf, against the cells' limit of 2.507 ns at
slow.

=========================== ============ ============ ============
Figure                      slow         typ          fast
=========================== ============ ============ ============
Buffers and inverters       1,968        1,968        1,968
Scan flop leaves            8,774        8,774        8,774
Clock gate leaves           149          149          149
Logic leaves                9            9            9
Depth (cells)               3 to 34      3 to 34      3 to 34
Largest net fanout          8            8            8
Worst leaf slew (ns)        1.1563       0.6946       0.4378
Worst slew in tree (ns)     1.0382       0.6109       0.3540
Port to farthest leaf (ns)  13.11        7.75         4.76
=========================== ============ ============ ============

The tree is a chain of single-drive buffers rather than a balanced tree. Its
deepest leaf lies 34 cells from the port, and the delay to it is more than
the functional period at slow. It was built by repair for fanout and slew
while no path from ``scan_en`` was timed.

7. Verdict for release 1.4
==========================

Release 1.4's layout passes the compact shift mode with ``scan_en`` timed at
every corner. The worst hold slack is 0.036365 ns at fast, at a scan flop's
test enable three cells from the port, and the worst setup slack from
``scan_en`` is 15.53 ns at slow. Sign-off's slack check passes, but the hold
slack is under the 0.05 ns at fast that releases 1.4 and 1.5 set as their
hold target in both modes, and under the flow's hold margin of 0.10 ns. It is
listed as a finding of release 1.4, to be closed at its next base-layer spin.
Its tree is also deep and slow, as section 6 shows.

8. Not run and open points
==========================

Only the six groups named in section 1 were run, and only on release 1.4's
layout. No compact layout exists yet, so the compact level itself is not
judged. The 150 MHz grade was not timed with these constraints, since the
compact level has no such grade. The hand-off constraints of the compact
level were not written, and the hand-off writer was not tried on the pin
lists of section 2. The layout flow still sets a false path from
``scan_en``, so it neither builds nor repairs the tree to the shift mode's
needs. The interface constraints' comment that ``scan_en``'s paths into the
ring domain fall under the crossing bound holds for the rsdec modes alone,
which hold ``scan_en``. The constraints file was left unchanged, so that
release 1.4 times as released.
