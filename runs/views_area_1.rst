..
   -----------------------------------------------------------------------------
   views_area_1.rst  Cell area of the Liberty views
   -----------------------------------------------------------------------------

==========================================
Run views_area_1: cell area of the views
==========================================

1. Run
======

Every IHP Liberty view of release 1.5 gave the block an area smaller than its
die, so a chip's synthesis and area reports would count too little for it.
The views of rsdec and of the compact derivative were reissued from their
final layouts with the die area as the cell's area, at commit 4d39486, and
committed at 10419cb. No layout was built for this run.

The build folder started as a copy of the rsdec and rsdec_compact folders of
release 1.5's clean run (signoff_ihp_10). ``make final`` reran no stage of
rsdec. ``make LEVEL=rsdec_compact final`` reran every stage of the
derivative from its floorplan, because that run had built the derivative at
commit a780f24 and commit 66c4b80 later added the memories' advance bound
(``macro_advance_slow_max``) to the derivative's settings, which enter the
content hash of every layout stage of that level. The setting is read by the
clock report alone. The rebuilt final DEF, netlist and SPEF of the three
corners equal release 1.5's byte for byte (DEF digest 6d57d0cf), and the
layout digest of ``make release-digests`` gives both GDS files the digest
e42118a2 with the dates zeroed. The views of the derivative were written from that rebuilt
layout.

2. Cause and fix
================

The views are written by the layout tool's timing model writer, which gives
the cell an area of its own (2,765,864.473 um2 for rsdec). What that figure
counts was not traced. The view header script now takes the die box of the
level's final DEF and writes its area in place of the writer's figure, to
the same three decimal places. It stops when the view holds other than one
area line or the DEF has no rectangular die box. Every other line of the
views is written as before.

The die and the cell's area in the views before and after the fix are given
in the following table. The dies are those of release 1.4's layout (run
signoff_ihp_9, DEF digest f9f6205d) and of release 1.5's derivative (run
signoff_ihp_10, DEF digest 6d57d0cf).

============= ==================== =================== =================== ================
Level         Die                  Die area            Views, release 1.5  Views, 10419cb
============= ==================== =================== =================== ================
rsdec         3,406.88 x 866.72 um 2,952,811.0336 um2  2,765,864.473 um2   2,952,811.034 um2
rsdec_compact 3,134.72 x 798.68 um 2,503,638.1696 um2  2,323,459.324 um2   2,503,638.170 um2
============= ==================== =================== =================== ================

The views of release 1.5 were 186,946.6 um2 (6.3%) short of the die for
rsdec and 180,178.8 um2 (7.2%) for the derivative. rsdec's views serve both
grades, rsdec and rsdec_150.

3. Check
========

``make handoff-area-check`` holds the cell's area in each built and each
committed Liberty view of a level to the die area of its final DEF. A view
passes when its area lies within half a unit of its last printed decimal
place of the die area. A missing view, a view without an area, a cell count
other than one and a DEF without a rectangular die box fail the check.
``make handoff-liberty-check`` runs it first, so ``make signoff`` runs it at
both levels. The check takes the level, its build folder and its views
folder from the level's name, so it serves further levels unchanged.

At commit 272dc05, before the views were reissued, the check failed on every
committed and built view of both levels. The first line of each level is
given below.

::

   FAIL rsdec_func_fast.lib: area 2765864.473 um2 against the die's 2952811.0336 um2 (3406.88 x 866.72 um), 186946.5606 um2 apart
   FAIL rsdec_compact_func_fast.lib: area 2323459.324 um2 against the die's 2503638.1696 um2 (3134.72 x 798.68 um), 180178.8456 um2 apart

``make handoff-area-check-test`` passes only when the check passes the built
slow functional view and fails both of two bad views with the view's own
line. The first bad view is the timing model writer's own output, which
still carries the old figure. The second is the built view with its area
one unit of the last place below the die's. ``make signoff`` runs the test at
both levels. At commit 10419cb the test passed at both levels with the
following lines for rsdec.

::

   handoff-area-check-test: writer: FAIL writer.lib: area 2765864.473 um2 against the die's 2952811.0336 um2 (3406.88 x 866.72 um), 186946.5606 um2 apart
   handoff-area-check-test: last_place: FAIL last_place.lib: area 2952811.033 um2 against the die's 2952811.0336 um2 (3406.88 x 866.72 um), 0.0006 um2 apart

Before the views were reissued the test failed at rsdec, because the check
failed the built view (``the check failed the built rsdec_func_slow.lib``).

4. Reissued views
=================

``make handoff-views`` and ``make LEVEL=rsdec_compact handoff-views`` wrote
the views at 4d39486, and an earlier run of the same writer before its
commit gave the same files. In each of the
twelve Liberty views the area line alone changed, and the headers and both
abstracts are unchanged. The netlists, the constraints of every mode, the
SPEF files and the GDS of both hand-off folders equal release 1.5's.

The results at commit 10419cb are given in the following table.

======================================== ==================================================
Command                                  Result
======================================== ==================================================
``make handoff-area-check``              both levels pass, 6 built and 6 committed views
                                         each
``make handoff-area-check-test``         passes at both levels
``make handoff-liberty-check``           passes at both levels, port arcs within 2.6 ps
                                         (rsdec) and 4.0 ps (rsdec_compact) of the flat
                                         block on the parasitics of signoff_ihp_10
``make release-digests``                 rsdec's DEF and GDS equal signoff_ihp_9's
``signoff run ... --only rebuilt``       PASS for rsdec, rsdec_150 and rsdec_compact
======================================== ==================================================

5. Not run
==========

No whole sign-off and no ``make signoff`` was run. The Liberty check read
the parasitics of signoff_ihp_10's whole runs, copied from that run's build.
The view of the symbol macro derivative was not written, since its layout
does not exist yet. The views still name the cell, its libraries and the GDS
top cell ``rsdec`` at every level, so a chip library holds the views of one
level.
