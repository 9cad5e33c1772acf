..
   -----------------------------------------------------------------------------
   signoff_ihp_12.rst  Sign-off of release 1.7
   -----------------------------------------------------------------------------

============================================
Sign-off of release 1.7 (run signoff_ihp_12)
============================================

1. Run
======

Release 1.7 lays every level out again on the netlist of the mended ring
node (run relayout_ihp_1). ``make signoff`` was not run end to end. Its
recipe holds four whole runs and four release runs, and rsdec's whole run
alone took 102 minutes, bounded by the DRC deck with the kit's extra rules,
so the recipe would have outlasted the session. Its steps ran one by one on
one build folder, each layout built by make from committed files, at the
commits that section 2 gives. Between 4b3b20c and 7bbedd1 the compact
derivative's flow changed before any of its runs (commit 0dbd667), and the
records in ``runs/signoff.csv`` and the project's rows in
``signoff/pending`` changed; rsdec's and rsdec_sym1024's layouts rebuild at
HEAD byte for byte, and nothing else that a run reads changed. The
whole runs ran one at a time, and other runs and checks ran beside them.
The symbol macro derivative's first run of checks ran at commit 1aaa232 on
the layout that commit 46fa8a7 then committed the views of.

- The three layouts and their hand-off views, at commits 4b3b20c (rsdec),
  46fa8a7 (rsdec_sym1024) and 2784cfa (rsdec_compact). Each was built again
  later at HEAD by make, and its final DEF and its GDS with the dates zeroed
  stayed equal (``make release-digests``).
- rsdec whole with ``--record`` at commit 4b3b20c, from 05:17 to 07:00.
- rsdec_compact whole with ``--record`` at commit afd901e, from 07:00 to
  08:50, its DRC deck taking 6,580 s.
- rsdec's release run at afd901e failed its routing check on a time-out:
  the router's checker had not finished one tile after 30 minutes, while
  about 40 processes shared the 15 cores. The same check passed in rsdec's
  whole run (2,440 s). It ran again from 07:58, with fewer runs beside it,
  and passed (2,431 s).
- rsdec_150 by a run of its slack, electrical, power, clock, IR, corner,
  parasitic and goal checks with ``--record``, then at the release bars.
  The release run passed from 08:38 to 09:31 (3,172 s).
- rsdec_compact at the release bars, which passed from 08:50 to 09:30
  (2,384 s).
- rsdec_sym1024 by two runs of sign-off's checks, without ``--record``: its
  slack, electrical, power, clock, IR and routing checks on the final
  layout, and every other check but DRC. Two DRC runs were started and
  stopped by hand, after 16 and 37 minutes, to leave the cores to the release
  runs of the other levels, whose routing check had timed out once under
  load. Its DRC was therefore not run in this release, it had no whole or
  release run, and its rows in ``runs/signoff.csv`` stay release 1.6's.
- The sky130 reference whole and by ``--early``. Its first whole run failed
  its gate simulation, equivalence, RTL, structure and crossing checks,
  because its unplaced database (``make reference-db``, a step of the
  recipe) had not been built; a second was stopped by hand to leave the
  cores to the release runs, and the third passed as before (SIGNOFF OPEN,
  12 checks, the 17 layout checks open as listed).
- Each level's hand-off constraint and Liberty checks against its sign-off
  run (rsdec against its whole run and rsdec_150's run of its own checks,
  rsdec_compact against its whole run, rsdec_sym1024 against its run of the
  slack checks), its scan enable report and its power breakdown.
- The project's checks of each layout: the clock report and its test, the
  register to memory paths, spare readiness and its test, worst paths, LEF,
  scan shift, four-state, trace comparison with the sky130 reference, the
  supply wiring check and its test, the clock root check and its test, the
  clock tree report, the pin check and its test and the Liberty area check's
  test, and on rsdec also the GDS comparison's test, the gating equivalence,
  the long bench, the scan enable report and the power breakdown. Every one
  passed but the symbol macro derivative's clock report, which fails on its
  advance (1.996 ns against 2.04 ns), so its test could not run.
- ``.ci/run`` in fresh clones with an empty HOME: at commit afd901e it
  passed in 3,510 s beside the sign-off runs, and at a1348fb in 2,176 s
  with nothing else running.

2. Verdicts
===========

The verdicts are given in the following table, each with sign-off's last
line.

=================================== ========== ================================================================
Run                                 Commit     Last line
=================================== ========== ================================================================
rsdec whole, ``--record``           4b3b20c    SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels,
                                               faults, record
rsdec ``--release``, first          afd901e    SIGNOFF FAIL rsdec (not signed off): 30 passed; failed: routing;
                                               not applicable: frozen, levels, faults
rsdec ``--release``, second         106ee95    SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels,
                                               faults
rsdec_150 own checks, ``--record``  106ee95    SIGNOFF FAIL rsdec_150 (not signed off): 7 passed; failed: goals;
                                               not applicable: record; not run: (the other checks)
rsdec_150 ``--release``             cbe2ab3    SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels,
                                               faults
rsdec_compact whole, ``--record``   afd901e    SIGNOFF PASS rsdec_compact: 30 passed; not applicable: frozen,
                                               levels, faults, record
rsdec_compact ``--release``         cbe2ab3    SIGNOFF PASS rsdec_compact: 31 passed; not applicable: frozen,
                                               levels, faults
rsdec_sym1024 slack, electrical,    1aaa232    SIGNOFF PARTIAL rsdec_sym1024 (not signed off): 6 passed; not
power, clocks, IR, routing                     run: (the other checks)
rsdec_sym1024 the other checks      2784cfa    SIGNOFF PARTIAL rsdec_sym1024 (not signed off): 22 passed; open:
but DRC                                        goals; not run: frozen, routing, power, ir, drc, slack, clocks,
                                               electrical, levels, faults, record
sky130 reference whole, third       7bbedd1    SIGNOFF OPEN rsdec_sky130 (not signed off): 12 passed; open:
                                               placement, macros, grid, routing, antenna, power, ir, drc, lvs,
                                               corners, parasitics, slack, clocks, electrical, sdc, constrained,
                                               exceptions
sky130 reference ``--early``        cbe2ab3    SIGNOFF PARTIAL rsdec_sky130 (not signed off): 4 passed
=================================== ========== ================================================================

rsdec_150's goals check failed on the bench's cycles per codeword and the
die area alone, which that run does not measure; its power goal passed
(30.62 mW against 33.0 mW). The first rsdec release run failed its routing
check with the line quoted below and passed every other check.

3. Figures
==========

The figures of each level are given in the README, section 3 (release
1.7), and in the Lastovo-RSD Integration Notes, section 16. The following
lines are quoted from the reports.

.. code-block:: text

   rsdec whole:    figures: bench_cycles_per_codeword=204 synth_cells=48615 die_area_um2=2.9528e+06
                   core_area_um2=2.8677e+06 cell_area_um2=1.0531e+06 wire_length_um=3.6468e+06
                   power_mw=28.428 period_ns=7.3 setup_slack_ns=1.2616 hold_slack_ns=0.073528
   rsdec whole:    PASS  drc          3 of 3 items passed, 6118 s
   rsdec release:  ERROR routing      5 of 6 items passed, 2354 s
                   error rules: openroad had not finished after 30 minutes (patience = 3
                   triples every time-out)
   rsdec_150:      figures: power_mw=30.62 period_ns=6.667 setup_slack_ns=0.62865 hold_slack_ns=0.073528
   rsdec_150:      drop/VDD 0.22783 % (at most 2), 2.73 mV at u_regs.g_count[5].corrected_count[14]
   rsdec_compact:  figures: bench_cycles_per_codeword=204 synth_cells=48615 die_area_um2=2.5036e+06
                   core_area_um2=2.4254e+06 cell_area_um2=1.0549e+06 wire_length_um=3.741e+06
                   power_mw=28.274 period_ns=7.3 setup_slack_ns=1.0711 hold_slack_ns=0.10485
   rsdec_compact:  port_skew/func/slow_1p08V_125C/core_clk: 0.14362 ns (at most 0.5),
                   u_input.head[30]$_DFFE_PP_/CLK at 2.097, mean 2.24
   rsdec_sym1024:  figures: power_mw=32.091 period_ns=7.3 setup_slack_ns=0.8544 hold_slack_ns=0.086324
   rsdec_sym1024:  FAIL u_sym_store.u_macro/A_CLK: advance 1.996 ns under 2.04 ns at the slow corner
                   (make LEVEL=rsdec_sym1024 clock-report)
   trace:          runs: 12, bench failures: 0 ... TRACE COMPARE PASS (each of the three layouts)

4. Not run
==========

- ``make signoff`` end to end (finding H1).
- A whole run of rsdec_150 and of rsdec_sym1024, and a release run of
  rsdec_sym1024. rsdec_sym1024's DRC did not run at all.
- A ``--record`` run of rsdec_sym1024, whose rows in ``runs/signoff.csv``
  stay release 1.6's, and of rsdec_150's checks beyond its timing, power,
  clock and IR checks, whose ten other figures stay release 1.4's.
- The clock report's test of rsdec_sym1024, which cannot run while the
  report fails.
