..
   -----------------------------------------------------------------------------
   coverage_ihp_1.rst  Branches that the top-level bench leaves untaken
   -----------------------------------------------------------------------------

====================================================================
Run coverage_ihp_1: branches that the top-level bench leaves untaken
====================================================================

1. Run
======

Sign-off measures the coverage of the RTL over the 12 runs of the top-level
bench. In run signoff_ihp_9 (release 1.4, make signoff from a clean checkout of
commit 0c54ffb) the check passed, but the branch figure fell with release 1.4's
clock gates. The figures of both releases are given in the following table.

================= ================================== ================================
Figure            Release 1.3, run signoff_ihp_8     Release 1.4, run signoff_ihp_9
                  (level ``rsdec_eco1``)
================= ================================== ================================
Lines             99.8%, 1,149 of 1,151              99.8%, 1,154 of 1,156
Branches          98.3%, 457 of 465                  93.2%, 426 of 457
Branches untaken  8                                  31
Bar               90%                                90%
================= ================================== ================================

The 8 branches of release 1.3 are still untaken in release 1.4, at new line
numbers. The 23 others are new, and each is the hold arm of a register process
behind one of the new clock gates. The two lines left untaken
(``rsdec_search.sv`` lines 621 and 622) belong to one of the 8 branches.

This record gives the reason for each of the 33 items, the unit bench run that
now reaches each one that can be reached, and the mutants that show the test.
The RTL is that of commit 0c54ffb and is not changed. The new runs and mutant
scripts are those of commits d3f8c4c, a1175e5 and 1adb035.

Sign-off's figure stays 93.2%, 426 of 457 (run signoff_ihp_9). Sign-off counts
only the runs of the top-level bench, which is locked, so the unit benches
cannot enter it. The unit benches cover the 8 reachable branches outside that
figure, and no input in functional mode reaches the other 23.

2. Hold arms behind an exact gate
=================================

A register group behind ``rsdec_clock_gate`` is clocked only at an edge where
the gate's enable was high before the edge, since the latch of the gate holds
the enable while the clock is high. The process reads the same signals at that
edge. Where the enable is exactly the OR of the arms of the process (with
``~rst_n`` where the register has a reset), one arm is always true at a clock
edge, and the implicit else arm that holds the register is never taken. The
Lastovo-RSD Decoder Specification, section 7, allows an enable equal to the
load condition or wider. The gated processes kept the load conditions that
they had on the ungated clock in release 1.3, so a hold arm stays in each, and
where the enable is exactly the load condition it cannot be reached.

Three cases need a word. The gate is also open in reset, but the unit's reset
comes from the domain's reset synchronizer, whose flop releases it only after
the clock edge, so the process takes its reset arm at the edge where the gate
was opened by the reset. In ``test_mode`` the reset pins act directly, and a
release that keeps the flops' recovery and removal times reaches the gate's
latch while the clock is low, or after the edge that the gate passed, so the
gate is shut at the next edge. With ``scan_en`` high every gate passes every
edge and the RTL takes each hold arm, but in the netlist ``scan_en`` selects
the scan path of every flop, which the RTL does not model. The top-level bench
and every unit bench hold ``scan_en`` low.

The 23 hold arms, each with the gate's enable and the arms of its process, are
given in the following table. The line of the enable is that of the ``.enable``
connection of the gate.

========================== ======================== ==== ============================================================
Branch (else arm)          Gate                     Line Enable
========================== ======================== ==== ============================================================
rsdec_eval.sv:94           ``u_shadow_meta_gate``   82   ``shadow_clear | shadow_meta_write | ~rst_n``
rsdec_eval.sv:144          ``u_meta_gate``          134  ``meta_load | ~rst_n``
rsdec_eval.sv:237          ``u_count_gate``         227  ``meta_load | root_found | ~rst_n``
rsdec_interp.sv:216        ``u_tree_gate``          210  ``tree_load``
rsdec_interp.sv:258        ``u_point_gate``         249  ``issue``, which is ``issue_common | issue_tree`` (line 118)
rsdec_interp.sv:418        ``u_loop_gate``          398  ``loop_load``
rsdec_interp.sv:424        ``u_node_gate``          405  ``node_load``
rsdec_interp.sv:434        ``u_leaf_gate``          412  ``leaf_load``
rsdec_reenc.sv:101         ``u_sequence_gate``      82   ``take | (phase == BUILD) | (phase == HORNER) | last_sent | ~rst_n``
rsdec_reenc.sv:121         ``u_sequence_gate``      82   as above
rsdec_reenc.sv:148         ``u_count_gate``         89   ``take | point_load | ~rst_n``
rsdec_reenc.sv:303         ``u_second_gate``        297  ``stream_first``
rsdec_reenc.sv:340         ``u_stream_gate``        334  ``point_load``
rsdec_search.sv:156        ``u_load_count_gate``    139  ``rank_start | (load_countdown != 6'd0) | ~rst_n``
rsdec_search.sv:168        ``u_shadow_count_gate``  146  ``read_done | (shadow_countdown != 6'd0) | ~rst_n``
rsdec_search.sv:220        ``u_read_gate``          209  ``read_begin | (load_state == LOAD_READ) | ~rst_n``
rsdec_search.sv:297        ``u_loaded_gate``        287  ``read_begin | (passed_valid && loaded_count < 3'(N_EVAL)) | ~rst_n``
rsdec_search.sv:384        ``u_final_gate``         376  ``start | ~rst_n``
rsdec_search.sv:398        ``u_front_gate``         369  ``start | front_valid | ~rst_n``
rsdec_search_rank.sv:91    ``u_probe_gate``         79   ``start | probing | ~rst_n``
rsdec_search_result.sv:134 ``u_pick_gate``          116  ``select_valid | picked | ~rst_n``
rsdec_search_result.sv:235 ``u_finish_gate``        229  ``processing``
rsdec_search_result.sv:268 ``u_step_gate``          243  ``picked | processing | (res_valid & res_ready) | ~rst_n``
========================== ======================== ==== ============================================================

In every row but the two of the re-encoder's sequence the enable is the OR of
the conditions of the process's arms, term for term. The sequence gate serves
a ``case`` on ``phase``. In ``STREAM`` (line 121) ``take`` is low, because
``desc_ready`` is ``phase == IDLE`` (line 71), and the phase terms are low, so
the gate opens only on ``last_sent``, the arm's condition. In ``IDLE`` (line
101) the gate would also open on ``last_sent``, which is ``pt_valid & pt_ready
& pt_last``, but ``pt_valid`` is low in ``IDLE``. It rises only on
``point_load``, which needs ``STREAM`` (line 74). The phase leaves ``STREAM``
only on ``last_sent``, when the point with ``pt_last`` is taken. That point is
loaded with ``point_index`` 15, which clears ``points_left`` at the same edge
(line 150), so no point is loaded at the edge where it is taken and
``pt_valid`` falls (line 326). Reset also clears ``pt_valid``. In ``IDLE`` the
gate therefore opens only on ``take``.

No test can reach these arms, and no mutant inside them is visible at any
port with ``scan_en`` low. The complement, that no enable is narrower than its
register's load, was proved for seven of the eight gated units against
release 1.3's RTL in run gating_equivalence. In the coverage of the unit
benches (section 5) every one of the 23 arms is untaken as well.

3. Reachable branches
=====================

The 8 branches of release 1.3 can be reached, by the block or by its unit
alone. They are given in the following table with the reason that the
top-level bench misses each and the unit bench run that reaches it. The counts
are the times each was taken in the unit benches (section 5).

.. list-table::
   :header-rows: 1
   :widths: 18 40 30 12

   * - Branch
     - Why the top-level bench misses it
     - Unit bench run that reaches it
     - Taken
   * - rsdec_regs.sv:160 and 161, ``follows`` of CORRECTED and FAILED
     - Reachable in the register file alone. It needs count updates of one
       channel in two consecutive cycles. The output stage raises
       ``cnt_valid`` once per codeword, with its last byte
       (``rsdec_output.sv`` line 355), and a codeword has at least 17 bytes,
       so no input of the block reaches it.
     - ring bench, saturation (65,540 updates of channel 11 back to back) and
       clear against running updates
     - 65,675
   * - rsdec_regs.sv:171 and 172, ``corrected_cleared`` and
       ``failed_cleared``
     - Reachable at the ports. A clear of the channel's count must reach the
       core in the first cycle of its update, cycle c+1 of the Lastovo-RSD
       Interface, section 6. Run test=registers sweeps 96 clears across count
       updates, and none met that cycle.
     - ring bench, clear against running updates
     - 1 each
   * - rsdec_regs.sv:171 and 172, saturation of each count (the second
       conditional of the line)
     - Reachable at the ports after 65,535 counts. Run test=saturation of
       make bench-long reaches it (73,764 corrections and 65,575 failed
       codewords on channel 5, both read 65,535, in the build of run
       signoff_ihp_9), but sign-off's coverage does not count that run.
     - ring bench, saturation
     - 60,079 and 5
   * - rsdec_ring.sv:169, ``ACCESS_WAIT`` held while ``acknowledge`` is high
     - Reachable only with core_clk below about 5 MHz, outside the specified
       clocks. At 137 MHz the acknowledge of one access falls within a few
       core cycles, long before the next request can be complete.
     - ring bench, new run with core_clk at 3.3 MHz (commit d3f8c4c)
     - 105
   * - rsdec_ring.sv:184, ``ACCESS_DROP`` held while ``acknowledge`` is high
     - Reachable only with a core reset shorter than its minimum of 4 ring_clk
       cycles (Lastovo-RSD Interface, section 7.2). At that length the node
       sees the reset and drops the request before the core leaves reset, so
       the core never acknowledges it again.
     - ring bench, new run with core resets of 20 to 40 ns (commit d3f8c4c)
     - 20
   * - rsdec_search.sv:614, a bank age that stops at 255
     - Assertion support, not synthesized. It needs a bank full for 254
       cycles or more, and every load of the top-level bench ended sooner.
     - root search bench, runs 1 to 5, 10, 13 and 14
     - 61,260
   * - rsdec_search.sv:621 (``elsif``) and lines 621 and 622, a load that ends
       254 cycles or more after its bank turned full
     - Assertion support, as above.
     - root search bench, the same runs
     - 406

The two ring runs are new. The first sets core_clk to 3.3 MHz, writes CTRL[12]
eight times and reads each value back at once, so that the read is complete
while the acknowledge of the write is still high. The second cuts 120 writes
with core resets of 20, 30 and 40 ns, started 0 to 156 ns after
``xfer_req`` rises in 4 ns steps, and reads the register back after each. Each
run checks that its state was reached, by cycles held with ``acknowledge``
high in ``ACCESS_WAIT`` and ``ACCESS_DROP``. At commit d3f8c4c the bench gave
the following lines and passed 3,589 checks, against 1,188 before.

::

   ring_tb: 105 ring cycles held on an earlier acknowledge, 20 on the acknowledge of a dropped request
   ring_tb: 120 writes met a short core reset, 26 answered 0x03, 54 kept after the reset
   3589 passed, 0 failed

Outside the specified conditions the bench accepts status 0x00 or 0x03 and
either register value. The short resets show why the minimum length is needed.
In a scratch copy of the bench that printed each write, all 26 writes answered
with status 0x03 had still been performed after the reset, which a reset of the
minimum length excludes (Lastovo-RSD Interface, section 5.2).

The core clock at which ``ACCESS_WAIT`` first holds was found with a scratch
copy of the bench in the build folder, running only 40 write and read pairs at
one core clock each. No cycle was held at a core half period of 20, 40, 50,
60, 70, 80 or 100 ns (25 down to 5 MHz). At 110, 120, 150 ns (4.5, 4.2 and
3.3 MHz) the node held 79, 237 and 553 cycles.

4. Mutants
==========

Each script runs its bench on copies of the RTL in the build folder, each
changed in one line by one sed expression. It fails unless the unchanged RTL
passes and every mutant fails with its expected line. ``tb/unit/ring_mutants.sh``
is new and ``tb/unit/search_mutants.sh`` has two more mutants. Both run in make
unit-benches. The mutants and the first line that caught each in make
unit-benches at commit 1adb035 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - Mutant
     - Line
     - Change
     - Caught by
   * - follow_corrected
     - rsdec_regs.sv:160
     - the update selects the stored count, not the one being written
     - counter 0x16 is 2 after a clear and 4 later updates
   * - follow_failed
     - rsdec_regs.sv:161
     - as above, for FAILED
     - counter 0x26 is 2 after a clear and 4 later updates
   * - clear_corrected
     - rsdec_regs.sv:171
     - a clear in the update's first cycle is lost
     - counter 0x16 is 48 after a clear and 4 later updates
   * - clear_failed
     - rsdec_regs.sv:172
     - as above, for FAILED
     - counter 0x26 is 95 after a clear and 4 later updates
   * - saturate_corrected
     - rsdec_regs.sv:171
     - the count wraps
     - CORRECTED[11] saturates: data 0x0030, expected 0xffff
   * - saturate_failed
     - rsdec_regs.sv:172
     - the count wraps
     - FAILED[11] saturates: data 0x0004, expected 0xffff
   * - wait_ignores_ack
     - rsdec_ring.sv:169
     - the request rises while the earlier acknowledge is high
     - CTRL[12] read back 0 with a slow core clock: data 0x80cc, expected
       0x0040
   * - drop_to_idle
     - rsdec_ring.sv:184
     - a dropped request whose acknowledge is high goes back to idle without
       a response
     - response to access at 0x0b arrives
   * - bank_age_wraps
     - rsdec_search.sv:614
     - the bank age wraps past 255
     - assertion ``scan_not_early``
   * - late_age_zero
     - rsdec_search.sv:622
     - a late load restarts the set's age at 0
     - assertion ``scan_not_early``

``wait_ignores_ack`` and ``drop_to_idle`` both passed the ring bench of the
commit before d3f8c4c (1,188 checks), so only the new runs catch them.
``run_search.sh`` now passes the simulator's assertion lines to its output, so
that the script can match them.

Two more mutants were run by hand and survive. They are not in the scripts.

* In ``ACCESS_DROP``, answering at once (``if (1'b1)`` on line 184) passes the
  ring bench. The acknowledge it no longer waits for falls within a few core
  cycles, and ``ACCESS_WAIT`` (line 169) holds any later request until it has
  fallen. The only change at the ports is a response that starts a few ring
  cycles earlier, which no specified figure bounds.
* Taking the arm of line 621 away (``else if (1'b0)``) passes the root search
  bench. The age of the set then goes on counting from its value at the load
  before. A set's scan starts only with an age of 56 or more, and the late load
  ends after that start, so the age is above 56 either way. The assertions
  compare the age with 56 alone and cannot tell the two apart.

To see the new script fail, a copy of ``tb/unit/ring_mutants.sh`` in the build
folder held the first of these mutants alone. It printed the following lines
and exited 1.

::

   original            passes
   MUTANTS FAIL: drop_answers_at_once survives (see .../drop_answers_at_once/bench.log)
   MUTANTS FAIL

5. What was run
===============

Everything ran on at most 3 cores, with the simulator as the unit scripts run
it. The following were run.

* ``make unit-benches`` at commit 1adb035 passed in 7 min 8 s. The unit benches
  passed, ``output_mutants.sh`` and ``search_mutants.sh`` caught 4 mutants each
  and ``ring_mutants.sh`` caught 8. The ring script takes about 2 min, since
  each mutant builds the bench again.
* The unit benches were built once more by hand with the simulator's line and
  branch coverage (``--coverage-line``, as sign-off builds the top-level
  bench), all their runs were made, and the points of the 33 items were read.
  This gave the counts of sections 2 and 3. It is a look at the unit benches,
  not a figure of sign-off, and no script of the project does it.
* The mutants of section 4 by hand, and the scratch copies of the ring bench
  of section 3.

Sign-off was not run, since its coverage counts only the locked top-level
bench, whose runs do not change. The top-level bench, make bench-long and the
netlist simulations were not run. The figures of run test=saturation are those
of the build of run signoff_ihp_9.

6. Open points
==============

* Sign-off's figure stays at 93.2%. Its configuration can exclude a branch
  with a written reason (``[[coverage.exclude]]``), which would suit the 23
  hold arms. No exclusion was added.
* The two new ring runs lie outside the specified clocks and reset lengths.
  They show that the node reaches its waits and goes on working, but not a
  specified outcome, and the wait in ``ACCESS_DROP`` has no effect at the ports
  beyond the response time (section 4).
* The bench reads the node's ``state``, ``acknowledge`` and ``core_in_reset``
  by hierarchical name to count the held cycles, so a change of those names
  stops the ring bench from building.
* The branches at lines 614 and 621 are assertion support. Their mutants show
  only as a false assertion failure.
* The unit benches do not reach the saturation branches through the block's
  ports. That is left to run test=saturation, outside sign-off's coverage.
