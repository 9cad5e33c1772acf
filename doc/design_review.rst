.. ----------------------------------------------------------------------------
.. design_review.rst  Design review findings and their tests
.. ----------------------------------------------------------------------------

=========================
Lastovo-RSD Design Review
=========================

1 Findings
==========

Before design work the plan was reviewed by reviewers who had no part in it and
had only the requirements and the plan. Each of them worked concrete cases
through it and reported only faults shown by a failing case. The plan was
corrected for every finding below, and a second review of the framing, the
register timing, the throughput figure and the ring framing gave four further
cases, which the design handles as stated. Every row names the test or run that
covers it, and a row stays open until that test exists and passes. The states
of sections 1 to 4 are those of make signoff in run signoff_ihp_6, from a
clean checkout of commit 5db67bf with ``N_EVAL`` = 2, in which the top-level
bench passed every run, the block passed sign-off at both grades and the 65
model tests passed. Every test and check that those rows name ran again in
run signoff_ihp_7 (release 1.2, commit b8742c6) and passed, and the figures
that the rows quote are those of signoff_ihp_6. Section 5 gives its states in
signoff_ihp_7.

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - One hard error at a position of U. The interpolated q1 has its root at
       that position, but roots were counted in R only, so every test vector
       was rejected.
     - high
     - Roots are counted at every position of the codeword, in U and in R,
       and the values at U come from the same candidate.
     - Model tests of errors at a common point and a tree position and at
       every tree level, and the errors set's words with such errors,
       compared by the top-level bench, run test=errors
     - passes in signoff_ihp_6
   * - R2
     - Eight errors in R with U correct. Without the column multiplier X_u of
       the b = 0 code the interpolation result has weighted degree 7, q1 is
       not the error locator and the hard test vector fails, so each test
       vector corrects 7 errors at most.
     - high
     - y_hard = X_u^15 Omega(1/X_u), which carries the multiplier and needs no
       inversion, and the same multiplier in the error values at R and U.
     - Model tests against the independent Chase decoder with 8 errors in R,
       8 split between U and R, and 9 to 12 errors with right second choices
       at the tree positions, where the model agrees with the Chase decoder on
       every test vector. The loaded vectors then decide the outcome. At
       ``N_EVAL`` = 2 the 9-error words are corrected and the 10- to 12-error
       words fail, because their vector ranks 4th, 8th or 16th (Lastovo-RSD
       Decoder Specification, section 2.7). The same cases are in the errors
       set, run test=errors, which also sends 72 words built from the sets'
       codewords with 8 errors, or with 9 and the right second choice at one
       tree entry.
     - passes in signoff_ihp_6
   * - R3
     - The node update took exactly the six cycles of the bound, and the
       planned fallback of a second reduction stage made it seven.
     - medium
     - The count is defined once, inclusively, and met by six registered
       steps. The point preparation supplies y x^k, so no multiply follows the
       reduction.
     - Assertion on the node memory interface in every bench run that holds
       the engine. The probe of ``make bench-long``, which checks at the
       macro pins that the word read is captured and used, counted exactly 6
       for every child write of every run (2,400 in run test=workload). The
       engine unit bench measured 6 for every tree write over 249 codewords.
     - passes in signoff_ihp_6
   * - R4
     - A ring write arrives while the core is in reset. No acknowledge comes,
       the outstanding request blocks the ring, and the core performs the
       write after its release.
     - high
     - The core reset state is synchronized into the ring domain. The node
       answers 0x03 at once, or drops a request already raised, waits for the
       acknowledge to fall and then answers 0x03. The core reset lasts at
       least 4 ring_clk cycles.
     - Top-level bench, run test=core_reset, with 149 accesses and a core
       reset at every offset of their handshake (42 answered 0x03, 46 written
       after the reset, 61 written and then reset). Ring unit bench, with
       accesses while the core is held in reset and requests ending at 8
       offsets around its release.
     - passes in signoff_ihp_6
   * - R5
     - A ring reset during a CTRL write clears the held address and data, and
       the core writes a mixed value to another channel. A core reset clears
       read data that the ring then returns with status 0x00.
     - high
     - Held command, address, write data and read data have no reset and load
       only while the handshake is idle. The ring node waits for a low
       acknowledge after its reset, and a cut access happens once or not at
       all.
     - Top-level bench, run test=ring_reset, with 107 writes and a ring reset
       at every offset of the transfer (63 took effect), and runs
       test=core_reset and test=both_resets, each reading back every
       register. Sign-off's netlist simulation in signoff_ihp_6 ran the bench
       on the synthesized and the routed netlist from an all-ones start and
       from random start states, and its 24 items passed.
     - passes
   * - R6
     - At n = 204 back to back a buffer is held for about 830 cycles, but the
       fifth codeword needs it after 816. ``in_ready`` falls about 12 cycles
       per codeword, which gives about 207 cycles per codeword.
     - high
     - Stage 1 writes the next codeword behind stage 4's read address in the
       same buffer, and ``in_ready`` falls only when a write would reach an
       unread address. The latency is stated.
     - Top-level bench, run test=workload, with 204.000 cycles per codeword
       and a latency of exactly 702 cycles for every codeword, and runs test=flow with seeds 1 and 2, with random
       ``out_ready``, input gaps and stalls, under the RTL's assertion that no
       unread symbol is overwritten
     - passes in signoff_ihp_6
   * - R7
     - A ring edge within about 1 ns of a core edge is caught a core cycle
       apart on two netlists with different clock insertion, and a reset
       released near an edge shifts the whole trace.
     - medium
     - Trace runs set ring_clk to 5.5 core periods with edges at least 1.8 ns
       from core edges and release the resets in mid-cycle. Random-phase
       runs are checked against the specification.
     - Trace comparison (``make trace-compare``) of the sky130 synthesized
       and IHP routed netlists over the 12 runs of the top-level bench. In
       make signoff of run signoff_ihp_6 the 26 ports were identical in all
       584,087 core cycles and the bench passed every run on both netlists. The
       comparison was seen to fail on a bench failure and on a netlist whose
       ``out_fail`` was delayed by one cycle.
     - passes in signoff_ihp_6
   * - R8
     - The macro inputs need 0.85 to 1.05 ns of hold at the slow corner.
       About 580 pins launched from registers beside them miss by about
       0.75 ns at the slow corner and 0.25 ns at the fast corner. The read
       margin is about 1.2 ns, not 1.5 ns.
     - medium
     - Macro clocks advanced by at least 0.8 ns at the slow corner and 0.3 ns
       at the fast corner as a clock tree target. Read data captured within
       about 100 um of the pins.
     - Clock report of signoff_ihp_6 on the parasitics that sign-off
       extracts, with the 150 MHz constraints. The advance is 1.150 to
       1.182 ns for the node macros and 1.137 to 1.154 ns for the symbol
       macros at the slow corner, and 0.453 to 0.463 ns and 0.419 to
       0.431 ns at the fast corner. The hold slack at the macro inputs is at
       least 0.473 ns slow and 0.153 ns fast, and the read setup slack at
       least 1.496 ns slow. Sign-off's worst hold slack in signoff_ihp_6 is
       0.105 ns at the fast corner. The capture registers stood within 50 um
       of their macro's pin edge in route_ihp_4, which was not measured
       again.
     - passes
   * - R9
     - The update and evaluation products need about 118 multipliers, about
       16,000 cells unshared against 11,000 planned for the engine.
     - medium
     - Shared multipliers with passes 3 cycles apart (about 12,000 cells,
       stage 2 about 170 cycles) or separate ones with passes 2 apart (about
       16,000 cells, about 140 cycles), chosen at the first synthesis. Stage 2
       stays at or under 190 cycles.
     - Cells by unit of run synth_ihp_1, and the engine unit bench. Shared
       multipliers were built, and stage 2 takes 166 cycles when the engine
       is free (run test=workload). In a stream of n = 17 the figure reaches
       224 cycles, because the re-encoder takes the next descriptor while the
       engine is still busy, and last leaf writes stay 129 cycles apart. The
       engine has 20,959 cells at the first synthesis, not about 12,000, and
       the Lastovo-RSD Decoder Specification, section 9, gives the reason.
     - passes for stage 2. The cell estimate is missed.

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 30 14

   * - Id
     - Failing case
     - Severity
     - How the design handles it
     - Covered by
     - State
   * - S1
     - A core reset ends in mid-codeword and the deinterleaver sends the rest
       of that codeword. An input stage that counts symbols from the reset
       takes the tail as a new codeword and stays misaligned.
     - high
     - Outside a codeword symbols are discarded until ``in_start``, and
       ``in_start`` always begins a new codeword. A codeword whose
       ``in_end`` disagrees with its length is dropped.
     - Top-level bench, run test=framing, with symbols outside a codeword, a
       codeword without ``in_start``, early and late ``in_end`` and
       ``in_start`` inside a codeword. It then sends the rest of a codeword
       after the core reset that cut it: a 204-symbol tail ending in
       ``in_end``, a tail with an early ``in_end``, a tail cut by
       ``in_start``, and resets after the first and before the last symbol
       under gaps and backpressure. 662 tail symbols were discarded.
     - passes in signoff_ihp_6
   * - S2
     - A CTRL write changes a channel's length from 204 to 188 while one of
       its codewords is arriving. A length read at the end of the codeword
       drops it or decodes it with the wrong length.
     - medium
     - Length and enable are sampled at ``in_start`` and travel with the
       codeword. A write applies only to codewords whose ``in_start`` is
       accepted later, and one in the same cycle takes the old value.
     - Top-level bench, run test=channels, which sweeps CTRL writes across an
       ``in_start`` of their channel in core-cycle steps, changing the length
       between 204 and 188 and the enable. Each codeword must take one
       setting whole, the old one alone before the request's last byte and
       the new one alone after the response's first byte. Of 252 writes, 114
       codewords took the old setting and 132 the new.
     - passes in signoff_ihp_6
   * - S3
     - A throughput figure measured at the input alone can pass while the
       output runs slower, because the buffers absorb the difference over a
       short run.
     - medium
     - The workload run measures the input (first ``in_start`` to last
       ``in_end``) and the output (first to last ``out_start``, over the
       codeword intervals), and the larger counts against 204.
     - Top-level bench, run test=workload, with 204.000 cycles per codeword
       at the input and 204.000 at the output, printed as
       ``FIGURE cycles_per_codeword 204.000``
     - passes in signoff_ihp_6
   * - S4
     - A ring reset ends in the middle of a frame whose data byte is 0x5A.
       The node takes that byte as a node address and performs or answers a
       request that was never sent.
     - high
     - A frame is a run of valid bytes ended by an idle cycle, and after a
       ring reset the node ignores bytes until it has seen an idle cycle.
     - Top-level bench, run test=ring_reset, which releases a ring reset in
       each byte of 4 frames that carry 0x5A as data, 28 releases in all,
       and requires each frame ignored whole and the next one answered
     - passes in signoff_ihp_6

2 Changes since the review
==========================

The design as built differs from the reviewed plan in the points given in the
following table. The search reads, the root search result and the
re-encoder point stream were reviewed after RTL freeze, against the
requirements, the Lastovo-RSD Decoder Specification and the Lastovo-RSD
Interface, and section 3 gives the findings. The scan start came from that
review.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - As built
   * - Evaluator count
     - ``N_EVAL`` is 2 instead of the planned 4, because every count from 2 to
       6 synthesized far above the 31,000-cell estimate. Words with 10 errors
       that need two second choices are then corrected only when vectors
       ranked before them fail the degree test.
   * - Search reads of the node memory
     - The grant is registered and search reads are taken only outside the
       engine's window from root write to last leaf write, at most one every
       two cycles, instead of a same-cycle grant with the engine winning.
   * - Root search result
     - Each result is presented 67 cycles after its scan's last position,
       whatever the number of roots.
   * - Root search scan start
     - Each scan starts 56 cycles after its codeword's last leaf write, the
       longest load, instead of as soon as its leaves are loaded. This came
       from finding A2 and changed the RTL after its freeze (commit 06b5a9b).
       The latency at n = 204 is 702 cycles instead of 676.
   * - Re-encoder point stream
     - All points are final 33 cycles after the descriptor is taken and are
       then offered at up to one per cycle, instead of one every two cycles.
   * - Memory clocks
     - The memory clock pins take an early branch of their own from the clock
       port, ahead of the root buffer of the register trees.
   * - Outline
     - The core is 3,386.88 x 846.72 um instead of about 3,130 x 783 um, and
       the corridor is 588 um wide instead of about 357 um.

3 Review of the changes
=======================

The review of the registered search grant, the re-encoder's point schedule and
the fixed result delay found no serious fault in the node update bound, stage
2 (165 to 166 cycles against 190), collisions on the node macros, the symbol
buffers at n = 17, 204 and 255, output backpressure, a core reset in
mid-codeword or a failed codeword. Its two findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - The specification said that the engine bench reads every node of each
       full bank (249 x 31 reads) with last leaf writes 129 to 131 cycles
       apart, but the 35 free cycles between windows hold 18 registered reads
       at most. It also placed root search loads beside the engine's passes,
       against its own rule for the port.
     - low
     - The RTL was right and the text was wrong. The 31-node reads ran only
       in the bench passes that are not back to back, the back-to-back figure
       came from a pass that read 4 leaves, and a race in the bench read all
       31 nodes once. The engine bench now reads 16 leaves a codeword back to
       back, and sections 3.2, 3.4, 5.1 and 10.3 were corrected.
     - Engine unit bench, with the assertion ``search_read_outside_window``,
       seen to fail on a forced read inside a window: 6,474 search reads,
       none inside a window, last leaf writes 129 cycles apart
     - passes
   * - A2
     - At n = 204 the scan started 30 cycles after the last leaf write, the
       time that the ranking and 3 leaf reads take. A codeword whose leaves
       fail the degree test needs more reads and started its scan 2 cycles
       late for each, 25 with 16 reads. Every later codeword of the stream
       kept the delay, so the latency rose above 676 and the rate above 204
       cycles per codeword. About 1 in 4,000 soft channels of the workload
       kind has such a codeword.
     - high
     - Every scan starts 56 cycles after its last leaf write, the longest
       load, so the results keep the input's period whatever the number of
       reads, at a latency of 702 cycles for every codeword (section 5.1).
       The RTL asserts the offset.
     - Top-level bench, run test=late_scan, whose stream holds a natural
       codeword that needs a fourth read and three whose 16 leaves all fail,
       with a latency of exactly 702 and an output interval of exactly 204
       for every codeword. Root search unit bench, with a load whose last
       leaf alone passes (56 cycles) and streams at leads of 56 and 30
       cycles.
     - passes

4 Review of release 1.0 and the 150 MHz grade
=============================================

The review of release 1.0 gave three findings on the hand-off views and the
probes, and the review of the 150 MHz grade, which had only the requirements
and the specification, gave five. They are given in the following table,
with their states in run signoff_ihp_6.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - The hand-off Liberty check's bound had been raised from 10 to 20 ps
       when the setup arc of ``in_chan[1]`` read 10.4 ps apart from the flat
       block at slow, for a cause not found.
     - low
     - The view times each input's late arcs with the other data inputs at
       the largest slew that it gives them (2.507 ns), which reaches
       ``in_chan[1]``'s path at two gates shared with ``in_chan[0]``, ``[2]``
       and ``[3]``. The check now times the flat block the same way and reads
       the tables at the flat block's own slews and load, and the bound is
       10 ps again.
     - ``make handoff-liberty-check``, seen to fail on a view with one arc
       moved by 30 ps and on one moved by 12 ps: every arc within 2.4 ps
       at slow and 0.7 ps at fast
     - passes
   * - F2
     - The symbol buffers' overwrite margin was measured only at n = 204, by
       a monitor that was not kept.
     - medium
     - A probe of make bench-long measures the margin of every reused buffer
       slot in every run, prints the least for each length and fails at or
       below zero (Lastovo-RSD Specification, section 3.4).
     - make bench-long, every run, among them test=lengths (17, 255, a lone
       204 and mixed lengths): least margin 118 cycles at n = 204 and full
       rate, 220 at 255 and 1 where the input waited, none at or below 0.
       The probe was seen to fail on a forced early write. No run has
       codewords of 190 symbols, so that margin (90 cycles) is derived.
     - passes, 190 listed
   * - F3
     - Streams of mixed lengths had no bound, and the bench printed 227.933
       cycles per codeword without judging it.
     - medium
     - A bound for mixed streams is derived from the fixed scan schedule
       (Lastovo-RSD Specification, section 3.5), and a probe holds each
       codeword's output start to it. The locked bench keeps printing its
       figure.
     - make bench-long: 74,873 codewords of clean streams judged, none over
       the bound. The mixed stream of test=lengths took 227.933 cycles per
       codeword against a bound of 244.067. The probe was seen to fail on a
       handover one cycle late.
     - passes
   * - B1
     - The specification reported only the 137 MHz sign-off, whose worst
       setup slack of 0.563 ns would miss 6.667 ns by 0.070 ns on that
       layout.
     - high
     - The layout is built for 6.667 ns and signed off at both grades on one
       layout (sections 6.1 and 10.7).
     - Runs route_ihp_150 and signoff_ihp_6: setup 0.731 ns at 150 MHz and
       1.364 ns at 137 MHz at slow
     - passes
   * - B2
     - A path with one end behind the register tree's delay cell and the
       other at a memory or the ring loses the cell's delay, and the
       specification held ``scan_en`` only in the shift mode, so a port
       path into a memory enable seemed to lose 0.91 ns at 150 MHz.
     - medium
     - ``scan_en`` is held low by case analysis in the functional mode, no
       port reaches a memory pin without a register between, and the
       crossing bounds count the data path alone (sections 6.1, 6.3 and
       8.5). The text now names the paths that the cell moves.
     - Sign-off's slack check at both grades, and the clock report's read
       and hold slacks at every memory
     - passes
   * - B3
     - The read margin at 6.667 ns (about 0.6 ns before the advance) rested
       on figures of the 137 MHz layout.
     - medium
     - The read setup slack is measured on the 150 MHz layout.
     - Clock report of signoff_ihp_6: least read setup slack 1.496 ns at
       slow and 4.670 ns at fast at 150 MHz, least hold slack at the memory
       inputs 0.473 ns and 0.153 ns
     - passes
   * - B4
     - The trace comparison's ring clock of 5.5 core periods, with edges at
       least 1.8 ns from the core's, has no phase that meets the rule at
       6.667 ns.
     - low
     - None. The trace comparison runs the netlists with zero-delay cell
       models at the bench's clocks of release 1.0 and compares function
       cycle by cycle, which the grade does not change.
     - Trace comparison of signoff_ihp_6 at the 137 MHz clocks. Sign-off's
       bench and netlist simulation of the 150 MHz level ran at a core clock
       of 6.668 ns and passed every run.
     - listed
   * - B5
     - The specification called every port budget equal in ns at both
       grades, while the functional mode's scan ports get 2.92 ns at
       137 MHz and 2.9 ns at 150 MHz.
     - low
     - The text now gives both figures (section 8.6).
     - Sign-off's constraint check at both grades
     - passes

5 Review of the spare cell plan
===============================

Before the first layout with spare cells, the spare plan (Lastovo-RSD
Specification, section 8.8) was reviewed by a reviewer who had only the
requirements and the specification, and who worked concrete changes through
it. The plan was corrected before layout. The findings are given in the
following table, with their states in run signoff_ihp_7.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 22 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - A state added to the ring node needs a ring_clk flop. The
       specification's table of unit positions, from route_ihp_3, put the
       ring node and the register file in the middle of the band, 860 um
       from the nearest corridor group, so the ring flops and the reset of
       their domain would be far away.
     - high
     - The table now gives the positions of the layout with spares, where the
       first global placement puts the ring node and the register file in the
       corridor. The two ring groups are the corridor groups nearest the ring
       node's registers in that placement. A spare's type is its cell and its
       clock, and the ring_clk flops are judged against the ring_clk
       registers alone. A used flop takes the reset of its own domain.
     - Readiness check: every ring node register within 170 um of a ring_clk
       spare flop
     - passes in signoff_ihp_7
   * - S2
     - A bit added to the 16 channels' counters of the register file needs
       16 flops and, since a spare flop's clock is ungated, 16 hold muxes, and
       a 16-input read select. A group held one mux.
     - high
     - Each group holds a mux for each flop. The change table gives the
       per-channel change, with its read select built from the nand and nor
       gates, and the plan's capacity is one such change.
     - Readiness check: distance from every register file register to a
       spare of each type; the groups round the register file counted in
       signoff_ihp_7. No trial change was made.
     - listed: the capacity is derived; the change of release 1.3 used four
       spares (eco_ihp_2), far short of a per-channel change
   * - S3
     - A third bit of the held read status, a register without a reset
       (section 6.3), needs its reset pin held high, and the groups had tie-low
       cells only.
     - medium
     - Each group holds a tie-high cell, and the plan names the reset
       connection by the kind of register that the spare stands for.
     - Readiness check: the 58 tie-high cells placed, output open
     - passes in signoff_ihp_7
   * - S4
     - A tap on a reset or scan_en leaf that already drives 8 pins breaks the
       kit's fanout limit.
     - medium
     - The plan takes such a tap from a leaf with fewer than 8 loads or
       through a spare buffer.
     - Sign-off's fanout check of the change's own run
     - passes for the change of release 1.3, whose reset and scan enable taps
       went to leaves with room (electrical check of rsdec_150_eco1)
   * - S5
     - A used spare flop left off the chains breaks full scan.
     - medium
     - The plan makes chain insertion part of every change that uses a spare
       flop, with the stitching report updated for the scan shift check.
     - The scan shift check of the change's own run
     - passes for release 1.3: the used flop joined chain 4 (1,241 flops)
   * - S6
     - The readiness check fails by construction once a spare is used, and a
       pin with one free Metal2 track passes even where the layers above are
       full.
     - medium
     - The check judges the spares as built, and a change's own sign-off judges
       the spares that it uses. Each group's window must keep 20% of its track
       length free on each of Metal2 to Metal4.
     - Readiness check: least free share 0.717 on Metal2, 0.649 on Metal3 and
       0.679 on Metal4 (spares_ihp_6); after a change the check takes the
       record of the used spares (spares_check_1, eco_ihp_2)
     - passes in signoff_ihp_7 and for the change of release 1.3
   * - S7
     - Distances measured straight across the symbol macros, which block
       Metal1 to Metal4, understate the reach of the channel registers. The
       plan's count of gates and its corridor claim were wrong.
     - medium
     - Channel registers are judged against the groups west of the column
       alone, through the channel mouth, with a bound of 580 um. The counts
       are corrected.
     - Readiness check: channel registers within 580 um
     - passes in signoff_ihp_7
   * - S8
     - A long new net of a metal-only change cannot get an antenna diode, as
       no cell may be added.
     - low
     - Each group holds an antenna diode cell.
     - Readiness check: the 58 diodes placed and tied; the antenna check of the
       change's own run
     - passes in signoff_ihp_7
   * - S9
     - No run with spares was quoted for equivalence, structure, the chain
       checks or the four-state simulation.
     - low
     - The layout with spares is signed off whole.
     - signoff_ihp_7: structure, equivalence and RTL checks, the project's
       equivalence run, the scan shift and four-state checks
     - passes in signoff_ihp_7

6 Review of release 1.3
=======================

6.1 Findings of the release 1.2 review
--------------------------------------

Three findings of the review of release 1.2 concern its records and checks.
The base layers stay as they are, since release 1.3 is a metal-only change.
They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 22 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Static IR drop doubled with the spares (0.099% to 0.197% at 150 MHz,
       at a root search cell mid-band) and no cause was given.
     - low
     - Cause found: the tree builder moved the copied root buffer of the
       register tree beside the memory clock root and the core clock buffer,
       163.6 of the 176.5 uW on one 100.8 um rail segment between two straps.
       A later base-layer release keeps the clock roots on separate rails.
     - Run spares_review, sign-off's IR report and four comparison layouts
     - measured: 0.197% kept in release 1.3 (a tenth of the limit)
   * - R2
     - The spare flops widened the clock skew from 0.186 to 0.553 ns and the
       port registers' skew from 90 to 234 ps, with no cause in the tree.
     - medium
     - Cause found: with the spare flops among its sinks the tree builder
       copied the register tree's root buffer, and the copy feeds 5,378 east
       registers without the delay cell, 0.27 ns earlier. A later base-layer
       release builds the tree from one root (specification section 8.5).
     - Run spares_review and scripts/clock_tree_report.tcl
     - listed: release 1.3 keeps the tree
   * - R3
     - The readiness check's pattern for the ring reset synchronizer also
       caught the core reset synchronizer of the ring node.
     - low
     - The pattern names ``u_ring_reset_sync`` alone, and the ring node's
       core reset synchronizer is held to the ring bound.
     - Readiness check, run spares_check_1
     - fixed

6.2 Review of the change
------------------------

The plan of the change (specification section 11 and interface section 3.1)
was reviewed by a reviewer who had only the requirements, the specification
and the interface, and who worked back-pressure, resets, lengths, disabled
channels, counters, scan and timing cases through it. The logic held in every
case. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 22 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - If an energy-dispersal descrambler of the DVB cable system follows
       the block, it adds its sequence to the forced bit, and the indicator
       arrives cleared in the second and sixth packet of each eight.
     - high, where such a descrambler follows
     - The interface states that the rule assumes plain transport stream at
       ``out_byte``, as the change request and the block's place beside the
       demultiplexer give, and that a receiver with a descrambler must set
       the indicator after it from ``out_fail``.
     - Interface section 3.1
     - listed: a system assumption that the change request fixes
   * - E2
     - The corrected-symbol count was defined as output bytes that differ
       from the hard symbol, which the forced bit would make 1 for a failed
       codeword.
     - low
     - Defined by decoded symbols in the interface (section 6) and the
       specification (section 2.6).
     - The bench's counter checks of the patched bench
     - fixed
   * - E3
     - The specification's sentence of the change left out "enabled", so a
       disabled channel's failing codeword would need the bit.
     - low
     - Corrected in section 2.6.
     - The bench's disabled-channel runs (channels, mixed)
     - fixed
   * - E4
     - The interface said nothing else changes at the ports, but chain 4
       grows by the used spare flop.
     - low
     - Interface section 3.1, specification section 7 and integration notes
       section 8.5 give chain 4's new length and position.
     - Scan shift check of the change
     - fixed
   * - E5
     - No check held the supply wiring on the layers that the change may
       touch.
     - low
     - ``make eco-grid-check`` requires the DEF's supply nets to equal
       release 1.2's, and was seen to fail on a moved strap.
     - make signoff
     - fixed
   * - E6
     - The documents gave no figures of what the change moves for the chip
       (port slacks, views, chain, used spares).
     - low
     - Specification section 11.2 and integration notes section 8.5.
     - Run eco_ihp_2, make handoff
     - fixed


7 Release 1.4
=============

7.1 Review of the power plan
----------------------------

The power plan of release 1.4 (Lastovo-RSD Specification, section 12, with
sections 7 and 8.8) was reviewed by a reviewer who had only the requirements
and the specification, and who worked the fixes F1 to F5 through power,
timing, reset, scan and change cases. The findings are given in the following
table. Figures quoted as measured are those of trial spin_ihp_17 (commit
befaded), the layout of release 1.4, which the release's clean run
signoff_ihp_9 rebuilt byte for byte, with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 46

   * - Id
     - Finding
     - Severity
     - State
   * - P1
     - The plan's own low estimates of F1 and F2 fall short of the 3.41 mW
       that the 137 MHz target needs.
     - high
     - measured: 28.28 mW at 137 MHz and 30.45 mW at 150 MHz, 16.6% and
       16.9% under release 1.3
   * - P2
     - No arrival is specified for the gated spare tree, and sign-off's clock
       figures may count it or reject the stopped clock.
     - medium
     - measured: sign-off's clock and slack checks pass with the spare flops'
       clock stopped, and with the gate open their arrivals lie within the
       register tree's (clock report, specification section 8.8)
   * - P3
     - A spare flop behind the gate is not balanced against the registers
       that a later metal-only change would put it beside.
     - high
     - listed: no metal-only change was tried on release 1.4. The clock report
       gives the arrival that a used spare flop would get. One gate serves
       all 116 core spare flops, so tying it open gives back about 0.6 mW
   * - P4
     - Nothing compares the gated RTL with release 1.3's, so a wrong enable
       would go unseen outside the bench's cases.
     - high
     - measured in part: seven of the eight gated units (register file,
       output, input, re-encoder, engine, ranking and result units) were
       proved equal to release 1.3's RTL register by register, with each
       gate read as an enable (run record gating_equivalence, make
       gating-equivalence, in make signoff). The root search unit, with its
       locator's stage gate, stays undecided within the prover's limits and
       is open (make gating-equivalence-search). The locked bench, the unit
       benches and the trace comparison pass on it
   * - P5
     - The plan states no reset rule for the new gates, and a gated
       synchronizer or held crossing data could break section 6.3.
     - medium
     - fixed in the specification: the rule is written in section 7, and no
       synchronizer is gated. The register file's counter gates carry terms
       decoded from the ring side's held command since release 1.2, which is
       listed
   * - P6
     - Enables near the ports, the crossing and tight paths lose the gated
       subtree's depth, and gated port registers move the port skew.
     - medium
     - measured: port register skew 60 ps. The output queue behind
       ``out_ready`` was left ungated. Sign-off's slack includes the clock
       gating checks, and it passes
   * - P7
     - An unknown enable gives an unknown clock in the four-state
       simulation.
     - low
     - run in the release run: the four-state simulation of the routed
       netlist runs in make signoff
   * - P8
     - The root check stops the flow but nothing makes the builder stop
       copying.
     - medium
     - fixed: the tree builder's option that makes no copies and the stage
       stop (specification section 8.5)
   * - P9
     - No latency target, and the memory advance has only half its bounds.
     - medium
     - measured: mean arrival 2.793 ns at slow, advance at least 1.526 ns
       at slow and at least 0.527 ns at fast, least values of 0.80 and
       0.30 ns in the targets. The upper bound at slow is 1.80 ns, where
       the worst register to memory path keeps +1.0 ns at 137 MHz, and the
       clock report fails above it, seen to fail in its test (specification
       section 8.5, run advance_ihp_1)
   * - P10
     - Separate rail segments do not bound the drop of one strong root.
     - medium
     - missed: 0.153% on VDD and 0.082% on VSS at 150 MHz against the
       target of 0.12%. The memory clock tree's level-one buffer draws most
       of the drop wherever it stands, and three attempts and two trials of
       buffering the memory tree did not bring it under 0.12%. The miss is
       listed (specification sections 8.4 and 12.4)
   * - P11
     - Repair to no margin leaves paths between 0 and 0.50 ns at 150 MHz.
     - medium
     - fixed: repair on the failing paths alone to a margin of 0.35 ns
       (specification section 12.4, F5)
   * - P12
     - A change of tool, Liberty or activity between the two power runs
       moves the total by more than the margin.
     - low to medium
     - measured: the same sign-off version (1.6d), workload, corner and
       settings as release 1.3's
   * - P13
     - The 150 MHz target of 33.0 mW is 9.96% under 36.65 mW, not 10%.
     - low
     - fixed in the text (specification sections 12.2 and 12.3). The
       measured 30.45 mW is 16.9% under
   * - P14
     - In section 8.8, 0.725 mW and 0.478 mW add to 1.203 mW, not 1.0 mW.
     - low
     - fixed
   * - P15
     - One gate for all core spare flops gives back most of F1 on a one-flop
       change, and the gate takes a group's only tie-high cell.
     - low
     - listed
   * - P16
     - The area and cell targets have no budget for what F1 and F2 add.
     - low
     - measured: 60,375 cells and 1,058,167 um2, within release 1.3's

The reviewer also listed the places where the specification was silent or
contradicted itself. They are given in the following table, each with the
severity of the finding that it belongs to.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 46

   * - Id
     - Finding
     - Severity
     - State
   * - S1
     - No reset or width rule for the enables of F2.
     - high, as P4
     - fixed in section 7
   * - S2
     - Where the spare gate's clock input attaches was stated two ways.
     - medium, as P2
     - fixed: a sink of the ungated register tree, behind its delay cell
       (sections 8.8 and 12.2)
   * - S3
     - The inventory of clock root cells, and what each root check counts,
       was unclear.
     - medium, as P8
     - fixed in section 12.2: the cells that the root buffer's input net
       drives on the registers' paths, one allowed, and the buffers,
       inverters and delay cells within six cells of a clock port through
       nets of at most two loads
   * - S4
     - F1 claimed no timing effect although the gate loads the tree.
     - medium, as P2
     - fixed in section 12.2
   * - S5
     - The sky130 trace comparison was named as a check of F2.
     - high, as P4
     - fixed in section 12.2. The check of F2 is P4's
   * - S6
     - The memory advance had its fast bound alone, and no latency target.
     - medium, as P9
     - fixed in section 12.3 with the measured figures. The upper bound at
       slow is set in section 8.5
   * - S7
     - The number of F2 gates and their registers were not given.
     - low, as P16
     - fixed in section 7 (40 gates, 148 in all)
   * - S8
     - A later mean arrival was said to cost port slack because the port
       budgets count from it.
     - medium, as P9
     - fixed in section 12.2
   * - S9
     - The 150 MHz target and the 1.0 mW of section 8.8 do not match their
       terms.
     - low, as P13 and P14
     - fixed

7.2 Points carried from release 1.3
-----------------------------------

Four points of release 1.3 were taken up in release 1.4. They are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Point
     - State
   * - R1
     - The views committed under ``views`` were release 1.2's, not those of
       the release's own layout.
     - in the release run: the views are committed and held to the rebuilt
       ones by sign-off
   * - R2
     - The output stage, which carries the indicator, had no unit bench.
     - fixed: the output stage bench (tb/unit/output_tb.sv) runs in CI
       through ``make unit-benches``. It caught the OR-to-XOR and first-byte
       mutants, and two more. No mutant of sign-off's sample falls in the
       new lines
   * - R3
     - The tools of the metal-only change must still run on the new layout.
     - in the release run: the readiness check and its test, the GDS
       comparison's test and the supply wiring check against the placed
       layout and its test run on release 1.4's layout in make signoff
   * - R4
     - Interface finding E1 (a descrambler after the block clears the
       indicator in two of eight packets).
     - listed: it stays stated in the Lastovo-RSD Interface, section 3.1

8 Release 1.5
=============

8.1 Findings of the release 1.4 review
--------------------------------------

Six findings of the review of release 1.4 are taken up in release 1.5. They
are given in the following table. Figures of the compact derivative are those
of run compact_signoff_1, a whole sign-off of the layout of trial compact_A9,
which is the derivative's layout at the release. The release's clean run,
signoff_ihp_10, rebuilt that layout byte for byte and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Finding
     - State
   * - G1
     - Sign-off holds ``scan_en`` by case analysis in both modes and the flow
       times no path from it, so the scan enable tree (about 8,900 scan flops
       and 149 clock gate test enables) is timed in no mode.
     - fixed in the compact derivative: its shift mode times ``scan_en`` as a
       test input on each clock's test budget (Lastovo-RSD Specification,
       modes table), and its flow times and repairs the tree
       (``scan_enable_timed``). Shift hold at fast is 0.106 ns and the worst
       ``scan_en`` setup at slow keeps 24.7 ns (run compact_signoff_1,
       ``make scan-enable``). Release 1.4's layout, timed with the same shift
       constraints in a run of its own (run scan_enable_1), passes sign-off's
       timing checks, but its shift hold at fast is 0.036 ns at a scan flop's
       test enable, under the 0.05 ns target: listed as a finding of release
       1.4, to be closed at its next base-layer spin
   * - G2
     - Branch coverage fell from 98.3% to 93.2% with the clock gating change.
     - explained and covered outside sign-off's figure: the 23 branches new
       in release 1.4 are hold arms of registers behind clock gates whose
       enable is exactly the load condition, which no input reaches with
       ``scan_en`` low. The 8 that release 1.3 already left untaken are
       reached in the ring and root search unit benches, the ring node's two
       waits through two new runs outside the specified clocks and reset
       lengths, and 10 mutants of them are caught in ``make unit-benches``
       (run coverage_ihp_1). Sign-off's figure stays 93.2%, as it counts only
       the top-level bench
   * - G3
     - The root search unit's clock gates are undecided against release
       1.3's RTL.
     - fixed: the prover's induction gave up on the locator's stage
       registers at its limit of 1000 conflicts per candidate. A first pass of
       signal correspondence at 100,000 conflicts proves all 196 register
       pairs of the root search unit equal to release 1.3's RTL in 34 s. The
       unit now runs in ``make gating-equivalence`` and ``make signoff`` (run
       record gating_equivalence, section 4). An asserted stage invariant was
       tried first and stayed undecided, bounded to 12 cycles
   * - G4
     - The memories' clock advance at slow has no upper bound.
     - fixed: the Lastovo-RSD Specification, section 8.5, derives 1.80 ns, the
       advance at which the worst register to memory path at 137 MHz keeps
       +1.0 ns (run advance_ihp_1). The clock report checks it with the lower
       bound at fast, and ``make clock-report-test`` shows it failing on each.
       Release 1.4: 1.526 to 1.623 ns at slow. The compact derivative takes
       the same rule on its own worst path, which gives 1.47 ns; its advance
       is 1.416 to 1.460 ns at slow and 0.505 ns least at fast, and the clock
       report and its test pass on it with that bound (commit 66c4b80). The
       clean run signoff_ihp_10, at the build commit, held it to 1.80 ns
   * - G5
     - ``.ci/run`` installs ``patch``, which make no longer uses.
     - fixed: removed
   * - G6
     - Release 1.4 must stay reproducible.
     - fixed: ``make release-digests`` holds the rebuilt final DEF of rsdec,
       and its GDS with the dates zeroed, to run signoff_ihp_9's digests, and
       ``make release-digests-test`` shows it failing on a changed DEF. The
       GDS merge no longer writes dates

9 Release 1.6
=============

9.1 Findings of the release 1.5 review
--------------------------------------

Six findings of the review of release 1.5 are taken up in release 1.6. They
are given in the following table. Figures of the symbol macro derivative are
those of its third full layout (commit 47bb390), which run signoff_ihp_11
signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Finding
     - State
   * - H1
     - Release 1.5 is not backed by one ``make signoff``: the run at a780f24
       was stopped by a script that matched its own command line, rsdec's
       whole run failed the rebuilt check, rsdec_150 had no whole run, and
       the rest ran at 05c5d06 with exit status 1.
     - @H1@
   * - H2
     - The hand-off constraint check misses its 5 ps bound in the compact
       derivative's shift mode (21.6 ps at one endpoint).
     - fixed at the cause (run handoff_sdc_1): the layout tool's timer takes
       the slew of the reset bypass multiplexer's A1 arc alone where
       sign-off and the open timer keep the largest slew of all arcs,
       including the S arc that case analysis turns off (0.044 against
       0.080 ns). Every input of the sessions was compared and is equal. The
       check now times both constraint sets in the open timer, which agrees
       with sign-off to 0.0 ps in that mode, and keeps its 5 ps bound; the
       layout tool's slacks are printed beside them as the flow's
       correlation figure (+21.7 ps in that mode), without a bound
   * - H3
     - Every IHP Liberty view gives the block an area unlike its die.
     - fixed: the view header script writes the die area of the final DEF
       as the cell's area (commit 4d39486). ``make handoff-area-check``
       holds every built and committed Liberty view of a level to its die
       area, runs first in the Liberty check, and its test fails it on the
       timing model writer's own view and on a view one unit under the die
       (commit 272dc05). The views of rsdec, rsdec_150 and rsdec_compact were
       issued again with that area as their only change (run views_area_1),
       and the integration notes, section 14, say so
   * - H4
     - Both abstracts and Liberty views name the cell ``rsdec``.
     - stated: every level is delivered as cell ``rsdec``, and a chip
       chooses the level by the views that its library holds. The
       integration notes, section 14, give the cell of each level, its views'
       folder, and what a chip must rename to hold two levels side by side.
       The views were not renamed
   * - H5
     - The register trees take their delay against the memories from one
       delay cell (sg13g2_dlygate4sd1_1) that about 8,800 registers share,
       and the specification does not say what it costs.
     - stated (run delay_cell_1, specification section 8.5): 0.324 ns at
       slow on rsdec, 11.6% of the insertion, no change to the block's
       output slacks or port register skew, 0.013 ns of input hold at fast,
       and 1.05 times its delay on a chip's port arcs. For the derivative's
       symbol memory, a second delay cell (A2), six sg13g2_buf_8 in its place
       (A4) and a clock branch of the memory's own from the clock port (A3)
       were compared (specification, section 14.3); A3 gives the read its
       advance without moving any register's clock and is used
   * - H6
     - ``make ci`` must stay within its time with a third layout level.
     - @H6@

9.2 Review of the symbol macro derivative
-----------------------------------------

The following findings come from the derivative's own checks, trials and
sign-off. Each names the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Finding
     - State
   * - S1
     - The derivative draws 32.35 mW on the workload at 137 MHz, over its goal
       of 28.3 mW (signoff_ihp_11, goals check).
     - open, listed: the 1024x16 takes about 1.8 times the 256x16's energy
       an access and every access falls on it; sign-off gives it 4.58 mW
       against 0.89 mW for the four 256x16 (specification, section 14.7).
       No layout change reaches the 4.1 mW needed. The goal stays in the
       configuration, so the derivative's whole and release runs fail it
   * - S2
     - The first and second layouts missed the cell target (60,684 and
       60,622 cells against 59,388).
     - count fixed, area missed by 442 um2: the repairs before detailed
       routing aim at +1.00 ns and the ECO round changes a few cells at a
       time (commit 47bb390). 59,378 cells and 1,055,268 um2 against 59,388
       and 1,054,826 um2 (run record "Symbol macro derivative: layout
       trials", sections 9 and 10)
   * - S3
     - The symbol memory's read is the derivative's worst functional path:
       +1.025 to +1.037 ns at slow, with the advance 2.076 ns against a least
       of 2.04 ns.
     - listed: the read has no cell that repair can change. The clock
       report holds the advance to 2.04 to 2.50 ns at slow and fails on
       each bound (``make LEVEL=rsdec_sym1024 clock-report-test``)
   * - S4
     - The core reset synchronizer stands at the reset pin on the west edge,
       and its tree reaches the output stage at the east end through about
       30 buffers.
     - listed: its recovery checks keep +1.14 ns at slow in the third
       layout. Holding the reset root in the middle of the register rows
       (trials sym8, sym16) moved the stream port paths under target and
       was not kept
   * - S5
     - A write that the input stage requests in the cycle before
       ``scan_en`` rises, or before a reset, is lost in the store's write
       register.
     - listed: no function of the block uses a symbol written in that
       cycle, since scan shift and reset both end the codeword in flight.
       The store bench's mutants (``tb/unit/sym_store_mutants.sh``) catch
       the straight write port and a write register gated by the read
   * - S6
     - The rule that the read port never reads the address that the write
       port writes in the same cycle is checked only by the store's own
       assertion (``no_read_at_write``), not by a unit bench target of its
       own on the top-level bench's traffic.
     - listed: the assertion is compiled into every RTL run of the locked
       bench and of the store bench, and its collision target is seen to
       fail on a store whose property never fires
