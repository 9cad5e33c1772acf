..
   -----------------------------------------------------------------------------
   route_ihp_1.rst  First routed blocks: port buffers and route overflow
   -----------------------------------------------------------------------------

==========================================
Runs route_ihp_1 to 3: first routed blocks
==========================================

1. Runs
=======

Each run takes the placed block through ``make final``: the clock trees of
cts_ihp_1, repair at both corners, global routing with repair on the routes
and antenna repair, detailed routing on 8 threads, the ECO round on extracted
wires, fill cells, the final views and the merged GDS. Each was then timed with
``signoff run signoff/rsdec.toml --only slack,electrical,clocks``. Run
route_ihp_1 continued from the placement of cts_ihp_1. Runs route_ihp_2 and 3
were built from synthesis on, from the RTL after the search result timing
change, at two evaluators.

2. Port buffers
===============

Sign-off failed route_ihp_1 on its electrical check, with every timing and
clock check passing:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 93 s
           fail port_buffers: 49 ports meet logic with no buffer or pad between:
           in_chan[0], in_chan[1], in_chan[2], in_chan[3], in_hard[0] and 44 more
   figures: period_ns=7.3 setup_slack_ns=0.80984 hold_slack_ns=0.073629

The flow had no port buffers. The clock tree stage now buffers every input and
output port before the tree (73 buffers). Run route_ihp_2 then failed on one
port, ``core_rst_n``, which placement repair had given one buffer that later
repair split again, so that the port drove a synchronizer flop directly. The
asynchronous resets get a buffer of their own where needed, and every port
wire is marked dont_touch, so that no later repair puts logic back onto it.

3. Global route overflow
========================

In route_ihp_2 the global router ended with three gcell edges over their
adjusted capacity, on Metal3 and Metal5 beside the node macros' pin edges
(GRT-9010: all of them still had free tracks), and detailed routing finished
clean regardless. The flow now stops on any overflow that the last global
route leaves. Metal3 is reserved at 0.45 instead of 0.50, and the router may
spend up to 100 rounds on congestion, after which route_ihp_3 reached zero
overflow in its first route.

4. Figures
==========

The following table gives the figures of each run. WNS is setup at the slow
corner and hold at the fast corner, both from sign-off.

============ ========= ========= ========= ========= ========== ============ =============
Run          Cells     Area um2  WNS ns    Hold ns   Overflow   Router DRC   Electrical
============ ========= ========= ========= ========= ========== ============ =============
route_ihp_1  57,294    1,025,923 0.810     0.074     0          0            49 ports
route_ihp_2  57,419    1,023,383 0.738     0.085     3          0            1 port
route_ihp_3  57,422    1,023,806 0.552     0.078     0          0            pass
============ ========= ========= ========= ========= ========== ============ =============

The flow's own figures of route_ihp_3 by stage are given in the following
table, on wires estimated from placement up to repair, on global routes at the
global route, and on extracted wires at the end.

================== ========== ========== ========== ========== =========
Stage              Setup slow Hold slow  Hold fast  Cells      Run time
================== ========== ========== ========== ========== =========
Repair after tree  0.512      0.319      0.100      56,650     7 s
Global route       0.906      0.321      0.100      57,419     6 s
Detailed route     0.798      0.322      0.094      57,421     8 s
Final, extracted   0.962      0.322      0.094      57,421     10 s
================== ========== ========== ========== ========== =========

The ECO round found nothing to mend (setup and hold met, no limit or antenna
violation) and kept the routed block. Sign-off's worst setup path runs from a
node memory capture register into the search unit (0.552 ns), and its worst
hold path is a scan path at the fast corner (0.078 ns). Clock slew at the
typical corner reads 140 ps against 150, port skew 74 ps and the core clock's
insertion delay 2.15 ns at the slow corner.

The memories' clock advance on the final layout of route_ihp_3, with
extracted wires, is given in the following table with the worst hold slack at
the memories' inputs and the worst setup slack of their reads, in ns.

================ ============ ============ ============ ============ ============
Memory           Advance slow Advance fast Hold slow    Hold fast    Read slow
================ ============ ============ ============ ============ ============
Node, 6 macros   1.091-1.120  0.416-0.428  0.586-0.994  0.208-0.363  2.142-2.188
Symbol, 4 macros 1.024-1.054  0.376-0.405  0.751-1.052  0.252-0.392  2.282-2.344
================ ============ ============ ============ ============ ============

The core clock reaches its 8,662 registers between 1.914 and 2.077 ns at the
slow corner (mean 2.001) and between 0.836 and 0.911 ns at the fast corner
(mean 0.880). The memories' clock pins see 0.851 to 0.903 ns at the slow
corner and 0.432 to 0.470 ns at the fast corner.

The layout checks of sign-off (placement, grid, macros, antenna, routing) pass
on route_ihp_3, with no router violation, a utilization of 54.3% and
3.50 m of signal wire. The die is 3,406.88 x 866.72 um and the core
3,386.88 x 846.72 um. The GDS holds no TopMetal2 shape.

5. Measurements seen to fail
============================

The TopMetal2 check failed on a GDS of two TopMetal2 lines, 6 um wide and
100 um long, drawn 3 um apart, and the utilization script on a DEF cut short
before its components:

.. code-block:: text

   FAIL TM2.bR: 3.00 um at (6.0, 0.0)
   FAIL TopMetal2 holds 2 merged shapes of the block
   check_top_metal: 2 TopMetal2 shapes, 1 TM2.bR violations
   utilization: no COMPONENTS in the DEF

The clock report's failure is given in cts_ihp_1. The constraints set no
``set_max_transition -clock_path``, so no clock-path slew limit of the
project's own is measured; sign-off's clock check holds the clock pins to
150 ps at the typical corner.

6. Not checked here
===================

DRC and LVS of the GDS, power and IR drop, and the whole sign-off run are
recorded separately. The flow's own timing uses one extraction for both
corners, while sign-off extracts the slow corner with maximum and the fast
corner with minimum RC.
