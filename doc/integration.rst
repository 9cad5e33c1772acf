.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the decoder block
.. ----------------------------------------------------------------------------

==============================
Lastovo-RSD Integration Notes
==============================

1 Block
=======

The decoder is delivered as one hard block, ``rsdec``, on IHP SG13G2. It sits
between the deinterleaver to the north and the transport-stream demultiplexer
to the south. Its outline is fixed at RTL freeze. One layout serves two speed
grades, ``rsdec`` at 137 MHz and ``rsdec_150`` at 150 MHz, which differ only
in the functional core clock and the constraints derived from it. Every figure
here comes from run signoff_ihp_7, make signoff from a clean checkout of
commit b8742c6, which gave SIGNOFF PASS at both grades and passed the
release bars at both, and from the hand-off views and checks of the same run.

The main physical figures are given in the following table.

======================== ==========================================================
Item                     Value
======================== ==========================================================
Die                      3,406.88 x 866.72 um (2.953 mm2), long edges east-west
Core                     3,386.88 x 846.72 um, 10 um inside the die
Macros                   6 node memories in the north and south rows, 4 symbol
                         buffers in a column at the east end
Signal layers            Metal1 to Metal5, pins on Metal2 (north and south edges)
                         and Metal3 (east and west edges)
Supply                   VDD and VSS on TopMetal1 straps running north and south,
                         2.2 um wide at a pitch of 100.8 um, which are the block's
                         supply pins
TopMetal2                free for the chip, no shape of the block
======================== ==========================================================

2 Pins
======

The input stream enters on the north edge and the output stream leaves on the
south edge. Clocks, resets, the ring input, ``scan_en``, ``test_mode`` and the
scan inputs are on the west edge. The ring output and the scan outputs are on
the east edge. The ports and their protocols are specified in the Lastovo-RSD
Interface, section 2. Every switching port has a buffer of its own inside the
block, so each input presents one cell's gate and each output one buffer's
drive.

3 Clocks and port budgets
=========================

``core_clk`` runs at 137 MHz (7.30 ns) in the ``rsdec`` grade and at 150 MHz
(6.667 ns) in the ``rsdec_150`` grade. ``ring_clk`` runs at 25 MHz (40 ns),
asynchronous to the core clock. In the scan shift mode both run at 20 MHz.
The port budgets, uncertainties and derates are the same in both grades.

The port budgets of the specification (2.9 ns on the input stream, 3.3 ns on
the output stream, 18 ns on the ring) count from the mean clock arrival at the
block's registers, not from the clock pin. An input may change at most 2.9 ns
after that mean arrival, and an output is valid 3.3 ns before the next one.
The chip's clock tree must therefore reach the block's clock pin earlier than
its own registers by the block's insertion delay, treating the pin as a sink
with the latency in the following table. The mean is sign-off's, with an
``sg13g2_buf_8`` driving each clock pin, and the earliest and latest register
arrivals are those of the clock report of the same run. Every minimum port
delay is zero, so the chip's data must also hold until that mean arrival.

========== ======== ============ ============ ============
Clock      Corner   Mean latency Earliest     Latest
========== ======== ============ ============ ============
core_clk   slow     2.398 ns     2.271 ns     2.505 ns
core_clk   typical  1.518 ns     not reported not reported
core_clk   fast     1.015 ns     0.972 ns     1.060 ns
ring_clk   slow     0.944 ns     0.940 ns     0.947 ns
ring_clk   typical  0.637 ns     not reported not reported
ring_clk   fast     0.466 ns     0.455 ns     0.469 ns
========== ======== ============ ============ ============

The figures are those of rsdec's layout of release 1.7 (run signoff_ihp_12),
and the latency is the same at both grades, since they share the layout.
The compact and symbol macro derivatives have latencies of their own
(section 16). The earliest and latest arrivals include the spare flops, which
are sinks of the register trees (section 8.4). A delay cell ahead of the
register tree keeps the memories' clock advance, and the ring clock's tree
buffers the wire from the ``ring_clk`` pin to the ring's root buffer.

The hand-off constraints write each budget against one named register clock
pin of the final layout, chosen near sign-off's mean at every corner
(``u_search.shadow_u_pos[36]`` for core_clk in the functional modes,
``u_search.g_eval[0].u_eval.degree[1]`` in the shift mode, and
``u_ring.u_core_reset_sync.first_stage`` for ring_clk). The Liberty views
give the clock tree's earliest and latest path from each clock pin as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The memory clocks
are taken from the port ahead of the root buffer and arrive at least
1.224 ns (slow) and 0.413 ns (fast) before the clock of the registers that
feed and read them, as the memories' input hold requires.

4 Timing margins
================

The worst slacks of the block in each mode are given in the following table,
from sign-off and from the hand-off constraints on sign-off's parasitics. The
shift mode and every hold figure are the same at both grades.

=============== ======== ============= ============= ============= =============
Mode            Corner   Setup,        Setup,        Hold,         Hold,
                         sign-off      hand-off      sign-off      hand-off
=============== ======== ============= ============= ============= =============
func, 137 MHz   slow     1.356 ns      1.356 ns      0.296 ns      0.296 ns
func, 137 MHz   fast     2.772 ns      2.775 ns      0.083 ns      0.083 ns
func, 150 MHz   slow     0.723 ns      0.723 ns      0.296 ns      0.296 ns
func, 150 MHz   fast     2.139 ns      2.142 ns      0.083 ns      0.083 ns
shift           slow     2.170 ns      2.170 ns      0.296 ns      0.296 ns
shift           fast     5.395 ns      5.395 ns      0.083 ns      0.083 ns
=============== ======== ============= ============= ============= =============

The 150 MHz grade's worst setup slack of 0.723 ns at slow gives the layout an
Fmax of 168.2 MHz in the functional mode. Its worst paths are the output
stream's ``out_ready`` into the output queue and the input stream into the
input stage, whose port budgets count from the mean clock arrival. The early
derate on those registers' clock paths and the tree's skew at them (at most
234 ps, sign-off's port skew) take about 0.35 to 0.38 ns of each budget.

The worst slacks at the ports in the functional mode, with the hand-off
constraints, are given in the following table. The hold figures are those of
both grades. The resets are timed by their bound alone (section 5).

============== ============== ============== ============== ============== ============== ==============
Ports          Setup, slow    Setup, fast    Setup, slow    Setup, fast    Hold, slow     Hold, fast
               137 MHz        137 MHz        150 MHz        150 MHz
============== ============== ============== ============== ============== ============== ==============
Input stream   1.472 ns       3.086 ns       0.839 ns       2.453 ns       0.474 ns       0.182 ns
Output stream  1.356 ns       2.775 ns       0.723 ns       2.142 ns       0.645 ns       0.187 ns
Ring           15.305 ns      18.727 ns      15.305 ns      18.727 ns      0.857 ns       0.286 ns
Scan           2.095 ns       3.440 ns       1.482 ns       2.827 ns       0.359 ns       0.101 ns
============== ============== ============== ============== ============== ============== ==============

5 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. They may be asserted and released
in any order. A core reset must last at least 4 ``ring_clk`` cycles (160 ns)
and a ring reset at least 3 ``ring_clk`` cycles (120 ns), with both clocks
running. After ``core_rst_n`` rises, ``in_ready`` rises within 4 ``core_clk``
cycles, and the first symbol accepted must carry ``in_start``. What a reset of
one domain alone does is specified in the Lastovo-RSD Interface, section 7. In
``test_mode`` the synchronizers are bypassed and the pins reset the flops
directly.

The reset pins are held to one core period of the grade (7.30 or 6.667 ns)
from the pin to every flop, without a hold check. This bound is not carried into the Liberty views,
which hold each reset to its clock's edge, so the chip must keep the reset
nets' timing by its own constraints.

6 Test
======

Scan is full, with 8 chains stitched by location. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses a
domain and no lockup latch is needed. The shift mode holds ``scan_en`` = 1
and ``test_mode`` = 1. Every clock gate takes ``scan_en`` as its test enable.
Each chain ends on a flop with a functional reset, so the scan outputs are
known after reset in the functional mode.

The BIST inputs of all ten memories are tied off inside the block, so their
built-in test is not reachable from the chip. Scan does not reach the memory
arrays either, because every memory enable is held off while ``scan_en`` is
high. The memories are tested through the functional ports only, by decoding
known codewords. That traffic writes and reads node words 0 to 30 and 32 to
62 and symbol words 0 to n - 1 of each buffer, up to word 254 at the longest
length of 255. The other words (node words 31 and 63 and symbol word 255) are
never accessed and are not tested.

7 Correction capability
=======================

The block runs ``N_EVAL`` = 2 root-search evaluators. A test vector within 8
symbol errors of the transmitted codeword is decoded to it, and the
evaluators take the first two vectors that pass the degree test, in rank
order. A vector that takes k second choices ranks no better than 2^k. The
outcome for each number of errors in the hard symbols is given in the
following table, from the Lastovo-RSD Specification, section 2.7, where it is
derived.

=============================================== ==================================================
Errors in the hard symbols                      Outcome at ``N_EVAL`` = 2
=============================================== ==================================================
0 to 8                                          corrected by the hard-decision vector
9, one at a tree position whose second choice   corrected when the vector with that second choice
is right                                        is among the first two that pass the degree test
10, two at tree positions whose second choices  corrected only when two of the three vectors
are right                                       ranked before it fail the degree test
11 or 12, three or four at tree positions       not corrected, as the vector ranks 8th or 16th
whose second choices are right
more than 8 after every right second choice     not corrected
=============================================== ==================================================

8 Physical integration
======================

8.1 Metal fill and density
--------------------------

The block's free sites hold the kit's decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed before detailed routing so that the router keeps
its Via1 pads clear of their Metal1, and plain filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) in the gaps that are left. The
decap cells raise the global density of Activ and Metal1 (Lastovo-RSD
Specification, section 8.9). The block contains no metal fill, and its metal
density was not checked at block level. The chip must insert the kit's fill
over the block area on the merged GDS, on Metal1 to TopMetal2, and check
every density rule there. Fill inside the block's outline must keep the kit's
spacing to the block's own shapes, which the abstract covers with
obstructions.

8.2 Antennas on the pin nets
----------------------------

Sign-off's antenna check of the block passed in signoff_ihp_7. The abstract
LEF carries each pin's antenna figures for the chip's router, which must
count the chip's own wire on the same net. Each input gives its gate area
(``ANTENNAGATEAREA``, 0.109 to 3.385 um2) and the metal already on the net
inside the block, and each output gives its driver's diffusion area (0.709 or
2.015 um2).

8.3 TopMetal2
-------------

TopMetal2 belongs to the chip. The block draws no shape on it, which the
check of the final GDS (``make top-metal-check``) and the LEF check confirm.
The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die and
leaves TopMetal2 free. The chip's supply reaches the block's TopMetal1 straps
through TopVia2 from its own TopMetal2 grid.

8.4 Spare cells
---------------

The block holds 1,282 spare cells in 58 groups, for a later change of its
logic in the metal and via masks alone (Lastovo-RSD Specification, section
8.8). The spare types are given in the following table.

======================== ====== ===============================================
Cell                     Count  Use
======================== ====== ===============================================
sg13g2_sdfrbpq_1         120    register with reset and scan; 116 on core_clk,
                                4 on ring_clk
sg13g2_nand2_1           116    any logic
sg13g2_nor2_1            116    any logic
sg13g2_mux2_1            116    hold mux of a spare flop, select
sg13g2_nand4_1           58     decode
sg13g2_xor2_1            58     compare, counter bit
sg13g2_a21oi_1           58     set and clear
sg13g2_o21ai_1           58     set and clear
sg13g2_inv_2             58     inversion
sg13g2_buf_4             58     drive, a tap on a full leaf
sg13g2_dlygate4sd3_1     58     hold on a new path
sg13g2_tiehi             58     constant 1, a reset held inactive
sg13g2_antennanp         58     antenna diode of a long new net
sg13g2_tielo             292    ties of the spare inputs, 8 at most each
======================== ====== ===============================================

Names. Every spare is named ``spare_g<group>_<cell>``, for example
``spare_g07_flop_0``, ``spare_g07_mux_1`` or ``spare_g07_tie_2``, and its
tie nets ``spare_g<group>_low_<n>``. Groups 0 to 29 stand on a 10 x 3 grid in
the band between the node rows, groups 30 to 53 on a 4 x 6 grid in the
corridor east of the node rows, and groups 54 to 57 north and south of the
symbol column. Groups 39 and 45 hold the two ring_clk flops each. The
placement record, one row a cell with its place, orientation, clock and tie
cell, comes with the hand-off views (``rsdec_spares.tsv``), and the second
layout picture of the README marks the groups.

State as delivered. Every spare is FIXED. Every spare input is tied low to a
tie cell of its own group, and every output is open. The spare flops are held
in reset by their tied reset pins, their clock pins are sinks of the ungated
register tree of their clock (in release 1.4 the core_clk spare flops are
behind a clock gate, section 11), and they are off the scan chains (release
1.3 puts one of them into chain 4, section 8.5). The
readiness check of the final layout (signoff_ihp_7) found every register
within 265 um of a spare of each type in the band, 170 um in the corridor,
175 um south of the column and 580 um in the channels between the symbol
macros, each group's surroundings with at least 64% of the track length free
on Metal2 to Metal4, and a free Metal2 track over every spare pin.

A change. A metal-only change may touch Metal1 to Metal5 and Via1 to Via4.
The cells and their places, fill included, the pins, the outline, the grid on
Metal5 and TopMetal1, and every layer below Metal1 stay as delivered. A
change cuts each spare input that it uses from its tie net and connects it;
inputs it leaves unused stay tied. A spare flop that stands for a register
behind a clock gate takes the group's mux as its hold mux. Its reset pin goes
to the reset of its own domain, or to the group's tie-high cell for a
register without a reset, and it joins a scan chain of its domain between two
neighbouring flops. A tap on a net that already has 8 loads goes through a
spare buffer, and a long new net takes the group's diode near the gate that
it drives. The change is then signed off whole, with the frozen base layers
compared against this layout. Its record of the spares that it uses, one line
for each pin that it connects with that pin's net, lets the readiness check
hold the used spares to the change and judge the spares left (Lastovo-RSD
Specification, section 8.8).

8.5 Metal-only change of release 1.3
------------------------------------

Release 1.3 sets bit 7 of the second byte of every failed codeword (the
transport error indicator, Lastovo-RSD Interface, section 3.1). Nothing else
changes at the ports. The change is made on release 1.2's layout in the metal
and via masks alone, with four of its spare cells, so the chip team receives
the same cells in the same places, the same pins, outline and grid, and only
new wiring on the signal layers (Lastovo-RSD Specification, section 11). The
masks that differ from release 1.2 are given in the following table, from the
GDS comparison of run signoff_ihp_8.

========= ======= ==================================================
Layer     GDS     Difference
========= ======= ==================================================
Metal2    10/0    36.7 um2, 50 shapes
Via1      19/0    0.5 um2, 15 shapes
Via2      29/0    2.2 um2, 62 shapes
Metal3    30/0    54.8 um2, 43 shapes
Via3      49/0    1.0 um2, 29 shapes
Metal4    50/0    631.6 um2, 28 shapes
Via4      66/0    1.0 um2, 27 shapes
Metal5    67/0    192.0 um2, 13 shapes
========= ======= ==================================================

Metal1, every layer below it, TopVia1 to TopMetal2 and the pin, label, fill
and obstruction shapes of every layer are those of release 1.2, and all
187,215 cell instances of the GDS stand where they stood. Fifteen nets are
rerouted: the four new ones and eleven whose pins changed.

The spares used are a flop and a mux of group 51 and the a21oi and inverter
of group 43, both groups in the corridor by the output stage. The flop joins
scan chain 4, which grows from 1,240 to 1,241 flops, and the stitching record
of the change lists it. The spares left for a later change are given in the
following table by type and by area. Every register still lies within the
readiness check's reach of a spare of each type.

============================= ====== ========= ====== ====== ======= ======
Type                          Band   Corridor  South  North  Left    Used
============================= ====== ========= ====== ====== ======= ======
sg13g2_sdfrbpq_1, core_clk    60     47        4      4      115     1
sg13g2_sdfrbpq_1, ring_clk    0      4         0      0      4       0
sg13g2_mux2_1                 60     47        4      4      115     1
sg13g2_nand2_1                60     48        4      4      116     0
sg13g2_nor2_1                 60     48        4      4      116     0
sg13g2_a21oi_1                30     23        2      2      57      1
sg13g2_inv_2                  30     23        2      2      57      1
other gates, buffers, delay   30     24        2      2      58      0
cells, diodes and tie-high
cells, each type
sg13g2_tielo                  150    122       10     10     292     0
============================= ====== ========= ====== ====== ======= ======

At the ports, the worst setup slack at 150 MHz and the slow corner, on
``out_ready`` into the output queue, falls from 0.723 ns to 0.707 ns, because
the queue's send strobe also drives the new hold mux. ``out_byte[7]`` keeps
1.52 ns of setup slack and 0.26 ns of hold slack at the fast corner (run
eco_ihp_2). The indicator reaches the demultiplexer as intended only if no
energy-dispersal descrambler stands between them (Lastovo-RSD Interface,
section 3.1).

The hand-off views of the change are built beside release 1.2's, in
``build/rsdec_eco1/handoff``, with the record of the used spares
(``rsdec_used_spares.tsv``). The abstract LEF and the constraints of every
mode are those of release 1.2. The GDS, the netlists and the SPEF of each
corner differ. The Liberty views differ by more than 1 ps only in the arcs of
``out_byte[7]``, ``out_ready`` and the output stream pins whose wires run
beside the rerouted nets, and by less than 1 ps elsewhere. The views of the
change are not committed under ``views``, which holds release 1.2's.

9 Power
=======

The block draws 33.9 mW at 137 MHz and 36.6 mW at 150 MHz in the
workload run of the top-level bench (one codeword every 204 cycles), as
sign-off computes it in signoff_ihp_7. The spare cells and the clock buffers
that reach them take about 1.0 mW of it at 150 MHz, and the decap cells
0.07 mW of leakage. Its static IR drop at 150 MHz is 0.197% of the supply on
VDD and 0.102% on VSS, against the
specification's 2% for the whole chip, which leaves almost all of the budget
to the chip's own grid.

10 Views
========

``make handoff`` builds the hand-off views from the final layout into
``build/rsdec/handoff``, and ``make signoff`` builds them too. The abstract
LEF and the six Liberty views are also committed under ``views``, each with a
header that names its generator, and sign-off holds them to the rebuilt ones
(its check ``rebuilt`` passed at both grades in signoff_ihp_7). ``make
handoff-views`` copies a new build there. The constraints are written for
each grade and mode. The Liberty views of the functional mode serve both
grades, because a port's arcs do not depend on the period, and views written
from the 150 MHz constraints were equal to them but for their names. The
views and their checks are given in the following table.

===================== =================================== ==================================================
View                  Contents                            Check
===================== =================================== ==================================================
``rsdec.gds``         merged layout with the kit's cells  sign-off's DRC and LVS in signoff_ihp_7, and the
                      and macros                          TopMetal2 check
``rsdec.lef``         abstract, pins, obstructions,       ``check_lef.py`` (in ``make handoff`` and
                      supply pins on TopMetal1            ``make check-lef``): every port on its edge and
                                                          layer, obstructions on Metal1 to Metal5 and
                                                          TopMetal1, supply pins on TopMetal1 alone,
                                                          nothing on TopMetal2
``rsdec_MODE_CORNER`` Liberty view of each mode           ``make handoff-liberty-check``: each port's arc in
``.lib``              (``func``, ``shift``) and corner    the slow and fast views against the flat block on
                      (slow, typical, fast)               sign-off's parasitics, within 10 ps
``rsdec.v``,          final netlist without and with      ``check_netlist.py`` (in ``make handoff``): the
``rsdec_pg.v``        supply pins, the second with the    memories, clock gates and root buffers in their
                      decap and fill cells                wrappers, as the Lastovo-RSD Port Note lists them
``rsdec_CORNER.spef`` parasitics of each corner, as       line for line equal to sign-off's SPEF of each
                      sign-off extracts them              corner but for the date (60,470 nets each in
                                                          signoff_ihp_7), so the constraint check's timing
                                                          on sign-off's SPEF is that of these files
``sdc/rsdec_MODE``    self-contained constraints of the   ``make handoff-sdc-check``: worst setup and hold
``.sdc``              functional mode of each grade       within 5 ps of the committed constraints and of
                      (``func``, ``150_func``) and of the
                      shift mode
                                                          sign-off, each port within 50 ps
===================== =================================== ==================================================

The Liberty views are written with one corner loaded in each session, from
the hand-off constraints without the ports' driving cells. Their
clock-to-output delays leave out the 5% on-chip variation derate, which the
chip's timing applies to the block as to any cell. Their setup and hold
figures already hold it.

Each check of the project's own was seen to fail once on a bad input. The LEF
check failed on an abstract with ``out_valid`` moved to the north edge, the
netlist check on a netlist with a symbol memory renamed outside its wrapper,
the constraint check on hand-off constraints with a hold uncertainty of 60 ps
and an input stream budget of 2.8 ns, and the Liberty check on the slow view
compared with the fast flat block.

The results of the checks in make signoff of run signoff_ihp_7 are given in
the following table.

=================================== =============================================================
Check                               Result
=================================== =============================================================
Constraints, three modes, slow      worst setup and hold equal to the committed constraints'
and fast                            within 2.7 ps and to sign-off's within 2.7 ps, 165 or 166
                                    port slacks within 2.7 ps, passes
Liberty, func and shift, slow       each port arc within 3.3 ps (slow) and 1.0 ps (fast) of the
and fast                            flat block on sign-off's parasitics, in both modes, passes.
                                    The resets are not compared (section 5)
LEF                                 87 signal pins on their edges and layers, passes
Netlists                            6 node and 4 symbol memories, 108 clock gates and 2 root
                                    buffers in their wrappers, passes (release 1.4: 148
                                    and the spare clock gate, section 11)
=================================== =============================================================

11 Release 1.4
==============

11.1 Changes for the chip
-------------------------

Release 1.4 keeps the function of release 1.3. The transport error indicator
of section 8.5 is now built from the sources, so the ports behave as in
release 1.3, cycle for cycle. The base layers are new. The layout was built
again at both grades, with clock gates on the rarely loaded registers, the
core_clk spare flops behind a clock gate of their own and a register tree
with one root buffer (Lastovo-RSD Specification, section 12). The figures
below are those of trial spin_ihp_17 (commit befaded), the layout of release
1.4. The release's clean run, signoff_ihp_9, rebuilt that layout byte for
byte and gave the same figures.

The chip team receives a new GDS, new netlists, SPEF, constraints and Liberty
views. The abstract keeps its footprint and pins. The outline, the pin places
and the pin order are release 1.3's, since the floorplan places the signal
pins where release 1.3's abstract has them. The signal pins of the new
abstract equal release 1.3's, and ``make pin-check`` holds them to those
places in the release run. What changes against release 1.3 is given in the
following table, with release 1.3's figures from run signoff_ihp_8.
Latencies are sign-off's mean clock arrivals.

=============================== ============================= =============================
Item                            Release 1.3                   Release 1.4 (spin_ihp_17)
=============================== ============================= =============================
Base layers                     release 1.2's                 new
Outline, pin places and order   3,406.88 x 866.72 um          unchanged
core_clk mean latency, slow     2.195 ns                      2.793 ns
core_clk mean latency, typical  1.405 ns                      1.783 ns
core_clk mean latency, fast     0.952 ns                      1.203 ns
ring_clk mean latency, slow     1.022 ns                      0.923 ns
ring_clk mean latency, typical  0.669 ns                      0.619 ns
ring_clk mean latency, fast     0.464 ns                      0.449 ns
Clock skew, sign-off            0.553 ns                      0.169 ns
Port register skew              234 ps                        60 ps
Power at 137 MHz                33.91 mW                      28.28 mW
Power at 150 MHz                36.65 mW                      30.45 mW
Static IR drop at 137 MHz       0.180% VDD, 0.093% VSS        0.141% VDD, 0.075% VSS
Static IR drop at 150 MHz       0.197% VDD, 0.102% VSS        0.153% VDD, 0.082% VSS
Clock gates in the netlist      108                           148 and the spare clock gate
=============================== ============================= =============================

The core clock's latency at the ``core_clk`` port is longer than in release
1.3 by about 0.60 ns at slow, 0.38 ns at typical and 0.25 ns at fast. The
chip's clock tree must allow for these amounts when it balances the block's
pin against its own registers (section 3). The ring clock's latency is
slightly shorter than in release 1.3. The port arcs of the Liberty views move
with the latency, so the views of the release replace release 1.3's, and no
arc of release 1.3 may be reused. The static IR drop at 150 MHz is 0.153% of
the supply on VDD, within the specification's limit of 2% but above the
release's own target of 0.12% (Lastovo-RSD Specification, section 8.4).
Power is 16.6% under release 1.3's at 137 MHz and 16.9% under at 150 MHz.

The spare cells stand in the same 58 groups, of the same types and counts, as
in section 8.4. The 116 core_clk spare flops take their clock from one clock
gate (``clock_gate_spares``) whose enable a tie-low cell holds closed, so they
draw no clock power. The gate is a sink of the register tree. The four
ring_clk spare flops stay on the ring tree without a gate. The hand-off
netlist holds 148 clock gates of the RTL in their wrappers and the spare
clock gate, which the layout adds.

11.2 A metal-only change on release 1.4
---------------------------------------

A change requested on release 1.4 can be made in the metal and via masks
alone, as release 1.3's was on release 1.2 (section 8.5 and Lastovo-RSD
Specification, section 11). It is made in these steps:

1. The change is mapped onto the spare types of section 8.4, with a hold mux
   for every spare flop that stands for a register behind a clock gate.
2. The spares are chosen within the readiness check's reach of the logic that
   they change, so that every register stays within reach of a spare of each
   type.
3. If the change uses a spare flop, the spare clock gate's enable is cut from
   its tie-low cell and tied to the nearest spare tie-high cell, which the
   readiness report names. All 116 core_clk spare flops are then clocked,
   which gives back about 0.6 mW at 137 MHz. With the gate open the spare
   flops arrive within the register tree's spread (Lastovo-RSD Specification,
   section 8.8).
4. The spares are connected on the final database in Metal1 to Metal5 and
   Via1 to Via4, and only the nets that the change touches are rerouted.
5. The base layers are held by the GDS comparison, the supply wiring by the
   grid check, and the spares by the readiness check with the change's record
   of used spares.
6. The change is signed off at a level of its own with a frozen section, as
   release 1.3's was.

The tools of release 1.3's change (scripts/eco_plan.py, flow/eco_metal.tcl
and flow/eco_report.tcl) stay in the repository, but make does not run them
at release 1.4, and they have not been run on release 1.4's layout.

12 Release 1.5: compact derivative
==================================

12.1 Outline and core
---------------------

Release 1.5 adds a compact derivative of the block, level ``rsdec_compact``,
for a chip that has less room between the deinterleaver and the
transport-stream demultiplexer. It is the same synthesized netlist laid out
again in a smaller outline, at one grade of 137 MHz. Its function, ports,
modes, resets, memories, scan chains, port budgets and uncertainties are those
of sections 2 to 7, and this section gives the figures of its own layout.
Release 1.4 stays the released layout of the block at both grades, and its
views are unchanged. The derivative is signed off in the release's run
signoff_ihp_10: SIGNOFF PASS whole and at the release bars. A first whole
sign-off of the same layout, run compact_signoff_1, gave the same figures,
which this section quotes, and failed only the record of the run, since the
run table then held no row for the level. The layout of the derivative is
trial compact_A9 (Lastovo-RSD Specification, section 13), and its abstract
and Liberty views are committed in ``views/compact/``.

The outline is given in the following table beside release 1.4's. The
specification limits the derivative's die to 85% of release 1.4's die area
(2,509,890 um2). The utilization figures come from the final layouts of run
signoff_ihp_9 and of trial compact_A9.

============================================ ======================== ==========================
Item                                         Release 1.4              Compact derivative
============================================ ======================== ==========================
Die                                          3,406.88 x 866.72 um     3,134.72 x 798.68 um
Die area                                     2,952,811 um2            2,503,638 um2 (84.8%)
Core                                         3,386.88 x 846.72 um     3,114.72 x 778.68 um
Core area                                    2,867,739 um2            2,425,370 um2 (84.6%)
Rows                                         224 of 7,056 sites       206 of 6,489 sites
Core margins, west and east                  10.08 and 9.92 um        10.08 and 9.92 um
Core margins, south and north                11.34 and 8.66 um        11.34 and 8.66 um
Corridor between node rows and symbol column 588.46 um                316.30 um
Cells and macros over the core               55.5%                    65.5%
============================================ ======================== ==========================

The die is 272.16 um shorter and 68.04 um lower than release 1.4's, and it
keeps the aspect ratio of 4:1 with the long edges east-west. The macros keep
their plan, the node memories in two rows from the west edge and the symbol
memories in a column at the east end, which stands about 272 um further west.

The derivative carries the 1,282 spare cells of section 8.4 in the same 58
groups, on grids fitted to its outline (Lastovo-RSD Specification, section
13.6). The readiness check of its final layout (DEF digest 6d57d0cf) found no
fault, with every register within 234.5 um of a spare of each type in the
band, 113.3 um in the corridor, 124.5 um north and south of the symbol column
and 529.4 um in the channels between the symbol macros. Its placement record
comes with its views (``rsdec_compact_spares.tsv``).

12.2 Pins
---------

The signal pins keep release 1.4's edges, layers, order, spacing and shapes
(0.20 x 0.72 um on Metal2 on the north and south edges, 0.72 x 0.20 um on
Metal3 on the west and east edges). Each edge's group moves as one by a whole
number of routing tracks. The west and east groups move down by half the
height difference, so that they stay centred between the node rows, and the
east group also moves with the east edge. The north and south groups are
centred over the corridor, at x = 2,541.60 um. The move of each group is
given in the following table, as the generated pin places of the derivative
state it and as the two abstracts confirm pin by pin.

========= ===== ======== =============== ===============
Edge      Pins  Layer    Move in x       Move in y
========= ===== ======== =============== ===============
North     30    Metal2   -68.64 um       -68.04 um
South     17    Metal2   -214.08 um      0
West      23    Metal3   0               -34.02 um
East      17    Metal3   -272.16 um      -34.02 um
========= ===== ======== =============== ===============

The first and last pin of each edge are given in the following table, with
the centre of each pin shape in the abstract's coordinates, whose origin is
the die's south-west corner. Pins are counted from west to east on the north
and south edges and from south to north on the west and east edges.

========= ================ ===================== ================ =====================
Edge      First pin        x, y um               Last pin         x, y um
========= ================ ===================== ================ =====================
North     ``in_rel[4]``    2,473.44, 798.32      ``in_chan[2]``   2,609.76, 798.32
South     ``out_valid``    2,495.04, 0.36        ``out_byte[6]``  2,588.16, 0.36
West      ``scan_in[0]``   0.36, 95.34           ``scan_in[7]``   0.36, 706.02
East      ``scan_out[0]``  3,134.36, 95.34       ``scan_out[7]``  3,134.36, 706.02
========= ================ ===================== ================ =====================

12.3 Supply pins
----------------

The figures of this section are those of release 1.5's layout. Release 1.7's
are given in section 16.

The supply pins are TopMetal1 straps that run north and south over the core
height, as in release 1.4, and stand at the same distances from the west
edge. The shorter core carries two VDD straps and three VSS straps fewer. The
straps of both abstracts are given in the following table, with the x range
from the west side of the first strap to the east side of the last.

============================== ============================ ============================
Item                           Release 1.4                  Compact derivative
============================== ============================ ============================
VDD straps                     33                           31
VSS straps                     34                           31
Layer and width                TopMetal1, 2.2 um            TopMetal1, 2.2 um
Pitch of each net              100.8 um                     100.8 um
VDD, x range                   84.58 to 3,312.38 um         84.58 to 3,110.78 um
VSS, x range                   34.18 to 3,362.78 um         34.18 to 3,060.38 um
y range                        10.71 to 858.69 um           10.71 to 790.65 um
============================== ============================ ============================

Each VDD strap lies 50.4 um east of a VSS strap. The chip's supply reaches
the straps through TopVia2 from its own TopMetal2 grid (section 8.3), and
sign-off's IR check feeds each net over all of its straps.

12.4 Clock latency
------------------

The figures of this section are those of release 1.5's layout. Release 1.7's
are given in section 16.

The clock latency of the derivative is given in the following table beside
release 1.4's. The mean is sign-off's mean clock arrival at the registers,
with an ``sg13g2_buf_8`` driving each clock pin, from runs signoff_ihp_9 and
compact_signoff_1. The earliest and latest register arrivals are those of the
clock report of each final layout, which gives the slow and fast corners
only. Release 1.4's report is that of the build of signoff_ihp_9, and the
derivative's was made on its final layout with the flow's own parasitics.

========== ======== ============ ============ ================ ================
Clock      Corner   Mean,        Mean,        Earliest and     Earliest and
                    release 1.4  compact      latest, 1.4      latest, compact
========== ======== ============ ============ ================ ================
core_clk   slow     2.793 ns     2.469 ns     2.700, 2.868 ns  2.334, 2.558 ns
core_clk   typical  1.783 ns     1.548 ns     not reported     not reported
core_clk   fast     1.203 ns     1.025 ns     1.164, 1.241 ns  0.967, 1.074 ns
ring_clk   slow     0.923 ns     0.845 ns     0.915, 0.935 ns  0.838, 0.852 ns
ring_clk   typical  0.619 ns     0.551 ns     not reported     not reported
ring_clk   fast     0.449 ns     0.386 ns     0.435, 0.456 ns  0.380, 0.389 ns
========== ======== ============ ============ ================ ================

The core clock reaches the derivative's registers earlier than release 1.4's
by 0.324 ns at slow, 0.235 ns at typical and 0.178 ns at fast, and the ring
clock by 0.06 to 0.08 ns. The core clock's register arrivals spread over
0.224 ns at slow against 0.169 ns, and sign-off's port register skew in the
functional mode is 76 ps at slow against 60 ps. The chip's clock tree must
balance the block's pin against its own registers with these figures (section
3). The hand-off constraints of the derivative count the port budgets from the
clock pins of ``u_reenc.pt_y[7]`` (core_clk, functional mode),
``u_search.g_eval[1].u_eval.degree[2]`` (core_clk, shift mode) and
``u_ring.frame_addr[7]`` (ring_clk, both modes).

12.5 Port arcs
--------------

The port arcs of the functional Liberty views move against release 1.4's, so
the views of the derivative replace release 1.4's as a whole, and no arc of
one layout may be used with the other. The arcs of each port group are given
in the following tables, one for each corner, as the range over the group's
pins, whose count stands in brackets. They are read from the committed views
of both layouts by scripts/view_figures.py, at a transition of 0.1 ns on the
clock and data pins and a load of 20 fF on each output. Setup and hold are the
larger of the rise and fall constraints, counted from the rising edge at the
block's clock pin, so that a negative setup lets the data arrive after that
edge. The latest and earliest outputs are the late and early clock-to-output
delays, which leave out the 5% on-chip variation derate (section 10). The
reset figures are each reset's recovery arc to its clock, which the chip's own
reset constraints replace (section 5).

The arcs at the slow corner are given in the following table.

======================= =============== ================ ================
Ports                   Arc             Release 1.4 ns   Compact ns
======================= =============== ================ ================
Input stream (29)       setup           -1.378 to -0.147 -1.328 to 0.434
                        hold            1.797 to 2.075   1.630 to 1.799
in_ready                latest output   3.344            3.255
                        earliest output 3.323            3.201
out_ready               setup           -0.270           0.164
                        hold            1.971            1.588
Output stream (16)      latest output   3.479 to 4.065   3.229 to 3.842
                        earliest output 3.437 to 3.824   3.177 to 3.504
Ring input (9)          setup           4.493 to 5.373   3.217 to 5.216
                        hold            -2.265 to -1.568 -2.194 to -0.288
Ring output (9)         latest output   2.046 to 2.413   1.905 to 2.533
                        earliest output 1.951 to 2.283   1.817 to 2.368
Scan inputs 0 to 6 (7)  setup           -1.530 to -1.373 -1.073 to -0.806
                        hold            1.830 to 1.973   1.283 to 1.498
Scan input 7            setup           -0.129           0.809
                        hold            0.382            -0.428
Scan outputs 0 to 6 (7) latest output   3.583 to 3.885   3.222 to 3.862
                        earliest output 3.530 to 3.799   3.173 to 3.739
Scan output 7           latest output   2.394            2.532
                        earliest output 2.266            2.368
core_rst_n              setup           -2.198           -0.616
ring_rst_n              setup           -0.286           1.407
======================= =============== ================ ================

The arcs at the typical corner are given in the following table.

======================= =============== ================ ================
Ports                   Arc             Release 1.4 ns   Compact ns
======================= =============== ================ ================
Input stream (29)       setup           -0.903 to -0.169 -0.866 to 0.202
                        hold            1.174 to 1.348   1.046 to 1.156
in_ready                latest output   2.137            2.043
                        earliest output 2.120            2.007
out_ready               setup           -0.214           0.060
                        hold            1.285            1.052
Output stream (16)      latest output   2.217 to 2.560   2.043 to 2.400
                        earliest output 2.188 to 2.424   2.009 to 2.201
Ring input (9)          setup           2.598 to 3.116   1.949 to 3.007
                        hold            -1.183 to -0.801 -1.177 to -0.130
Ring output (9)         latest output   1.303 to 1.515   1.196 to 1.554
                        earliest output 1.238 to 1.422   1.135 to 1.439
Scan inputs 0 to 6 (7)  setup           -0.994 to -0.910 -0.697 to -0.532
                        hold            1.201 to 1.283   0.840 to 0.973
Scan input 7            setup           -0.148           0.475
                        hold            0.298            -0.221
Scan outputs 0 to 6 (7) latest output   2.270 to 2.450   2.037 to 2.463
                        earliest output 2.233 to 2.391   2.006 to 2.385
Scan output 7           latest output   1.504            1.556
                        earliest output 1.413            1.442
core_rst_n              setup           -1.419           -0.415
ring_rst_n              setup           -0.222           0.832
======================= =============== ================ ================

The arcs at the fast corner are given in the following table.

======================= =============== ================ ================
Ports                   Arc             Release 1.4 ns   Compact ns
======================= =============== ================ ================
Input stream (29)       setup           -0.630 to -0.167 -0.586 to 0.073
                        hold            0.807 to 0.935   0.718 to 0.790
in_ready                latest output   1.435            1.344
                        earliest output 1.426            1.326
out_ready               setup           -0.201           -0.006
                        hold            0.894            0.727
Output stream (16)      latest output   1.489 to 1.694   1.357 to 1.571
                        earliest output 1.475 to 1.617   1.340 to 1.452
Ring input (9)          setup           1.574 to 1.826   1.210 to 1.804
                        hold            -0.632 to -0.419 -0.654 to -0.062
Ring output (9)         latest output   0.881 to 1.005   0.791 to 0.998
                        earliest output 0.850 to 0.961   0.762 to 0.944
Scan inputs 0 to 6 (7)  setup           -0.679 to -0.631 -0.475 to -0.369
                        hold            0.823 to 0.866   0.567 to 0.652
Scan input 7            setup           -0.141           0.267
                        hold            0.245            -0.106
Scan outputs 0 to 6 (7) latest output   1.514 to 1.623   1.356 to 1.655
                        earliest output 1.496 to 1.594   1.340 to 1.612
Scan output 7           latest output   0.998            1.001
                        earliest output 0.955            0.947
core_rst_n              setup           -0.964           -0.279
ring_rst_n              setup           -0.179           0.525
======================= =============== ================ ================

At slow, the stream outputs leave up to 0.25 ns earlier than in release 1.4,
and the ring outputs and ``scan_out[7]`` up to 0.14 ns later. The input stream
needs up to 0.58 ns more setup, ``out_ready`` 0.43 ns more and ``scan_in[7]``
0.94 ns more. The ring inputs need up to 1.28 ns more hold, which is still
negative. The shorter core clock latency accounts for about 0.3 ns of the
changes on core_clk, and the data paths inside the block for the rest. The
shift views of both layouts give the same port arcs as the functional views of
the same corner, within 1 ps, but for the resets and ``scan_en`` (section
12.6).

12.6 Shift mode and scan enable
-------------------------------

Release 1.4's shift mode holds ``scan_en`` high by case analysis, so its shift
views carry no arc on ``scan_en``, and the chip has only to hold it high while
the chains shift. The derivative's shift mode leaves ``scan_en`` free and
times it as a test input of each clock domain, with ``test_mode`` still held
high (Lastovo-RSD Specification, section 7.1). Its hand-off shift constraints
give ``scan_en`` a late input delay of 20 ns, 40% of the 50 ns shift period,
and an early input delay of zero, on core_clk and on ring_clk, each counted
from the mean clock arrival at that domain's registers. The derivative's shift
views therefore carry setup and hold arcs of ``scan_en`` against both clocks,
which are given in the following table at a transition of 0.1 ns.

======== ============ ============ ============ ============
Corner   Setup,       Hold,        Setup,       Hold,
         core_clk     core_clk     ring_clk     ring_clk
======== ============ ============ ============ ============
slow     1.740 ns     1.468 ns     1.975 ns     -0.421 ns
typical  1.002 ns     0.925 ns     1.236 ns     -0.244 ns
fast     0.617 ns     0.625 ns     0.802 ns     -0.138 ns
======== ============ ============ ============ ============

The chip's test logic must meet these arcs at the block's ``scan_en`` pin in
the shift mode, as for any synchronous input. At the slow corner, ``scan_en``
must be stable from 1.740 ns before to 1.468 ns after each rising edge of
core_clk at the block's clock pin, and from 1.975 ns to 0.421 ns before each
rising edge of ring_clk. The block's own constraints give the chip up to 20 ns
after the mean register clock arrival of each domain to change ``scan_en``,
and no change before that arrival. Inside the block, the launch of either
clock into the other domain's test enables is bounded by one 50 ns period,
which the views do not carry. The functional views of both layouts hold
``scan_en`` low and carry no arc on it, and ``test_mode`` has no arc in any
view.

No path from ``scan_en`` is among the ten worst hold paths that sign-off
reports for the derivative's shift mode in compact_signoff_1, whose worst is
0.106 ns at fast, from ``u_interp.g_bank[1].held[299]`` into the scan input
of ``u_reenc.position[5][0]``. Release 1.4's layout, whose flow did not time
``scan_en``, keeps 0.036 ns of hold from ``scan_en`` at fast under the same
constraints (run scan_enable_1). The paths of the derivative's scan enable
tree by endpoint class were not read for this section.

12.7 Power and IR drop
----------------------

The figures of this section are those of release 1.5's layout. Release 1.7's
are given in section 16.

The derivative's power and static IR drop at 137 MHz are given in the
following table beside release 1.4's, from sign-off in runs signoff_ihp_9 and
compact_signoff_1. Power is that of the workload run of the top-level bench,
one codeword every 204 cycles.

=================================== ================== ==================
Item                                Release 1.4        Compact derivative
=================================== ================== ==================
Power at 137 MHz                    28.28 mW           27.88 mW
Clock power                         5.44 mW            4.99 mW
Leakage                             0.081 mW           0.054 mW
Static IR drop on VDD               0.141%             0.164%
Static IR drop on VSS               0.075%             0.102%
=================================== ================== ==================

The derivative draws 1.4% less power than release 1.4, mainly in its clock
tree, and its decap and filler cells leak 0.040 mW against 0.068 mW, since the
smaller core holds fewer of them. Its static IR drop is higher than release
1.4's on both rails, and well under the specification's 2% for the whole chip.
The worst VDD drop lies at ``u_search.g_eval[1].u_eval.term[14][1]`` (18.8,
212.2 um), by the west edge, and the worst VSS drop at
``u_input.last_index[0]`` (2,387.5, 435.0 um), in the corridor.

12.8 Choosing the views
-----------------------

The macro of both abstracts is named ``rsdec``, and so are the module of both
netlists, the top cell of both GDS files, the design of both sets of SPEF
files and the cell of every Liberty view. The Liberty libraries of both
layouts also carry the same names (``rsdec_func_slow`` and so on). A chip
therefore takes the views of one layout and never both. The derivative's
views are built by ``make LEVEL=rsdec_compact handoff`` into
``build/rsdec_compact/handoff`` with the file names ``rsdec_compact.gds``,
``rsdec_compact.lef``, ``rsdec_compact.v``, ``rsdec_compact_pg.v``,
``rsdec_compact_CORNER.spef``, ``rsdec_compact_MODE_CORNER.lib`` and
``sdc/rsdec_compact_MODE.sdc`` for the modes ``func`` and ``shift``.
``make LEVEL=rsdec_compact handoff-views`` copies its abstract and Liberty
views under ``views``, beside release 1.4's.

13 Open items
=============

* The Liberty views time each input's late arcs with the other data inputs
  at the largest slew that the view gives them (2.507 ns at slow), so their
  input setup arcs are up to 10.4 ps pessimistic against sharper inputs. The
  late clock-to-output tables read 2 to 6 ps above the flat block at slow,
  for a cause inside the view writer that was not found.
* The hand-off constraints count the port budgets from one register at every
  corner, where sign-off picks the register nearest the mean at each corner.
  The timer credits clock reconvergence between that register and the
  launching flops of the outputs, so single port slacks can differ from the
  committed constraints'. In signoff_ihp_7 they differed by 2.7 ps at most
  (37.5 ps in release 1.1), and the worst slacks agree.
* The reset bound (one core period from the pin, no hold check) and the crossing
  bounds are not in the Liberty views (section 5).
* The chip-level antenna check of the pin nets and the metal fill and density
  of the block area are left to the chip (section 8).
* The spare flops widen the register tree: sign-off's clock skew is 0.553 ns
  and the port registers' skew 234 ps, against 0.186 ns and 90 ps in
  release 1.1 (section 3). With the spare flops among its sinks, the tree
  builder copied the root buffer of the register tree, and the copy feeds the
  east half without the tree's delay cell. It also moved the root buffer
  beside the memory clock root on one rail segment, which doubled the static
  IR drop to 0.197% (run spares_review). Release 1.3 keeps the tree, and
  release 1.4 builds it from one root (section 11).
* Every level's clock latency changes in release 1.7, rsdec's by 0.395 ns
  at slow against release 1.4's (sections 3 and 16.2).
* Release 1.4's static IR drop on VDD of 0.153% at 150 MHz misses the
  release's target of 0.12%. The memory clock tree's level-one buffer draws
  most of it wherever it stands, and three attempts did not bring it under
  the target (Lastovo-RSD Specification, section 8.4).
* The tools of release 1.3's metal-only change have not been run on release
  1.4's layout (section 11.2).
* The spare plan's capacity is derived from planned changes. The change of
  release 1.3 used four spares, and no change has yet taken a whole group.
* A group holds one spare of most gate types. The spares of a change are
  therefore chosen so that every register stays within reach of a spare of
  each type, which took the a21oi and inverter of release 1.3 from group 43,
  140 um north of the nearest group (run eco_ihp_2).
* The typical views are not compared with the flat block, and the typical
  corner's earliest and latest clock arrivals are not reported.
* The memories' BIST is tied off, and node words 31 and 63 and symbol word
  255 are never tested (section 6).
* The constraint and Liberty checks of section 10 were not run on the
  compact derivative's views for section 12, and its port arcs there are
  read at one transition and load (section 12.5).
* The derivative's shift views carry the arcs of ``scan_en`` to the clock of
  each domain, but not the 50 ns bound on the launch of each clock into the
  other domain's test enables (section 12.6).
* The derivative's hand-off shift constraints keep the interface's comment
  that the paths of ``scan_en`` into the ring domain fall under the crossing
  bound. In that mode the 50 ns bounds later in the same file govern them,
  and the comment holds for release 1.4's modes alone.
* Release 1.4's worst shift hold, timed with ``scan_en`` free as the
  derivative's shift mode times it, was 0.036 ns at fast, under release
  1.4's hold target of +0.05 ns (Lastovo-RSD Specification, section 7.1).
  Release 1.7's layout of rsdec holds +0.102 ns there, although its flow
  does not time ``scan_en``. rsdec's own shift mode holds ``scan_en``, so its
  views and sign-off are not changed.
* In release 1.5 the derivative's hand-off constraint check failed its
  comparison with sign-off on the worst shift setup (1.7097 against
  1.6880 ns at slow), a difference between the layout tool's timer and
  sign-off's at the test-mode reset bypass multiplexer (run record
  signoff_ihp_10, section 7). From release 1.6 the check times both
  constraint sets in the open timer, which agrees with sign-off there, and
  prints the layout tool's figure as the flow's correlation (run
  handoff_sdc_1).

14 Cell names of the levels
===========================

Every level of the block is delivered under the cell name ``rsdec``. A chip
instantiates ``rsdec`` whichever level it takes, and the level is chosen by
the set of views that the chip's libraries hold. The levels and their views
are given in the following table.

=============== ====================== ========= =============================== =======================
Level           Layout                 Cell name Views                           Liberty libraries
=============== ====================== ========= =============================== =======================
rsdec           release 1.4            ``rsdec`` ``views``, files ``rsdec*``     ``rsdec_MODE_CORNER``
rsdec_150       release 1.4, rsdec's   ``rsdec`` rsdec's views, with the 150 MHz ``rsdec_MODE_CORNER``
                                                 functional constraints
rsdec_compact   release 1.5            ``rsdec`` ``views/compact``, files        ``rsdec_MODE_CORNER``
                                                 ``rsdec_compact*``
rsdec_sym1024   release 1.6            ``rsdec`` ``views/sym1024``, files        ``rsdec_MODE_CORNER``
                                                 ``rsdec_sym1024*``
=============== ====================== ========= =============================== =======================

The file names tell the levels apart, but the names inside the files do not.
In every level the abstract's macro and its FOREIGN cell, the Liberty cell,
the module of both netlists, the GDS top cell and the SPEF design are named
``rsdec``, and the Liberty libraries carry the same names (``rsdec_func_slow``
and so on). A chip library therefore holds the views of one level. rsdec and
rsdec_150 share one layout and one set of views, and a chip takes either
grade from them with the constraints of that grade.

A chip that needs two levels side by side must rename one of them,
consistently, in each of the following:

* the GDS top cell, and every subcell of that level's GDS whose name it
  shares with the other level's GDS but not its contents. The subcells come
  from the kit's standard cells and memory macros, and the GDS merge gives a
  second cell of one name a numbered suffix (such as ``$1``);
* the macro name and its FOREIGN statement in the LEF;
* the cell name and the library name of each of the six Liberty views;
* the module name of both netlists (``.v`` and ``_pg.v``);
* the design name of each SPEF file;
* the chip's own netlist, which instantiates the renamed cell.

The hand-off constraints name no design and need no change. The project
does not ship renamed views. Sign-off and the project's checks judge the
views as written (section 10), so renamed views must be checked by the
integrator, for example by LVS of the renamed GDS against the renamed
netlist.

The views of rsdec and rsdec_compact reissued in release 1.6 differ from
those of releases 1.4 and 1.5 in the cell's area alone, which is now the die
area of the level's layout (2,952,811.034 um2 and 2,503,638.170 um2, run
views_area_1).

15 Release 1.6: symbol macro derivative
=======================================

15.1 Outline and core
---------------------

Release 1.6 adds a second derivative of the block, level ``rsdec_sym1024``,
for a chip that has less room again. It is the compact derivative's block
with its four 256x16 symbol buffers held in one RM_IHPSG13_2P_1024x16 two-port
macro, laid out in a smaller outline at one grade of 137 MHz. Its function,
ports, modes, resets, node memories, scan chains, port budgets and
uncertainties are those of sections 2 to 7, and its shift mode times
``scan_en`` as the compact derivative's does (section 12.6). It carries seven
memory macros in place of ten. Releases 1.4 and 1.5 stay the released layouts
of the block and of the compact derivative. The plan of the derivative is
given in the Lastovo-RSD Specification, section 14.

The outline is given in the following table beside the compact derivative's.
The specification limits the derivative's die to 2,400,000 um2.

============================================ ======================== ==========================
Item                                         Compact derivative       Symbol macro derivative
============================================ ======================== ==========================
Die                                          3,134.72 x 798.68 um     3,058.88 x 779.78 um
Die area                                     2,503,638 um2            2,385,253 um2
Die area against release 1.4                 84.8%                    80.8%
Core                                         3,114.72 x 778.68 um     3,038.88 x 759.78 um
Rows                                         206 of 6,489 sites       201 of 6,331 sites
Core margins, west and east                  10.08 and 9.92 um        10.08 and 9.92 um
Core margins, south and north                11.34 and 8.66 um        11.34 and 8.66 um
============================================ ======================== ==========================

The die keeps the aspect ratio of 4:1 with the long edges east-west. The node
memories keep their two rows from the west edge, and the one symbol memory
stands at the east end, centred in the core height, with its pins facing
south. The derivative carries the 1,282 spare cells of section 8.4 in the same
58 groups, on grids fitted to its outline.

15.2 Pins
---------

The signal pins keep release 1.4's edges, layers, order, spacing and shapes.
Each edge's group moves as one by a whole number of routing tracks. The west
and east groups move down by half the height difference, rounded to the
track, and the east group also moves with the east edge. The north and south
groups are centred over the corridor between the node rows and the symbol
memory, at x = 2,509.92 um. The move of each group is given in the following
table, as the generated pin places of the derivative state it.

========= ===== ======== =============== ===============
Edge      Pins  Layer    Move in x       Move in y
========= ===== ======== =============== ===============
North     30    Metal2   -100.32 um      -86.94 um
South     17    Metal2   -245.76 um      0
West      23    Metal3   0               -43.68 um
East      17    Metal3   -348.00 um      -43.68 um
========= ===== ======== =============== ===============

15.3 Supply pins
----------------

The figures of this section are those of release 1.6's layout. Release 1.7's
are given in section 16.

The supply pins are TopMetal1 straps that run north and south over the core
height, at the widths, pitch and distances from the west edge of release 1.4,
30 for VDD and 30 for VSS in the derivative's outline. The block grid keeps
Metal5 and TopMetal1 as in section 12.3. The symbol memory takes the node
memories' macro grid: Metal5 stripes cross its Metal4 supply pins and meet
the TopMetal1 straps. Sign-off's static IR drop at
137 MHz on the workload is 0.224% on VDD, at a clock buffer beside the symbol
memory (x = 2,633 um), and 0.086% on VSS, against the limit of 2% on each
rail (run signoff_ihp_11).

15.4 Clock latency
------------------

The figures of this section are those of release 1.6's layout. Release 1.7's
are given in section 16.

The register trees are built as in release 1.5, with the register tree delay
cell on every core_clk register's path. The symbol memory takes its clock on a
branch of its own from the core_clk pin (``core_clk_symbol``), so that its
clock arrives earlier than the registers' by enough for its slower read. The
branch changes no register's clock and no port timing. The clock latency of
the derivative is given in the following table beside the compact
derivative's. The mean is sign-off's mean clock arrival at the registers
(runs signoff_ihp_11 and compact_signoff_1), and the earliest and latest
register arrivals are those of the clock report of each final layout at the
slow and fast corners.

========== ======== ============ ============ ================ ================
Clock      Corner   Mean,        Mean,        Earliest and     Earliest and
                    compact      sym1024      latest, compact  latest, sym1024
========== ======== ============ ============ ================ ================
core_clk   slow     2.469 ns     2.805 ns     2.334, 2.558 ns  2.702, 2.877 ns
core_clk   typical  1.548 ns     1.796 ns     not reported     not reported
core_clk   fast     1.025 ns     1.218 ns     0.967, 1.074 ns  1.166, 1.263 ns
ring_clk   slow     0.845 ns     0.808 ns     0.838, 0.852 ns  0.803, 0.827 ns
ring_clk   typical  0.551 ns     0.536 ns     not reported     not reported
ring_clk   fast     0.386 ns     0.384 ns     0.380, 0.389 ns  0.380, 0.388 ns
========== ======== ============ ============ ================ ================

The core clock reaches the derivative's registers later than the compact
derivative's by 0.336 ns at slow, 0.248 ns at typical and 0.193 ns at fast,
about as late as release 1.4's (2.793, 1.783 and 1.203 ns, section 12.4). Its
register arrivals spread over 0.174 ns at slow, and sign-off's port register
skew in the functional mode is 67 ps at slow. The symbol memory's clock leads
the register tree by 2.076 ns at slow and 0.848 ns at fast, and the node
memories' by 1.957 to 1.985 ns at slow. The hand-off constraints of the
derivative count the port budgets from the clock pins of
``u_search.shadow_u_pos[67]`` (core_clk, both modes) and
``u_ring.xfer_addr[4]`` (ring_clk, both modes).

15.5 Port arcs
--------------

The port budgets are those of section 3. The arcs of the derivative's
functional Liberty views are given in the following tables beside the compact
derivative's, read from the committed views as in section 12.5 (a transition
of 0.1 ns, a load of 20 fF), as the range over each group's pins. The views
of one layout may not be used with another's.

The arcs at the slow corner are given in the following table.

======================= =============== ================ ================
Ports                   Arc             Compact ns       sym1024 ns
======================= =============== ================ ================
Input stream (29)       setup           -1.328 to 0.434  -1.598 to 0.351
                        hold            1.630 to 1.799   1.608 to 2.256
in_ready                latest output   3.255            3.314
                        earliest output 3.201            3.294
out_ready               setup           0.164            -0.134
                        hold            1.588            2.113
Output stream (16)      latest output   3.229 to 3.842   3.375 to 4.003
                        earliest output 3.177 to 3.504   3.350 to 3.650
Ring input (9)          setup           3.217 to 5.216   3.424 to 3.859
                        hold            -2.194 to -0.288 -0.628 to -0.172
Ring output (9)         latest output   1.905 to 2.533   2.868 to 3.802
                        earliest output 1.817 to 2.368   2.681 to 3.696
core_rst_n              recovery        -0.616           -2.088
ring_rst_n              recovery        1.407            -0.273
======================= =============== ================ ================

The arcs at the fast corner are given in the following table.

======================= =============== ================ ================
Ports                   Arc             Compact ns       sym1024 ns
======================= =============== ================ ================
Input stream (29)       setup           -0.586 to 0.073  -0.772 to 0.036
                        hold            0.718 to 0.790   0.826 to 1.006
in_ready                latest output   1.344            1.467
                        earliest output 1.326            1.459
out_ready               setup           -0.006           -0.157
                        hold            0.727            0.964
Output stream (16)      latest output   1.357 to 1.571   1.474 to 1.706
                        earliest output 1.340 to 1.452   1.464 to 1.574
Ring input (9)          setup           1.210 to 1.804   1.239 to 1.402
                        hold            -0.654 to -0.062 -0.148 to 0.022
Ring output (9)         latest output   0.791 to 0.998   1.157 to 1.432
                        earliest output 0.762 to 0.944   1.095 to 1.394
core_rst_n              recovery        -0.279           -0.939
ring_rst_n              recovery        0.525            -0.178
======================= =============== ================ ================

The output stream leaves up to 0.16 ns later at slow and the input stream
needs up to 0.46 ns more hold, as the later register tree gives. The ring
node's registers stand in the band beside the register file in the
derivative (section 15.1 and the specification, section 14.4), so the ring
outputs leave about 1 ns later at slow, within the ring ports' 18 ns budget.

15.6 Shift mode and scan enable
-------------------------------

The derivative's shift mode is the compact derivative's. It leaves
``scan_en`` free and times it as a test input of each clock domain, with
``test_mode`` held high (section 12.6). Its worst shift setup at slow is
+1.540 ns and its worst hold at fast +0.071 ns (run signoff_ihp_11).

15.7 Power and IR drop
----------------------

The figures of this section are those of release 1.6's layout. Release 1.7's
are given in section 16.

Sign-off gives the derivative 32.35 mW on the workload of the top-level bench
at 137 MHz at typical, over its goal of 28.3 mW, release 1.4's figure; the
compact derivative draws 27.88 mW. The symbol memory draws 4.58 mW of it
against 0.89 mW for the compact derivative's four, because the 1024x16 takes
about 1.8 times the 256x16's energy an access and takes every access of the
four (Lastovo-RSD Specification, section 14.7). A chip's power budget must
hold the larger figure. The static IR drop is given in section 15.3.

15.8 Choosing the views
-----------------------

The derivative's views carry the names of section 14. They are built by
``make LEVEL=rsdec_sym1024 handoff`` into ``build/rsdec_sym1024/handoff``
with the file names ``rsdec_sym1024.gds``, ``rsdec_sym1024.lef``,
``rsdec_sym1024.v``, ``rsdec_sym1024_pg.v``, ``rsdec_sym1024_CORNER.spef``,
``rsdec_sym1024_MODE_CORNER.lib`` and ``sdc/rsdec_sym1024_MODE.sdc`` for the
modes ``func`` and ``shift``. ``make LEVEL=rsdec_sym1024 handoff-views``
copies its abstract and Liberty views into ``views/sym1024``.

16 Release 1.7
==============

16.1 Changes for the chip
-------------------------

Release 1.7 changes one behaviour at the ports. A malformed frame of 1 or 2
bytes that follows a 2-byte frame is now answered with register address
0x00, as the Lastovo-RSD Interface, section 5.2, gives; releases up to 1.6
answered it with 0x5A. Every other behaviour at the ports is release 1.6's,
cycle for cycle, and the sky130 reference gives the same port traces.

Every level is laid out again on the netlist of the mended RTL, so the chip
team receives a new GDS, new netlists, SPEF, constraints and Liberty views of
each level, and no view of an earlier release may be reused. The outlines,
the pin places and order, the supply pins, the macros and the spare groups
and types are unchanged, and ``make pin-check`` holds each level's signal
pins to their places. The figures below are sign-off's in run
signoff_ihp_12: rsdec's and rsdec_compact's from their whole runs, and
rsdec_sym1024's from a run of its slack, electrical, power, clock, IR and
routing checks on its final layout. Release 1.8 keeps rsdec's and
rsdec_compact's views and lays rsdec_sym1024 out again; that level's
figures of release 1.8 are given in section 17.

16.2 Clock latency
------------------

The mean clock arrival at the registers of each level is given in the
following table, with an ``sg13g2_buf_8`` driving each clock pin. The chip's
clock tree must balance each level's pins with its own figures (section 3).

========== ======== ============ ============== ==============
Clock      Corner   rsdec        rsdec_compact  rsdec_sym1024
========== ======== ============ ============== ==============
core_clk   slow     2.398 ns     2.240 ns       2.697 ns
core_clk   typical  1.518 ns     1.428 ns       1.684 ns
core_clk   fast     1.015 ns     0.966 ns       1.115 ns
ring_clk   slow     0.944 ns     0.925 ns       0.607 ns
ring_clk   typical  0.637 ns     0.616 ns       0.395 ns
ring_clk   fast     0.466 ns     0.441 ns       0.273 ns
========== ======== ============ ============== ==============

Against the layouts of releases 1.4 to 1.6 the core clock reaches rsdec's
registers 0.395 ns earlier at slow (2.793 ns), the compact derivative's
0.229 ns earlier (2.469 ns) and the symbol macro derivative's 0.108 ns
earlier (2.805 ns). The compact derivative's register trees no longer carry
the delay cell of section 3. Its register arrivals spread over 0.275 ns at
slow and its functional port registers over 144 ps, above the release's own
targets of 0.25 ns and 120 ps. The hand-off constraints count rsdec's port
budgets from the clock pins of ``u_search.shadow_u_pos[36]`` (core_clk,
functional modes), ``u_search.g_eval[0].u_eval.degree[1]`` (core_clk, shift
mode) and ``u_ring.u_core_reset_sync.first_stage`` (ring_clk), the compact
derivative's from ``u_search.u_result.res_denominator[6][4]`` and
``u_ring.frame_data[2]``, and the symbol macro derivative's from
``u_output.captured[46]`` and ``u_ring.xfer_addr[1]``.

16.3 Power and IR drop
----------------------

Power on the top-level bench's workload at typical and 137 MHz, and the
static IR drop at 137 MHz, are given in the following table.

=============== ============ ================== ====================
Level           Power        Goal               IR drop, worst rail
=============== ============ ================== ====================
rsdec           28.43 mW     30.5 mW            0.208%
rsdec_compact   28.27 mW     28.3 mW            0.117%
rsdec_sym1024   32.09 mW     28.3 mW, missed    0.119%
=============== ============ ================== ====================

The symbol macro derivative's power stays over its goal for the cause of
section 15.7.

17 Release 1.8
==============

17.1 Changes for the chip
-------------------------

Release 1.8 changes no behaviour at the ports and keeps release 1.7's RTL.
rsdec's views (both grades) and rsdec_compact's are release 1.7's, file for
file. rsdec_sym1024 is laid out again: the chip team receives its new GDS,
netlists, SPEF, constraints and Liberty views (``views/sym1024``), and no
view of its release 1.7 layout may be used with the new one. Its outline,
pin places and order, supply pins, macros and spare groups and types are
unchanged, and ``make pin-check`` holds its signal pins to their places.
Every register's clock in the derivative passes a buffer ahead of the
register tree delay cell, which makes its register clock about 0.11 ns later
than the delay cell alone would (Lastovo-RSD Specification, section 15); its
symbol memory's clock branch is unchanged. The figures below are sign-off's
whole run of the derivative in run signoff_ihp_13.

17.2 Clock latency
------------------

The mean clock arrival at the derivative's registers is given in the
following table beside release 1.7's layout, with an ``sg13g2_buf_8``
driving each clock pin.

========== ======== ================ ================
Clock      Corner   Release 1.7      Release 1.8
========== ======== ================ ================
core_clk   slow     2.697 ns         2.733 ns
core_clk   typical  1.684 ns         1.707 ns
core_clk   fast     1.115 ns         1.124 ns
ring_clk   slow     0.607 ns         0.626 ns
ring_clk   typical  0.395 ns         0.410 ns
ring_clk   fast     0.273 ns         0.286 ns
========== ======== ================ ================

The register arrivals of core_clk spread over 0.193 ns at slow (2.622 to
2.815 ns in the clock report) and 0.078 ns at fast (1.077 to 1.156 ns), and
sign-off's port register skew in the functional mode is 58 ps at slow. The
symbol memory's clock leads the registers by 2.105 ns at slow and 0.762 ns
at fast, and the node memories' by 1.868 to 1.907 ns at slow and 0.690 to
0.719 ns at fast. The hand-off constraints count the port budgets from the
clock pins of ``u_search.u_result.product[7]`` (core_clk, both modes) and
``u_ring.xfer_addr[1]`` (ring_clk, both modes).

17.3 Power and IR drop
----------------------

The derivative draws 32.17 mW on the top-level bench's workload at typical
and 137 MHz, against its goal of 28.3 mW (missed, for the cause of section
15.7) and 32.09 mW in release 1.7's layout. Its static IR drop at 137 MHz is
0.097% on VDD and 0.080% on VSS, within the 2% limit.

18 Release 1.9
==============

Release 1.9 changes no view and no behaviour at the ports. Its RTL and the
views of every level are release 1.8's, file for file: the layouts rebuilt
from committed files at commit a3c0b0d equal release 1.8's digests, so the
figures of sections 16 and 17 stand. The release adds only a bench, of
core resets taken while the node memory's bank flags are set (Lastovo-RSD
Specification, section 10.4).
