..
   -----------------------------------------------------------------------------
   compact_ihp.rst  Floorplan trials of the compact derivative
   -----------------------------------------------------------------------------

====================================
Compact derivative: floorplan trials
====================================

1. Runs
=======

The compact derivative, level rsdec_compact, lays out rsdec's synthesized
netlist again in an outline of at most 85% of release 1.4's die area. Eleven
layout trials, compact_A1 to compact_A9, compact_B1 and compact_B2, set its
macro plan and its repair settings. Each ran the layout flow of the level
(``make LEVEL=rsdec_compact``) in a build folder of its own, with a settings
file of the trial read after the level's (``TRIAL_SETTINGS``). The flow stops
on any overflow that the last global route leaves, so a trial that overflowed
has no routed layout. The trials ran in the order of the tables below.

Setup is given at the slow corner and hold at the fast corner, from the flow's
own reports, at 137 MHz unless a table gives 150 MHz. Placed setup is timed
with ideal clocks after the placement stage's repair, and final setup and hold
on the extracted routes after the ECO stage. The trials were held to release
1.4's own figures: at most 60,375 cells and 1,058,167 um2 of cells as the flow
counts them, setup at least +1.0 ns at 137 MHz and hold at least +0.05 ns,
and no overflow. Release 1.4's flow was also rebuilt at this release (row
rsdec below, timed at 150 MHz as rsdec's flow is). Its final DEF equals that
of run signoff_ihp_9 byte for byte.

For this record the utilization script was run on two final DEFs (section 2),
and two pairs of final DEFs were compared byte for byte (sections 1 and 9).
Every other figure is read from the trials' own reports and logs and from the
report of the sign-off run of section 7.

2. Outline
==========

The die keeps rsdec's margins to the core, 20 um in each direction, so that
the core origin stays on the site, row and track grids. A core of h x 4h um
then gives a die of (4h + 20) x (h + 20) um, which meets the limit of
2,509,890 um2 up to h = 779.6 um. The core is 206 rows high, and its length
at 4:1 is exactly 6,489 sites. One row more would need a die of about
2,527,000 um2. The derivation is given in the following table.

=================================== ====================== ===================================
Item                                Value                  Derivation
=================================== ====================== ===================================
Release 1.4 die                     3,406.88 x 866.72 um   2,952,811 um2
Limit of the specification          2,509,890 um2          85% of 2,952,812 um2
Core height                         778.68 um              206 rows of 3.78 um
Core length                         3,114.72 um            6,489 sites of 0.48 um, 4.000:1
Core                                x 10.08 to 3,124.80,   margins 10.08 and 9.92 um west
                                    y 11.34 to 790.02 um   and east, 11.34 and 8.66 um south
                                                           and north, as rsdec
Die                                 3,134.72 x 798.68 um   2,503,638 um2, 84.8% of release 1.4
Utilization at the floorplan        0.615                  synthesized cells 831,282 um2, scan
                                                           127,356 um2, macros 533,017 um2
=================================== ====================== ===================================

The limit was taken from release 1.4's die rounded up to 2,952,812 um2. The
die of 2,952,811.03 um2 itself gives 2,509,889 um2, and the outline is
6,251 um2 under either. The settings were committed in 9e3745a and the die
bound in 74ce59a.

The utilization of the chosen layout, compact_A9, and of release 1.4 was
measured with ``python3 scripts/utilization.py --def ... --lef ...`` on each
final DEF, with the four LEF files that ``make utilization`` passes. The
results are given in the following table. The script counts the 58 antenna
diodes of the spare groups, which the flow's cell count leaves out.

=========================================== ==================== ====================
Item                                        Release 1.4          compact_A9
                                            (signoff_ihp_9)
=========================================== ==================== ====================
Core                                        3,386.88 x 846.72 um 3,114.72 x 778.68 um
Cells, count and area                       60,433, 1,058,483    59,823, 1,055,362
                                            um2                  um2
Macros                                      533,017 um2          533,017 um2
Cells and macros over the core              55.5%                65.5%
Rows outside the macros and their halos     2,231,683 um2        1,789,314 um2
Cells over those rows                       47.4%                59.0%
=========================================== ==================== ====================

3. Macro plans
==============

Column plan. The macros stand as in rsdec (specification, section 8.2). The
six node macros form two rows of three from the west edge, pins facing the
band between them, and the four symbol macros a column at the east end with
40 um channels, every pin edge facing a channel that opens west. The column
keeps its height of 667.88 um, so the rows north and south of it shrink from
79.42 to 45.40 um, and the corridor between the node rows and the column from
588.46 to 316.30 um. The input and output stream pins are centred over the
corridor.

Block plan. The symbol macros stand two by two at the east end, with a 20 um
channel between the pairs and 20 um between the two columns. The north pair
is mirrored so that its pins face the input stage under the input pins, and
the south pair faces the output stage over the output pins. The pins of the
input and output streams are centred over the block. The plan was meant to
shorten the paths between the two stages and the symbol memories. The block
stands 124 um west of the east end of the node rows, so the traffic between
the band and the regions north and south of the block passes through the
178 um between the block and each node row, at the block's west corners.

4. Trials
=========

The change of each trial and the commit that holds it are given in the
following table. Changes marked as not kept were made in the trial's own
settings alone.

============= ============================================================= ===========
Run           Change against the run before                                 Commits
============= ============================================================= ===========
compact_A1    outline of section 2, the column plan, pins moved edge by     9e3745a
              edge, the spare grid fitted to the new areas, flow at
              137 MHz with rsdec's setup margin of 0.35 ns, ``scan_en``
              not timed, no ECO margin
compact_A2    flow timed at 150 MHz, as rsdec's is                          (not kept)
compact_B1    compact_A1 with the block plan                                9e3745a
compact_B2    60 um between the block's columns, and the flow at 150 MHz    (not kept)
              as in compact_A2
compact_A3    compact_A1 with a setup margin of 1.10 ns                     (not kept)
compact_A4    setup margin 0.80 ns                                          f8adfe4
compact_A5    strips north and south of the column at 40% density;          b0f931f,
              ``scan_en`` timed on the interface's core_clk budget          f8adfe4
compact_A6    ``scan_en``'s late input delay at zero, and the ECO stage     (not kept)
              repairing to 1.05 ns
compact_A7    compact_A6 with a setup margin of 0.60 ns                     (not kept)
compact_A8    compact_A7 with a hold margin of 0.08 ns                      (not kept)
compact_A9    compact_A5 with the ECO stage repairing to 1.05 ns            f8adfe4
============= ============================================================= ===========

The figures of each trial are given in the following table. Overflow is the
flow's count of gcell edges over capacity after the last incremental global
route, and wire length is the global router's total. A dash marks a stage
that the trial did not reach. The figures of compact_A1 are those that the
flow reported at the time (section 10).

============= ===== ======= ===== ====== ====== ========= ====== ========= ====== ======
Run           Clock Placed  Over- Wire   Cells  Area      Cells  Area      Setup  Hold
              MHz   setup   flow  m      global global    final  final     final  fast
                    ns      edges        route  route um2        um2       ns     ns
============= ===== ======= ===== ====== ====== ========= ====== ========= ====== ======
rsdec         150   0.263   0     4.884  60,375 1,058,167 60,375 1,058,167 0.630  0.098
compact_A1    137   0.058   0     4.974  60,008 -         60,008 1,055,571 0.667  0.089
compact_A2    150   0.348   0     4.981  61,494 1,073,103 61,494 1,073,103 0.543  0.098
compact_B1    137   0.828   52    5.680  -      -         -      -         -      -
compact_B2    150   0.081   315   5.566  -      -         -      -         -      -
compact_A3    137   0.058   2     4.975  -      -         -      -         -      -
compact_A4    137   0.183   1     4.973  -      -         -      -         -      -
compact_A5    137   0.453   0     4.862  59,703 1,054,504 59,703 1,054,504 0.289  0.090
compact_A6    137   0.339   0     4.921  60,359 1,058,367 60,515 1,059,591 1.112  0.084
compact_A7    137   0.681   0     4.936  60,404 1,058,688 60,876 1,062,897 1.110  0.103
compact_A8    137   0.681   1     4.935  -      -         -      -         -      -
compact_A9    137   0.453   0     4.862  59,703 1,054,504 59,765 1,055,046 1.052  0.106
============= ===== ======= ===== ====== ====== ========= ====== ========= ====== ======

The flow's own count at the end of the global route stage, here prefixed
with the trial's name, read as follows in the two trials of the block plan,
in compact_A4 and in compact_A9.

.. code-block:: text

   compact_B1  global route: 52 gcell edges over capacity
   compact_B2  global route: 315 gcell edges over capacity
   compact_A4  global route: 1 gcell edges over capacity
   compact_A9  global route: 0 gcell edges over capacity

5. What each trial showed
=========================

compact_A1. The first run stopped at the clock tree stage. After
legalisation four clock root cells shared rail segments between adjacent
feeds, and the stage stopped on its own rule. The clock root separation now
moves clashing roots again after legalisation (commit 9e3745a). The rerun
routed with no overflow in 4.97 m of wire. Its worst placed path was a
crossing path from ``u_ring`` to ``u_regs`` at 0.058 ns, and setup at global
route was 0.423 ns. The final setup of 0.667 ns was set by
``u_search.passed_valid``, launched from the capture registers of engine
slice 1 with 0.34 ns of clock skew against it. The symbol memories' A_MEN and
A_WEN followed at 0.73 to 0.95 ns and the output queue from ``out_ready`` at
0.94 to 0.99 ns. Setup missed the target of +1.0 ns.

compact_A2. Timed at 150 MHz in the flow, the layout kept 0.543 ns at
150 MHz, about 1.18 ns at 137 MHz, since the period is 0.633 ns longer. Repair
took 61,494 cells and 1,073,103 um2, 1,119 cells and 14,936 um2 over release
1.4. The worst path was the port A enable of ``u_sym_ram_3``.

compact_B1. The block plan left 52 gcell edges over capacity (101 tracks).
The first global route had ended its congestion iterations at 86 edges, and
repair's incremental routes brought this to 52. Of the 52, 35 lie at the
block's west side, 18 north of the block, 12 south of it and 5 beside it,
where the traffic between the band and the regions north and south of the
block passes the block's west corners. Eight lie in the 20 um gap between the
block's columns, five at the block's east edge, and four elsewhere. The
global route took 5.68 m of wire, 14% more than the 4.97 m of compact_A1.
The placed setup was the best of all trials, 0.828 ns.

compact_B2. Widening the gap between the block's columns to 60 um, to pass
wires north and south, raised the overflow to 315 edges (594 tracks): 204 at
the block's west side, 156 of them beside the block, 80 in the wider gap
itself and 30 east of the block. This trial was also timed at 150 MHz, as
compact_A2 was, so it differs from compact_B1 in two settings. The block
plan was dropped.

compact_A3 and compact_A4. With setup margins of 1.10 and 0.80 ns the column
plan overflowed by 2 and by 1 edges. The two edges of compact_A3 lie at the
column's south-west corner (x about 2,700 um, y 58 to 79 um), and the edge of
compact_A4 in the strip below the column at the core's south edge
(x 2,750 um, y 7 to 14 um). Their nets are those of the register file and its
clock tree. The strips north and south of the column are 45.4 um high and
open only to the west.

compact_A5. The strips took partial placement blockages at 40% density
during global placement, removed afterwards (commit b0f931f), and the flow
timed ``scan_en`` on the interface's core_clk budget at the functional period,
its ring_clk loads left to the shift mode (commit f8adfe4), so that repair
builds and hold-fixes the scan enable tree. The layout routed with no
overflow in 4.86 m of wire, with 59,703 cells. Its final setup was 0.289 ns,
from ``u_input.buffer[1]`` through the input stage's write enable logic to the
port A enable of ``u_sym_ram_0``. On that path the launching register's clock
arrived at 2.54 ns and the memory's at 0.93 ns, an advance of 1.61 ns. The
ECO stage had no margin to repair to and left the layout as routed.

compact_A6. With ``scan_en``'s late input delay at zero in the flow, repair
added 916 hold buffers over all stages, against 222 in compact_A5 and 283 in
compact_A9. The ECO stage took setup from 0.796 to 1.112 ns with 156 cells,
and the layout ended at 60,515 cells and 1,059,591 um2, 140 cells and
1,424 um2 over release 1.4. Sign-off's slack, clocks, power and IR checks ran
on this layout (section 7).

compact_A7. A setup margin of 0.60 ns left more to the ECO stage, which took
setup from 0.880 to 1.110 ns with 472 cells. The layout ended at 60,876 cells
and 1,062,897 um2, 501 cells over release 1.4.

compact_A8. A hold margin of 0.08 ns left one edge over capacity, in the
middle of the band at x 1,541 um, y 396 um, among the re-encoder's locator
nets and away from the strips. The trial was not taken further.

compact_A9. With compact_A5's settings and the ECO stage repairing to
1.05 ns, the ECO's setup round resized 21 cells on the symbol memories'
enable paths and its hold round added 61 buffers. Setup rose from 0.289 to
1.052 ns and hold at fast from 0.090 to 0.106 ns, for 62 cells and 542 um2.
The layout ends at 59,765 cells and 1,055,046 um2. The ECO stage's own lines
read as follows. The first figure of each line times ``scan_en`` free at the
functional period, a case of no sign-off mode, and the stage judges setup
with ``scan_en`` low (specification, section 8.7).

.. code-block:: text

   eco: before  setup -0.069 ns slow (0.289 ns with scan_en low), hold 0.235 ns slow, 0.090 ns fast, 0 limit and 0 antenna violations
   eco: after   setup -0.069 ns slow (1.052 ns with scan_en low), hold 0.302 ns slow, 0.106 ns fast, 0 limit and 0 antenna violations

6. Worst paths
==============

The worst setup paths of the chosen layout, compact_A9, at slow and 137 MHz on
the extracted routes are given in the following table. The flow's path report
gives slacks to 10 ps.

=============================================================== ========= =========
Path                                                            Slack ns  Group
=============================================================== ========= =========
``u_interp.g_slice[1].u_slice.capture[57]`` to                  1.052     core_clk
``u_interp.g_slice[1].u_slice.wdata[42]``
``u_output.result_buffer[1]`` to ``u_sym_ram_0`` A_MEN          1.07      core_clk
``u_input.buffer[1]`` to ``u_sym_ram_1`` A_MEN                  1.07      core_clk
``u_output.result_buffer[1]`` to ``u_sym_ram_2`` A_MEN          1.08      core_clk
Output queue data input, ``u_output.queue[1][14]``              1.10      core_clk
``u_ring.xfer_addr[1]`` to ``u_regs.xfer_rdata[7]``             1.83      crossing
                                                                          bound
=============================================================== ========= =========

The first path is the node update's reduction within slice 1, from the
captured read data to the write data register (specification, section 3.3).
The symbol memories' enable paths run from the output stage's result buffer
or the input stage's buffer register through the input stage's write enable
logic, and on them the memories' clock arrives 1.65 to 1.67 ns ahead of the
launching registers' clock. The worst hold path at fast is the scan input of
``u_reenc.position[5][0]`` at 0.106 ns.

The block plan did not route, so its last timing is that of the repair stage
after the clock tree, on placement estimates. Its worst paths there are given
in the following table beside compact_A4 at the same stage.

============= ============ ================================================= =========
Run           Margin ns    Path                                              Slack ns
============= ============ ================================================= =========
compact_B1    0.35         ``u_output.address[2]`` to ``u_sym_ram_2`` A_MEN  0.60
compact_B1    0.35         ``u_interp.g_slice[2].u_slice.capture[3]`` to     0.69
                           ``u_interp.g_slice[2].u_slice.wdata[4]``
compact_B2    0.35, at     ``u_output.result_buffer[1]`` to                  -0.36
              150 MHz      ``u_sym_ram_3`` A_MEN
compact_B2    0.35, at     ``u_search.passed_valid``                         -0.02
              150 MHz
compact_A4    0.80         ``u_output.result_buffer[0]`` to                  0.26
                           ``u_sym_ram_0`` A_MEN
============= ============ ================================================= =========

On estimates compact_B1, repaired to 0.35 ns, kept 0.34 ns more on the
symbol memories' enables than compact_A4, repaired to 0.80 ns. Its placed
worst path, ``u_search.passed_valid`` at 0.828 ns, was also better than that
of any column trial (0.681 ns at best, compact_A7). Timing did not decide
between the plans, since the block plan could not be routed.

7. Sign-off of compact_A6
=========================

Sign-off's slack, clocks, power and IR checks ran on the final layout of
compact_A6 (``signoff run --only slack,clocks,power,ir`` with the derivative's
sign-off configuration pointed at that layout). All four passed, and the
verdict was PARTIAL because the other checks did not run. Its figures are given
in the following table beside release 1.4's at 137 MHz.

======================================== ================ ================
Item                                     signoff_ihp_9    compact_A6
                                         (rsdec, 137 MHz)
======================================== ================ ================
Power, workload                          28.28 mW         28.09 mW
Setup at slow                            1.261 ns         1.109 ns
Hold at fast                             0.0985 ns        0.0836 ns
Clock skew                               0.169 ns         0.225 ns
Port register skew                       60 ps            76 ps
core_clk mean arrival, slow              2.793 ns         2.615 ns
Clock slew at typical, greatest          135 ps           112 ps
IR drop, VDD and VSS                     0.141%, 0.075%   0.183%, 0.065%
======================================== ================ ================

The worst setup path is ``out_ready`` into ``u_output.queue[2][11]``, a port
budget path, and the worst hold path is ``in_chan[2]`` into
``u_input.spare[13]``. The IR check fed each supply over 31 TopMetal1 pin
shapes, and the worst VDD drop lay at ``u_search.u_result.res_buffer[1]``
(2,681.81 um, 468.23 um), at the corridor's east side beside the column.

8. Placement pictures
=====================

The following pictures were generated by scripts/placement_picture.py from
each trial's placed DEF, with the gcell edges that the congestion report of
the last global route lists marked in red. The cells are those of the placed
layout, before the clock tree and repair, and the overflow is that of the
routes after them.

.. image:: ../doc/compact_B1.png
   :width: 100%

compact_B1, block plan, 52 edges over capacity.

.. image:: ../doc/compact_B2.png
   :width: 100%

compact_B2, block plan with 60 um between the columns, 315 edges over.

.. image:: ../doc/compact_A4.png
   :width: 100%

compact_A4, column plan without the strip blockages, one edge over under
the column.

.. image:: ../doc/compact_A9.png
   :width: 100%

compact_A9, the chosen layout, with the strips at 40% density and no
overflow.

9. Decision
===========

compact_A9 is the layout of the derivative. It is the only trial that routed
with no overflow, kept setup above +1.0 ns and hold above +0.05 ns at
137 MHz, and stayed under release 1.4's cell count and cell area. Its die is
84.8% of release 1.4's. Its settings are those committed in f8adfe4, over
the floorplan of 9e3745a and b0f931f, and the level's own build of the
layout (``build/rsdec_compact``) gave a final DEF equal to compact_A9's byte
for byte. The block plan was dropped because it overflowed at global route
in both forms tried, with 14% more wire.

10. What was not run
====================

The build folder of compact_A1 was overwritten by a later layout, and its
figures are those that the flow reported at the time. They could not be
checked again. Its placed figure of 0.058 ns on the same crossing path equals
that of compact_A3, which ran with another setup margin.

The setting of compact_A6 that put ``scan_en``'s late input delay at zero was
not kept, and its only record is this one and the flow settings' comment.

No trial but compact_A6 ran sign-off as a trial. The layout of compact_A9,
rebuilt byte for byte as the derivative's layout, was then signed off whole
in run compact_signoff_1 (30 checks pass; the record check failed for want of
the level's row in the record, which the clean run writes): 27.88 mW, setup
+1.052 ns at slow, hold +0.106 ns at fast, clock skew 0.225 ns, functional
port register skew 76 ps, IR 0.164% on VDD and 0.102% on VSS. The clock
report gives the advance as 1.416 to 1.460 ns at slow and 0.505 to 0.568 ns
at fast; the 1.65 to 1.67 ns of section 6 is read from the flow's path
report with the derates. The clock root check, the spare readiness check
and their tests pass on it. The clean run signoff_ihp_10 repeats all of
these.

Trials compact_A3, compact_A4, compact_A8, compact_B1 and compact_B2 stopped
at global route and have no routed timing. The setup margin of 1.10 ns was
tried only without the strip blockages, the margin of 0.60 ns only with
``scan_en``'s late input delay at zero, and the block plan only at a setup
margin of 0.35 ns and without strip blockages. compact_B2 changed two
settings against compact_B1. The overflow of compact_A8 in the band was not
looked into further.
