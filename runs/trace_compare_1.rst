..
   -----------------------------------------------------------------------------
   trace_compare_1.rst  Trace comparison with every bench run passing
   -----------------------------------------------------------------------------

==========================================================
Run trace_compare_1: core reset race, bench verdict judged
==========================================================

1. Run
======

The trace comparison ran all 11 runs of the top-level bench under the trace
clocks (``ring_clk`` at 5.5 core periods, 40.15 ns) on the sky130 synthesized
netlist and an IHP routed netlist, with the bench at commit 55c4253 and the
comparison script at commit 1f41cf6. It was made twice. The first time the
layout was being rebuilt, so ``make trace-compare`` would have rebuilt
synthesis and layout first. The script was then run directly, with the
arguments of that target, on copies of the netlists of signoff_ihp_2, the
routed netlist of route_ihp_4 among them. Once the rebuild had ended, every
stage's input stamp matched the checkout, and ``make trace-compare`` ran on
the rebuilt netlists without rebuilding a stage. That layout was built from
the sources of commit 158c4bf, whose design and flow files are those of
commit 7efec80. The netlists are given in the following table with their
instances counted in the netlist.

============ =============================== ======== ====== ==============
Netlist      Source                          Cells    Macros SHA-256 (head)
============ =============================== ======== ====== ==============
sky130       synthesized at 85 MHz           41,221   16     f8ab46e57e74
IHP          routed, route_ihp_4             57,515   10     9b29def7ebe5
IHP          routed, rebuilt at 158c4bf      57,564   10     9fa5f5a2bf71
============ =============================== ======== ====== ==============

The rebuild gave a sky130 netlist identical to the earlier one, so both
comparisons used the same reference.

Both use cell models without delays, written from the Liberty functions, and
the kits' functional SRAM models. In every run 26 ports were compared in each
core cycle from the first cycle in which both resets had been seen low, which
is every port but ``scan_out``. The sky130 reference has no scan chains and
ties ``scan_out`` low.

2. Failure before the fix
=========================

Run test=core_reset failed on the RTL and on both netlists alike:

.. code-block:: text

   test_core_reset               FAIL    FAIL       33076     26          0
       both: BENCH FAIL: in_ready high during core reset [core cycle 33076, ring cycle 6014, 241451.150 ns]

The time 241,451.150 ns is a rising edge of ``core_clk``. The bench sweeps a
core reset across a ring write in steps of 1.07 core periods from a ring
edge, and under the trace clocks one assertion fell exactly on a core edge.
The bench then sampled ``in_ready`` in the same instant as the reset, before
or after the reset had reached the flops. The comparison script judged only
the traces and passed, because both netlists stopped in the same cycle, so
the run went unchecked after core cycle 33,076.

3. Fix
======

Under ``+trace_clocks`` every edge of ``core_rst_n``, ``ring_rst_n`` and
``test_mode`` now waits for the next middle of a core cycle, which lies at least
1.825 ns from every rising edge of both clocks. The reset sweeps step in whole
core cycles there, so that each cycle of the handshake is still met. Three
ring cycles are 16.5 core cycles, so a ring reset is held for 17 (124.1 ns) to
be released mid-cycle too. A bench check fails any reset or ``test_mode`` edge
nearer than 1.8 ns to a rising edge of either clock, and any ring input
change nearer than 1.8 ns to a rising core edge. It failed runs test=core_reset
and test=ring_reset on a copy of the bench without the alignment.

The interface specification (section 7.1) states that ``in_ready`` and
``out_valid`` are low from the assertion of the core reset. The bench now
judges them at every core edge after the assertion instant, and the
``ring_out_valid`` check likewise from the first ring edge after the ring
reset's assertion. Without ``+trace_clocks`` the resets keep their random
phases, and with these changes alone the bench gave the same output in all
11 runs as before.

The core resets that run test=core_reset applies in mid-traffic lasted one
core cycle less than the specification's minimum of 4 ring cycles, and now
last exactly 4. This changes the later part of that run without
``+trace_clocks``, where 43 accesses met by a core reset were answered with
status 0x03 instead of 42.

The comparison script now fails a run in which the bench does not end with
BENCH PASS on either netlist, or prints an error.

4. Result
=========

The comparison passed on both IHP netlists. The bench passed every run on
every netlist, and the traces were identical in all 538,183 core cycles, with
the same cycle counts in both comparisons. The figures before and after are
given in the following table, on the netlist of route_ihp_4. Before the fix
the new script was run on a copy of the bench at commit dbb933c.

==================== ============= ============= =========== ===============
Run                  Cycles before Cycles after  Differing   Bench after,
                                                             sky130 and IHP
==================== ============= ============= =========== ===============
test=workload               21,819        21,819           0 pass, pass
test=errors                 33,991        33,991           0 pass, pass
test=flow, seed 1           26,989        26,989           0 pass, pass
test=flow, seed 2           28,397        28,397           0 pass, pass
test=framing                22,199        22,199           0 pass, pass
test=channels              102,092       102,092           0 pass, pass
test=registers             113,009       113,009           0 pass, pass
test=core_reset             33,076        64,197           0 pass, pass
test=ring_reset             75,879        77,716           0 pass, pass
test=both_resets            19,256        19,256           0 pass, pass
test=mixed, seed 3          28,518        28,518           0 pass, pass
Total                      505,225       538,183           0
==================== ============= ============= =========== ===============

The verdicts of the script were the following. The script of commit dbb933c
was run on run test=core_reset alone.

.. code-block:: text

   bench dbb933c, script dbb933c:  runs: 1, bench failures: 2 (judged by the bench itself, not here)
                                   TRACE COMPARE PASS
   bench dbb933c, script 1f41cf6:  runs: 11, bench failures: 2
                                   TRACE COMPARE FAIL
   bench 55c4253, script 1f41cf6:  runs: 11, bench failures: 0
                                   TRACE COMPARE PASS  (route_ihp_4, and make trace-compare on the rebuild)

Run test=ring_reset grew by 1,837 cycles, because its reset sweep steps in
whole core cycles under the trace clocks and its resets are half a core cycle
longer. On the RTL, ``tb/run.sh`` passes all 11 runs with and without
``+trace_clocks``.

5. Not checked
==============

The placed netlist was not compared. The cell models carry no delays, so the
comparison checks function cycle by cycle and not the clock insertion that
the trace clocks guard against. Each run was made with one
seed and one start state. The deliberate one-cycle change of the design
review's test was not repeated here.
