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
covers it, and a row stays open until that test exists and passes.

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 24 8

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
     - Model check, and an errors vector with one error at a common point
       and one at a tree position, compared by the top-level testbench
     - open
   * - R2
     - Eight errors in R with U correct. Without the column multiplier X_u of
       the b = 0 code the interpolation result has weighted degree 7, q1 is not
       the error locator and the hard test vector fails, so each test vector corrects 7
       errors at most.
     - high
     - y_hard = X_u^15 Omega(1/X_u), which carries the multiplier and needs no
       inversion, and the same multiplier in the error values at R and U.
     - Model check against the independent Chase decoder with 8 errors in R,
       8 split between U and R and 9 to 12 helped by second choices, and the
       same cases in the errors set
     - open
   * - R3
     - The node update took exactly the six cycles of the bound, and the
       planned fallback of a second reduction stage made it seven.
     - medium
     - The count is defined once, inclusively, and met by six registered
       steps. The point preparation supplies y x^k, so no multiply follows the
       reduction.
     - Assertion on the node memory interface in every run, and the worst
       count over a full tree printed by the engine bench
     - open
   * - R4
     - A ring write arrives while the core is in reset. No acknowledge comes,
       the outstanding request blocks the ring, and the core performs the
       write after its release.
     - high
     - The core reset state is synchronized into the ring domain. The node
       answers 0x03 at once, or drops a request already raised, waits for the
       acknowledge to fall and then answers 0x03. The core reset lasts at
       least 4 ring_clk cycles.
     - Core reset run with a ring access in each cycle of the handshake and in
       the first ring cycle after release
     - open
   * - R5
     - A ring reset during a CTRL write clears the held address and data, and
       the core writes a mixed value to another channel. A core reset clears
       read data that the ring then returns with status 0x00.
     - high
     - Held command, address, write data and read data have no reset and load
       only while the handshake is idle. The ring node waits for a low
       acknowledge after its reset, and a cut access happens once or not at
       all.
     - Reset runs with each reset asserted in each core cycle of a transfer
       from a random start state, reading back every register
     - open
   * - R6
     - At n = 204 back to back a buffer is held for about 830 cycles, but the
       fifth codeword needs it after 816. ``in_ready`` falls about 12 cycles
       per codeword, which gives about 207 cycles per codeword.
     - high
     - Stage 1 writes the next codeword behind stage 4's read address in the
       same buffer, and ``in_ready`` falls only when a write would reach an
       unread address. The latency is stated.
     - Workload figure at most 204, and a backpressure run whose assertion
       catches any overwrite of an unread symbol
     - open
   * - R7
     - A ring edge within about 1 ns of a core edge is caught a core cycle
       apart on two netlists with different clock insertion, and a reset
       released near an edge shifts the whole trace.
     - medium
     - Trace runs set ring_clk to 5.5 core periods with edges at least 1.8 ns
       from core edges and release the resets in mid-cycle. Random-phase
       runs are checked against the specification.
     - Trace comparison of the sky130 synthesized and IHP routed netlists,
       seen to fail once on a netlist with a one-cycle change
     - open
   * - R8
     - The macro inputs need 0.85 to 1.05 ns of hold at the slow corner.
       About 580 pins launched from registers beside them miss by about
       0.75 ns at the slow corner and 0.25 ns at the fast corner. The read
       margin is about 1.2 ns, not 1.5 ns.
     - medium
     - Macro clocks advanced by at least 0.8 ns at the slow corner and 0.3 ns
       at the fast corner as a clock tree target. Read data captured within
       about 100 um of the pins.
     - Routed hold at both corners on the macro pins, and each macro's clock
       advance in the run records
     - open
   * - R9
     - The update and evaluation products need about 118 multipliers, about
       16,000 cells unshared against 11,000 planned for the engine.
     - medium
     - Shared multipliers with passes 3 cycles apart (about 12,000 cells,
       stage 2 about 170 cycles) or separate ones with passes 2 apart (about
       16,000 cells, about 140 cycles), chosen at the first synthesis. Stage 2
       stays at or under 190 cycles.
     - Cells by unit from the first synthesis run, and the engine bench's
       stage 2 count
     - open

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 24 8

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
     - Framing run with a core reset in mid-codeword followed by its tail,
       early and late ``in_end``, and ``in_start`` inside a codeword
     - open
   * - S2
     - A CTRL write changes a channel's length from 204 to 188 while one of
       its codewords is arriving. A length read at the end of the codeword
       drops it or decodes it with the wrong length.
     - medium
     - Length and enable are sampled at ``in_start`` and travel with the
       codeword. A write applies only to codewords whose ``in_start`` is
       accepted later, and one in the same cycle takes the old value.
     - Registers run with the write performed in each cycle around a
       codeword's ``in_start``
     - open
   * - S3
     - A throughput figure measured at the input alone can pass while the
       output runs slower, because the buffers absorb the difference over a
       short run.
     - medium
     - The workload run measures the input (first ``in_start`` to last
       ``in_end``) and the output (first to last ``out_start``, over the
       codeword intervals), and the larger counts against 204.
     - Workload run, ``FIGURE cycles_per_codeword``
     - open
   * - S4
     - A ring reset ends in the middle of a frame whose data byte is 0x5A.
       The node takes that byte as a node address and performs or answers a
       request that was never sent.
     - high
     - A frame is a run of valid bytes ended by an idle cycle, and after a
       ring reset the node ignores bytes until it has seen an idle cycle.
     - Ring reset run releasing the reset in each byte of such a frame
     - open
