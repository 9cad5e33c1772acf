..
   -----------------------------------------------------------------------------
   eco_ihp_2.rst  ECO stage on the open extractor's parasitics
   -----------------------------------------------------------------------------

=====================================================
Run eco_ihp_2: ECO stage on per-corner extraction
=====================================================

1. Run
======

The ECO stage (``flow/eco.tcl``) judges the routed block at the slow corner
on maximum and at the fast corner on minimum capacitance, as sign-off does.
It writes the block as DEF, and the open extractor (OpenROAD, the Makefile's
``EXTRACTOR``) reads that DEF with the LEFs and writes one SPEF for each
corner (``flow/extract_def.tcl``, ``flow/extract.tcl``). The rules are the
flow's, with the technology LEF's via resistances and the capacitance scaled
by 1.12 at slow and 0.88 at fast. The stage reads each SPEF for its own
corner only. Every read is checked against the database. Each net with a
load must have a SPEF entry, each entry must name a net of the block, and
the reading must give no warning, or the stage stops.

The stage was run twice on a copy of the routed database of the layout that
passed sign-off in signoff_ihp_3, limited to 4 processors. The first run
used the committed stage. The second used a copy of the stage with a hold
margin of 0.15 ns instead of 0.05 ns and 4 router threads, so that a repair
round runs, as in eco_ihp_1.

2. Extraction against sign-off
==============================

From the final DEF, the open extractor writes slow, typical and fast SPEFs
(``make parasitics``) that are byte for byte those of signoff_ihp_3 but for
the header date, which the stage leaves empty so that equal layouts give
equal files. From the routed DEF that the ECO stage writes, the nets come in
another order, and each of the 58,063 nets has exactly the total
capacitance of sign-off's SPEF.

The layout tool's own extraction was tried first, on the same rules and
corner scales. Its resistance agreed with sign-off's within 0.4%, but it
read 2.7% more capacitance (581.0 pF against 565.6 pF at slow), most of it
on short nets. The stage then read functional setup 42 ps worse at slow
than sign-off did, which is why the open extractor now stands in for this
step.

3. Normal run
=============

Nothing missed, and the stage wrote the routed block back unchanged. Its
database and DEF are byte for byte those of the routed stage and of the
previous ECO stage, so the final layout of the default flow stays as it was.
The stage took 39 s. These lines are from its log.

::

   eco: before  setup 0.463 ns slow (0.877 ns with scan_en low), hold 0.221 ns slow, 0.074 ns fast, 0 limit and 0 antenna violations
   eco: nothing misses, the routed block stands

The stage leaves scan_en free, so that scan paths get hold repair, and its
own setup figure then includes the scan enable paths. It also gives the
setup figure with scan_en held low, as in sign-off's functional mode. The
figures of the routed block are given in the following table, in ns.

========================================== ============ ============ ========== ==========
Timing of the routed block                 Setup slow,  Setup slow,  Hold slow  Hold fast
                                           scan_en free functional
========================================== ============ ============ ========== ==========
One nominal extraction (signoff_ihp_3)     0.697        -            0.246      0.084
Layout tool's extraction, by corner        0.445        0.835        0.224      0.076
Open extractor, by corner (eco_ihp_2)      0.463        0.877        0.221      0.074
Sign-off, functional mode (signoff_ihp_3)  -            0.877        0.220      0.074
========================================== ============ ============ ========== ==========

The functional figure of the layout tool's extraction came from a session
with one corner loaded. On the open extractor's SPEFs the stage agrees with
sign-off within about 1 ps. The two setup figures differ only by the paths
through scan_en, and both stay above the stage's setup margin of 0.

4. Forced round
===============

With a hold margin of 0.15 ns the round inserted 3,364 hold buffers and
resized 192 cells, repaired 21 antenna nets with 22 jumpers, and the router
went from 989 markers in its first pass to none in its second. The whole
stage took 87 s. The figures before and after are given in the following
table, in ns. The first four columns are the stage's own. The last three
come from sessions with one corner loaded on the stage's database and its
SPEFs (``scripts/worst_paths.tcl``), in the functional and shift modes.

====== ============ ========== ========= ========= ======= ========== ========= ===========
Round  Setup slow,  Setup slow Hold slow Hold fast Cells   Func setup Func hold Shift setup
       scan_en free functional                             slow       fast      slow
====== ============ ========== ========= ========= ======= ========== ========= ===========
Before 0.463        0.877      0.221     0.074     57,564  0.8765     0.0740    2.0670
After  0.460        0.876      0.380     0.150     60,928  0.8755     0.1502    2.0611
====== ============ ========== ========= ========= ======= ========== ========= ===========

The repair reached its margin at the fast corner and cost 1 ps of
functional setup and 6 ps of shift setup. The run's row in the table of runs
gives the round's functional setup, hold at fast and cell count.

5. Final layout against sign-off
================================

``make worst-paths`` times the final layout of signoff_ihp_3 on the SPEFs
of ``make parasitics``, one mode and one corner to a session. Its worst
slacks against those of signoff_ihp_3 are given in the following table.

===== ===== ====== =============== ============== ==========
Mode  Check Corner worst-paths, ns Sign-off, ns   Difference
===== ===== ====== =============== ============== ==========
func  setup slow   0.8765          0.8773         -0.8 ps
func  hold  fast   0.0740          0.0739         +0.1 ps
shift setup slow   2.0670          2.0672         -0.2 ps
shift hold  fast   0.0740          0.0739         +0.1 ps
===== ===== ====== =============== ============== ==========

``make clock-report`` now reads the same SPEFs, where it read the finish
stage's one nominal extraction with the database's via resistances. The
mean insertion delay of core_clk is 2.235 ns at slow and 0.959 ns at fast,
against 2.021 ns and 0.903 ns on the former SPEF, and every memory's clock
advance still passes.

6. Not checked
==============

The forced round's layout was not taken through sign-off, and only the
router checked its wiring. The stage does not time the typical corner.
Inside a round, the repair commands time the nets that they add or change on
the layout tool's own estimate, since the open extractor runs only before
and after the round. The finish stage
still writes ``final.spef`` on one nominal extraction with the database's
via resistances. The check of a SPEF compares net names with their escapes
removed, so two nets whose names differ only by an escape would not be told
apart.
