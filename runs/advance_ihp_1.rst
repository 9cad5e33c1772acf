..
   -----------------------------------------------------------------------------
   advance_ihp_1.rst  Upper bound of the memory advance at slow
   -----------------------------------------------------------------------------

====================================================
Run advance_ihp_1: upper bound of the memory advance
====================================================

1. Run
======

The memories' clock is advanced against the registers by at least 0.80 ns at
the slow corner and 0.30 ns at the fast corner, and nothing held it from
above. Every picosecond of advance is taken from the setup of the paths that
registers launch into the memories' address, write data, mask and enable
pins. This run measured those paths on release 1.4's layout and set the
bound at slow.

The layout is the final layout of run signoff_ihp_9 (build commit 0c54ffb),
copied whole into a build folder of its own, so that no stage ran again.
``make memory-input-paths`` was run at commit 7d628e2 with the 137 MHz
constraints, once on the project's own slow parasitics and once with
``MEMORY_PATHS_SPEF`` set to the slow parasitics that sign-off extracted in
signoff_ihp_9. Both gave the same figures to the picosecond. The clock report
and its test (``make clock-report``, ``make clock-report-test``) were run at
commit 077117d on the same layout.

2. Paths into the memories
==========================

The run timed 582 memory input pins that a register reaches. The worst path
into each memory is given in the following table, with the memory's advance
as the clock report measures it and the advance on that path itself.

============================== ======== ========= ============ ========
Memory                         Advance  Slack     Path advance Endpoint
============================== ======== ========= ============ ========
``u_sym_ram_1``                1.530 ns 1.295 ns  1.541 ns     A_MEN
``u_sym_ram_3``                1.539 ns 1.411 ns  1.550 ns     A_MEN
``u_sym_ram_0``                1.542 ns 1.473 ns  1.553 ns     A_MEN
``u_sym_ram_2``                1.526 ns 1.501 ns  1.537 ns     A_MEN
``u_node_ram.g_macro[3]``      1.623 ns 1.731 ns  1.670 ns     A_WEN
``u_node_ram.g_macro[0]``      1.622 ns 1.776 ns  1.668 ns     A_WEN
``u_node_ram.g_macro[2]``      1.589 ns 2.277 ns  1.635 ns     A_WEN
``u_node_ram.g_macro[5]``      1.578 ns 2.287 ns  1.625 ns     A_WEN
``u_node_ram.g_macro[1]``      1.603 ns 2.389 ns  1.649 ns     A_WEN
``u_node_ram.g_macro[4]``      1.609 ns 2.507 ns  1.656 ns     A_WEN
============================== ======== ========= ============ ========

Every symbol memory's worst path starts at ``u_output.address[0]`` and runs
through the input stage's logic to the port A enable, and every node memory's
starts at ``u_interp.port_owned``. The write enable of ``u_sym_ram_1`` follows
its enable within 6 ps. Sign-off's setup report of signoff_ihp_9 lists the
path into ``u_sym_ram_1``'s A_MEN at 1.288 ns, 7 ps under this run, and at
0.655 ns in the 150 MHz grade.

3. Bound
========

The bound of each memory is its advance plus (slack - 1.0 ns) / 1.05, where
1.05 is the late derate that the launch clock carries. ``u_sym_ram_1`` sets
it. With sign-off's 1.288 ns it is 1.804 ns, and 1.811 ns with this run's
figure. The setting ``macro_advance_slow_max`` is 1.80 ns, the lower figure
rounded down to 10 ps. The next memory, ``u_sym_ram_3``, allows 1.930 ns. At
150 MHz the same rule with +0.50 ns gives 1.67 ns, which the check does not
hold. The derivation is in section 8.5 of the Lastovo-RSD Decoder
Specification.

4. Check and its test
=====================

On the unaltered layout the clock report passed at both corners, and its
report equals that of signoff_ihp_9 line for line. Its test slowed the core
clock's buffer to 0.6 ns at slow and the memory clock root to 0.6 ns at fast.
The report failed at all 14 memory clock pins in each case, for example:

.. code-block:: text

   FAIL u_node_ram.g_macro[3].u_macro/A_CLK: advance 2.049 ns over 1.80 ns at the slow corner
   FAIL u_sym_ram_2.u_macro/B_CLK: advance 1.952 ns over 1.80 ns at the slow corner
   FAIL u_sym_ram_2.u_macro/A_CLK: advance 0.064 ns under 0.30 ns at the fast corner
   clock report: 14 faults

With the bound set to 9.0 ns by hand, the test failed as it should, with
"the report passed with u_core_clock_buf.u_cell at 0.6 ns at slow", and the
setting was restored.

5. Not checked
==============

The bound at slow was derived from release 1.4's paths. A layout with
slower paths into the memories has less room, which only sign-off's setup
check sees. The read data's hold at the capture registers, which bounds the
advance at fast at about 1.5 ns, has no check of its own beyond sign-off's
hold check. ``make clock-report-test`` is not yet part of ``make signoff``,
and no full ``make signoff`` ran in this run.
