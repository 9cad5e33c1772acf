..
   -----------------------------------------------------------------------------
   reset_bench_1.rst  Core resets across the bank handover
   -----------------------------------------------------------------------------

=======================================================
Run reset_bench_1: core resets across the bank handover
=======================================================

1. Run
======

The core reset bench (``tb/reset/bank_reset_tb.sv``) and its mutant script
ran at commit a3c0b0d from empty output folders, with ``make four-state-rtl``
beside them. The RTL is release 1.8's. Every run used one simulator thread
and four runs went at once. The commands were the lines of ``make
unit-benches`` and ``make four-state-rtl``:

.. code-block:: text

   tb/reset/run.sh -o build/reset
   tb/reset/reset_mutants.sh build/reset_mutants
   make four-state-rtl

The bank flags (``u_interp.bank_full``) hand each node memory bank from the
engine to root search. A temporary monitor on a copy of the RTL printed them
at every core reset of the top-level bench's runs test=core_reset,
test=both_resets and test=framing, about 40 resets, and both flags were clear
at each one. The bench takes its resets where they are set.

2. Results on the unchanged RTL
===============================

Each run takes 21 core resets of 160 ns and sends 84 codewords after the
releases, all of which came out once, on their channel, with their bytes.
The bank flags met at the resets and the time of each run are given in the
following table. At power-up the flags were unknown in four states, 00 from
zeros, 11 from ones and 01 from seeds 5 and 11.

============== ========== ======= ============================================ ========
Design         Start      Verdict Flags at the resets                          Time
============== ========== ======= ============================================ ========
rsdec          x          pass    11 at 3, 01 or 10 at 7                       3.5 s
rsdec          zero       pass    11 at 3, 01 or 10 at 7                       21.5 s
rsdec          one        pass    11 at 4, 01 or 10 at 7                       20.7 s
rsdec          random:5   pass    11 at 3, 01 or 10 at 8                       20.7 s
rsdec          random:11  pass    11 at 3, 01 or 10 at 8                       21.3 s
rsdec_sym1024  x          pass    11 at 3, 01 or 10 at 7                       3.0 s
rsdec_sym1024  zero       pass    11 at 3, 01 or 10 at 7                       19.4 s
rsdec_sym1024  one        pass    11 at 4, 01 or 10 at 7                       20.4 s
rsdec_sym1024  random:5   pass    11 at 3, 01 or 10 at 8                       20.2 s
rsdec_sym1024  random:11  pass    11 at 3, 01 or 10 at 8                       20.2 s
============== ========== ======= ============================================ ========

Every run covered 62,244 core cycles. After each release ``in_ready`` rose
at the fourth edge, and the first codeword came out 702 cycles after its
start symbol. Both flags were set at the three resets of scenario a, 556,
559 and 562 cycles after the 255-symbol codeword's last symbol. They stand
together for 10 cycles there, from 555 to 564 cycles. With ``out_ready``
held low until the input waited 612 cycles, the flags were clear at the
reset, because the output stage, the held result and root search's two
candidate sets then hold the four codewords that the symbol buffers allow.
``tb/reset/run.sh`` took about 47 s. ``make four-state-rtl`` passed on both
designs in 2 s.

3. Mutants
==========

``tb/reset/reset_mutants.sh`` took 66 s and printed the following lines.

.. code-block:: text

   original          passes both
   no_reset          caught in 10 runs: BENCH FAIL: c, power-up: symbol 1 of a codeword on channel 0 not taken in 612 cycles, 2040 cycles after the release at 15056.25 ns
   no_reset          caught by the four-state run: BENCH FAIL: too little traffic reached the outputs at 100000.000 ns
   bank_0_only       caught in 10 runs: BENCH FAIL: c, power-up: 1 of 4 codewords out after the release at 26831.15 ns
   bank_0_only       caught by the four-state run: BENCH FAIL: too little traffic reached the outputs at 100000.000 ns
   gate_reset_term   caught in 2 runs: BENCH FAIL: c, power-up: out_valid 1 194 cycles after the release, before any codeword was sent at 1573.15 ns
   gate_reset_term   four-state run passes, not judged
   mutants took 66 s
   MUTANTS PASS

Mutant no_reset drops the flags' asynchronous reset (``bank_full <= 2'b00``
made an empty statement). It passes every other test of ``make ci`` and the
top-level bench. The first failing line of each run of the bench is given in
the following table, equal on both designs.

========== ==========================================================================================
Start      First failing line
========== ==========================================================================================
x          c, power-up: symbol 1 of a codeword on channel 0 not taken in 612 cycles, 2040 cycles
           after the release
zero       a, 556 cycles after the long codeword: out_valid 1 146 cycles after the release, before
           any codeword was sent
one        as from zeros
random:5   c, power-up: out_valid 1 327 cycles after the release, before any codeword was sent
random:11  c, power-up: out_valid 1 194 cycles after the release, before any codeword was sent
========== ==========================================================================================

From zeros and ones the flags survive the reset of scenario a, and 146
cycles after the release root search takes the stale bank and the output
stage sends its codeword on channel 4 with no codeword pending:

.. code-block:: text

   BENCH FAIL: a, 556 cycles after the long codeword: codeword on channel 4 out 146 cycles after the release with no complete codeword pending at 27342.15 ns
   BENCH FAIL: a, 559 cycles after the long codeword: codeword out on channel 4, expected channel 3 at 53957.95 ns

In four states the flags stay unknown after the first reset, the engine
never finds its bank free and the input stops. The RTL four-state bench
(``scripts/four_state.py``) fails the same way: 3 codewords sent and none
out.

Mutant bank_0_only resets bank 0's flag alone. Mutant gate_reset_term takes
``~rst_n`` out of the flags' clock gate enable, which matters only where the
synchronized reset is already low at power-up, gives no falling edge, and a
flag starts set. Of seeds 1 to 13 only seed 11 starts so, and the script
requires both seed 11 runs to fail on it. Every run of the top-level bench
passed on each of these two mutants (12 runs each, built with ``tb/run.sh``
on copies of the RTL).

4. Not covered
==============

* Scenario a depends on the RTL's timing: the offsets 556 to 562 fall in a
  window of 10 cycles. If that timing moves, the bench fails with "scenario
  a never reset with both banks full" rather than passing without it.
* Which start state a seed gives is the simulator's choice, and its
  two-state mode is a trial option (``tools/README.rst``, section 8).
* The bench reads the flags by a hierarchical reference, so it runs on the
  RTL only, not on a netlist.
* After each release it sends correctable codewords only, and no ring access
  meets a core reset. The top-level bench covers both.
* The ports are judged from the second core edge after time 0, because a
  reset that is low from power-up gives no edge before the first clock edge.
