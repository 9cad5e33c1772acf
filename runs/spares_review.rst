..
   -----------------------------------------------------------------------------
   spares_review.rst  Causes of the IR drop and clock skew of release 1.2
   -----------------------------------------------------------------------------

===================================================
Release 1.2 review findings: IR drop and clock skew
===================================================

1. Runs
=======

Release 1.2 (run signoff_ihp_7, commit b8742c6) doubled the static IR drop
against release 1.1 and widened the clock skew that sign-off reads from 0.186
to 0.553 ns. Both causes were traced in the layout of that run, which the
ECO of release 1.3 keeps, from sign-off's own reports of the 150 MHz level
and from four layouts built for the comparison. Each was built with the flow
of commit bfe6878, whose layout scripts equal those of b8742c6, in a copy of
the project with one change, as the following table gives. The spare groups
were taken out by emptying the spare areas in the copy's layout settings, the
decap cells by emptying their list, and the copies of the root buffer by the
tree builder's own option (Tools of the rsdec flow, section 6).

================ ===================================================== ========= ========= ======== ============
Run              Change against the release flow                       Setup ns  Hold ns   Cells    Area um2
================ ===================================================== ========= ========= ======== ============
signoff_ihp_7    release 1.2, spare and decap cells                    0.723     0.083     60,901   1,067,843
spares_review_1  no spare groups, from synthesis                       0.856     0.064     60,760   1,062,690
spares_review_2  no spare groups and no decap cells, from synthesis,   0.856     0.064     60,760   1,062,690
                 which repeats spares_ihp_7
spares_review_3  register trees built without copies of the root       0.509     0.083     61,655   1,071,338
                 buffer, from the placement of signoff_ihp_7
spares_review_4  no decap cells, from the global routes of             0.723     0.083     60,901   1,067,843
                 signoff_ihp_7, which repeats spares_ihp_6
================ ===================================================== ========= ========= ======== ============

Setup is functional at the slow corner and hold at the fast corner at
150 MHz, from the flow's final timing on the open extractor's parasitics, and
the cell counts and areas are the flow's.
Every run routed with no overflow, no router violation and no antenna
violation. Sign-off's IR check ran alone (``--only ir``) at 150 MHz on each
of the four, one run at a time, each with an output folder of its own. The
new clock tree report (``make clock-tree-report``) read signoff_ihp_7 with
sign-off's SPEF and runs 1 and 3 with the flow's SPEF, which equals sign-off's
net for net (the typical corner of run 1 was compared, date aside).

2. Static IR drop
=================

Sign-off's IR check of signoff_ihp_7 at 150 MHz gave the following lines.

.. code-block:: text

   drop/VDD  0.19667 % (at most 2), 2.36 mV at u_search._07872_ (935.963, 460.76)
   drop/VSS  0.10183 % (at most 2), 1.22 mV at rebuffer3118 (951.47, 465.187)

At 137 MHz the same check read 0.180% (2.16 mV) at the same point.
The named cell is an xnor gate of 0.28 uW. The drop comes from the three
clock cells beside it, which share its VDD rail. The Metal1 rails join the
block grid only through the via stacks under the TopMetal1 straps, every
100.8 um, since the Metal5 straps lie between the rails (specification,
section 8.4). Each rail segment is therefore fed from its two ends. The
worst point lies on the rail at y = 461.16 um, 43.9 um east of the VDD strap
at x = 892.08 um and 56.9 um west of the one at x = 992.88 um. The cells on
that segment draw 176.5 uW, of which the clock cells of the following table
draw 163.6 uW.

=========================== ============== ============== ============ ============================
Cell                        Type           Origin um      Power uW     Role
=========================== ============== ============== ============ ============================
``clkbuf_0__2846_``         sg13g2_buf_16  928.3, 461.2   104.3        root buffer of the registers
``macro_clock_root``        sg13g2_buf_16  944.2, 461.2   47.8         memory clock root
``u_core_clock_buf.u_cell`` sg13g2_buf_8   937.9, 457.4   11.5         core_clk root buffer
=========================== ============== ============== ============ ============================

The current report holds 56 uA through the via stack at the west strap and
67 uA through the one at the east strap into this segment.

.. code-block:: text

   Metal1,891.9500,462.2020,Metal2,892.0800,461.1600,5.649e-05
   Metal1,992.8750,461.1600,Metal2,992.8800,461.1600,6.671e-05

The drop is 1.0 mV at the west stack and rises to 2.36 mV at the three
cells. The VSS figure comes from the same cluster, on the rail at
y = 464.94 um.

Without spares the same three cells stand near the middle of the core
(x = 1,620 um), 23 to 30 um from the strap at x = 1,597.68 um, on three
different rails, and none of them sets the worst drop (run spares_review_1).
The register tree root buffer draws 59.6 uW there and the memory clock root
95.5 uW. In the release layout the tree builder placed the core_clk root
buffer in the west half, at x = 938 um, after it had made a copy of it for the
east half (section 3). The clock tree stage places the memory clock root one
row above the root buffer, so on the same VDD rail, and the register tree's
root buffer stands beside them, driving the west branch's five leaf buffers
and two clock gates over x = 354 to 1,932 um. The spares thus moved the
roots, and the roots set the drop.

The IR figures of the five layouts are given in the following table.

================ ====== ====== ======== =================== =============================================
Run              Spares Decap  Copies   VDD drop            Worst VDD point
================ ====== ====== ======== =================== =============================================
signoff_ihp_7    yes    yes    yes      0.197%, 2.36 mV     clock roots, 935.96, 460.76 um
spares_review_4  yes    no     yes      0.188%, 2.25 mV     clock roots, 935.96, 460.76 um
spares_review_1  no     yes    no       0.115%, 1.38 mV     clock leaf of the input stage, 2180.14, 212.18
spares_review_2  no     no     no       0.084%, 1.00 mV     ``load_slew15030`` at the east end of the rails,
                                                            3393.1, 438.97
spares_review_3  yes    yes    no       0.266%, 3.19 mV     clock buffer ``clkbuf_6_33__f__2846_`` at the cut
                                                            end of a rail beside the symbol column,
                                                            2965.57, 453.72
================ ====== ====== ======== =================== =============================================

Runs 2 and 4 repeat spares_ihp_7 and spares_ihp_6, which had no decap cells.
The spares raise the worst drop from 0.084% to 0.188% without decap cells and
from 0.115% to 0.197% with them, at the same clock roots in both. With decap
cells the layout without spares reads its worst drop at another point,
although its other cells draw the same power. Every figure is under a seventh of
the 2% limit. The drop of this grid is set by where its strongest clock
buffers land against the straps. In run 3 the core_clk root buffer and the
memory clock root (102 uW) share a rail midway between two straps at
x = 1,645 um and read 0.65 mV there, with the register tree's root buffer on
another rail. Its worst drop lies at a 42.5 uW clock buffer at the end of a
rail that is cut beside the symbol column and fed from the west only.

3. Clock skew
=============

The clock tree report of signoff_ihp_7 at slow gave the following branches.

.. code-block:: text

   Trunk from the port
   cell                               master                 level      x_um     y_um  input_ns
   clkbuf_0_core_clk                  sg13g2_buf_8               1    821.52   315.63     0.109
   clkbuf_leaf_0_core_clk             sg13g2_buf_8               2   1635.60   738.99     0.384

   Branches below clkbuf_leaf_0_core_clk
   branch                             registers spares  ports           x_um  levels  min_ns mean_ns  max_ns
   u_core_clock_buf.u_cell                 3412     52      7      24-2957     9-10    2.283   2.388   2.478
   clone_1_u_core_clock_buf_u_cell         5378     64    166    1439-3386     8-9     1.924   2.073   2.140
   all                                     8790    116    173      24-3386     8-10    1.924   2.195   2.478

The tree builder made a copy of the core_clk root buffer at x = 2,357 um and
hung the east half of the register tree on it. The clock tree stage then
inserts the register tree delay cell on the output net of the root buffer,
which after the copy feeds only the west branch. So 3,412 registers wait for
the delay cell and the register tree's root buffer, and the 5,378 behind the
copy wait for neither. The specification puts the delay cell on the part of
the tree that every register shares (section 8.5), which the release layout
no longer holds. The two branches are given in the following table, with
input arrivals at slow.

==================== ===================================== =====================================
Item                 Root buffer (west)                    Copy (east)
==================== ===================================== =====================================
Buffer input         0.710 ns at 941.0, 459.3 um           0.715 ns at 2,357.0, 406.4 um
Next level input     0.897 ns (delay cell), 1.168 ns       0.973 ns (two buffers, one clock gate)
                     (``clkbuf_0__2846_``), 1.43 to 1.47
                     ns (five buffers, two clock gates)
Registers            3,412, x = 24 to 2,957 um             5,378, x = 1,439 to 3,386 um
Cells from the port  9 to 10                               8 to 9
Arrival              2.283 to 2.478 ns, mean 2.388 ns      1.924 to 2.140 ns, mean 2.073 ns
Spare flops          52, 2.30 to 2.39 ns                   64, 1.97 to 2.10 ns
Port registers       7                                     166
==================== ===================================== =====================================

The delay cell takes 0.271 ns at slow. The earliest registers are
``u_output.captured[8]`` to ``[10]`` at x = 3,273 to 3,309 um, y = 614 um
(1.924 ns, eight cells from the port), the latest
``u_interp.g_slice[1].u_slice.capture[7]`` at 898.8, 776.8 um (2.478 ns, ten
cells, a clock gate among them), 0.554 ns apart, as sign-off's skew of
0.553 ns. The port registers of both streams lie in the east. The earliest, ``u_output.queue[3][3]`` to ``[5]`` at
x = 2,943 to 2,948 um, arrive at 1.961 ns, 0.235 ns before the mean of
2.195 ns, which is sign-off's port skew of 0.234 ns. At fast the report reads
``u_input.spare[19]`` 0.115 ns before the mean, as sign-off does. The
registers that feed and read the symbol buffers lie behind the copy too. The
clock report of signoff_ihp_7 gives the symbol buffers 0.990 ns of advance at
slow and 0.373 ns at fast, against 1.137 and 0.419 ns in release 1.1 and the
targets of 0.80 and 0.30 ns.

The tree without spares (spares_review_1) has one root at x = 1,627 um, the
delay cell behind it for all 8,674 registers, and two branches of 2,923 and
5,751 registers that arrive at 2.215 to 2.351 and 2.172 to 2.367 ns. Its
spread is 0.195 ns and its port register skew 0.087 ns. The spare flops also
changed the kind of tree. The builder made it of buffers alone, with fewer
levels, where the tree without spares is mostly of inverters. The tree
builder's own lines on both trees stand in the tools' notes (Tools of the
rsdec flow, section 6). The trees are compared in the following table.

================================ ========================= =========================
Item                             signoff_ihp_7             spares_review_1
================================ ========================= =========================
Registers on core_clk            8,790 (116 spare flops)   8,674
Roots of the register tree       2 (root buffer and copy)  1
Registers behind the delay cell  3,412                     8,674
Cells from the port              8 to 10                   11 to 13
Inverters                        0                         1,164
Buffers                          1,585                     467
Leaves, registers per leaf       1,225, 7.18               1,213, 7.15
Arrival, slow                    1.924 to 2.478 ns         2.172 to 2.367 ns
Port register skew, slow         0.235 ns                  0.087 ns
================================ ========================= =========================

The arrivals by region are given in the following table, each leaf's
registers counted in the strip of 400 um that holds their mean x.

============= =========== ========= ================ =========== ========= ================
Strip um      Registers   Cells     Mean ns          Registers   Cells     Mean ns
              release     release   release          run 1       run 1     run 1
============= =========== ========= ================ =========== ========= ================
0-400         572         9-10      2.381            521         11-12     2.296
400-800       859         9-10      2.398            881         11-12     2.298
800-1200      793         9-10      2.386            796         11-13     2.300
1200-1600     1,162       8-10      2.320            1,111       11-13     2.297
1600-2000     1,219       8-10      2.118            1,246       11-12     2.296
2000-2400     1,388       8-10      2.116            1,359       11-12     2.291
2400-2800     1,833       8-9       2.065            1,827       11-12     2.259
2800-3200     928         8-9       2.059            901         11-12     2.256
3200-3600     36          8         1.989            32          11        2.252
============= =========== ========= ================ =========== ========= ================

The ring clock's root buffer was copied as well, and 101 of its 103
registers hang on the copy. The ring tree has no delay cell, and its
registers arrive within 6 ps.

4. What a later base-layer release would change
===============================================

The ECO keeps the tree, so release 1.3 keeps the skew of 0.553 ns, the port
register skew of 0.234 ns and the IR figure of 0.197%, all within their
bounds. A later release that may move base layers would build the register
tree with one root, so that the delay cell lies on every register's path
again, and would let the clock tree stage stop where the core_clk port
reaches more than one register tree root. Run spares_review_3 built the tree
without copies on the release placement. Its spread is 0.219 ns and its port
register skew 0.115 ns, but the tree is 0.50 ns later on average (mean
2.699 ns), and setup at 150 MHz at slow fell from 0.723 to 0.509 ns, as in
runs spares_ihp_9 and 10, because the port budgets count from the mean
arrival. Such a release would therefore also have to win back the latency
of the buffer-only tree. Why the builder kept to buffers with the spare flops
among its sinks was not found.

The same release would place the memory clock root and the register tree's
root buffer on rails of their own and within a few microns of a TopMetal1
strap. Run 3 shows that the worst drop then moves to the next strong clock
buffer at a weak point of the rails, so the placement of the clock buffers
against the straps and the cut ends of the rails sets this grid's figure.

5. What was and was not run
===========================

Sign-off ran its IR check alone at 150 MHz on runs 1 to 4 and nothing else
on them. The IR drop at 137 MHz was not rerun. The timing of runs 1 to 4 is
the flow's own, on the open extractor's parasitics, and sign-off's slack,
clocks and port skew checks were not run on them. The clock tree report was
run at slow and fast on signoff_ihp_7 and run 1, and at slow on run 3. Runs
2 and 4 got no clock tree report. The report stops with an error on a SPEF of
another layout (``net _3036_ has no parasitics``) and on a clock that the
block lacks. The effect of decap cells on the drop of the layout without
spares (0.084% against 0.115%, with the same cell currents) was not
explained. The IR solver's model was not examined, because the project does
not audit sign-off's checks. The large build folders of these runs were
deleted.
