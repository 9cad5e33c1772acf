..
   -----------------------------------------------------------------------------
   signoff_ihp_13.rst  Sign-off of release 1.8
   -----------------------------------------------------------------------------

============================================
Sign-off of release 1.8 (run signoff_ihp_13)
============================================

1. Run
======

Release 1.8 lays the symbol macro derivative out again (run record
relayout_ihp_1, section 3, trial sym_r6) and runs the sign-off that release
1.7 left out. Its RTL, the sky130 reference netlist and the layouts of rsdec
(serving rsdec and rsdec_150) and rsdec_compact are release 1.7's: make
rebuilt each from committed files at HEAD, and ``make release-digests``
found their final DEFs and their GDS with the dates zeroed equal to run
signoff_ihp_12's. ``make signoff`` was not run end to end. Its steps that
this release needs ran one by one on one build folder, in this order.

- rsdec_150 whole with ``--record`` at commit cc4f0aa, from 10:53 to 12:20
  (5,233 s in its DRC deck). Its hand-off constraint and Liberty checks then
  ran against it and against rsdec's whole run of signoff_ihp_12, with its
  power breakdown at 150 MHz.
- Three layout trials of rsdec_sym1024 (sym_r4 to sym_r6) and four runs of
  its ECO stage alone, each in a folder of its own, beside rsdec_150's run
  (run record relayout_ihp_1, section 3). The flow change (commit e5f96cd) came after
  the last trial, and make then built rsdec_sym1024's layout, its
  parasitics, pictures and hand-off views at HEAD, equal to trial sym_r6's
  byte for byte (commit cd95944).
- The project's checks of rsdec_sym1024's new layout, one after the other:
  the measurements, the clock report's test, the register to memory paths,
  spare readiness and its test, worst paths, LEF, scan shift, four-state,
  trace comparison with the sky130 reference, the supply wiring check and
  its test, the clock root check and its test, the clock tree report, the
  pin check and its test, and the Liberty area check's test. All passed.
- ``.ci/run`` in a fresh clone of commit 445b0b5 with an empty HOME, beside
  rsdec_150's DRC: passed in 2,172 s. After the last commit that a check
  reads, it passed again in a fresh clone of commit d2ef4b0 in 1,932 s with
  nothing else running.
- rsdec_sym1024 whole with ``--record`` at commit 445b0b5, from 12:21 to
  13:38 (4,638 s in its DRC deck), then its hand-off constraint and Liberty
  checks, its scan enable report and its power breakdown on that run.
- rsdec at the release bars at commit 265297d, from 13:06 to 13:41, beside
  the derivative's whole run.
- rsdec_sym1024 and rsdec_compact at the release bars at commit 265297d,
  side by side from 13:38 and 13:42.

The sky130 reference and rsdec_compact had no whole run in this release:
their netlist and layout are those of run signoff_ihp_12, whose whole runs
of them stand. rsdec's whole run of signoff_ihp_12 stands likewise.

2. Verdicts
===========

The verdicts are given in the following table, each with sign-off's last
line.

=================================== ========== ================================================================
Run                                 Commit     Last line
=================================== ========== ================================================================
rsdec_150 whole, ``--record``       cc4f0aa    SIGNOFF PASS rsdec_150: 30 passed; not applicable: frozen, levels,
                                               faults, record
rsdec_sym1024 whole, ``--record``   445b0b5    SIGNOFF OPEN rsdec_sym1024 (not signed off): 29 passed; open:
                                               goals; not applicable: frozen, levels, faults, record
rsdec ``--release``                 265297d    SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels,
                                               faults
rsdec_sym1024 ``--release``         265297d    SIGNOFF FAIL rsdec_sym1024 (not signed off): 30 passed; failed:
                                               goals; not applicable: frozen, levels, faults
rsdec_compact ``--release``         265297d    SIGNOFF PASS rsdec_compact: 31 passed; not applicable: frozen,
                                               levels, faults
=================================== ========== ================================================================

rsdec_sym1024's goals check is open in its whole run and fails at the
release bars on its power goal alone, which ``signoff/pending`` lists
(32.17 mW against 28.3 mW); its cycles per codeword and its die area pass
their goals. The two release runs of rsdec_sym1024 and rsdec_compact ran
side by side, and their routing checks passed in 2,115 and 2,032 s.

3. Figures
==========

rsdec_sym1024's layout of release 1.8 against release 1.7's is given in the
following table. Cells and area are the flow's, the advance is the clock
report's, and the other figures are sign-off's: release 1.7's from its two
runs of checks in run signoff_ihp_12, release 1.8's from its whole run.

=================================== ================ ================ ================
Item                                Release 1.7      Release 1.8      Target
=================================== ================ ================ ================
Placed cells (flow)                 59,219           60,178           59,818
Cell area (flow)                    1,051,245 um2    1,060,188 um2    1,056,186 um2
Setup at slow, functional           +0.854 ns        +1.043 ns        +1.0 ns
Worst setup path                    in_chan[0] to    in_chan[0] to    -
                                    u_input.head[6]  u_input.head[6]
Hold at fast, both modes            +0.086 ns        +0.084 ns        +0.05 ns
Power at 137 MHz, workload          32.09 mW         32.17 mW         28.3 mW
Clock skew                          0.185 ns         0.193 ns         0.25 ns
Port register skew, functional      107 ps           58 ps            120 ps
core_clk mean arrival,              2.697, 1.684,    2.733, 1.707,    -
slow/typ/fast                       1.115 ns         1.124 ns
Symbol memory advance at slow       1.996 ns         2.105 ns         2.04 to 2.50 ns
Node memory advance at slow         1.787 to         1.868 to         2.50 ns at most
                                    1.807 ns         1.907 ns
Memory advance at fast, least       not reported     0.690 ns         0.30 ns
IR drop at 137 MHz, VDD / VSS       0.119% / 0.085%  0.097% / 0.080%  2%
=================================== ================ ================ ================

The following lines are quoted from the reports.

.. code-block:: text

   rsdec_150:      figures: ... power_mw=30.62 period_ns=6.667 setup_slack_ns=0.62865 hold_slack_ns=0.073528
   rsdec_150:      PASS  drc          3 of 3 items passed, 5233 s
   rsdec_150:      drop/VDD 0.22783 % (at most 2), 2.73 mV at u_regs.g_count[5].corrected_count[14]$_DFF_PN0_
   rsdec_sym1024:  setup/func/slow_1p08V_125C 1.0433 ns (at least 0), in_chan[0] to u_input.head[6]$_DFFE_PP_/D
   rsdec_sym1024:  goals power_mw fail 32.171 (at most 28.3)
   rsdec_sym1024:  port_skew/func/slow_1p08V_125C/core_clk 0.0584 ns (at most 0.5),
                   u_input.spare[17]$_DFF_P_/CLK at 2.791, mean 2.733
   rsdec_sym1024:  drop/VDD 0.097333 % (at most 2), 1.17 mV at u_search.g_eval[0].u_eval.term[8][5]$_DFFE_PP_
   rsdec_sym1024:  PASS  drc          3 of 3 items passed, 4638 s
   rsdec_sym1024:  clock report: pass (slow and fast; make LEVEL=rsdec_sym1024 clock-report)
   rsdec_sym1024:  runs: 12, bench failures: 0 ... TRACE COMPARE PASS
   ci:             rc=0 2172 s (.ci/run, fresh clone of 445b0b5, empty HOME)
   ci:             rc=0 1932 s (.ci/run, fresh clone of d2ef4b0, empty HOME, nothing else running)

The hand-off constraints of rsdec_sym1024 count the port budgets from the
clock pins of ``u_search.u_result.product[7]`` (core_clk, both modes) and
``u_ring.xfer_addr[1]`` (ring_clk, both modes).

4. Not run
==========

- ``make signoff`` end to end (finding H1): the recipe holds four whole runs
  of about 80 to 110 minutes each and four release runs.
- A whole run of rsdec, rsdec_compact and the sky130 reference in this
  release; their inputs are run signoff_ihp_12's, and that run's whole runs
  of them stand.
