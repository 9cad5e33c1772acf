..
   -----------------------------------------------------------------------------
   signoff_ihp_11.rst  Clean make signoff of release 1.6, all levels
   -----------------------------------------------------------------------------

==========================================
Run signoff_ihp_11: make signoff of 1.6
==========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit bcedc4a with an empty
build folder, beside the locked limits and the locked bench and vectors, from
16:48 on 2026-12-26. No other process watched it. It ran ``make ci``, which
now also places the symbol macro derivative and runs its lock, design and
bench checks, its flow checks and its early sign-off. It then rebuilt rsdec's
layout from the RTL with its hand-off views and the sky130 reference
netlist, and ran rsdec's checks and long benches and the gating equivalence
of eight units. The compact derivative and the symbol macro derivative were
laid out with their hand-off views, and each derivative's checks ran on its
final layout: the clock report and its test, the TopMetal2 and utilization
measurements, the register to memory paths, spare readiness and its tests,
the worst paths, the abstract and pin checks, the scan shift flush, the
four-state check, the trace comparison with sky130, the supply wiring and
clock root checks with their tests, and the clock tree report.
rsdec_sym1024 then ran whole with ``--record``, followed by its hand-off
constraint and Liberty checks against that run, its scan enable report and
its power breakdown at 137 MHz. rsdec then ran whole with ``--record``.

The run was stopped by hand at 20:14, by its process group, when rsdec's
whole run had ended and rsdec_150's had begun, because the rest of the
recipe (three whole runs, four release runs and the sky130 reference) would
have taken about three hours more. The steps up to the end of the derivative's whole
run and its reports had taken 145 minutes, and rsdec's whole run 61 minutes.
``make ci`` had taken 1,481 seconds. The release runs and the remaining
steps then ran in the same clone and build folder at commit dc2d392, whose
changes from bcedc4a are documents, ``signoff/pending`` and the place of the
release digests in the recipe (section 2). No layout, configuration or view
that a sign-off run reads changed.

The clean run was the fifth start of ``make signoff`` in this release; the
first four were stopped by hand, each by its own process group.

- In a clone outside the project's folder, where sign-off found no lock to
  compare (its lock check read N/A). Stopped after seconds.
- At commit 6ae1c8c, the second layout. ``make ci``'s model tests failed
  because the replaced machine had no pytest, which ``.ci/run`` installs and
  ``make signoff`` does not. It was installed in the same way and the run
  started again.
- At commit 6ae1c8c again. Stopped after 42 minutes, in rsdec's checks,
  when the third layout (commit 47bb390) replaced the second.
- At commit bfae231. ``make ci`` failed the floorplan check of
  rsdec_sym1024 ('macros: 1 symbol macros, not 4'), which still counted four
  symbol macros. Stopped after ``make ci``; commit bcedc4a fixed the check.

In the clean run two steps failed at their place in the recipe:
``make release-digests`` and its test stopped with 'No rule to make target
build/rsdec_compact/final/final.gds', because they ran before the
derivatives' layouts and the compact derivative's layout is built by its own
level's rules. Commit dc2d392 has them build it first.

2. Verdicts
===========

The verdicts are given in the following table. Every whole run and release
run is sign-off's own, with its last line quoted.

=================================== ========== ================================================================
Run                                 Commit     Last line
=================================== ========== ================================================================
rsdec_sym1024 whole, ``--record``   bcedc4a    SIGNOFF FAIL rsdec_sym1024 (not signed off): 29 passed; failed:
                                               goals; not applicable: frozen, levels, faults, record
rsdec whole, ``--record``           bcedc4a    SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels,
                                               faults, record
rsdec_sym1024 ``--release``         dc2d392    SIGNOFF FAIL rsdec_sym1024 (not signed off): 30 passed; failed:
                                               goals; not applicable: frozen, levels, faults
rsdec_compact ``--release``         dc2d392    SIGNOFF PASS rsdec_compact: 31 passed; not applicable: frozen,
                                               levels, faults
rsdec ``--release``                 dc2d392    SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels,
                                               faults
rsdec_150 ``--release``             dc2d392    SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels,
                                               faults
=================================== ========== ================================================================

The derivative's whole run at bcedc4a failed the goals check alone, on
``power_mw`` (32.351 against at most 28.3); the die area (2.3853e+06 against
at most 2.4e+06) and the bench's 204 cycles a codeword passed. Commit
e6a8bbc then listed the power goal and the cell area in ``signoff/pending``
with their figures, so that the same results read SIGNOFF OPEN in a whole run
and fail the release bars, which allow nothing open. rsdec's whole run gave
every figure of runs signoff_ihp_9 and signoff_ihp_10 (setup +1.2608 ns,
hold +0.0985 ns, 28.28 mW at 137 MHz, IR drop 0.141%), and its rebuilt check
held the reissued views of release 1.4 (7 of 7).

3. Symbol macro derivative against the compact derivative
=========================================================

The figures of rsdec_sym1024's whole run are given in the following table
beside rsdec_compact's of run compact_signoff_1, which signoff_ihp_10
reproduced.

=================================== ================ ================
Figure                              rsdec_compact    rsdec_sym1024
=================================== ================ ================
Die area                            2,503,638 um2    2,385,253 um2
Placed cells (sign-off)             59,823           59,437
Cell area (sign-off)                1,055,362 um2    1,055,589 um2
Synthesized cells (sign-off)        48,864           48,490
Wire length                         3.648 m          3.592 m
Setup at slow, functional           +1.0520 ns       +1.0234 ns
Setup at slow, shift                -                +1.5398 ns
Hold at fast, both modes            +0.1060 ns       +0.0711 ns
Power at 137 MHz                    27.88 mW         32.35 mW
Clock power                         4.99 mW          5.71 mW
Clock skew                          0.225 ns         0.175 ns
Port register skew, functional      76 ps            67 ps
Mean core_clk arrival, slow         2.469 ns         2.805 ns
IR drop, VDD / VSS                  0.164% / 0.102%  0.224% / 0.086%
Line and branch coverage            99.8%, 93.2%     99.8%, 93.3%
Mutants, all and control            93.3%, 90%       93.3%, 90%
=================================== ================ ================

Sign-off counts 59 cells more than the flow (59,437 against 59,378) and
321 um2 more area, as it did for the compact derivative (58 cells, 316 um2).
Against the compact derivative's sign-off figures less what the RTL takes
away at synthesis (374 cells and 220 um2 of standard cells by sign-off's
count), the derivative's cells are within the target (59,437 against
59,449) and its cell area is 447 um2 over (1,055,589 against 1,055,142).

4. Worst paths of the symbol macro derivative
=============================================

The worst paths of the derivative's whole run are given in the following
table for each mode at the corner that bounds it.

========================= ======= ================================================ ========
Check                     Mode    Path                                             Slack ns
========================= ======= ================================================ ========
Setup, slow               func    ``in_chan[2]`` to ``u_input.head[8]``            +1.0234
Setup, slow               func    symbol macro B_DOUT to ``u_output.captured[52]`` +1.0414
Setup, slow               func    core reset synchronizer to                       +1.1379
                                  ``u_output.queue[1][5]``, recovery
Setup, slow               shift   ``u_ring.xfer_addr[6]`` to                       +1.5398
                                  ``u_regs.xfer_rdata[4]``
Setup, slow               shift   ``core_rst_n`` to ``u_output.queue[1][5]``,      +1.6678
                                  recovery
Hold, fast                both    ``in_chan[1]`` to ``u_input.spare[12]``          +0.0711
Hold, fast                both    ``u_search.u_result.g_value[3].value_held[1]``   +0.0726
                                  to ``u_output.result_value[30]``
========================= ======= ================================================ ========

Fmax at slow in the functional mode is 1 / (7.30 - 1.0234) ns = 159.3 MHz,
set by the input stream path from ``in_chan[2]``, which counts its 2.9 ns
input delay from the register nearest the mean clock arrival. The symbol
macro's read keeps +1.0414 ns, the second worst path. The read enable B_MEN
keeps +1.148 ns in the project's register to memory path report.

5. Clock trees
==============

The clock report of the derivative's final layout passed in the run, with
its test failing it on each bound. Its figures at slow are a register
spread of 0.174 ns, a symbol memory advance of 2.076 ns (bounds 2.04 and
2.50 ns), node memory advances of 1.957 to 1.985 ns (at most 2.50 ns), and at
fast a least memory advance of 0.784 ns (at least 0.30 ns). The symbol
memory's branch ``core_clk_symbol`` is driven by its own root cell, and the
clock root check found 9 root cells on 19 rail segments, none shared.

6. Layout
=========

``make layout-picture`` wrote the pictures of each level. The derivative's
picture is committed as doc/layout_sym1024.png, with its spare groups marked
in doc/layout_sym1024_spares.png.

7. Not run or open
==================

- rsdec_150's and rsdec_compact's whole runs did not run in this release.
  Their release runs check the same items, and their layouts equal release
  1.4's and 1.5's byte for byte (``make release-digests``).
- The hand-off constraint and Liberty checks, scan enable reports and power
  breakdowns of rsdec, rsdec_150 and rsdec_compact did not run in this run.
  Their views changed only in the Liberty area since release 1.5, and run
  views_area_1 ran the area check and the Liberty check on them.
- The sky130 reference's whole and early runs were not run: the whole run
  was started after the digests at 21:12 and stopped by hand at once, to end
  between runs. Its RTL and netlist did not change since run signoff_ihp_10.
- The derivative's power goal fails (32.35 mW against 28.3 mW) and stands
  in ``signoff/pending`` with its cause; its cell area is 442 um2 over the
  target by the flow's figures and 447 um2 by sign-off's (section 3).
- ``make ci`` took 1,481 seconds in this run, over the 20 minutes that CI
  aims at, while other runs shared the machine.
- The run's exit status would have been 1 at the build commit, from the
  digest step's place in the recipe and from the derivative's power goal.

After the release runs, ``make release-digests`` at commit dc2d392 held
rsdec's and rsdec_compact's final DEF and GDS to runs signoff_ihp_9's and
signoff_ihp_10's, and its test failed each on a changed DEF. The same
commands had passed from an empty build folder in a clone of dc2d392
(7.5 minutes).
