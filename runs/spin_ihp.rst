..
   -----------------------------------------------------------------------------
   spin_ihp.rst  Layout trials of release 1.4's base-layer spin
   -----------------------------------------------------------------------------

=======================================
Release 1.4 base-layer spin: trial runs
=======================================

1. Runs
=======

Each trial ran the whole layout flow from synthesis to the extracted final
layout (``make final parasitics``, about 4 minutes on 8 threads), and
sign-off's slack, clocks, power and, where given, IR checks alone
(``signoff run --only``) on that layout. The changes of each trial were
committed in the commits named, some after the trial ran. The workload,
corner and power settings are release 1.3's (run signoff_ihp_8), and power is
sign-off's.

============= ============================================================ ===========
Run           Change against the run before                                Commits
============= ============================================================ ===========
spin_ihp_1    release 1.3's function in the sources; spare flops behind    a4bdecb
              a clock gate held closed; the clock tree stage stops on a
              copied root and puts clock roots on rail segments of their
              own
spin_ihp_2    clock gates on the rarely loaded registers (RTL); the        e3d4a35,
              tree builder makes no copies (its first run stopped at       d8e19d4,
              the new check, with four copies of the ring_clk root);       464ee7a
              scan bands without a reset flop borrow one
spin_ihp_3    setup repair on the failing paths alone, to a margin of      d8e19d4,
              0.25 ns                                                      464ee7a
spin_ihp_4    the ring_clk spare flops back on the ring tree, without      464ee7a
              their gate
spin_ihp_5    spin_ihp_4 with repair on all paths                          (not kept)
spin_ihp_6    no path timed from ``scan_en`` in the flow; repair on the    464ee7a
              failing paths alone again
spin_ihp_7    the test-mode reset bypass timed in the flow to 6.0 ns,      (not kept)
              in every stage
spin_ihp_8    the reset bypass timed in the repair and global route        acd6eff
              stages only
============= ============================================================ ===========

The figures of each trial are given in the following table. Setup is
functional at the slow corner at 150 MHz, from sign-off where it ran and
otherwise from the flow's own final report (marked f). Cells and area are the
flow's. Skew and port skew are sign-off's at 150 MHz.

============= ========= ========= ========= ========= ======= ====== ======== ==========
Run           Power     Power     Setup     Setup     Skew    Port   Cells    Area
              137 MHz   150 MHz   150 MHz   137 MHz   ns      skew            um2
              mW        mW        ns        ns                ps
============= ========= ========= ========= ========= ======= ====== ======== ==========
signoff_ihp_8 33.91     36.65     0.707     1.340     0.553   234    60,959   1,068,159
spin_ihp_1    -         35.43     0.465     -         0.185   82     61,140   1,063,567
spin_ihp_2    -         30.85     0.402     -         0.199   72     60,557   1,073,802
spin_ihp_3    -         -         0.012 f   -         -       -      60,919   1,069,897
spin_ihp_4    -         -         0.009 f   -         -       -      60,291   1,060,876
spin_ihp_5    -         -         0.507 f   -         -       -      62,600   1,084,636
spin_ihp_6    27.83     29.97     0.614     0.825     0.174   60     59,833   1,053,248
spin_ihp_7    -         -         0.198     0.831     -       -      -        -
spin_ihp_8    27.82     29.96     0.656     1.289     0.176   68     59,886   1,053,932
============= ========= ========= ========= ========= ======= ====== ======== ==========

2. What each trial showed
=========================

spin_ihp_1. With the spare flops behind their gate, the tree builder built the
register tree from one root, mostly of inverters, and made no copy. Skew fell
from 0.553 to 0.185 ns and port register skew from 234 to 82 ps, and the IR
drop at 150 MHz from 0.197% to 0.0995% (VDD) and 0.083% (VSS). The mean clock
arrival at slow rose from 2.195 to 2.637 ns, and setup at 150 MHz fell to
0.465 ns on ``in_chan[3]`` into ``u_input.head[10]``. Power fell by 1.2 mW.

spin_ihp_2. The RTL clock gates took 150 MHz power from 35.43 to 30.85 mW. With
them, the builder went back to a tree of buffers (CTS-0934 in its log) and
copied the ring_clk root buffer four times. The clock tree stage stopped at the
new root check (``check_tree_roots ring_clk``), and the builder's option that
makes no copies (Tools of the rsdec flow) cured it. Setup at 150 MHz fell to
0.402 ns on a slice's capture register into its write data: the capture
register drives 189 fF with a slew of 0.98 ns, which the repair left since the
path met its margin of 0 ns. One scan band of 1,235 flops held no flop with a
reset; the stitching now takes the nearest one from a neighbouring band.

spin_ihp_3 and spin_ihp_4. Setup repair on the failing paths alone stopped at
the first endpoint it could not mend and changed nothing else: the ring spare
clock gate's test enable (``scan_en`` into a ring_clk gating check, -1.75 ns),
then memory enables and ``scan_en`` into the ring_clk flops' scan enables
(-2.07 and -1.81 ns). Setup came out at 0.012 and 0.009 ns. The ring spare
gate was dropped: the four ring_clk spare flops draw about 4 uW at 25 MHz.

spin_ihp_5. Repair on all paths reached 0.507 ns but added 2,300 cells and
31,000 um2, over release 1.3's area, most of it spent on ``scan_en`` into the
ring_clk scan enables (-1.10 ns at the repair stage), a path that no sign-off
mode times.

spin_ihp_6. Sign-off holds ``scan_en`` by case analysis in every mode, so the
flow now times no path from it (flow settings, ``free_scan_enable``). Repair on
the failing paths alone then met its margin at every stage: 59,833 cells,
1,053,248 um2, setup 0.614 ns at 150 MHz. Power was 27.83 mW at 137 MHz and
29.97 mW at 150 MHz. At 137 MHz sign-off's setup figure was 0.825 ns, set by
the shift mode's reset bound: ``core_rst_n`` through the test-mode bypass to
``u_search.u_result.root_index[1]`` took 6.25 ns of the 7.30 ns, through 28
buffers of the reset tree, which no stage of the flow times. The IR drop on
VDD read 0.149% at ``u_output.queue[0][13]``.

spin_ihp_7. With the bypass timed to 6.0 ns in every stage, the clock tree
stage built the register tree 0.37 ns later (mean arrival 2.97 ns at slow), the
memories' advance at slow grew to 1.97 ns, and setup at 150 MHz fell to
0.198 ns on ``u_output.result_buffer[0]`` into a symbol memory's enable.

spin_ihp_8. Timed in the repair and global route stages only, the bypass kept
1.744 ns in the shift mode, the tree stayed at 2.602 ns, and every target of
release 1.4 but the spare readiness check was met on this layout, as the
following tables give. Section 4 gives why the release's layout is that of a
later trial.

3. spin_ihp_8 against release 1.3
=================================

The figures of spin_ihp_8 are given in the following table beside release
1.3's (signoff_ihp_8, level rsdec_eco1 at 137 MHz and rsdec_150_eco1 at
150 MHz). IR drop and the memories' advance come from sign-off's IR check and
the project's clock report (``make clock-report``).

================================== ================ ================ ==========
Item                               signoff_ihp_8    spin_ihp_8       Target
================================== ================ ================ ==========
Power at 137 MHz                   33.91 mW         27.82 mW         30.5 mW
Power at 150 MHz                   36.65 mW         29.96 mW         33.0 mW
Setup at slow, 137 MHz             1.340 ns         1.289 ns         1.0 ns
Setup at slow, 150 MHz             0.707 ns         0.656 ns         0.50 ns
Hold at fast                       0.083 ns         0.086 ns         0.05 ns
Clock skew                         0.553 ns         0.176 ns         0.25 ns
Port register skew                 234 ps           68 ps            120 ps
Mean clock arrival, slow           2.195 ns         2.602 ns         -
Memory advance at fast, least      0.373 ns         0.492 ns         0.30 ns
IR drop at 150 MHz, VDD and VSS    0.197%, 0.102%   0.110%, 0.073%   0.12%
Cells (flow)                       60,959           59,886           60,959
Cell area (flow)                   1,068,159 um2    1,053,932 um2    1,068,159
Routed utilization                 55.8%            55.3%            55.8%
================================== ================ ================ ==========

Power by class, from ``scripts/power_breakdown.py`` on sign-off's power of
each layout, is given in the following table in mW.

================ ========= ========= ========= =========
Class            1.3       1.4       1.3       1.4
                 137 MHz   137 MHz   150 MHz   150 MHz
================ ========= ========= ========= =========
Clock tree       6.194     4.682     6.740     5.081
Clock gates      0.291     0.404     0.316     0.440
Flop clock pins  10.910    6.871     11.870    7.424
Flop data        6.372     6.468     6.861     6.968
Memories         3.365     3.363     3.555     3.553
Combinational    6.034     5.952     6.501     6.412
Spares           0.664     0.004     0.727     0.004
Leakage          0.081     0.081     0.081     0.081
Total            33.910    27.825    36.651    29.963
================ ========= ========= ========= =========

The flops behind a clock gate rose from 7,154 to 8,229 of 8,894 (8,773 in
release 1.3, with the 120 spare flops; 116 of these behind their own gate now).
The ungated flops of ``u_output`` (its queue and read tags, 1.06 mW at
137 MHz) and of ``u_interp`` (its slices' pass stage, 1.78 mW) lead what is
left. Figures of the release itself come from its clean run, signoff_ihp_9.

4. Trials after spin_ihp_8
==========================

spin_ihp_8 failed the spare readiness check: placement had pulled the ring
domain's synchronizer ``u_ring.u_core_reset_sync`` 290 um toward its
core-domain source, 363.7 um from the nearest ring spare flop against a reach
of 170 um. Its abstract also showed that the pin placer had moved pins with
the new netlist (``core_clk`` by 5.9 um, ``core_rst_n`` by 154 um). The trials
that followed are given in the following table, with sign-off's figures at
150 MHz where it ran (slack, clocks, power and IR alone).

============= ============================================================= ===========
Run           Change against the run before                                 Commits
============= ============================================================= ===========
spin_ihp_9    each synchronizer's first stage placed beside its second      f8ca0e5
spin_ihp_10   setup margin 0.35 ns                                          f8ca0e5
spin_ihp_11   tree skew bound 0.10 ns; the tree came out the same, as the   (not kept)
              builder keeps 156 ps in hand whatever the bound
spin_ihp_12   signal pins placed where release 1.3 has them                 bf77c16
spin_ihp_13   a region round the ring spare flops for the ring domain's     (not kept)
              registers, 120 um; global routing overflowed by one edge
spin_ihp_14   the same region at 150 um; overflow by two edges              (not kept)
spin_ihp_15   ring registers beyond 140 um of every ring spare flop moved   4b40d3f
              toward the nearest one (16 moved)
spin_ihp_16   the memory clock tree's cells kept off each other's rail       (in befaded)
              segments and moved to a quarter of the strap pitch from a
              VDD feed
spin_ihp_17   those cells also moved to the row, within twelve, with the     befaded
              fewest flops near them
spin_ihp_18   the memory tree buffered every 150 um along its wires         (not kept)
spin_ihp_19   the same every 400 um                                         (not kept)
============= ============================================================= ===========

============= ======== ========= ======= ====== ========= ========= ======== ==========
Run           Power    Setup     Skew    Port   IR VDD    Readiness Cells    Area
              150 MHz  150 MHz   ns      skew   150 MHz                      um2
              mW       ns                ps
============= ======== ========= ======= ====== ========= ========= ======== ==========
spin_ihp_10   29.99    0.681     0.235   114    0.119%    pass      59,872   1,054,027
spin_ihp_12   -        0.612 f   -       -      -         fail      60,097   1,060,880
spin_ihp_15   30.46    0.623     0.182   59     0.203%    pass      60,284   1,057,458
spin_ihp_16   30.46    0.618     0.172   59     0.202%    pass      60,142   1,056,369
spin_ihp_17   30.45    0.628     0.169   60     0.153%    pass      60,375   1,058,167
============= ======== ========= ======= ====== ========= ========= ======== ==========

With release 1.3's pin places the register tree came out later (mean arrival
at slow 2.78 ns in spin_ihp_15 and 16) and the memory clock tree put its
level-one buffer ``clkbuf_1_0__f_core_clk_macro`` (``sg13g2_buf_16``, 76 uW)
among the root search's evaluators at about 1,005 um, 480 um. The VDD rail
there dropped 2.43 mV (0.202%), where spin_ihp_8, with that buffer elsewhere,
read 1.31 mV beside the same logic. Moving the buffer to a quarter of the
strap pitch from the feed (spin_ihp_16) did not change the figure. Moving it
also to the row with the fewest flops near it (spin_ihp_17) took the drop to
1.84 mV (0.153%) at the buffer's new place, so the buffer alone draws most of
that drop wherever it stands. Two more trials buffered the memory tree's long
wires every 150 um and 400 um, to share that current among rail segments:
the tree grew to 50 and 31 cells, its latency from about 0.6 to 1.5 and
1.1 ns, and the clock tree stage stopped on its own rule, with tree cells
sharing rail segments (spin_ihp_18 and 19, not kept). spin_ihp_17 is the
layout of release 1.4. Its IR drop of 0.153% misses the target of 0.12%
after three attempts, and stays listed.

5. What was not run
===================

No trial ran sign-off whole; spin_ihp_8 ran it once (run record of release
1.4). The IR check ran on spin_ihp_1, 6 and 8 only, at 150 MHz, and on
spin_ihp_8 at 137 MHz too. spin_ihp_3, 4, 5 and 7 were judged by the flow's own
report, and spin_ihp_7 by sign-off's slack alone.
