..
   -----------------------------------------------------------------------------
   gating_equivalence.rst  Register equivalence across release 1.4's clock gates
   -----------------------------------------------------------------------------

====================================================================
Run gating_equivalence: registers behind release 1.4's clock gates
====================================================================

1. Claim
========

Release 1.4 puts about 40 more register groups behind clock gates and moves
their loads onto the gated clocks. The other changes are the gates' enables
and a few new ports, such as ``rst_n`` and ``stage_load`` of the locator. The
claim is that every register holds the same value in every cycle as in the RTL
of commit 5ccc9b5, which already holds release 1.3's change, for any input
sequence with ``scan_en`` low.

``scripts/gating_equivalence.py`` checks this claim for each changed unit on
its own, with every port of the unit a free input. That is stronger than a
check of the block, because a unit's inputs in the block are a subset of all
sequences. The RTL compared is that of commit acd6eff against commit 5ccc9b5.
The scripts are those of commit b8f9599, and a later commit changed only their
default list of units. The figures of sections 3 and 4 come
from runs of those scripts, or of the working copy that became that commit
with the same provers and settings, in the build folder.

2. Method
=========

Each version of a unit is read with Yosys's SystemVerilog front end and
flattened. Every ``rsdec_clock_gate`` instance is read as its enable, so a
register on a gated clock becomes a register on the unit's clock that loads
when the gate's ``enable`` or ``test_enable`` was high before the edge. A
register on the output of two gates in series, a register left on any other
clock, a falling edge register, a latch, a memory or a gated clock that drives
anything but a register clock stops the run.

The two versions then run side by side from one state. In the first cycle every
register of both versions loads one shared free value (its seed), so a register
without a reset starts from the same arbitrary value in both. In the second
cycle ``rst_n`` is held low. From the third cycle on ``rst_n`` and every other
input are free, and a reset can come at any cycle. ``scan_en`` is held low.
No checked unit has a ``test_mode`` port. Asynchronous resets are read as
taking effect at once and at the next edge (Yosys ``async2sync``). The check
asserts that every pair of registers of like name, and every output, is equal
in every cycle after the first. A register or output present in one version
alone stops the run.

Two provers are used. The default reads the pair as one AIG, with undefined
values as zero on both sides, and runs ABC's ``dprove`` (signal correspondence
by induction, then interpolation and property directed reachability). The
second, ``--engine pdr``, runs SymbiYosys with ABC's ``pdr`` on the same pair
and names the register that differs. Units with an evaluator count take the
package's value of ``N_EVAL``, which is 2.

3. Results
==========

The results of the default prover are given in the following table. The gate
and register counts are those that the reading turned into enables, in the
reference and in the current RTL. A register here is one storage cell of the
reading, of any width. Times are on one core.

====================== ====== ============= ============ ======= ============
Unit                   Pairs  Gates         Registers    Time    Result
====================== ====== ============= ============ ======= ============
rsdec_regs             47     32 / 35       32 / 43      3 s     proved
rsdec_output           36     1 / 3         10 / 15      2 s     proved
rsdec_input            49     18 / 21       106 / 122    8 s     proved
rsdec_reenc            111    2 / 6         89 / 102     3 s     proved
rsdec_interp           162    21 / 28       41 / 80      19 s    proved
rsdec_search_rank      24     1 / 4         1 / 21       2 s     proved
rsdec_search_result    44     10 / 13       30 / 41      1 s     proved
rsdec_eval             41     10 / 14       26 / 37      1 s     differs
rsdec_search           196    34 / 55       99 / 169     204 s   undecided
====================== ====== ============= ============ ======= ============

The second prover gave the same result for every unit that it finished, as
given in the following table. It was not run to an end on ``rsdec_search``.

====================== ======= ==========================================
Unit                   Time    Result
====================== ======= ==========================================
rsdec_regs             7 s     proved
rsdec_output           107 s   proved
rsdec_input            76 s    proved
rsdec_reenc            133 s   proved
rsdec_search_rank      305 s   proved
rsdec_search_result    5 s     proved
rsdec_eval             4 s     ``sum_full0`` and ``sum_odd0`` differ at step 3
rsdec_interp           600 s   not finished (time-out)
====================== ======= ==========================================

``rsdec_eval`` differs on its own, as expected. Its sums load only in the cycle
after ``meta_load`` or ``stage_valid``, and the terms behind them change only at
an edge where ``scan_load`` or ``scan_step`` is set. As a free input,
``scan_step`` can change the terms without a following ``stage_valid``, and the
sums then hold an older value. In the search unit ``meta_load`` and
``stage_valid`` are ``start`` and ``front_valid`` delayed by one cycle, and
``scan_load`` and ``scan_step`` are ``start`` and ``front_valid`` themselves.
The locator's new stage gate rests on the same timing and is checked only
inside ``rsdec_search``, with ``rst_n`` and ``stage_load`` tied as the search
unit ties them. Both are covered only by the result of ``rsdec_search``.

``rsdec_search`` was not decided. The default prover merged all but 2,309 of
the pair's 5,495 registers by induction over up to 4 frames and then ran out
of its conflict budget after 204 s. The second prover ran for over 10 minutes
on the pair without an answer, and k-induction to depth 3 (``--engine
induction``) passed its base case but did not finish its induction step in 17
minutes, when it was stopped. Neither found a
difference. BMC inside the default prover covered 4 cycles only.

To find the cause, the enable of the locator's stage gate was tied high in a
scratch copy of the current RTL, which makes those registers load in every
cycle as in the reference. ``rsdec_search`` then passed in 26 s. A second copy
with the evaluators' sum gates also tied open passed in 25 s. Every gate of the
search unit except the locator's stage gate, including the evaluators' sum
gates, is therefore proved in its context. The stage gate alone is open.

The stage gate is equivalent when the following invariant holds in the current
RTL: in every cycle after reset in which ``stage_load`` is low, each stage
register equals the value at its input (``stage_position`` equals
``position``, and likewise ``stage_in_u``, ``stage_y_hard``, ``stage_y_second``,
``stage_tree_match`` and ``stage_denominator``). The argument in the comment of
the gate gives a one-step induction for it. A property check of this invariant
on the current search unit alone, with ``start`` and ``read_begin`` cut to free
inputs, passed its base case to depth 3, but its induction step did not finish
in 10 minutes, when it was stopped. That check was run by hand and is not part
of the script.

4. Failing demonstration
========================

A scratch copy of the RTL in the build folder narrowed the enable of the
settings gate in ``rsdec_regs`` from ``access | ~rst_n`` to
``(access & (channel != 4'd15)) | ~rst_n``, so a write to channel 15 is lost.
Both provers failed on that copy, and the script exited 1. The default prover
found the difference by simulation after 1.3 s. The second prover named
``cfg_enable`` and ``cfg_length`` as different at step 5, which is the seed
cycle, the reset cycle, a request through the two-flop synchronizer and a
write to channel 15. The copy was then removed. The unchanged RTL passed in the
run of section 3.

5. What is not covered
======================

The following points are outside the check.

1. The clock gate cell itself is not modelled. The check takes each gate as a
   correct glitch-free gate whose enable is sampled before the rising edge.
   Its timing is left to sign-off's clock gating checks.
2. Resets are read as synchronous to the clock. A gate that is open in reset
   takes ``~rst_n`` through its latch, so at an asynchronous assertion between
   edges the first gated load in reset can come one edge later than in the
   reference. The values can then differ for one cycle inside the reset and
   never after it.
3. Scan shift and test mode are not covered, because ``scan_en`` is held low.
4. Only the evaluator count of the package (2) is proved. The counts of 3 to 6
   that the trial synthesis builds are not.
5. The default prover reads undefined values of the RTL as zero on both sides.
6. The top level ``rsdec.sv``, the ring node and the kit wrappers are unchanged
   between the two commits and were not checked. No unit that was checked
   holds a memory.
7. The equivalence checker of the project's flow was not used for this claim.
   The check runs on the RTL alone, not on a netlist.

6. Running the check
====================

The check is run by ``python3 scripts/gating_equivalence.py``, which takes the
units as arguments. By default it proves every unit of section 3 except
``rsdec_eval``, which holds only inside ``rsdec_search``. It prints one line for
each unit and a closing line with the counts passed and failed, and it exits 1
when any unit is not proved, including a time-out or an undecided result.
``--engine pdr`` selects the second prover. ``--rtl`` and ``--reference-rtl``
take other RTL folders, and ``--only`` asserts a subset of the registers for
two versions that differ in those registers alone.
