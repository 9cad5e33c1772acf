..
   -----------------------------------------------------------------------------
   eco_ihp_1.rst  ECO round on the routed block, forced by a wider hold margin
   -----------------------------------------------------------------------------

=================================================
Run eco_ihp_1: a forced round of the ECO stage
=================================================

1. Run
======

The ECO stage (``flow/eco.tcl``) extracts the routed block of route_ihp_3,
times it at both corners and runs a repair round only where setup, hold, a
slew or capacitance limit or an antenna rule misses. On route_ihp_3 nothing
missed, so the stage kept the routed block unchanged. To see the round work,
a copy of the stage was run on the same block with a hold margin of 0.15 ns
instead of 0.05 ns, and 4 router threads.

2. Result
=========

The round repaired hold with 3,074 buffers in one incremental placement and
global route, cured 36 antenna nets with jumpers, and detailed routing went
from 898 violations in its first pass to none. The whole round took 24 s. The
figures before and after are given in the following table, on extracted wires.

=============== ============ ============ ============ ============ ==========
Round           Setup slow   Hold slow    Hold fast    Components   Router DRC
=============== ============ ============ ============ ============ ==========
Before          0.798 ns     0.322 ns     0.094 ns     57,432       0
After           0.797 ns     0.431 ns     0.150 ns     60,507       0
=============== ============ ============ ============ ============ ==========

The repair reached its margin without costing setup. A margin of 0.15 ns
costs 3,074 cells, about 5% more, for hold that sign-off already finds met at
0.078 ns, so the stage keeps 0.05 ns and the repair after the tree keeps its
0.10 ns.

3. Not checked
==============

The forced round's layout was not taken through sign-off. The stage's own
timing uses one extraction for both corners.
