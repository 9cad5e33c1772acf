..
   -----------------------------------------------------------------------------
   handoff_sdc_1.rst  Hand-off constraint check in the open timer
   -----------------------------------------------------------------------------

==================================================================
Run handoff_sdc_1: hand-off constraint check against sign-off
==================================================================

1. Run
======

The hand-off constraint check (``make handoff-sdc-check``) times each level's
committed constraints and its hand-off constraints on sign-off's parasitics,
in every mode at the slow and fast corners. It fails where the committed
constraints' worst setup or hold differs from sign-off's own by more than
5 ps, where the hand-off constraints' worst slacks differ from the committed
ones' by more than 5 ps, or where a port slack differs by more than 50 ps. In
run signoff_ihp_10 (release 1.5) the compact derivative's check failed in the
shift mode, and ``make signoff`` failed with it.

This run finds the cause and moves the check to the timer that agrees with
sign-off. It reuses release 1.5's build of run signoff_ihp_10 as it stands:
the final layouts and hand-off views of rsdec and rsdec_compact, and the
sign-off runs signoff_full, signoff_release_150 and signoff_full_compact.
Nothing was laid out, extracted or signed off again. The scripts of the check
at main commit 4920d68 equal those of release commit 57566fe, so the figures
before the change are release 1.5's.

2. Cause
========

The worst shift setup path of the compact derivative runs from ``core_rst_n``
through the test-mode reset bypass multiplexer ``_4344_`` (sg13g2_mux2_1) and
the reset tree to the enable of ``u_search.u_result.u_step_gate``. The three
timers give the multiplexer the same delay and differ in the slew at its
output, as the following table shows for the slow corner. Each stage delay
includes the wire into the cell, as sign-off's report gives it.

========================================= ============ ============ ============
Figure                                    Layout tool  Open timer   Sign-off
========================================= ============ ============ ============
Slew at ``load_slew15369/X`` (ns)         0.0565       0.0563       0.0563
Stage delay of ``_4344_`` (ns)            0.1579       0.1578       0.1578
Slew at ``_4344_/X`` (ns)                 0.0437       0.0799       0.0799
Stage delay of ``rebuffer8895`` (ns)      0.1292       0.1508       0.1508
Arrival at ``rebuffer8895/X`` (ns)        1.7615       1.7831       1.7831
Worst shift setup (ns)                    1.7097       1.6880       1.6880
========================================= ============ ============ ============

The inputs of the sessions were compared one by one and are equal. Each reads
the same cell and memory Liberty files of the slow corner (sign-off's copy of
the node memory's view differs from the kit's only in how one
``max_capacitance`` value is written), the same SPEF, the same committed shift
constraints with ``test_mode`` held high, and the same netlist (the final
database in the layout tool, its Verilog in the open timer and its DEF in
sign-off). The output net ``_2932_`` carries 0.0005 pF of wire and 0.0030 pF
in all in each timer, and ``core_rst_n`` enters with a slew of 0.086 ns in
each. The reset ports take the interface's driving cell and no ``set_load``
or ``set_input_transition`` in any session.

The difference lies in how the timers treat arcs that case analysis turns off.
The multiplexer has arcs from A0, A1 and S. With S held at 1 by
``test_mode``, every timer turns off the arcs from S and A0. The ``test_mode``
net runs 0.348 pF of wire from its pin on the west edge to the two bypass
multiplexers, so with the interface's driving cell (sg13g2_buf_2) its slew at
S is 1.79 ns. Sign-off and the open timer still evaluate the arcs that are
turned off and keep the largest slew of all arcs at the output. The S to X
table of the slow view gives 0.080 ns at that input slew and 0.003 pF. The
layout tool's timer takes the slew of the A1 arc alone, 0.044 ns. The next
buffer then takes 21.6 ps less in the layout tool, and the worst setup is
21.7 ps higher. In a diagnostic session of the open timer, with the S to X arc
of ``_4344_`` also removed by ``set_disable_timing``, the output slew fell to
0.0441 ns and the worst shift setup rose to 1.7099 ns, within 0.2 ps of the
layout tool.

Sign-off's figure is the pessimistic one, since S does not switch in this
mode. The check follows sign-off, which decides.

3. Fix
======

Commit 1f87ee7 times both constraint sets of each mode and corner in the open
timer (sta, 4 threads), which reads the final netlist of the level, the
Liberty files of the corner and sign-off's SPEF. The check then compares the
two sets as before, with the same bounds. The layout tool still times the
committed constraints on the final database, and the check prints its worst
slacks and port slacks against sign-off and the open timer as the flow's
correlation figure, without a bound. A failing or cut short session of either
timer fails the check.

``scripts/port_timing.tcl`` reads the netlist where no database is given,
takes a path without a clock as the open timer reports it (NULL), and reads
the port slews as ``slew_max_rise`` and ``slew_max_fall``, since the open
timer has no ``actual_rise_transition_max`` on ports.

A port's worst slack at each clock is taken from the first 1000 paths of its
path group. In the compact shift mode the open timer filled the group of
``core_rst_n`` with core_clk paths, and its ring_clk paths (4.6955 ns), which
the layout tool had timed, were left out of the comparison. Commit e673821
searches each clock that the first 1000 paths of a port miss on its own, and
the check again compares all 169 port slacks of that mode. With the layout
tool the Liberty check's flat timing files of both levels hold the same rows
and figures as release 1.5's, and that check passes as before.

4. Figures
==========

The following table gives the worst setup of the committed constraints and
of the hand-off constraints against sign-off, before the change in the layout
tool and after it in the open timer.

============================= ========= =================== ===================
Level, mode and corner        Sign-off  Before (ns)         After (ns)
                              (ns)      committed, hand-off committed, hand-off
============================= ========= =================== ===================
rsdec_compact, func, slow     1.0516    1.0519, 1.0519      1.0516, 1.0516
rsdec_compact, func, fast     2.7284    2.7293, 2.7291      2.7294, 2.7290
rsdec_compact, shift, slow    1.6880    1.7097, 1.7097      1.6880, 1.6880
rsdec_compact, shift, fast    5.0758    5.0823, 5.0823      5.0758, 5.0758
rsdec, func, slow             1.2608    1.2631, 1.2643      1.2635, 1.2648
rsdec, func, fast             2.7680    2.7689, 2.7678      2.7690, 2.7678
rsdec, 150_func, slow         0.6278    0.6301, 0.6313      0.6305, 0.6318
rsdec, 150_func, fast         2.1350    2.1359, 2.1348      2.1360, 2.1348
rsdec, shift, slow            2.5489    2.5477, 2.5477      2.5489, 2.5489
rsdec, shift, fast            5.3845    5.3843, 5.3843      5.3845, 5.3845
============================= ========= =================== ===================

The compact derivative's shift mode missed the 5 ps bound by 16.7 ps at slow
and 1.5 ps at fast before the change, and equals sign-off after it. The worst
hold of the committed constraints lies within 0.1 ps of sign-off's in every
row after the change (0.3018 and 0.1062 ns for the derivative, 0.2810,
0.2811 and 0.0985 ns for rsdec), against 0.2 to 0.5 ps before. The hand-off
constraints give the same worst hold as the committed ones in every row. The
rsdec 150 MHz rows take sign-off's figures from signoff_release_150.

The largest difference of a port slack between the two constraint sets is
given in the following table.

============================= ====================================== ======================================
Level, mode and corner        Before (layout tool)                   After (open timer)
============================= ====================================== ======================================
rsdec_compact, func, slow     42.3 ps, ``scan_out[6]`` setup         1.4 ps, ``in_second[3]`` setup
rsdec_compact, func, fast     19.4 ps, ``scan_out[6]`` setup         0.3 ps, ``in_valid`` setup
rsdec_compact, shift, slow    42.5 ps, ``scan_out[6]`` hold          1.4 ps, ``in_chan[3]`` setup
rsdec_compact, shift, fast    20.2 ps, ``scan_out[6]`` setup         0.8 ps, ``in_rel[3]`` setup
rsdec, func, slow             29.7 ps, ``out_byte[1]`` hold          1.3 ps, ``in_ready`` setup
rsdec, func, fast             1.1 ps, ``out_byte[7]`` hold           1.2 ps, ``in_end`` setup
rsdec, 150_func, slow         29.7 ps, ``out_byte[1]`` hold          1.3 ps, ``in_hard[7]`` setup
rsdec, 150_func, fast         1.1 ps, ``out_byte[7]`` hold           1.2 ps, ``in_hard[6]`` setup
rsdec, shift, slow            20.3 ps, ``ring_out_data[3]`` setup    1.5 ps, ``in_chan[0]`` setup
rsdec, shift, fast            0.8 ps, ``in_chan[2]`` setup           1.0 ps, ``in_chan[3]`` setup
============================= ====================================== ======================================

The layout tool's correlation with sign-off, as the check now prints it, is
given in the following table. The worst slacks are taken against sign-off
and the port slacks against the open timer, both with the committed
constraints.

============================= ============ ========== ==========================================
Level, mode and corner        Setup (ps)   Hold (ps)  Largest port difference
============================= ============ ========== ==========================================
rsdec_compact, func, slow     +0.4         +0.3       -114.7 ps, ``in_ready`` setup
rsdec_compact, func, fast     +0.9         -0.2       -49.3 ps, ``scan_out[4]`` hold
rsdec_compact, shift, slow    +21.7        +0.3       -114.0 ps, ``scan_out[5]`` setup
rsdec_compact, shift, fast    +6.5         -0.2       -49.6 ps, ``scan_out[1]`` setup
rsdec, func, slow             +2.4         +0.4       -129.6 ps, ``scan_out[2]`` setup
rsdec, func, fast             +0.8         -0.5       -43.4 ps, ``out_byte[3]`` hold
rsdec, 150_func, slow         +2.4         +0.4       -129.6 ps, ``scan_out[2]`` setup
rsdec, 150_func, fast         +0.8         -0.5       -43.4 ps, ``out_byte[3]`` hold
rsdec, shift, slow            -1.2         +0.4       -101.4 ps, ``scan_out[0]`` setup
rsdec, shift, fast            -0.2         -0.5       -43.5 ps, ``out_byte[3]`` hold
============================= ============ ========== ==========================================

The largest port differences are at output ports, whose budgets count from a
register clock pin (``-reference_pin``). The two timers derate that pin's
clock arrival in opposite directions. For ``in_ready`` at slow in the compact
functional mode, with the hand-off constraints' reference pin
``u_reenc.pt_y[7]`` in both, the open timer takes its late arrival for setup
(2.5914 ns) and gives no reconvergence credit, while the layout tool takes its
early arrival (2.3446 ns) and adds 0.1331 ns of credit. The layout tool's
setup slack is then 115 ps lower (3.1341 against 3.2492 ns), and its hold
slack is lower by about as much, the two directions being swapped for hold.
No worst path of either level ends at an output port, so the worst slacks do
not show this difference.

The port differences of up to 42.5 ps between the two constraint sets in the
layout tool before the change come from that credit. Sign-off's constraint
helper finds the register nearest the mean clock arrival in another way in
the layout tool, which lacks OpenSTA's inner commands, than in sign-off and
the open timer, and the hand-off constraints name the register that the
layout tool picked with all three corners loaded. In the compact shift mode
at slow the layout tool's session of the committed constraints counts from
``u_search.u_locator.u_y_hard[70]``, and the hand-off constraints name
``u_search.g_eval[1].u_eval.degree[2]``. The two arrivals differ by 1.1 ps,
but the credit for the clock path that ``scan_out[6]``'s launching register
shares with each is 0.1331 and 0.1743 ns, so the port slacks differ by
42 ps. The open timer gives no such credit, and there the two sets agree
within 1.5 ps.

5. Failing input
================

The check of commit e673821 was run on a bad hand-off constraint file of the
compact derivative, whose ``out_ready`` late input delay was raised from 3.3
to 3.4 ns, with the functional mode alone (``SIGNOFF_MODES`` set to the func
entry on the command line). It failed at both corners, as the following lines
show. The file was then restored and compared equal to release 1.5's.

.. code-block:: text

   FAIL worst setup: 1.0022 ns against 1.0516 ns
   FAIL out_ready setup core_clk: 1.0022 ns against 1.1036 ns
   check_views: func slow: 2 faults
   FAIL worst setup: 2.6290 ns against 2.7294 ns
   FAIL out_ready setup core_clk: 2.6290 ns against 2.7294 ns
   check_views: func fast: 2 faults

6. Commands
===========

The following commands were run, in a worktree with ``build`` pointing at the
copied build folder, on 4 threads each. The before runs were made at
commit 4920d68 and the after runs with the sources of commit e673821.

.. code-block:: text

   make LEVEL=rsdec_compact handoff-sdc-check SIGNOFF_RUN=build/signoff_full_compact
   make handoff-sdc-check SIGNOFF_RUN=build/signoff_full SIGNOFF_RUN_150=build/signoff_release_150
   make LEVEL=rsdec_compact handoff-liberty-check SIGNOFF_RUN=build/signoff_full_compact
   make handoff-liberty-check SIGNOFF_RUN=build/signoff_full SIGNOFF_RUN_150=build/signoff_release_150

Before the change the first two took 9 s and 12 s and ended with status 2 and
0. After it they took 5.2 and 7.7 minutes and both ended with status 0. The
open timer spends 20 to 30 s on each of its sessions, most of it on the port
searches. The Liberty check of each level passed in 5 to 7 s. The compact
derivative's check at commit 1f87ee7, before the clock search, gave the same
worst slacks and port differences in 4.8 minutes, with 168 port slacks in the
shift mode.

7. Not run or open
==================

* The open timer's committed worst setup of rsdec's functional mode lies
  2.7 ps above sign-off's at slow, within the bound. The port budgets count
  from the register clock pin nearest the mean arrival, which sign-off's
  helper picks in each session. The open timer picks
  ``u_interp.g_slice[0].u_slice.partial0[6]`` (2.9301 ns), where sign-off
  picks ``u_search.u_locator.u_y_hard[27]`` (2.9328 ns), and ``out_ready``'s
  path keeps 2.7 ps more. The same session in OpenROAD on sign-off's
  database gives sign-off's 1.2608 ns exactly, and sta on sign-off's own
  netlist gives 1.2635 ns again, so the two timers pick apart, not the
  netlists. Why was not studied. OpenROAD reads no database of the layout
  tool, so the check would have to read the final DEF with the LEF files to
  run in it, as sign-off does.
* The hand-off constraints themselves are written in the layout tool
  (``make handoff``), which picks their reference register pins, and the
  Liberty views and the Liberty check stay in the layout tool. Neither was
  changed or rebuilt here.
* The project's other timing reports in the layout tool (``make worst-paths``,
  ``make scan-enable``, the clock report) keep its timer, so they carry the
  same difference wherever a cell's input held by case analysis has a slow
  slew. The compact derivative's worst shift path in ``make worst-paths``
  reads 1.7097 ns against sign-off's 1.6880 ns (run signoff_ihp_10,
  section 4). None of them was changed.
* The check compares the final netlist with sign-off's SPEF by sign-off's
  figures alone. No separate check that every net is annotated runs in the
  open timer.
* No layout, hand-off view or sign-off run was rebuilt, and ``make signoff``
  was not run. The README's and the integration notes' lines on this miss
  still describe release 1.5.
