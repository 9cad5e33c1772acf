..
   -----------------------------------------------------------------------------
   sym1024_ihp.rst  Layout trials of the symbol macro derivative
   -----------------------------------------------------------------------------

======================================
Symbol macro derivative: layout trials
======================================

1. Runs
=======

The symbol macro derivative, level rsdec_sym1024, lays out the compact
derivative's block with one RM_IHPSG13_2P_1024x16_c2_bm_bist in place of its
four 256x16 symbol macros, in a die of at most 2,400,000 um2 at 137 MHz. The
trials of this record set its clocking, the place of the symbol macro and the
place of the ring spare groups. Each ran the layout flow of the level
(``make LEVEL=rsdec_sym1024``) in a build folder of its own, with a settings
file of the trial read after the level's (``TRIAL_SETTINGS``), over the
netlist that synthesis gave with the define ``RSDEC_SYM1024``.

Trials A1 to A4 ran to the end of the repair stage. The other trials ran to
the end of the global route stage, which stops the flow on any gcell edge
over capacity. A trial's name begins with A for the macro at the east end or
B for the macro at the centre, and its number and letters name its settings
(sections 3 and 4). A trial that reached global route ends in g or x. A g
marks the global route of the flow as it then stood, and an x a flow that also
routed every net again when the incremental routes had left overflow. That second full route was later taken out of the flow again
(commit f482091).

Overflow, wire length, cell count and cell area are the flow's own figures
after the last stage that the trial ran. The slacks of the symbol macro's
paths, the node memories' inputs and the ports were read in a timing session
by hand on the trial's last database, at slow for setup and at fast for hold,
with parasitics estimated from placement. At global route they are therefore
estimates made before the repair of the route stages. The first full layout
of the chosen plan (section 7) was built by ``make LEVEL=rsdec_sym1024 final``
at commit f482091, and its figures are those of its own reports.

Trials sym3 to sym5 ran the whole flow with the second layout's settings,
sym5 with those of commit a73c106, which are the level's (section 8).
Trials sym7 to sym16 ran the whole flow with the second layout's settings
and one or two changes each (section 9), each in a build folder of its own,
on 2026-12-26. Their slacks before the ECO stage were timed with
scripts/worst_paths.tcl's session on the route stage's database and
extracted parasitics, and their other figures are the flow's own.

2. Read timing of the 1024x16
=============================

The kit's Liberty gives the 1024x16 7.21 ns from B_CLK to B_DOUT at slow at
its least load, against 5.07 ns for the 256x16. With the 5% late derate, a
capture flop setup of 0.33 ns, 0.22 ns of uncertainty and 1.0 ns of slack
wanted, the read needs 7.57 + 0.33 + 0.22 + 1.0 - 7.30 = 1.82 ns of advance of
the memory clock over the capture registers at slow (Lastovo-RSD Decoder
Specification, section 14.2). The write side no longer bounds the advance,
since every write pin is driven by a register beside the macro. The read
enable B_MEN, about 3.1 ns of gates from ``u_output.data_valid``, bounds it
at about 2.1 ns. This window of about 1.8 to 2.1 ns at slow set the clock
options of section 3.

3. Clock options
================

The symbol macro stood at the east end in all four trials, with the ring
spare groups in the corridor as in release 1.5. The options and their
figures are given in the following table. Arrival is the clock arrival at the
symbol macro's B_CLK at slow, and the register tree column gives the delay
that the option adds to every register.

======= ============================================== ======== ========= ======= ======= ===========
Trial   Change                                         Arrival  Register  Read    B_MEN   Node memory
                                                       ns       tree ns   ns      ns      A_WEN ns
======= ============================================== ======== ========= ======= ======= ===========
A1      symbol macro on the node memories' tree        0.943    0         0.80    1.50    0.86
        (``core_clk_macro``)
A2      a second sg13g2_dlygate4sd1_1 on the register  0.943    +0.22     1.02    1.25    0.52
        trees
A3      symbol macro on a branch of its own from the   0.776    0         1.02    1.24    0.59
        clock port (``core_clk_symbol``), its root a
        sg13g2_buf_16 beside the register tree's root
A4      six sg13g2_buf_8 in place of the delay cell    0.943    +0.15     0.95    1.32    0.59
======= ============================================== ======== ========= ======= ======= ===========

The read path of A1 starts at the macro's clock and ends at a capture
register, and neither of its ends is in the control of repair. It kept
0.80 ns, short of the 1.0 ns wanted. A2 and A4 gain the read their added
delay, and a chip would see every port arc grow by 1.05 times that delay (run
delay_cell_1). A2 also took the worst node memory input, A_WEN of node macro
5, to 0.52 ns. A3 gains the read 0.17 ns with no register's clock changed,
no port timing changed and the node memories left on their own tree, and it
was chosen. The delay cell stays on the register trees as in releases 1.4 and
1.5.

A3's worst node memory input, 0.59 ns, is 0.27 ns under A1's, although the
branch leaves the registers' clock and the node memories' tree as they were.
The difference was not looked into.

4. Overflow at global route
===========================

With A3's clock, trials A3g (east end) and B1g (centre, section 5) both
overflowed at global route, and so did every change that was then tried while
the ring spare groups stood in the corridor. The changes and their results are
given in the following table. Each gcell edge over capacity was horizontal,
and each lay on a TopMetal1 strap column, where the rails' via stacks to
TopMetal1 close horizontal tracks. The columns are given by their x in um,
at a pitch of 50.4 um.

========= ================================================ ======== ====== ==========================
Run       Change against A3g or B1g                        Overflow Wire m Strap columns, x um
                                                           edges
========= ================================================ ======== ====== ==========================
A3g       none, ring groups in the corridor                2        5.201  1,893.6, 2,196.0
B1g       none, ring groups in the corridor                3        5.134  1,389.6, 1,440.0, 2,095.2
A5g       placement density 0.60                           4        5.115  1,036.8 to 2,044.8
B2g       placement density 0.60                           9        5.118  1,944.0 to 2,095.2
A3pg      re-encoder cells padded by one site east         6        5.091  1,742.4, 2,196.0
B1pg      re-encoder cells padded by one site east         7        5.227  1,339.2 to 2,196.0
A3rg      routability-driven global placement              7        5.131  1,893.6 to 2,196.0
B1rg      routability-driven global placement              2        5.137  1,944.0, 2,145.6
A3mg      0.40 of Metal3 held back in place of 0.45        3        5.190  2,145.6, 2,196.0
B1mg      0.40 of Metal3 held back in place of 0.45        2        5.119  1,440.0, 2,044.8
A3x       a full route of every net after the              3        5.213  1,893.6
          incremental routes
B1x       a full route of every net after the              1        5.142  2,095.2
          incremental routes
A3mx      as A3mg, with the full route                     4        5.197  1,893.6, 2,196.0
B1mx      as B1mg, with the full route                     2        5.128  1,440.0, 2,044.8
A3sx      strap columns at 40% density, with the full      2        5.098  1,944.0, 2,145.6
          route
B1sx      strap columns at 40% density, with the full      4        5.175  2,044.8, 2,095.2
          route
A3bx      ring groups in the band, with the full route     0        4.915  none
B1bx      ring groups in the band, with the full route     0        4.876  none
========= ================================================ ======== ====== ==========================

Every edge was over by one track, except one edge of A5g over by two. In A3x
and B1x the full route ran because the incremental routes had left 2 and 3
edges over, and it ended at 3 and 1. The flow's lines read as follows.

.. code-block:: text

   A3x   global route: 2 gcell edges over capacity after the incremental routes, routing all nets again
   A3x   global route: 3 gcell edges over capacity
   B1x   global route: 3 gcell edges over capacity after the incremental routes, routing all nets again
   B1x   global route: 1 gcell edges over capacity
   A3bx  global route: 0 gcell edges over capacity
   B1bx  global route: 0 gcell edges over capacity

The nets on the overflowing edges were mostly the ring's buses
(``u_ring.frame_data``, ``response_data`` and ``frame_addr``) among the
re-encoder's own nets. The flow draws every ring register within 140 um of a
ring spare flop after the first placement. With the ring spare groups in the
corridor, that drew the ring node's registers east, and the buses between the
register file, at x about 1,100 um, and the ring node then crossed the
re-encoder. The placement stage's lines read as follows for A3g and A3bx.

.. code-block:: text

   A3g   spares: 97 ring registers pulled within 140 um of a ring spare flop
   A3bx  spares: 3 ring registers pulled within 140 um of a ring spare flop

With the two ring groups in the band beside the register file (the setting
``spare_ring_area band``), both placements routed with no overflow, with
0.18 to 0.35 m less wire than the trials of the same placement with the
groups in the corridor. The
level takes that setting (commit 15dddb0), and the settings that had been
added for the trials that did not remove the overflow (unit padding,
routability-driven placement, strap column density and the full route) were
taken out of the flow again (commit f482091).

5. Placements
=============

Two places of the symbol macro were compared, both with A3's clock and the
ring groups in the band. Placement A puts the macro at the east end, as
release 1.5's column stood, at x 2,641.35 um as asked, centred in the core
height, with its pins facing south. The stream pins are centred at
x 2,509.92 um over the corridor between the node band's east end at
2,383.52 um and the macro. Placement B puts the macro in the middle of the
free region east of the node band, at x 2,514.93 um, with the stream pins
centred at x 2,716.24 um, and spare areas of 2 x 6 in the corridor, 2 x 6 east
of the macro and 2 x 1 north and south of it. The figures of the two trials
after the global route stage are given in the following table. The flow's
setup and hold are timed with the parasitics of the global routes, and the
path slacks with parasitics estimated from placement.

=================================== ================== ==================
Item                                A3bx               B1bx
=================================== ================== ==================
Overflow                            0                  0
Wire of the global route            4.915 m            4.876 m
Cells                               59,311             59,049
Cell area                           1,054,027 um2      1,047,364 um2
Flow setup at slow                  0.111 ns           0.161 ns
Flow hold at fast                   0.100 ns           0.100 ns
Read, worst                         1.05 ns            0.86 ns
B_MEN                               1.19 ns            1.24 ns
A_MEN                               3.31 ns            3.94 ns
Input stream ports, worst           -0.02 ns           0.22 ns
Output stream ports, worst          2.05 ns            2.53 ns
=================================== ================== ==================

B took 0.039 m less wire and 262 cells fewer, and its ports kept more slack.
Its capture registers stand nearer the register tree's root and are clocked
0.17 ns earlier, which the read path loses. The read path has no cell between
the macro's pin and its capture register, so repair cannot improve it, while
the port and enable paths are repaired in the later stages. A was chosen for
its read slack. The worst input port path of A3bx, to ``u_input.head[8]``, is
an estimate before the route stages' repair.

6. Placement pictures
=====================

The following pictures were generated by scripts/placement_picture.py from
each trial's placed DEF, with the gcell edges that the congestion report of
the last global route lists marked in red. The cells are those of the placed
layout, before the clock tree and repair.

.. image:: ../doc/sym1024_A3g.png
   :width: 100%

A3g, east end, ring groups in the corridor, 2 edges over capacity.

.. image:: ../doc/sym1024_A3bx.png
   :width: 100%

A3bx, east end, ring groups in the band, no overflow. This is the plan of the
derivative.

.. image:: ../doc/sym1024_B1bx.png
   :width: 100%

B1bx, centre of the free region, ring groups in the band, no overflow.

7. First full layout
====================

The chosen plan, A3bx's settings as the level's own, was built to the end by
``make LEVEL=rsdec_sym1024 final`` at commit f482091. The router left no
violation. Its figures are given in the following table beside the compact
derivative's layout (trial compact_A9, run signoff_ihp_10).

=================================== ================== ==================
Item                                rsdec_compact      rsdec_sym1024,
                                                       commit f482091
=================================== ================== ==================
Setup at slow, functional           1.052 ns           1.050 ns
Hold at fast                        0.106 ns           0.109 ns
Cells                               59,765             60,684
Cell area                           1,055,046 um2      1,065,851 um2
Hold buffers, all stages            283                884
Endpoints padded for hold in the    74                 692
ECO stage
=================================== ================== ==================

Setup is timed with ``scan_en`` low, as the functional mode holds it. The
ECO stage's own lines read as follows.

.. code-block:: text

   eco: before  setup -0.972 ns slow (0.594 ns with scan_en low), hold 0.266 ns slow, 0.088 ns fast, 0 limit and 0 antenna violations
   eco: after   setup -0.973 ns slow (1.050 ns with scan_en low), hold 0.296 ns slow, 0.109 ns fast, 0 limit and 0 antenna violations

The layout misses the derivative's cell target. The target is at most
rsdec_compact's 59,765 cells plus what the RTL adds at synthesis, and the
RTL adds 377 cells fewer (48,497 against 48,874), so the target is at most
59,388 cells. The layout has 60,684, which is 1,296 over the target and 919
over rsdec_compact. Most of the extra cells are hold buffers, 884 against
283. Of these, 598 were added in the ECO stage to pad 692 endpoints whose
hold the router's timer judged too narrow for coupling and variation (74 in
rsdec_compact). Most of them are scan data inputs, 350 in the interpolation
engine, 261 in the root search and 70 in the input stage. There are also 757
more rebuffers than in rsdec_compact. The miss stands open.

The read capture registers keep 1.06 ns at slow in the final stage's setup
report. The clock report of the same build failed at all eight memory clock
pins, with advances at slow of 1.964 to 1.987 ns at the node memories and
2.096 ns at the symbol memory, over the common bound of 1.80 ns that the
derivative's settings keep. The derivative sets no bound of the symbol
memory's own (Lastovo-RSD Decoder Specification, section 14.2). The memory
input path report stopped, because it counts ten memories. Their lines read
as follows.

.. code-block:: text

   FAIL u_node_ram.g_macro[0].u_macro/A_CLK: advance 1.964 ns over 1.80 ns at the slow corner
   FAIL u_sym_store.u_macro/B_CLK: advance 2.096 ns over 1.80 ns at the slow corner
   clock report: 8 faults
   Error: memory_input_paths.tcl, 66 memory input paths: found 7 memories, not 10

8. Second full layout
=====================

The second layout takes the first one's plan with four changes, each from a
finding of the first layout's checks (commits 721f552 and a73c106).

- The clock root search passes the clock port's net with three roots
  (``clock_root_loads``), so that the symbol memory's root cell gets a rail
  segment of its own. The clock root check had failed on it beside the
  register tree delay cell.
- The spare grid is 4 x 5 in the corridor and 4 x 1 north and south of the
  macro, in place of 4 x 6 and 2 x 1, so that every register stands in a
  spare area and within 175 um of a spare. The band keeps 10 x 3.
- The first cell on each node memory output that the placer set more than
  150 um from its pin moves into the capture band at the pin
  (``loads_at_memory_pins``). In the first layout the node memories' read
  data pins drove up to 81 fF against their 64 fF limit, which sign-off's
  electrical check failed and the flow's timer read as no fault.
- The ECO stage's hold repair runs only where hold misses after its setup
  repair (``eco_hold_repair`` set to ``when_missed``). In the first layout
  it had padded 692 endpoints that met hold narrowly with 598 buffers. The
  placement density goes from 0.62 to 0.61, since at 0.62 one gcell edge at
  a TopMetal1 strap column stayed one track over at global route (trials
  sym3 and sym4).

The settings also bound the symbol memory's advance at slow from the first
layout's paths. The read kept +1.06 ns at an advance of 2.096 ns, so +1.0 ns
needs at least 2.04 ns (``symbol_advance_slow``). The read enable kept
+1.463 ns at 2.079 ns and the node memories' worst input path +1.617 ns at
1.949 ns. At 1.05 ps of slack for each picosecond of advance these allow
2.52 and 2.53 ns, and every memory is held to at most 2.50 ns
(``macro_advance_slow_max``).

Trial sym5 ran with these settings, and the level's flow at commit a73c106
gives its final DEF (SHA-256 8463cf44). The same DEF was built again from
the committed files at commit 5612215 with an empty build folder on a
replaced machine. Its figures, from the flow's own reports and the
project's checks on that build, are given in the following table beside
rsdec_compact's layout (trial compact_A9).

=================================== ================== ==================
Item                                rsdec_compact      rsdec_sym1024,
                                                       commit a73c106
=================================== ================== ==================
Overflow at global route            0                  0
Wire of the detailed route          3.648 m            3.591 m
Setup at slow, functional           1.052 ns           1.041 ns
Hold at fast                        0.106 ns           0.081 ns
Cells                               59,765             60,622
Cell area                           1,055,046 um2      1,066,305 um2
Cells and macros over the core      65.5%              66.0%
Cells over the rows outside the     59.0%              60.0%
macros and their halos
=================================== ================== ==================

The read capture registers keep +1.041 ns at slow, the worst functional
setup of the layout. The clock report passes. Its figures at slow are given
in the following table, with the bounds that it checks.

======================================= ============ =====================
Item                                    Figure       Bound
======================================= ============ =====================
Symbol memory advance at slow           2.085 ns     2.04 to 2.50 ns
Node memory advance at slow             1.917 to     2.50 ns at most
                                        1.996 ns
Memory advance at fast, least           0.746 ns     0.30 ns at least
Symbol memory advance at fast           0.840 ns     -
Register tree spread at slow            0.165 ns     0.25 ns
Register mean arrival, slow / fast      2.792 /      -
                                        1.199 ns
======================================= ============ =====================

The register to memory path report passes. Its worst path into the symbol
memory is the read enable, B_MEN from ``u_output.data_valid``, with
+1.706 ns at slow, and into a node memory A_WEN of node macro 2 from
``u_interp.search_rd_grant`` with +1.285 ns. The spare readiness check and
its five failing copies, the clock root check (9 root cells on 19 rail
segments, none shared), the grid check, the top metal check, the LEF check,
the pin check, the scan shift run, the four-state check and the trace
comparison with the sky130 netlist pass on this build
(``make LEVEL=rsdec_sym1024`` with the targets of COMPACT_CHECKS).

9. The cell target
==================

The target is at most rsdec_compact's 59,765 cells and 1,055,046 um2 plus
what the RTL adds at synthesis. The RTL adds 377 cells fewer (section 7), so
the target is at most 59,388 cells. The second layout has 60,622, which is
1,234 over the target and 857 over rsdec_compact. The third layout
(section 10) meets the cell count and misses the cell area by 442 um2.

Before the ECO stage the layout had 59,514 cells. The ECO stage's setup
repair then inserted 1,105 buffers and resized 72 cells to take the worst
functional setup from +0.548 to +1.041 ns. Its repair aims at 1.05 ns and
found 187 endpoints under that, against 8 in rsdec_compact, where it resized
21 cells and inserted no buffer. Its own lines read as follows.

.. code-block:: text

   rsdec_compact:
   eco: before  setup -0.069 ns slow (0.289 ns with scan_en low), hold 0.235 ns slow, 0.090 ns fast, 0 limit and 0 antenna violations
   rsdec_sym1024:
   eco: before  setup -1.013 ns slow (0.548 ns with scan_en low), hold 0.274 ns slow, 0.081 ns fast, 0 limit and 0 antenna violations
   eco: after   setup -0.879 ns slow (1.041 ns with scan_en low), hold 0.270 ns slow, 0.081 ns fast, 0 limit and 0 antenna violations

The 1,105 buffers stand on 900 nets, at most four on a net, over the
interpolation engine's write data and the root search's logic. The routed
database before the ECO stage was timed at slow with the route stage's
extracted parasitics (scripts/worst_paths.tcl's session on
``route/routed.odb``). Its endpoints under 1.1 ns are given in the following
table by the units of their start and end.

======================================= ========== ==========
Start and end                           Endpoints  Worst ns
======================================= ========== ==========
Interpolation engine, within            100        0.716
Root search, within                     40         0.904
``out_ready`` to the output stage       34         0.631
Re-encoder, within                      16         0.793
Core reset synchronizer to the output   15         0.548
stage (recovery)
``in_chan`` to the input stage          13         0.624
Input stage to the re-encoder           11         0.962
Interpolation engine to node memories   5          0.721
Input stage to the symbol store         1          -
All                                     235        0.548
rsdec_compact, all                      11         0.289
======================================= ========== ==========

Three causes were found.

- The core reset synchronizer stands at the reset pin on the west edge
  (x = 13.92 um), where rsdec_compact's placer left it at x = 1,774.56 um.
  The reset reaches the output queue at x = 2,521 um through 30 buffers in
  5.75 ns, against 3.81 ns in rsdec_compact, where the same recovery check
  keeps +2.49 ns.
- The interpolation slices' paths from their capture registers to their
  write data are 0.86 ns longer than in rsdec_compact (5.84 against 4.97 ns
  on ``g_slice[5].wdata[20]``). The derivative's netlist is synthesized with
  its own define, and its gates on that path differ. Its first gate after the
  capture register, a sg13g2_a22oi_1, drives 71 fF with a slew of 1.04 ns.
- The stream port paths from ``out_ready`` and ``in_chan`` keep 0.62 to
  0.66 ns at slow before the ECO stage, where rsdec_compact's keep more than
  1.1 ns. The capture clock of ``u_input.head[5]`` arrives 0.36 ns before
  that of the register from which the port delays count.

Ten trials then changed one thing each against the second layout, or two
where a later trial joined two earlier ones. Each ran the whole flow in a
build folder of its own. Their figures are given in the following table:
setup at slow in the functional mode before the ECO stage and after it (the
final figure), hold at fast, the ECO stage's setup buffers, and the flow's
cells and cell area.

======== ======================================== ======== ======== ======== ======= ======== ============
Trial    Change against the second layout         Before   Setup    Hold     ECO     Cells    Cell area
                                                  ECO ns   ns       ns       buffers          um2
======== ======================================== ======== ======== ======== ======= ======== ============
second   none (commit a73c106)                    0.548    1.041    0.081    1,105   60,622   1,066,305
sym7     reset root cells moved after global      0.588    0.708    0.082    0       59,260   1,050,371
         placement to the median of the reset
         pins that they reach
sym8     reset root held at (1,320, 391) um       0.436    0.939    0.068    397     59,978   1,059,082
         during global placement
sym9     ECO setup repair a few cells at a time   0.548    0.968    0.081    0       59,517   1,056,353
sym10    as sym9, then the full repair to 1.05 ns 0.548    1.041    0.081    1,104   60,621   1,066,296
sym11    as sym9, then the full repair to 1.02 ns 0.548    1.041    0.081    1,043   60,560   1,065,755
sym12    repairs before detailed routing to       0.660    1.025    0.070    0       59,378   1,055,268
         1.00 ns, ECO setup repair a few cells
         at a time
sym13    repairs before detailed routing to       0.660    1.039    0.070    836     60,212   1,063,146
         1.00 ns
sym14    netlist synthesized with the symbol      0.268    0.815    0.072    395     60,077   1,060,867
         memory's clock 2.0 ns early
sym15    as sym14 with sym12's settings           -        -        -        -       -        -
sym16    as sym12 with sym8's reset root          0.565    0.771    0.072    0       59,765   1,056,888
======== ======================================== ======== ======== ======== ======= ======== ============

Trial sym15 stopped at global route with one gcell edge over capacity.

- sym7 set the synchronizer's second stage, the bypass multiplexer and the
  cells after them up to the reset net's first wide fanout at the median of
  the reset pins that they reach, after global placement. The rule was
  flawed: the timing-driven global placement had already buffered the reset
  net, so the walk reached one reset pin only and moved 18 buffers onto it.
  Its change to the flow was not committed. Its worst setup stops at
  +0.708 ns, where the ECO repair found no step that gained.
- sym8 held the synchronizer's two stages and the bypass multiplexer at the
  middle of the register rows, (1,320, 391) um, during global placement, by
  a setting ``reset_root_site`` that held the three cells FIRM there and
  freed them after the incremental placement. That change to the flow was
  not kept. The reset recovery paths leave the list (worst +1.095 ns), and 99 endpoints stay under 1.1 ns before
  the ECO stage, but the new placement took the ``out_ready`` paths to
  +0.435 ns.
- sym9 gave the ECO stage's setup repair the option that the repairs before
  detailed routing take, so that it changes a few cells at a time, each
  timed. It sized cells alone and stopped at +0.968 ns on two ``out_ready``
  paths. sym10 and sym11 added the full repair after it, which buffered as
  widely as before. Their second pass was not committed.
- sym12 also took the repairs before detailed routing, at placement and at
  global route, to +1.00 ns on the estimates in place of 0.80 ns. Before
  the ECO stage, 125 endpoints stood under 1.05 ns against 187, with the
  worst at +0.660 ns, and the ECO repair met them by sizing 95 cells. Alone,
  the higher margin (sym13) still left the full ECO repair 836 buffers.
- sym14 synthesized the netlist with the symbol memory's clock pins 2.0 ns
  early (``set_clock_latency -2.0`` on them, in a copy of the synthesis
  constraints). Synthesis without it reports the read path, from B_DOUT to
  the capture registers, 1.34 ns over the 6.67 ns clock, which the layout's
  clock advance makes up. With it synthesis meets the clock with 0.04 ns to
  spare and gives 48,577 cells. The output stage's paths from
  ``u_output.position`` to ``u_output.read_tag`` then kept +0.268 ns after
  routing, and the input stream ports +0.469 ns. This was not taken further.
- sym16 joined sym12's settings to sym8's reset root. Its worst setup
  stopped at +0.771 ns.

10. Third full layout
=====================

The derivative takes sym12's settings (commit 47bb390). The repairs before
detailed routing aim at +1.00 ns, the specification's setup target, and the
ECO stage's setup repair changes a few cells at a time. The level's flow at
that commit gives sym12's final DEF byte for byte (SHA-256 f5ba632c).
rsdec's and rsdec_compact's layouts do not change: the ECO stage takes the
option only where a level sets ``eco_setup_few_cells``, and
``make release-digests`` holds both to their runs' digests at that commit.
The figures of the third layout, from the flow's own reports and the
project's checks on that build, are given in the following table.

=================================== ================== ================== ==================
Item                                rsdec_compact      Second layout      Third layout,
                                                       (a73c106)          commit 47bb390
=================================== ================== ================== ==================
Overflow at global route            0                  0                  0
Wire of the detailed route          3.648 m            3.591 m            3.592 m
Setup at slow before the ECO stage  0.289 ns           0.548 ns           0.660 ns
Endpoints under the ECO margin      8                  187                125
ECO setup repair                    21 cells sized     72 sized, 1,105    95 sized
                                                       buffers
Setup at slow, functional           1.052 ns           1.041 ns           1.025 ns
Hold at fast                        0.106 ns           0.081 ns           0.070 ns
Cells                               59,765             60,622             59,378
Cell area                           1,055,046 um2      1,066,305 um2      1,055,268 um2
Cells and macros over the core      65.5%              66.0%              65.6%
Cells over the rows outside the     59.0%              60.0%              59.3%
macros and their halos
=================================== ================== ================== ==================

The cell target is 59,765 - 377 = 59,388 cells and 1,055,046 - 220 =
1,054,826 um2, since synthesis of the derivative's RTL gives 377 cells and
220 um2 of standard cells fewer than rsdec's (48,497 cells and 830,833 um2
against 48,874 and 831,053 um2, the macros' area taken out). The third layout
meets the count with 10 cells to spare and misses the area by 442 um2
(0.04%). The miss is listed.

Sign-off's power check on the third layout (``signoff run --only`` with the
power group, at typical on the top-level bench's workload at 137 MHz, as for
every level) gives 32.35 mW, over the goal of 28.3 mW, release 1.4's figure
for rsdec. rsdec_compact's layout gives 27.88 mW in the same check. Their
power by unit, summed from sign-off's table of instances, is given in the
following table. Clock is every cell of the clock trees outside the units,
and top is the other cells outside the units, most of them repair buffers.

======================= ========== ========== ==========
Unit                    compact    sym1024    Change
                        mW         mW         mW
======================= ========== ========== ==========
Symbol memories and     0.894      4.760      +3.866
the store
Clock                   4.510      5.165      +0.654
Output stage            1.248      1.396      +0.148
Interpolation engine    5.179      5.235      +0.057
Input stage             5.143      5.147      +0.004
Root search             5.065      5.050      -0.016
Node memories           2.473      2.475      +0.002
Top                     2.395      2.141      -0.253
Other units             0.986      0.982      -0.004
All                     27.884     32.351     +4.467
======================= ========== ========== ==========

The 1024x16 alone draws 4.579 mW. By the kit's Liberty at typical it takes
32.9 pJ a write and 26.5 pJ a read, against 18.5 pJ and 14.2 pJ for the
256x16. The one macro also takes every access: on the workload the write
port's enables are high in 74.4% of cycles and the read port's in 74.4%,
where each of the four 256x16 had 18.6% on each port. Sign-off weights a
memory's access states by its pin duties taken as independent, so each
256x16 was counted as writing in 0.186 x 0.186 of the cycles (0.138 for the
four), and the 1024x16 in 0.744 x 0.744 = 0.554, where both write in 0.744.
Sign-off thus counts the four 256x16 far lower than the one 1024x16 for the
same accesses. At the true duties the four 256x16 would draw about 3.3 mW and
the 1024x16 about 6.1 mW, so of the 3.69 mW that sign-off adds for the memory
about 2.7 mW is the 1024x16's higher energy per access and the rest is how
sign-off counts.
The store's 27 write port registers draw 0.18 mW, and the clock trees
0.65 mW more than rsdec_compact's, most of it in the symbol memory's branch
and the register tree's buffers. No change of layout reaches the 4.1 mW that
the goal needs, and the goal stays missed.

11. Decision
============

The derivative takes A3's clock, a branch of its own from the clock port for
the symbol macro, because it gives the read the advance it needs without
changing any register's clock, any port timing or the node memories'
advance. It takes placement A, the east end, for its read slack, the one
path that repair cannot mend. The ring spare groups stand in the band beside
the register file, which removed the overflow of every earlier trial. The
release's layout is the third full layout (section 10), which meets the
setup, hold and outline targets and the cell count, and misses the cell
area by 442 um2 (0.04%).

12. What was not run
====================

The trials, the first and second full layouts and trials sym7 to sym16 ran
no whole sign-off. The first full layout's clock report and memory input
path report fail with the settings of their time (section 7). The second
full layout passed sign-off's slack, electrical, clocks, rebuilt, placement
and routing checks (``signoff run --only``) and the project's checks
(section 8). The third full layout is the one signed off, in run
signoff_ihp_11.

The trials' path slacks come from timing sessions by hand, with parasitics
estimated from placement, and are not part of the flow's reports. Trials A1
to A4 stopped at the repair stage and have no global route. The clock options
were compared at the east end alone, and placement B was tried with A3's
clock alone. A3bx and B1bx ran with the full route of the flow of that time,
which neither needed, and the level's flow no longer holds it.

The overwrite margins of the symbol buffers (Lastovo-RSD Decoder
Specification, section 3.4) were not measured on the derivative's RTL. The
argument that the write delay is not seen is checked by the assertions of the
input stage and the store alone. They are compiled into the testbench's RTL
runs, where a failing assertion stops the run, and none failed in the bench
check that passed on the derivative's RTL.

The 0.27 ns between the node memory input slacks of A1 and A3 (section 3)
was not looked into. The 757 extra rebuffers of the first full layout
(section 7) were not traced net by net; section 9 traces the second
layout's ECO buffers. Why the stream port paths keep less slack than in
rsdec_compact before the ECO stage (section 9) was not traced beyond their
clock arrivals. sym14's netlist, synthesized with the symbol memory's clock
advance, was laid out with the second layout's settings, and sym15, with
sym12's, stopped at global route; that netlist was not taken further.
