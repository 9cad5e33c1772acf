..
   -----------------------------------------------------------------------------
   route_ihp_150.rst  Layout runs that closed the 150 MHz grade
   -----------------------------------------------------------------------------

=================================================
Runs route_ihp_150_1 to _16: closing 150 MHz
=================================================

1. Runs
=======

The layout flow was run from synthesis to the GDS with the functional
constraints of the 150 MHz grade (6.667 ns) on the RTL of release 1.0, which
did not change. Each run took 2 to 4 minutes on 8 threads. Every figure below
is functional setup at the slow corner and hold at the fast corner, on the
open extractor's parasitics of the routed block, which equal sign-off's
(run eco_ihp_2). The first layout was also judged by sign-off itself. Runs 3
to 16 each change one thing against the run that the tables name, and start
from the first stage that the change reaches. Where the ECO stage
repaired the block (runs 3, 10 and 16), the tables give the figures after
it.

2. First layout
===============

Run route_ihp_150_1 took the flow of release 1.0 unchanged but for the
constraints. Synthesis at 6.667 ns gave 48,783 cells against 48,947 at
7.30 ns and reported the clock met by its own estimate. Sign-off's slack,
clocks and electrical checks passed on it for both grades, with the
following figures.

=============== ============= ============= ============= ===========
Grade           Setup, slow   Hold, fast    Clock skew    Latency,
                                                          slow mean
=============== ============= ============= ============= ===========
rsdec, 137 MHz  1.280 ns      0.086 ns      163 ps        2.078 ns
rsdec_150       0.647 ns      0.086 ns      163 ps        2.078 ns
=============== ============= ============= ============= ===========

The worst path was the degree test of root search, from
``u_search.arrive_q1`` to ``u_search.passed_valid`` (0.647 ns). Three of its
cells drove long wires from the smallest size: ``sg13g2_or4_1`` into 122 fF
took 1.043 ns and ``sg13g2_nand4_1`` took 0.892 ns. The repairs had not
sized them, because the layout tool's estimates gave each via a tenth of the
technology LEF's resistance and every corner the nominal capacitance.

3. Estimates against extraction
===============================

Run route_ihp_150_2 took its estimates from ``flow/rc.tcl``, which keeps the
platform's per-layer values, gives each via the LEF's resistance and scales
capacitance by 1.12 at slow and 0.88 at fast, as sign-off's extraction does.
Its functional setup rose to 0.930 ns at slow for 0.8% more cell area.

The estimates were then compared with extraction on one layout, the global
routes of run route_ihp_150_2 against the open extractor's parasitics of the
same block once routed. The following table gives, for the 300 endpoints with
the least slack after extraction, the estimate's slack less the extracted
slack at the slow corner.

=================================== ========= ========= ================= ===============
Estimate settings                   Mean      Spread    Range             Worst endpoint,
                                                        (estimate less    estimate
                                                        extraction)
=================================== ========= ========= ================= ===============
Platform (a tenth of the via, no    +57 ps    154 ps    -128 to +724 ps   0.904 ns
corner scale)
LEF via, no corner scale            +72 ps    145 ps    -148 to +708 ps   0.901 ns
Platform via, corner scale          -66 ps    180 ps    -784 to +233 ps   0.350 ns
``flow/rc.tcl``, LEF via and        -45 ps    200 ps    -800 to +213 ps   0.334 ns
corner scale
=================================== ========= ========= ================= ===============

The extracted worst slack of that layout was 0.930 ns. The same comparison
on the final flow's layout (run 16), after its ECO round, gave the figures of
the following table. That session reads the constraints before the wires, so
its port paths count from a mean arrival without wires, on both sides alike.

=================================== ========= ========= =================
Estimate settings, run 16           Mean      Spread    Range
=================================== ========= ========= =================
Platform                            +121 ps   178 ps    -236 to +603 ps
LEF via, no corner scale            +104 ps   180 ps    -252 to +592 ps
``flow/rc.tcl``                     -345 ps   166 ps    -954 to +14 ps
=================================== ========= ========= =================

The corner scale, not the via resistance, moves the estimate, and by 0.45 ns
on run 16 against 0.11 ns on run 2. The platform's per-layer capacitance seems
to be fitted to an extraction that holds part of the slow corner's scale
already, so ``flow/rc.tcl`` reads pessimistic, by a mean that differs from
layout to layout. No setting read the two layouts alike.

With ``flow/rc.tcl`` the estimate reads no endpoint more than 213 ps better
than sign-off on either layout, where the platform's settings read single
endpoints up to 724 ps better, so that repair passed over real misses. Single
long nets read up to 0.95 ns apart, because the global routes and the detailed
routes of a long net differ. The flow keeps ``flow/rc.tcl``, so that repair
never sees much less than sign-off sees, and the repairs after the tree and on
global routes aim at 0.3 ns of setup margin (section 5). The price is repair
beyond need: run 16 has 4.8% more cells than run 1.

4. Clock tree
=============

The figures of each run are given in the following table. Advance is the
least memory clock advance of the project's clock report, against 0.80 ns
at slow and 0.30 ns at fast.

=========== ============================================ ========= ========= ======== ===============
Run         Change against the run before or against     Setup,    Hold,     Cells    Advance, slow
            run 2                                        slow      fast               and fast
=========== ============================================ ========= ========= ======== ===============
_2          estimates of ``flow/rc.tcl``                 0.930 ns  0.100 ns  58,145   0.796, 0.440 ns
_3          tree skew bound 0.05 ns (from 0.15)          0.856 ns  0.106 ns  58,718   not run
_4          tree skew bound 0.10 ns                      0.930 ns  0.100 ns  58,145   as run 2
_5          memory tree of ``sg13g2_buf_16`` alone       0.917 ns  0.092 ns  57,881   0.801, 0.294 ns
_6          memory tree slew bound 0.10 ns               0.913 ns  0.083 ns  59,127   0.764 ns, not run
_7          ``sg13g2_buf_8`` ahead of the register tree  0.858 ns  0.090 ns  58,876   0.926, 0.362 ns
_8          ``sg13g2_buf_16`` ahead of the register tree 0.574 ns  0.082 ns  59,301   0.907, 0.352 ns
=========== ============================================ ========= ========= ======== ===============

The new estimates built a register tree 0.23 ns shorter at slow than run 1
(mean 1.846 ns against 2.078 ns), which takes less on-chip variation from
every path, but it cut the advance of the symbol buffers to 0.796 ns at slow,
under the 0.80 ns that their input hold needs. A tighter skew bound (run 3)
made the tree 0.25 ns deeper, cost 74 ps of setup and left 0.050 ns of
hold at fast, which the ECO stage repaired. The
tree builder reserves about 0.22 ns for its own skew, so bounds of 0.10 and
0.15 ns gave the same tree (run 4). A memory tree of larger cells or sharper
edges arrived later, not earlier (runs 5 and 6). A cell ahead of the register
tree delays every register against the memories and costs no path between
registers, since it lies on the part of the tree that they all share. The
buffers restored the advance at slow but left 52 to 62 ps at fast, and the
delay cell ``sg13g2_dlygate4sd1_1`` of the final flow leaves 0.337 ns at
slow and 0.119 ns at fast (run 16).

The skew between the engine's capture registers and root search remains.
The capture registers sit behind their slice's clock gate, whose branch the
tree builder balances coarsely, and reach their clock about 0.2 ns after
the registers of ``u_search`` that they feed (run 11, section 5). The paths
between them keep the margin that repair gives them, and no run balanced the
gated branches better than the tree builder's own.

5. Repair margin
================

Runs 7 and 8 differ only in the size of one clock buffer, yet ended 0.28 ns
apart, and run 11, which differs from run 7 only in the scan ports'
budget (section 6), ended at 0.281 ns. Its worst path was again the degree
test, from ``u_interp.g_slice[2].u_slice.capture[57]``, 1.2 mm east of
``u_search``, to ``u_search.passed_valid``. Three long nets were driven from
the smallest cells (``sg13g2_buf_1`` into 202 fF for 1.128 ns,
``sg13g2_inv_1`` into 128 fF for 0.729 ns, ``sg13g2_o21ai_1`` into 86 fF for
1.074 ns), after repair had stopped at a positive estimate. The following
table gives the runs that tried a cure.

=========== ============================================ ========= ========= ======== ===============
Run         Change                                       Setup,    Hold,     Cells    Advance, slow
                                                                   fast               and fast
=========== ============================================ ========= ========= ======== ===============
_9          run 7, nets longer than 400 um buffered      0.830 ns  0.080 ns  60,783   0.848, 0.323 ns
_10         run 7, nets longer than 800 um buffered      0.732 ns  0.106 ns  58,806   1.252, 0.474 ns
_11         run 7 with the scan budget of section 6      0.281 ns  0.054 ns  59,518   0.837, 0.331 ns
_12         run 11, repair to 0.3 ns setup margin        0.775 ns  0.067 ns  59,425   0.855, 0.315 ns
_13         run 11, repair to 0.5 ns setup margin        0.748 ns  0.072 ns  60,085   0.833, 0.292 ns
_14         run 12, ``sg13g2_buf_16`` ahead of the tree  0.916 ns  0.064 ns  58,648   0.847, 0.321 ns
_15         run 12, two ``sg13g2_buf_16``                0.768 ns  0.064 ns  60,196   0.917, 0.332 ns
_16         run 12, ``sg13g2_dlygate4sd1_1``             0.802 ns  0.102 ns  60,511   1.137, 0.419 ns
=========== ============================================ ========= ========= ======== ===============

Buffering long nets by length did not help. A repair margin of 0.3 ns on
the estimates, against the spread of section 3, brought the runs after it
to between 0.75 and 0.92 ns, where the margin of 0 had ended between 0.28
and 0.93 ns. A margin of 0.5 ns was not reached by repair and gave no more.
Run 16 is the final flow. It keeps the most advance of the memory clocks at
both corners, and its register tree has the latency of release 1.0 within
0.06 ns.

6. Scan port budget
===================

The whole sign-off of the 150 MHz grade on the layout of route_ihp_150_2
(run signoff_ihp_5) passed 28 checks, among them DRC (44 minutes), LVS,
antenna, IR and slack (0.934 ns setup at slow, 0.100 ns hold at fast). It
failed ``rebuilt``, since the committed views were still those of release
1.0, ``record``, since ``runs/signoff.csv`` had no row of the new level yet,
and its constraint check on the scan ports of the functional mode. Their
budget was 40% of the core period, 2.92 ns at 137 MHz but 2.667 ns at
150 MHz, under the 2.9 ns that the configuration asks of every port. The
budget is now 40% of the period and at least the input stream's 2.9 ns, which
leaves every budget of the 137 MHz, shift and sky130 constraints as it was.

7. Logic depth
==============

No path of the final layout is set by logic depth alone. The RTL was not
changed, so no unit needed an equivalence check against release 1.0.
