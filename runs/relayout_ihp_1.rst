..
   -----------------------------------------------------------------------------
   relayout_ihp_1.rst  Layouts of every level on the mended ring node
   -----------------------------------------------------------------------------

====================================================
Layouts on the mended ring node (run relayout_ihp_1)
====================================================

1. Cause
========

The ring node captured a frame's command, register address and data bytes by
its byte count, which at a frame's first byte still holds the previous
frame's count, so a malformed frame of 1 or 2 bytes after a 2-byte frame was
answered with register address 0x5A (commit 4724c87 mends it, commit 0299f5a
adds its unit bench test). The change is a few gates in the ring node, but
synthesis of the new RTL gives a netlist that differs throughout: 48,625
cells against 48,874 for rsdec, met at 150 MHz by 0.003 ns against 0.03 ns
on the estimates, and 48,579 against 48,497 for the symbol macro derivative.
Every laid-out level was therefore laid out anew from committed files, each
in a build folder of its own, with the trials below in folders of their own
(``TRIAL_SETTINGS``). Setup is given at slow and hold at fast from the flow's
own reports after the ECO stage, with ``scan_en`` low where a level times it,
and cells and cell area as the flow counts them, macros taken out.

2. rsdec
========

rsdec's flow ran unchanged and its layout serves both grades. Its figures
against release 1.4's layout are given in the following table.

=============================== ================ ================
Item                            Release 1.4      Release 1.7
=============================== ================ ================
Cells                           60,375           59,803
Cell area                       1,058,167 um2    1,053,089 um2
Setup at slow, 150 MHz (flow)   +0.628 ns        +0.629 ns
Hold at fast (flow)             +0.098 ns        +0.073 ns
Overflow, router violations     0, 0             0, 0
=============================== ================ ================

3. Symbol macro derivative
==========================

The derivative's flow of release 1.6 ran unchanged on its new netlist
(sym_r1) and left setup at +0.856 ns, with its worst path from ``in_chan[0]``
through eight levels of the input stage's logic into ``u_input.head[6]``.
That register's clock arrives 0.26 ns before the input budget's reference,
the gated clock of the input stage's spare entry. Below it lie the enable of
the symbol macro's read port (+0.90 ns, from ``u_output.queue_valid[3]``
through an inverter of size 2 that drives 167 fF) and four node update paths
of engine slice 2 (+0.906 to +0.910 ns). The register tree came out 0.11 ns
shallower than in release 1.6, so the symbol macro's clock runs 1.996 ns
ahead of the registers at slow, under the clock report's least of 2.04 ns.
Two attempts followed, each from the same placement and clock trees, then
three layouts that change the register tree's delay and the ECO stage, and
four runs of the ECO stage alone.

=========== ============================================ ======= ============== ========= ========
Trial       Change                                       Cells   Cell area      Setup     Hold
=========== ============================================ ======= ============== ========= ========
sym_r1      release 1.6's settings                       59,219  1,051,245 um2  +0.856 ns +0.085 ns
sym_r2      repair before routing aims at 1.10 ns        59,305  1,051,835 um2  +0.818 ns +0.078 ns
            (``setup_margin``)
sym_r3      ECO stage without its few-cells restraint    59,961  1,058,109 um2  +0.960 ns +0.085 ns
            (``eco_setup_few_cells 0``)
sym_r4      a buffer of size 2 behind the register tree  59,300  1,051,523 um2  +0.874 ns +0.090 ns
            delay cell
sym_r5      the buffer ahead of the delay cell instead   59,300  1,051,517 um2  +0.882 ns +0.084 ns
sym_r6      sym_r5 with the ECO stage's full setup       60,178  1,060,188 um2  +1.045 ns +0.084 ns
            repair
=========== ============================================ ======= ============== ========= ========

A higher margin before routing left the routed paths where they were, since
the worst paths are set by wires and clocks that the repair does not change.
The ECO stage without its restraint inserted 742 buffers, 143 cells over the
derivative's cell target, and stopped at +0.960 ns on the symbol macro's read
path into ``u_output.captured[46]``, which the short advance limits.

The symbol memory's read path and its read enable path share the advance:
at 1.996 ns the read keeps +0.960 ns and the enable +0.900 ns, so the
advance had to grow and the enable's logic had to be repaired. The routed
block of sym_r1 keeps only +0.342 ns before its ECO stage (the compact
derivative keeps +0.784 ns). Its worst routed path enters at ``out_ready``,
whose port buffer, of size 1, drives 129 fF with a slew of 0.82 ns; the
update paths of engine slice 2 start at a repeater of size 1 that drives
213 fF, about 1 mm of wire to logic near the core's west end; and the paths
from ``in_chan`` run from the pins at x = 2,567 um to the input stage's
logic at x = 1,430 to 1,700 um and back to ``u_input.head`` at x = 2,365 um.
A few cells at a time the ECO stage resizes the first two kinds and stops at
the third.

sym_r4 put a buffer of size 2 behind the delay cell, which then drove 4.5 fF
instead of the tree's first buffer and gained as much as the buffer added:
the advance fell to 1.988 ns. sym_r5 put the buffer ahead of it, and the
registers' clock came 0.11 ns later: the symbol memory runs 2.104 ns ahead
at slow, the node memories 1.867 to 1.907 ns, and the read path keeps
+1.069 ns. Four runs of the ECO stage alone on routed databases of sym_r1
and sym_r5 measured the repair (setup after detailed routing):

=========== ============================================ ========================= =========
Run         ECO stage                                    Changes                   Setup
=========== ============================================ ========================= =========
sym_e1      sym_r1, few cells, with a higher price of    105 resized               +0.896 ns
            area for each step
sym_e2      sym_r4, full repair                          688 buffers, 87 resized   +0.960 ns
sym_e3      sym_r5, full repair (as sym_r6)              878 buffers, 325 resized  +1.045 ns
sym_e4      sym_r5, full repair aimed at 1.01 ns         809 buffers, 97 resized   +1.024 ns
=========== ============================================ ========================= =========

Changing a few cells at a time does not reach +1.0 ns on this placement, and
the full repair needs about 800 to 880 buffers. sym_r6 is kept as the
derivative's layout (``flow/sym1024.tcl``): it meets +1.0 ns and both
bounds of the advance, and misses the cell target by 360 cells (0.6%) and
4,002 um2 of cell area (0.4%), which is listed. The ECO stage's aim stays at
1.05 ns, since sym_e4's 1.024 ns leaves little for the difference between
the flow's timer and sign-off's, and saves only 69 buffers.

4. Compact derivative
=====================

The derivative's flow of release 1.5 ran on the new netlist and stopped at
global route with 9 gcell edges over the held-back capacity by 10 tracks,
every one with free tracks. The edges lay on Metal3 at the west mouth of the
channel of ``u_sym_ram_3``, where the placer had packed 292 cells of the
register file, and its repair had 430 endpoints under its margin, led by the
write enables of the node macros. The trials that followed are given in the
following table, in the order run.

=========== ============================================ ============== ======= ============== ========= ========
Trial       Change                                       Overflow       Cells   Cell area      Setup     Hold
=========== ============================================ ============== ======= ============== ========= ========
compact_r1  release 1.5's settings                       7 edges        -       -              -         -
compact_r2  partial blockages at 50% on 40 um west of    0              62,153  1,087,323 um2  +1.024 ns +0.105 ns
            each channel mouth
compact_r3  compact_r2 without the register tree delay   0              60,592  1,065,993 um2  +1.053 ns +0.106 ns
            cell
compact_r4  no blockage, the column and its channels     15 edges       -       -              -         -
            at full capacity
compact_r5  no blockage, no delay cell, Metal3 holds     5 edges        -       -              -         -
            back 40%
compact_r6  as compact_r5 with Metal3 at 35%             1 edge         -       -              -         -
compact_r7  as compact_r6 with Metal2 at 55%             1 edge         -       -              -         -
compact_r8  blockages of 15 um at 50%, no delay cell     2 edges        -       -              -         -
compact_r9  compact_r8 with Metal2 at 55% and Metal3     0              60,211  1,060,268 um2  +0.107 ns +0.102 ns
            at 35%
compact_r10 no blockage, no delay cell, Metal2 at 50%    0              59,864  1,054,856 um2  +1.073 ns +0.105 ns
            and Metal3 at 35%
=========== ============================================ ============== ======= ============== ========= ========

In compact_r2 the clock report failed at every memory: the register tree's
mean arrival at slow was 2.694 ns against 2.469 ns in release 1.5, so the
memories ran 1.53 to 1.65 ns ahead of the registers, over the derivative's
bound of 1.47 ns, and the repair on global routes took 1,069 buffers on the
register to memory paths. Without the delay cell (compact_r3) the advance
was 1.08 to 1.20 ns at slow and the clock report passed, but the layout held
989 hold buffers against 283 in release 1.5, on register to register paths
into ``u_interp.g_bank[*].held``, ``u_search.u_locator.lambda_term`` and the
output stage's result registers. Sign-off's power check gave it 28.849 mW
against the goal of 28.3 mW (a run of the slack, power, clock and IR checks
alone). Every layout whose global placement had the blockages needed 300 to
400 hold buffers at the repair stage, against 74 to 86 without them, and 705
to 989 in all. compact_r9 also ended with setup at +0.107 ns on a path that
the ECO stage could not mend, and was not taken further.

Without blockages the placement is release 1.5's flow's, and the overflow
moved with the capacity held back. Leaving the column at full capacity
(compact_r4) drew more routes into the mouths and left 15 edges over at the
gcells west of the column's halo. With 35% held back on Metal3 the mouths
cleared on that layer, and one Metal2 edge stayed one track over, at the
mouth of ``u_sym_ram_3``'s channel (compact_r6) and, with Metal2 at 55%, at
that of ``u_sym_ram_0`` (compact_r7). compact_r10 holds back 50% of Metal2
and 35% of Metal3, routes with no overflow and no router violation, needs
235 hold buffers, and keeps release 1.5's cell count and area within 99
cells and 190 um2. It is the derivative's layout (``flow/compact.tcl``).
