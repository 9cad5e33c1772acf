..
   -----------------------------------------------------------------------------
   floorplan_ihp_1.rst  Outline from the first synthesis, and the power grid
   -----------------------------------------------------------------------------

=====================================
Run floorplan_ihp_1: outline and grid
=====================================

1. Outline
==========

The floorplan script sizes the core from the synthesized netlist of run
synth_ihp_1 at the specification's starting utilization of 52%, taken as cell
and macro area over core area. The scan flops are counted at their own size,
since they replace the plain flops right after the floorplan. The derivation is
given in the following table, beside the specification's estimate.

================================== ================ ===========================================
Item                               Value            Derivation
================================== ================ ===========================================
Cells of the netlist               0.907 mm2        52,233 cells without macros
Scan flops, added area             0.142 mm2        9,785 flops, 48.99 to 63.50 um2 each
Macros                             0.533 mm2        6 x 784.48 x 64.36 + 4 x 419.95 x 136.97 um
Core area needed                   3.043 mm2        1.582 / 0.52
Core                               3,492.96 x       4:1, height rounded up to 231 rows of
                                   873.18 um        3.78 um, width to 7,277 sites of 0.48 um
Die                                3,512.96 x       10 um margin on each side
                                   893.18 um
Estimate of the specification      3,130 x 783 um   0.74 mm2 of cells, 31,000 cells
================================== ================ ===========================================

The core is 12% longer and 12% taller than the estimate, and the utilization
at the floorplan reads 0.519 once rounded. The node rows take 2,374 um of the
length, so the corridor between them and the symbol column grows from about
357 um to 694 um. The band between the node rows is 744 um high.

2. Macros
=========

The node macros stand from the west edge, 10.4 um apart, north row R0 with its
top on the core edge and south row MX on the other edge, so that every pin
edge faces the band. The symbol column stands at the east edge, 4.6 um from the
core edge, in R0, R0, MX and MX from north to south with 40 um channels, and is
668 um high, centred in the core height. Rows are cut 5 um beside and 10 um in
front of every macro.

3. Power grid
=============

The first grid had Metal5 straps east and west at a 50.4 um pitch beside the
Metal1 rails and the TopMetal1 straps. pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 79.1600) - (2700.0000, 94.7200) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 105.6200) - (2700.0000, 121.1800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each channel lay around a Metal5 strap of the other net. A strap at an arbitrary
height lands on rails, and their stacked vias to TopMetal1 cannot pass it, so
pdngen found those rails unjoined. The straps now stand at a pitch of 14 rows
(52.92 um), each midway between two rails, and pdngen builds the grid. A second
stop followed in the 15 um strip east of the symbol column, whose rows had no
strap above them; the column now stands against its own keep-out at the east
edge, so that no rows are left there. Sign-off's grid and IR drop checks have
not been run on this grid yet.

4. Not checked
==============

Routing has not been tried. The east pins face the symbol column through a
15 um strip between the column and the die edge, and the corridor is twice as
wide as planned, which moves the input and output stages further from the
register file than the specification's section 8.2 assumed.
