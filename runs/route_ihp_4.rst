..
   -----------------------------------------------------------------------------
   route_ihp_4.rst  Route overflow at the east die margin, whole make signoff
   -----------------------------------------------------------------------------

========================================================
Run route_ihp_4: overflow at the east edge, make signoff
========================================================

1. Run
======

``make signoff`` was run from an empty build folder, on the RTL after the
counter clock gate and reset changes. It stopped at the global route:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   global route: 4 gcell edges over capacity
   Error: global_route.tcl, 73 global route: overflow on 4 gcell edges

2. Diagnosis and fix
====================

The four edges lay in the die margin east of the core, at x = 3,398 to
3,407 um and y = 275 to 304 um, beside the symbol macros. The ring and scan
outputs on the east edge, and the memory clock branch, run north and south
there in a strip 10 um wide, and the layer adjustments held back the same
share of that strip's tracks as of the core, although no cell stands in it.
Metal2 at 0.55 left five edges over. The adjustments now apply to the core
alone (``set_global_routing_region_adjustment`` on the core box), which
cleared the margin but left one edge beside the symbol column at Metal2 0.65.
At 0.60 the route had no overflow. The figures are given in the following
table.

============================== ============== ===============================
Adjustment                     Overflow       Place
============================== ============== ===============================
Whole die, Metal2 0.65         4 edges        east die margin
Whole die, Metal2 0.55         5 edges        east die margin
Core only, Metal2 0.65         1 edge         west of the symbol column
Core only, Metal2 0.60         0              
============================== ============== ===============================

3. Figures
==========

The rebuilt block then routed with no router marker. The flow's figures on
extracted wires are a setup WNS of 0.927 ns at the slow corner and a hold WNS
of 0.091 ns at the fast corner, with 57,515 cells of 1,027,194 um2 and a
utilization of 54.4%. The memories' clock figures are given in the following
table, in ns.

================ ============ ============ ============ ============ ============
Memory           Advance slow Advance fast Hold slow    Hold fast    Read slow
================ ============ ============ ============ ============ ============
Node, 6 macros   1.343-1.382  0.534-0.566  0.663-1.205  0.290-0.449  2.399-2.438
Symbol, 4 macros 1.307-1.318  0.478-0.488  1.125-1.215  0.386-0.412  2.522-2.576
================ ============ ============ ============ ============ ============

The core clock reaches its 8,662 registers between 2.135 and 2.332 ns at the
slow corner (mean 2.244) and between 0.920 and 1.007 ns at the fast corner
(mean 0.972). The memories' clock pins see 0.80 to 0.85 ns at the slow corner.
The scan shift check and the trace comparison passed on the final netlist.
The four-state check failed on ``scan_out[1]``, ``[3]``, ``[5]`` and ``[7]``,
unknown after reset, and fails the same way on the placed netlist, before any
stage of this run.
