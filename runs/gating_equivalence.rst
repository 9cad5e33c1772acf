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
sequences. The RTL compared is that of commit acd6eff against commit 5ccc9b5,
and the RTL of release 1.5 is the same. The figures of the default prover in
sections 3 and 5 come from runs of ``make gating-equivalence`` and of the
script by hand at commit e179295, in the build folder. The figures of the
second prover, and those of section 4 that were run before commit e2ce1fb,
come from the scripts of commit b8f9599 or a working copy of them, which ran
the default prover without its first pass (see section 2).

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
values as zero on both sides. It runs ABC's signal correspondence (``scorr``,
induction over one frame) with a limit of 100,000 conflicts for each
candidate pair, and then ABC's ``dprove`` (correspondence again, then
interpolation and property directed reachability) on what is left. Where
correspondence leaves no register, ``dprove`` ends in a combinational check,
whose answer is read as well. The limit of the first pass is set high because
``dprove`` drops a candidate after 1000 conflicts, which left the root search
unit undecided (section 4). The second, ``--engine pdr``, runs SymbiYosys with
ABC's ``pdr`` on the same pair and names the register that differs. Units
with an evaluator count take the package's value of ``N_EVAL``, which is 2.

3. Results
==========

The results of the default prover are given in the following table. The gate
and register counts are those that the reading turned into enables, in the
reference and in the current RTL. A register here is one storage cell of the
reading, of any width. Times are on one core, from the run of ``make
gating-equivalence`` at commit e179295 (1 minute 33 s in all), except
``rsdec_eval``, whose figure is from the scripts of commit b8f9599. In every
proved unit the first pass merged every register, so the proof is that of
signal correspondence.

====================== ====== ============= ============ ======= ============
Unit                   Pairs  Gates         Registers    Time    Result
====================== ====== ============= ============ ======= ============
rsdec_regs             47     32 / 35       32 / 43      5 s     proved
rsdec_output           36     1 / 3         10 / 15      1 s     proved
rsdec_input            49     18 / 21       106 / 122    10 s    proved
rsdec_reenc            111    2 / 6         89 / 102     6 s     proved
rsdec_interp           162    21 / 28       41 / 80      23 s    proved
rsdec_search_rank      24     1 / 4         1 / 21       3 s     proved
rsdec_search_result    44     10 / 13       30 / 41      1 s     proved
rsdec_search           196    34 / 55       99 / 169     34 s    proved
rsdec_eval             41     10 / 14       26 / 37      1 s     differs
====================== ====== ============= ============ ======= ============

The second prover, run with the scripts of commit b8f9599, gave the same
result for every unit that it finished, as given in the following table. It
was not run to an end on ``rsdec_search`` and was not run again at commit
e179295.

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

``rsdec_search`` is proved with the locator's stage gate and the evaluators'
sum gates in their context, so the timing that those gates rely on is proved
with it. ``make gating-equivalence-search`` passed alone in 36 s.

4. Root search unit
===================

Before commit e2ce1fb the default prover left ``rsdec_search`` undecided.
``dprove`` merged all but 2,309 of the pair's 5,495 registers by induction
over up to 4 frames and then ran out of its conflict budget after 204 s (188 s
when repeated at commit 8e7ac28). The second prover ran for over 10 minutes
on the pair without an answer, and k-induction to depth 3 (``--engine
induction``) passed its base case but did not finish its induction step in 17
minutes, when it was stopped. Neither found a difference. With the enable of
the locator's stage gate tied high in a scratch copy of the RTL, the unit
passed in 26 s, so the stage gate alone was open.

The stage is equal to the reference when the following invariant holds in the
current RTL: in every cycle out of reset in which ``stage_load`` is low, each
stage register equals the value at its input (``stage_position`` equals
``position``, and likewise ``stage_in_u``, ``stage_y_hard``,
``stage_y_second``, ``stage_tree_match`` and ``stage_denominator``). A
state in which the front idles and the stage differs from its inputs is
unreachable, but equal register pairs alone do not exclude it, and the front
can idle for any number of cycles, so induction over a fixed number of frames
cannot exclude it either. This counterexample to induction is read from the
RTL. No prover printed one. Signal correspondence can hold the invariant as a
candidate pair of internal signals, the next values of the stage registers in
the two versions, which is likely how the proof below takes it. The proved
internal pairs were not listed.

Two attempts were made. The first asserted the invariant, with a working
copy of the script at commit 8e7ac28, and the second raised the conflict
limit. Their runs are given in the following table. Times are on one core.

==================== ============================================== ======= ================
Run                  Settings                                       Time    Outcome
==================== ============================================== ======= ================
Invariant            stage inputs exposed and the invariant         209 s   undecided
                     asserted beside the equivalence, ``dprove``
                     alone
Invariant, scorr     the same miter, ``scorr`` alone at             124 s   undecided
                     1,000,000 conflicts
Invariant, apart     one output for each pair and one for the       46 s    pairs proved,
                     invariant, ``scorr`` at 100,000 conflicts              invariant
                                                                            undecided
Invariant, BMC       that miter, ``bmc3`` to 12 frames              371 s   bounded to 12
                                                                            cycles
Limit 1000           ``scorr`` on the miter written at commit       32 s    2,601 registers
                     e179295, without the invariant                         left
Limit 10,000         the same                                       29 s    proved
Limit 100,000        the same                                       27 s    proved
==================== ============================================== ======= ================

In the first attempt the invariant was asserted with the register pairs, so
that it would be proved with them and never assumed. ``dprove`` left it
undecided as before, and so did signal correspondence alone at 1,000,000
conflicts. With one output for each register pair, correspondence at 100,000
conflicts proved all 196 pairs but not the invariant's own output, which kept
1,138 registers in its cone. BMC found no violation in the first 12 cycles
from the seed cycle. The asserted invariant was not needed for the pairs and
was not proved, so it was not committed.

The second attempt followed from the first. With 1000 conflicts for each
candidate, the limit inside ``dprove``, 90 SAT calls gave up and 2,601
registers were left, close to the 2,590 that ``dprove`` left after its first
induction. With 10,000 conflicts 2 calls gave up, and with 100,000 none, and
the miter was reduced to a constant. The 417 registers that the lower limit
loses, out of 2,748 merged at the higher one, are given in the following
table.

======================================== =========
Registers of the current RTL             Bits
======================================== =========
``u_locator.stage_denominator``          8
``u_locator.stage_in_u``                 1
``u_locator.stage_y_hard``               8
``u_result.candidate_numerator``         128
``u_result.candidate_denominator``       128
``u_result`` error values and products   144
======================================== =========

These are the stage registers whose inputs pass through the GF(2^8) product
of the denominator, the sums of the 16 locator terms or the lookup of 16 list
positions, and the result registers fed from them. The stage registers with
simpler inputs (``stage_position``, ``stage_y_second`` and
``stage_tree_match``) were merged at either limit. The script now runs this
pass at 100,000 conflicts before ``dprove`` (commit e2ce1fb), and the unit
joined ``make gating-equivalence`` and so ``make signoff`` (commit e179295).

5. Failing demonstration
========================

Three scratch copies of the RTL in the build folder were checked by the
script of commit e179295 with ``--rtl`` and a time-out of 600 s, as given in
the following table. The first narrows the settings gate of ``rsdec_regs``
from ``access | ~rst_n`` to ``(access & (channel != 4'd15)) | ~rst_n``, so a
write to channel 15 is lost. The second takes ``~rst_n`` out of the locator's
stage gate, so the stage keeps its seed through reset. The third drives
``stage_load`` from ``stage_valid`` alone, so the first position of a scan
that starts after an idle front is not loaded.

=================== ===================== ======= ==========================
Copy                Unit                  Time    Result
=================== ===================== ======= ==========================
Settings gate       ``rsdec_regs``        7 s     differs in frame 5
Stage reset         ``rsdec_search``      47 s    differs in frame 2
Stage load          ``rsdec_search``      196 s   undecided
=================== ===================== ======= ==========================

The script exited 1 on each copy. The first two differences were found by
``dprove``'s bounded check. The third difference shows only after a scan
start, at least 56 cycles after reset, beyond that check's reach. Signal
correspondence left 3,013 registers there, against none on the unchanged RTL,
and the unit ended undecided, which fails. With the scripts of commit b8f9599
the second prover had also named ``cfg_enable`` and ``cfg_length`` of the
first copy as different at step 5, which is the seed cycle, the reset cycle, a
request through the two-flop synchronizer and a write to channel 15. The
copies were then removed. The unchanged RTL passed in the run of section 3.

6. What is not covered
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
8. The proof of ``rsdec_search`` rests on one engine. ABC's newer
   correspondence (``&scorr``) at the same limit merged only 484 of the 5,495
   registers of the same miter, with SAT calls that gave up, and was not
   taken further. The second prover was not run again on the unit.
9. A wrong enable whose effect shows only after a scan start is found as
   undecided, not as a difference (section 5).

7. Running the check
====================

The check is run by ``python3 scripts/gating_equivalence.py``, which takes the
units as arguments. By default it proves every unit of section 3 except
``rsdec_eval``, which holds only inside ``rsdec_search``, and ``make
gating-equivalence`` runs the same eight units in ``make signoff``. ``make
gating-equivalence-search`` runs ``rsdec_search`` alone. It prints one line for
each unit and a closing line with the counts passed and failed, and it exits 1
when any unit is not proved, including a time-out or an undecided result.
``--engine pdr`` selects the second prover. ``--rtl`` and ``--reference-rtl``
take other RTL folders, and ``--only`` asserts a subset of the registers for
two versions that differ in those registers alone.
