..
   -----------------------------------------------------------------------------
   eco_ihp_2.rst  ECO stage on an extraction of each corner
   -----------------------------------------------------------------------------

=====================================================
Run eco_ihp_2: ECO stage on per-corner extraction
=====================================================

1. Run
======

The ECO stage (``flow/eco.tcl``) timed both corners on one extraction at the
rules' nominal capacitance, with the via resistances that the platform's wire
settings leave in the database. Sign-off extracts otherwise: the same rules,
the technology LEF's via resistances, and the capacitance scaled by 1.12 at
the slow corner and by 0.88 at the fast one, with resistance unchanged. The
stage now extracts each corner that way (``flow/extract.tcl``) and reads
each SPEF for its own corner only, so that its repairs are judged as
sign-off judges them.

The stage was run twice on a copy of the routed database of the layout that
passed sign-off in signoff_ihp_3. The first run used the committed stage,
limited to 4 processors. The second used a copy of the stage with a hold
margin of 0.15 ns instead of 0.05 ns and 4 router threads, so that a repair
round runs, as in eco_ihp_1.

2. Extraction against sign-off
==============================

The database holds 2 ohm for each of Via1 to Via4, a tenth of the LEF's
20 ohm, so the former extraction gave 2.40 Mohm of total resistance against
sign-off's 10.29 Mohm. With the LEF's values the two agree within 0.4%. The
layout tool's extraction reads more capacitance than sign-off's on the same
rules, most on short nets. The sums over all 58,063 nets and the spread of
the per-net ratio (nets over 1 fF) are given in the following table, against
the SPEF of signoff_ihp_3.

====== ============ ============ ======= ============ ============ ===============
Corner C eco_ihp_2  C sign-off   Ratio   R eco_ihp_2  R sign-off   Net C, 5/50/95%
====== ============ ============ ======= ============ ============ ===============
slow   580,951 fF   565,555 fF   1.027   10.259 Mohm  10.295 Mohm  -0.7/+5.6/+18%
typ    518,706 fF   504,960 fF   1.027   10.259 Mohm  10.295 Mohm  -0.8/+5.4/+17%
fast   456,462 fF   444,365 fF   1.027   10.259 Mohm  10.295 Mohm  -0.9/+5.2/+16%
====== ============ ============ ======= ============ ============ ===============

Some nets at the slow corner are given in the following table.

=================================== ========== ========== ========== ==========
Net                                 C ours     C sign-off R ours     R sign-off
=================================== ========== ========== ========== ==========
u_ring.frame_addr[6]                10.10 fF   9.48 fF    210.0 ohm  211.3 ohm
clknet_leaf_16_u_search__00007_     23.49 fF   21.36 fF   821.5 ohm  823.5 ohm
net12929                            7.33 fF    7.08 fF    124.8 ohm  125.3 ohm
u_input._00819_                     2.86 fF    2.26 fF    124.5 ohm  124.7 ohm
=================================== ========== ========== ========== ==========

Long nets can read less. The load of ``u_regs._4620_/Y``, on the worst path
of the shift mode, reads 78.0 fF against 82.0 fF.

On the final database of the same layout, a session with one corner loaded
(``make worst-paths``) reads a functional setup slack of 0.835 ns at slow on
this extraction and 0.877 ns on sign-off's own SPEF, against sign-off's
0.877 ns. Hold at fast reads 0.076 ns and 0.074 ns, against 0.074 ns. The
timing agrees within 1 ps once the parasitics are the same, so the rest
comes from the extraction.

3. Normal run
=============

Nothing missed, and the stage wrote the routed block back unchanged. Its
database and DEF are byte for byte those of the routed stage and of the
previous ECO stage, so the final layout of the default flow stays as it was.
The stage's figures of the routed block are given in the following table, in
ns. The stage leaves scan_en free, so its setup figure includes the scan
enable paths. The functional row holds scan_en low, as sign-off's
functional mode does.

============================================= ========== ========== ==========
Timing                                        Setup slow Hold slow  Hold fast
============================================= ========== ========== ==========
One nominal extraction (signoff_ihp_3 build)  0.697      0.246      0.084
Per-corner extraction, eco_ihp_2              0.445      0.224      0.076
Per-corner extraction, functional mode        0.835      0.224      0.076
Sign-off, functional mode, signoff_ihp_3      0.877      0.220      0.074
============================================= ========== ========== ==========

The stage's setup figure fell by 0.25 ns. The ten times higher via
resistance slows the scan enable tree, whose worst ends are the scan enables
of the ring registers (0.48 ns) and of a descriptor clock gate (0.44 ns).
These stay above the stage's setup margin of 0.

4. Forced round
===============

With a hold margin of 0.15 ns the round inserted 3,327 hold buffers and
resized 182 cells, repaired 21 antenna nets with 22 jumpers, and the router
went from 1,004 markers in its first pass to none in its second. The whole
stage took 18 s. The figures before and after are given in the following
table. The stage's own figures are in the first three columns, and those of
a one-corner session on the stage's database (functional mode, as in
``make worst-paths``) in the last two.

====== ========== ========== ========== ========== ========== ==========
Round  Setup slow Hold slow  Hold fast  Cells      Func setup Func hold
====== ========== ========== ========== ========== ========== ==========
Before 0.445 ns   0.224 ns   0.076 ns   57,564     0.835 ns   0.076 ns
After  0.442 ns   0.380 ns   0.151 ns   60,891     0.834 ns   0.151 ns
====== ========== ========== ========== ========== ========== ==========

The repair reached its margin at the fast corner, where the one-corner
session reads the same 0.151 ns, and it cost 1 ps of setup.

5. Not checked
==============

The forced round's layout was not taken through sign-off, and only the
router checked its wiring. The capacitance that the layout tool extracts
stays 2.7% above sign-off's, so the stage reads functional setup 42 ps
worse at slow, and the shift mode's bound from the ring address to the
register read data 31 ps better, than sign-off does. The stage does not time
the typical corner. The finish stage still writes its SPEF on one nominal
extraction with the database's via resistances.
