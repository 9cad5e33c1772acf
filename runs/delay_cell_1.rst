..
   -----------------------------------------------------------------------------
   delay_cell_1.rst  Cost of the register tree delay cell
   -----------------------------------------------------------------------------

==========================================================
Run delay_cell_1: the register tree delay cell, measured
==========================================================

1. Run
======

The register tree of core_clk takes its delay against the memories from one
sg13g2_dlygate4sd1_1, which lies between the root buffer and the rest of the
tree, so every core_clk register is clocked through it. This run measures what
the cell costs on both released layouts, rsdec (release 1.4, timed at
137 MHz) and the compact derivative rsdec_compact (release 1.5).

``make delay-cell-report`` and ``make LEVEL=rsdec_compact delay-cell-report``
of commit 58d2d74 were run on each level's final layout from the build of run
signoff_ihp_10, with the parasitics that sign-off extracted in that run.
rsdec's layout is that of run signoff_ihp_9, and its three SPEF files equal
that run's apart from their date line. The functional mode is timed with the
committed constraints at 137 MHz, and the shift mode with each level's own
shift constraints. The layout tool's timer read one corner a session (slow,
typical and fast), the delay cell's two arcs were then set to zero delay, and
the port paths, the port registers and the memory clock were timed again. The
twelve sessions took about 15 seconds a level. Every figure below is from
these reports unless another run is named.

The report was seen to fail twice, once with the outputs ``out_*`` left
untimed by an added false path, where it stopped at the port section and
named the four missing sections, and once with the compact derivative's
parasitics on rsdec's layout, where the parasitics check found 9,180 nets
without parasitics and no section was written.

2. The cell
===========

The delay cell of each layout and its arcs at the three corners are given in
the following table. The slews are the input and output slews of the rising
arc, and the delay is the rising arc's without derates. The falling arc is
about 3% slower at every corner.

================= ============================ ====== ========== =========== ========
Level             Instance                     Corner Input slew Output slew Delay
================= ============================ ====== ========== =========== ========
rsdec             register_tree_delay15683     slow   0.033 ns   0.205 ns    0.324 ns
rsdec             register_tree_delay15683     typ    0.021 ns   0.124 ns    0.197 ns
rsdec             register_tree_delay15683     fast   0.015 ns   0.074 ns    0.126 ns
rsdec_compact     register_tree_delay15365     slow   0.033 ns   0.191 ns    0.314 ns
rsdec_compact     register_tree_delay15365     typ    0.021 ns   0.121 ns    0.195 ns
rsdec_compact     register_tree_delay15365     fast   0.014 ns   0.077 ns    0.127 ns
================= ============================ ====== ========== =========== ========

The cell drives 30 fF (rsdec) and 28 fF (rsdec_compact) of wire and the
first buffer of the tree. Its output slew of 0.205 ns at slow lies 15 ps
under the 0.22 ns slew bound that the clock tree is built to. The ring_clk tree has no delay cell.

3. Share of the insertion delay
===============================

The cell's share of the core_clk insertion delay is its delay over the mean
clock arrival of the 8,675 core_clk registers, as given in the following
table. The spare flops behind their closed clock gate are not counted.

================= ====== ============ ========== =========
Level             Corner Mean arrival Cell delay Share
================= ====== ============ ========== =========
rsdec             slow   2.794 ns     0.324 ns   11.6%
rsdec             typ    1.784 ns     0.197 ns   11.0%
rsdec             fast   1.203 ns     0.126 ns   10.4%
rsdec_compact     slow   2.469 ns     0.314 ns   12.7%
rsdec_compact     typ    1.548 ns     0.195 ns   12.6%
rsdec_compact     fast   1.025 ns     0.127 ns   12.4%
================= ====== ============ ========== =========

The mean arrivals equal sign-off's insertion figures of run signoff_ihp_10
(2.793 ns and 2.469 ns at slow) to 1 ps.

4. Port budgets
===============

The constraints set every port budget against the register nearest the mean
clock arrival (Lastovo-RSD Interface, section 1.1), and that register is
clocked through the cell too. The cell's delay therefore cancels out of the
block's own port slacks. The worst slacks of the port groups, as laid out
and with the cell at zero delay, are given in the following table for the
functional mode. Outputs are checked for setup at slow and inputs for hold at
fast.

================= ============= ========== =========== =========== ==========
Level             Port group    Check      As laid out Cell at 0   Change
================= ============= ========== =========== =========== ==========
rsdec             out_*         setup slow 2.1882 ns   2.1882 ns   0
rsdec             ring_out_*    setup slow 19.1667 ns  19.1667 ns  0
rsdec             in_*          hold fast  0.1066 ns   0.1191 ns   +0.0126 ns
rsdec             out_ready     hold fast  0.1484 ns   0.1609 ns   +0.0126 ns
rsdec             ring_in_*     hold fast  0.7793 ns   0.7793 ns   0
rsdec_compact     out_*         setup slow 2.1164 ns   2.1164 ns   0
rsdec_compact     ring_out_*    setup slow 18.9627 ns  18.9627 ns  0
rsdec_compact     in_*          hold fast  0.1131 ns   0.1258 ns   +0.0127 ns
rsdec_compact     out_ready     hold fast  0.1761 ns   0.1888 ns   +0.0127 ns
rsdec_compact     ring_in_*     hold fast  0.4764 ns   0.4764 ns   0
================= ============= ========== =========== =========== ==========

The output slacks do not change, because the launching register and the
reference register share the cell and the timer credits the common path's
derate back. An input's launch is the reference register's early arrival,
with no common path to credit, so the inputs' hold pays the spread of the 5%
derates on the cell, 0.1 times its delay. That is 0.032 ns of hold at slow
(0.031 ns on rsdec_compact) and 0.013 ns at fast. The shift mode gives the
same changes on the same groups, and the scan ports behave as the data ports
of their clock. The ring ports are untouched, as the ring_clk tree does not
pass the cell.

A chip times the block from the clock at its core_clk pin, through the
hand-off views, and there the cell's delay does not cancel. The latest
arrival at an output after the clock edge at the pin, and the hold that an
input needs after that edge, are given in the following table.

================= ============================= ========== ========== ==========
Level             Item                          As laid    Cell at 0  Cost
================= ============================= ========== ========== ==========
rsdec             out_* latest arrival, slow    4.394 ns   4.054 ns   0.340 ns
rsdec             in_* hold needed, slow        2.285 ns   1.945 ns   0.340 ns
rsdec             out_* latest arrival, fast    1.805 ns   1.673 ns   0.132 ns
rsdec             in_* hold needed, fast        1.038 ns   0.907 ns   0.132 ns
rsdec_compact     out_* latest arrival, slow    4.140 ns   3.811 ns   0.329 ns
rsdec_compact     in_* hold needed, slow        1.990 ns   1.661 ns   0.329 ns
rsdec_compact     out_* latest arrival, fast    1.656 ns   1.523 ns   0.134 ns
rsdec_compact     in_* hold needed, fast        0.863 ns   0.729 ns   0.134 ns
================= ============================= ========== ========== ==========

The chip's budget for the output stream thus pays the cell's late delay,
1.05 times its delay, at every corner, and so does the hold window that it
must keep at the inputs.

Sign-off's own worst output slacks in run signoff_ihp_10 are 2.3204 ns
(rsdec) and 2.2327 ns (rsdec_compact) at ``out_byte[7]``, 0.12 to 0.13 ns
above the figures of this run. The layout tool's timer takes another register
as nearest the mean arrival than sign-off's timer does, with less common path
to credit. As a cross-check, the open timer (OpenSTA in OpenROAD) read
sign-off's own database of rsdec with the same SPEF and constraints. It chose
a third reference register and gave 2.3449 ns for ``out_*``, and the same
changes with the cell at zero (0 on the outputs, +0.0324 ns and +0.0125 ns of
input hold at slow and fast).

5. Port register skew
=====================

The port registers are those that launch to an output or capture from an
input. Their greatest distance from the mean arrival of their clock's
registers is given in the following table, for the functional mode.

================= ====== ========= =========== =========== ==============
Level             Corner Registers As laid out Cell at 0   Sign-off
================= ====== ========= =========== =========== ==============
rsdec             slow   170       59.8 ps     59.8 ps     60.0 ps
rsdec             typ    170       38.0 ps     38.0 ps     37.9 ps
rsdec             fast   170       22.5 ps     22.5 ps     22.5 ps
rsdec_compact     slow   169       75.6 ps     75.6 ps     75.9 ps
rsdec_compact     typ    169       50.7 ps     50.7 ps     50.5 ps
rsdec_compact     fast   169       32.2 ps     32.2 ps     32.1 ps
================= ====== ========= =========== =========== ==============

The cell leaves the port register skew unchanged to the report's 0.1 ps at
every corner and in both modes, since it shifts every core_clk register by
the same delay. The last column is sign-off's core_clk port skew of run
signoff_ihp_10, which counts 168 and 167 registers.

6. Memory clock
===============

The memory clock is taken from the core_clk port ahead of the register tree,
by the buffer ``macro_clock_root`` and one level of two sg13g2_buf_16. Its
arrivals are given in the following table.

================= ====== ============ ============= =================
Level             Corner Root input   Root output   Memory clock pins
================= ====== ============ ============= =================
rsdec             slow   0.325 ns     0.648 ns      1.134-1.232 ns
rsdec             typ    0.258 ns     0.463 ns      0.793-0.877 ns
rsdec             fast   0.213 ns     0.350 ns      0.586-0.658 ns
rsdec_compact     slow   0.217 ns     0.483 ns      0.893-0.977 ns
rsdec_compact     typ    0.162 ns     0.331 ns      0.597-0.670 ns
rsdec_compact     fast   0.129 ns     0.241 ns      0.422-0.487 ns
================= ====== ============ ============= =================

The second level and its wires to the memories take 0.41 to 0.49 ns at slow
on rsdec_compact and 0.49 to 0.58 ns on rsdec. The mean advance of the
memories over the registers at slow is thus 1.49 to 1.58 ns on
rsdec_compact, of which the cell gives 0.31 ns.

7. Alternatives for a larger advance
====================================

A block whose memory needs an advance of about 2.0 ns at slow, such as one
with an RM_IHPSG13_2P_1024x16 that gives read data 7.21 ns after its clock at
slow (4.31 ns at typical, 2.65 ns at fast, from the kit's Liberty), needs
about 0.5 ns more than rsdec_compact has. That is about 0.8 ns of delay in
all where the register tree gives it. The kit has no dedicated clock buffer,
and the tree is built of sg13g2_buf and sg13g2_inv cells. The delay of a
chain of kit cells, each stage driving the next cell of its kind and 5 fF of
wire, is given in the following table from the kit's Liberty at each corner.
The stage count is the least that reaches the target at slow.

===================== ======== ========== ========== ============================ ============================
Cell                  Area     Stage slow Slew slow  Stages and delay for 0.3 ns  Stages and delay for 0.8 ns
===================== ======== ========== ========== ============================ ============================
sg13g2_dlygate4sd1_1  14.5 um2 0.217 ns   0.051 ns   2, 0.433/0.266/0.174 ns      4, 0.867/0.533/0.349 ns
sg13g2_dlygate4sd2_1  14.5 um2 0.296 ns   0.054 ns   2, 0.592/0.373/0.251 ns      3, 0.888/0.559/0.376 ns
sg13g2_dlygate4sd3_1  16.3 um2 0.590 ns   0.069 ns   1, 0.590/0.371/0.253 ns      2, 1.181/0.743/0.507 ns
sg13g2_buf_2          9.1 um2  0.104 ns   0.036 ns   3, 0.311/0.193/0.130 ns      8, 0.829/0.514/0.347 ns
sg13g2_buf_4          14.5 um2 0.124 ns   0.037 ns   3, 0.372/0.230/0.155 ns      7, 0.868/0.536/0.363 ns
sg13g2_buf_8          23.6 um2 0.090 ns   0.026 ns   4, 0.360/0.225/0.156 ns      9, 0.809/0.506/0.351 ns
sg13g2_buf_16         45.4 um2 0.087 ns   0.024 ns   4, 0.349/0.220/0.154 ns      10, 0.874/0.551/0.386 ns
===================== ======== ========== ========== ============================ ============================

The delays are given at slow, typical and fast. At the cell's present load
of 30 fF the kit's Liberty gives 0.321, 0.401 and 0.701 ns at slow for the
three delay cells, with output slews of 0.202, 0.203 and 0.217 ns, and 0.109
and 0.100 ns for sg13g2_buf_8 and sg13g2_buf_16, with 0.045 and 0.034 ns.

The three ways of taking the advance compare as follows.

(a) Delay cells in the register tree, as now. About 0.8 ns at slow takes an
sg13g2_dlygate4sd1_1 ahead of an sg13g2_dlygate4sd3_1 (about 0.92 ns at
slow and 0.40 ns at fast). The last cell's output slew at the trunk's load is 0.217 ns
at slow, 3 ps under the tree's slew bound. These cells are made for data
paths, and their delay moves with their slow output edge.

(b) Clock buffers in the register tree. Four sg13g2_buf_8 give 0.36 ns at
slow and nine give 0.81 ns, with a stage slew of 0.026 ns. At fast the same
chains give 0.156 and 0.351 ns, which is 43% of their slow delay against 40%
for a chain of sg13g2_dlygate4sd1_1. They cost area (212 um2 for nine) and
clock power on every stage, which this run did not measure.

(c) Taking the memory clock earlier. The memory clock already comes from the
port ahead of the register tree. Its second level and wires take 0.41 to
0.49 ns at slow on rsdec_compact (section 6), so a buffer of its own near the
port that drives the one symbol memory directly can gain at most that much,
less the wire to the memory, which depends on the floorplan. The register
tree and every port arc stay as they are.

Options (a) and (b) add their delay to every core_clk register. The block's
own port slacks keep their figures, apart from 0.1 times the added delay on
the inputs' hold (0.035 ns at fast for 0.35 ns added), against the worst input
hold of 0.107 ns at fast on rsdec and 0.113 ns on rsdec_compact. A chip sees
each output's clock to output arc and each input's hold window grow by 1.05
times the added delay. Option (c) leaves both unchanged. All three take the
added advance from the setup of every path from a register into the memory,
and add it to the hold at the memory's inputs at fast. The read data's hold
at its capture registers allows far more advance at fast than any of them
gives, since the memory's read at fast takes 2.65 ns.

Option (c) is recommended first, as it costs no port budget and no clock
power. The rest, about 0.1 to 0.3 ns at slow depending on the memory's
place, is best taken with sg13g2_buf_8 stages in the register tree in place
of the delay cell. A larger delay cell would leave no slew margin on the
trunk, and delay cells give slightly less of their delay at fast, where the
memories' input hold needs it.

8. Not covered
==============

The alternatives were worked from the kit's Liberty and from the released
layouts. None was built, and no clock tree with them was timed or signed off.
The clock power of a buffer chain was not measured. The port slacks of this
run are not sign-off's, for the reason given in section 4, and only their
change is measured. In the compact derivative's shift mode ``scan_en`` is
timed as an input and reaches every register, so the report's port
registers there are all 8,675 core_clk registers and its port skew is the
whole tree's spread (134.7 ps at slow). The 150 MHz constraints were not
timed, and the falling arcs of the cell are given in the reports alone. The
cross-check in the open timer (section 4) was a session by hand on the slow
and fast corners, and is not part of the report.
