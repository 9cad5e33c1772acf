..
   -----------------------------------------------------------------------------
   spares_ihp.rst  Layout runs that placed the spare cells
   -----------------------------------------------------------------------------

==========================================
Runs spares_ihp_1 to _10: spare cells
==========================================

1. Runs
=======

The layout flow of release 1.1 (commit 5db67bf) was run from synthesis to the
GDS with the spare cells of the specification, section 8.8, on the RTL of
release 1.1, which did not change. Each run took 2 to 3 minutes on 8 threads.
Every figure below is functional setup at the slow corner and hold at the
fast corner at 150 MHz, on the open extractor's parasitics of the routed
block, which equal sign-off's, unless it says global route. Each run changes
one thing against the run before it, unless the table names another.

================ =================================================== ========= ========= ======== ============
Run              Change                                              Setup ns  Hold ns   Cells    Area um2
================ =================================================== ========= ========= ======== ============
signoff_ihp_6    release 1.1, no spares                              0.731     0.105     60,510   1,054,128
spares_ihp_1     58 groups of 2 flops, 11 gates and 5 tie cells      0.838     0.105     61,142   1,064,164
                 (1,108 cells)
spares_ihp_2     the mix after the plan's review: a second mux, a    0.776     0.053     61,797   1,075,925
                 tie-high cell and a diode in each group (1,282
                 cells); the ECO stage judges setup with scan_en
                 low
spares_ihp_3     tie nets named apart from their tie cells           0.776     0.053     61,797   1,075,925
spares_ihp_4     setup repair margin 0.15 ns (from 0.3)              0.700     0.058     61,735   1,071,899
spares_ihp_5     setup repair margin 0                               0.723     0.083     60,901   1,067,843
spares_ihp_6     a Via1 landing kept clear over each open spare      0.723     0.083     60,901   1,067,843
                 output while routing
spares_ihp_7     run 6 with no spare cells                           0.856     0.064     60,760   1,062,690
spares_ihp_8     run 6 with decap cells placed before detailed       0.723     0.083     60,901   1,067,843
                 routing (commit b8742c6, the release layout)
spares_ihp_9     run 8 with the spare flops' clock pins left off     0.397     0.086     60,791   1,062,605
                 the tree
spares_ihp_10    run 8 without the four groups north and south of    0.518     0.067     61,291   1,065,158
                 the symbol column
================ =================================================== ========= ========= ======== ============

Every run routed with no overflow, no router violation and no antenna
violation. The cell counts and areas are the flow's, which leave out the
decap, fill and antenna diode cells.

2. Spares in the flow
=====================

Run spares_ihp_1 placed the first mix of the plan. Its ECO stage still judged
setup with scan_en free at the functional period, which read -0.252 ns where
the functional mode (scan_en low) read 0.838 ns, and so ran a repair round
that mended hold from 0.094 to 0.105 ns and left that figure at -0.177 ns.
The worst such path runs from the scan_en port to a flop's scan enable, a
path that the shift mode times at 50 ns and the functional mode holds
constant. From run 2 the ECO stage judges setup with scan_en low and hold
with scan_en free, and its setup repair holds scan_en low.

Sign-off read the netlist of run 2 as invalid, because each tie net had the
name of its tie cell. From run 3 the tie nets are named
``spare_g<group>_low_<n>``. Sign-off's size, placement, structure,
equivalence, RTL, crossings, antenna, electrical, slack, constrained, clocks
and routing checks then passed on run 3 at 150 MHz, with no setting for the
spares: the spare gates' and flops' constant, open outputs are not taken as
faults.

On run 3 the readiness check found 29 of the 932 open spare outputs with no
free Metal2 track over them: the router, which sees no net on them, had run
other nets' Metal2 along the only track. Run 6 holds a Via1 landing on a
track over each open output clear while the block is routed, as far from the
cell's inputs as the output's shapes allow, and frees it before the final
views. A first try that blocked each output's whole bounding box, or a box
grown by 0.2 um, shut the access of the 4-input nand's input A, whose output
wraps round it, and the router stopped (DRT-0073). With the landings alone no
pin lost access, every spare pin kept a free track, and the timing stayed the
same as run 5.

3. Repair margin
================

Repair kept 0.3 ns of setup margin on the estimates in release 1.1. On the
global routes of run 5 (margin 0) the estimate of the 300 least-slack
endpoints read 0.272 ns less slack than extraction on average, with a spread
of 0.188 ns, at most 0.961 ns less and at most 0.266 ns more. No endpoint
would therefore miss after extraction by more than 0.27 ns where repair met
it on the estimates, and the ECO stage repairs any that do. Runs 2, 4 and 5
give the cost of the margin on the same placement.

================ ============= ============= ========= ============= ==============
Margin           Global route  Extracted     Hold ns   Cells         Area um2
                 setup ns      setup ns
================ ============= ============= ========= ============= ==============
0.3 ns (run 2)   0.349         0.776         0.053     61,797        1,075,925
0.15 ns (run 4)  0.305         0.700         0.058     61,735        1,071,899
0 (run 5)        0.068         0.723         0.083     60,901        1,067,843
================ ============= ============= ========= ============= ==============

The margin of 0.3 ns cost 896 cells (1.5%) and 8,082 um2 (0.8%) for 0.053 ns
of extracted setup, which the worst paths, the stream ports, hardly depend
on. The flow repairs to no margin from run 5 on.

4. The spares' share
====================

Run 7 is run 6 with the spare groups taken out of the settings, everything
else equal. Against it, the spares of run 6 are given in the following
table, with sign-off's counts, which hold the 58 antenna diodes that the
flow's counts of section 1 leave out, split into the spare cells themselves and the change that they caused
in the rest of the layout through placement and repair. The share of each
figure at sign-off is in run signoff_ihp_7.

=============== ================== ================= =================== ===================
Figure          Run 7, no spares   Run 6, spares     Spare cells         Rest of the layout
=============== ================== ================= =================== ===================
Cells           60,760             60,959            +1,282              -1,083
Cell area       1,062,690 um2      1,068,159 um2     +19,000 um2         -13,531 um2
Setup, slow     0.856 ns           0.723 ns                              -0.133 ns
Hold, fast      0.064 ns           0.083 ns                              +0.019 ns
=============== ================== ================= =================== ===================

Sign-off's power check on runs 5 and 7 at 150 MHz (typical corner, workload
run) split the power by instance as the following table gives. The spare
flops are clocked every cycle, and their clock pins, spread over the core,
take leaf buffers and wire of their own.

=============================== ============ ============ ============
Power at 150 MHz                Run 7        Run 5        Change
=============================== ============ ============ ============
Spare cells                     -            0.725 mW     +0.725 mW
Clock tree buffers              6.155 mW     6.633 mW     +0.478 mW
Flops, clock gates, memories    22.610 mW    22.609 mW    -0.001 mW
Other logic                     6.793 mW     6.612 mW     -0.180 mW
Total                           35.557 mW    36.581 mW    +1.024 mW
=============================== ============ ============ ============

Sign-off ran whole at 150 MHz on run 5 and passed every check but two: the
committed views, which were not yet rebuilt from the new layout, and the
record, whose wire length of 3.527 m lies 2.2% over the 3.452 m recorded for
release 1.1. The release run rebuilds the views and records its figures
anew.

Run 7's placement equals that of release 1.1 to the byte, since the spares
are the only change before the clock tree. Against signoff_ihp_6 it differs
only in the repair margin (0 against 0.3 ns) and the ECO stage's criterion,
under which release 1.1 ran a repair round and run 7 none. It holds 250
cells and 8,562 um2 more, with 0.125 ns more setup and 0.041 ns less hold
slack. The spares moved the placement of the other cells, and repair then
added 1,083 fewer cells to the layout with spares than to the one without:
the repairs' count moves by about a thousand cells with the placement of the
same netlist, as much as the margin does (section 3).

5. Decap cells and readiness
============================

Run 8 places 91,000 or so decap cells with the narrow fill cells at the
start of the detailed routing stage (specification, section 8.9). Its
routes, slack and cell counts equal those of run 6. On the release 1.1
layout the same change left the routes, the wire length (3,451,895 um) and
the slack unchanged, with 91,843 decap cells over 1.106 mm2, and the kit's
deck found no M1.b marker with the decap cells placed either before or after
routing.

The readiness check passed on runs 6 and 8 with the same figures: 1,282
spares placed, FIXED and as recorded, 2,220 inputs on their own group's tie
nets with 8 at most on one, 932 outputs open, every spare pin with a free
Metal2 track, and at least 71.7%, 64.9% and 67.9% of the track length free on
Metal2, Metal3 and Metal4 round every group. Counted from the placement
record and the final DEF of run 8, 11 groups stand within 100 um of a
register file register, with 22 core_clk spare flops, 22 muxes, 22 nand2,
22 nor2 and 11 nand4 gates, enough for one bit added to each of the 16
channels with its hold muxes and read select (specification, section 8.8).

6. Clock tree with the spares
=============================

With the spare flops as sinks, the tree builder clocked the east of the core
earlier than the west. In the release layout (run 8) the core_clk registers
are clocked 1.924 to 2.478 ns after the clock edge at slow (0.555 ns spread,
mean 2.195 ns), against 2.155 to 2.341 ns in release 1.1, and sign-off reads
a clock skew of 0.553 ns against 0.186 ns. The registers west of x = 1,600 um
arrive at 2.30 to 2.48 ns, those east of it at 1.96 to 2.41 ns, and the spare
flops themselves at 1.93 to 2.39 ns, the earliest in the groups north of the
symbol column. Runs 9 and 10 show how far the tree builder's result moves
with the sinks that it is given. The clock figures of the clock report at
slow are given in the following table.

================ =============== ============= ============= ================
Run              Spread, slow    Mean, slow    Mean, fast    Setup at 150 MHz
================ =============== ============= ============= ================
8, release       0.555 ns        2.195 ns      0.952 ns      0.723 ns
9, spare flops   0.197 ns        2.672 ns      1.077 ns      0.397 ns
off the tree
10, no groups    0.274 ns        2.636 ns      1.121 ns      0.518 ns
by the column
================ =============== ============= ============= ================

The trees of runs 9 and 10 are tighter but about 0.45 ns later, and the
setup slack at 150 MHz is lower, because the stream ports' budgets count from
a later mean arrival and the memories' advance grows. Run 8, whose tree is
the widest, has the most setup slack and passes sign-off's hold, port skew
and memory advance checks, so it stands as the release layout. Its wider tree
is a cost of the spare flops on the tree, which is listed.
