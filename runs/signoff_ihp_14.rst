..
   -----------------------------------------------------------------------------
   signoff_ihp_14.rst  Sign-off of release 1.9
   -----------------------------------------------------------------------------

============================================
Sign-off of release 1.9 (run signoff_ihp_14)
============================================

1. Run
======

Release 1.9 adds the core reset bench, its mutant script and the RTL
four-state runs to ``make ci`` (commit a3c0b0d, run record reset_bench_1).
Its RTL, constraints, flow and sign-off configurations are release 1.8's.
On a machine with an empty build folder, make built the three layouts, their
parasitics, pictures and hand-off views from committed files at commit
a3c0b0d, and ``make release-digests`` and its test passed: the final DEFs
and the GDS with the dates zeroed equal run signoff_ihp_12's (rsdec and
rsdec_compact) and run signoff_ihp_13's (rsdec_sym1024), and the committed
pictures came out unchanged. ``make signoff`` was not run end to end. The
following steps ran on that build folder.

- rsdec at the release bars at commit a3c0b0d, from 01:23 to 02:09.
- ``.ci/run`` in a fresh clone of commit a3c0b0d with an empty HOME,
  beside rsdec's release run: passed in 2,451 s.
- rsdec_150 and rsdec_compact at the release bars at commit 816ffb6, side
  by side from 02:12, to 03:07 and 02:54.
- rsdec_sym1024 at the release bars at commit 816ffb6, from 03:02, beside
  rsdec_150's routing check.
- ``.ci/run`` in a fresh clone of commit 371de71, the release record, with
  an empty HOME and nothing else running: passed in 2,257 s.

Commit 816ffb6 changes only the specification, the design review and a run
record against a3c0b0d. No whole run was made: every input of the whole
runs of run signoff_ihp_12 (rsdec, rsdec_compact, the sky130 reference) and
of run signoff_ihp_13 (rsdec_150, rsdec_sym1024) is unchanged, and those
runs stand.

2. Verdicts
===========

The verdicts are given in the following table, each with sign-off's last
line.

=================================== ========== ================================================================
Level and run                       Commit     Last line
=================================== ========== ================================================================
rsdec, ``--release``                a3c0b0d    SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels,
                                               faults
rsdec_150, ``--release``            816ffb6    SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen,
                                               levels, faults
rsdec_compact, ``--release``        816ffb6    SIGNOFF PASS rsdec_compact: 31 passed; not applicable: frozen,
                                               levels, faults
rsdec_sym1024, ``--release``        816ffb6    SIGNOFF FAIL rsdec_sym1024 (not signed off): 30 passed; failed:
                                               goals; not applicable: frozen, levels, faults
=================================== ========== ================================================================

3. Figures
==========

Each release run printed the figures that its whole run recorded in
``runs/signoff.csv``, equal at the printed precision, and its record check
passed 16 of 16 items. The following lines are quoted from the reports.

.. code-block:: text

   rsdec:          power_mw=28.428 period_ns=7.3 setup_slack_ns=1.2616 hold_slack_ns=0.073528 timed_endpoints=38002
   rsdec_150:      power_mw=30.62 period_ns=6.667 setup_slack_ns=0.62865 hold_slack_ns=0.073528 timed_endpoints=38002
   rsdec_compact:  power_mw=28.274 period_ns=7.3 setup_slack_ns=1.0711 hold_slack_ns=0.10485 timed_endpoints=47507
   rsdec_sym1024:  power_mw=32.171 period_ns=7.3 setup_slack_ns=1.0433 hold_slack_ns=0.084193 timed_endpoints=47439
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 32.171 (at most 28.3) [open: 32.17 mW against 28.3 mW (14% over): ...]

The release runs took 45 minutes (rsdec, alone but for ``.ci/run``), 54
and 41 minutes (rsdec_150 and rsdec_compact, side by side) and 30 minutes
(rsdec_sym1024). The derivative's goals check fails on its power alone, the
open item of ``signoff/pending``, since the release bars leave no item open.

4. Not run
==========

- ``make signoff`` end to end (finding H1), and the whole runs, which this
  release takes from runs signoff_ihp_12 and signoff_ihp_13.
- The project's layout checks (scan shift, four-state netlist runs, trace
  comparison, clock report, pin, grid and clock root checks, spare
  readiness, hand-off checks). The layouts are byte for byte those on which
  they passed in runs signoff_ihp_12 and signoff_ihp_13.
- Sign-off's equivalence of the RTL left one of 27,329 compare points
  (``u_search.u_rank.counted_ahead[15]``) resting on 20,000 random cycles
  in each run, as in earlier releases. The project's equivalence check in
  ``make ci`` proved the placed netlist equal to the RTL. The kit's extra DRC
  rules and density were not run at the release bars, and the memories are
  black boxes in DRC and LVS.
