..
   -----------------------------------------------------------------------------
   place_ihp_1.rst  First global placement: read paths and capture regions
   -----------------------------------------------------------------------------

========================================================
Runs place_ihp_1 and place_ihp_2: first global placement
========================================================

1. Runs
=======

Both runs place the netlist of synth_ihp_1 in the outline of floorplan_ihp_1
with ``make ci-flow``: timing-driven global placement, scan stitching by
location into 8 chains, a second, incremental placement, repair of slew,
capacitance and setup, and detailed placement. Repair keeps the synthesized
logic and pin order (``-skip_pin_swap``). Timing is read at the slow corner
with the functional constraints: 5% early and late derates on cells and nets,
0.22 ns of setup uncertainty, ideal clocks and estimated wires.

2. Read paths of the node memory
================================

In place_ihp_1 the worst path ran from a node macro's read data to its capture
register, with a wire of about 0.2 pF in front of a repair buffer:

.. code-block:: text

   0.00  0.00  u_node_ram.g_macro[2].u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
   5.74  5.74  u_node_ram.g_macro[2].u_macro/A_DOUT[34]   load 0.21 pF, slew 0.55 ns
   0.54  6.28  rebuffer2358/X (sg13g2_buf_1)
         6.28  u_interp.g_slice[2].u_slice.capture[34]$_DFF_P_/D
               required 6.74, slack 0.46 (MET)

The placer had drawn the capture registers toward the logic that reads them,
far from the macro pins. Each slice's 64 capture registers are now held in a
region 40 um deep in front of its own macro's pin edge (``flow/capture_regions.tcl``).
The figures before and after are given in the following table.

=============== ============== ============== ============ ===============
Run             Capture        WNS ns         TNS ns       Placed cells
=============== ============== ============== ============ ===============
place_ihp_1     free           0.463          0            not recorded
place_ihp_2     regions        1.034          0            59,085
=============== ============== ============== ============ ===============

3. Worst paths
==============

The 20 worst endpoints of ``core_clk`` in place_ihp_2 are node memory reads
into the capture registers and one re-encoder path:

.. code-block:: text

   Endpoint                                                           Required  Actual  Slack
   u_interp.g_slice[2].u_slice.capture[55]$_DFF_P_/D (sg13g2_sdfrbpq_2)  6.75    5.71   1.03
   u_reenc.lambda[14][5]$_DFF_P_/D (sg13g2_sdfrbpq_1)                     6.73    5.59   1.14
   u_interp.g_slice[2].u_slice.capture[56]$_DFF_P_/D (sg13g2_sdfrbpq_1)  6.74    5.59   1.14
   u_interp.g_slice[2].u_slice.capture[57]$_DFF_P_/D (sg13g2_sdfrbpq_2)  6.74    5.59   1.14
   u_interp.g_slice[4].u_slice.capture[60]$_DFF_P_/D (sg13g2_sdfrbpq_1)  6.74    5.59   1.15
   u_interp.g_slice[0].u_slice.capture[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)  6.74    5.59   1.15
   ... 14 more capture registers of slices 0 to 5 at 1.15 ns

The worst slack of each pair of units among the 2,000 worst endpoints is given
in the following table, for the paths on the core clock.

========================================= ============
Start and end unit                        Worst ns
========================================= ============
``u_node_ram`` to ``u_interp``            1.034
``u_reenc`` to ``u_reenc``                1.140
``u_search`` to ``u_search``              1.213
``u_sym_ram_3`` to ``u_output``           1.223
``top`` (input stream) to ``u_input``     1.347
``u_interp`` to ``u_interp``              1.389
``top`` (out_ready) to ``u_output``       1.496
``u_input`` to ``u_input``                1.679
========================================= ============

No endpoint fails. The crossing bounds
(7.30 ns) keep at least 2.2 ns, and the ring ports keep 14.5 ns.

4. Checks
=========

The flow's checks (``flow/checks.tcl``) found no constraint that matches
nothing, no unconstrained endpoint, no illegal macro and no unconnected supply.
The floorplan check held the placed block to its targets: core 4:1,
utilization 0.519 at the floorplan and 0.535 placed, no row or cell in a macro
keep-out, pins on their edges, macros in R0 and MX, and 8 chains of 1,384 (7
chains on ``core_clk``, the last 1,382) and 99 flops (chain 7 on ``ring_clk``),
none ending on a synchronizer's first stage. The equivalence check proved the
placed netlist equal to the RTL in 29 s. An early sign-off run on the placed DEF
passed lock, sdc, constrained and exceptions, and runs of crossings,
structure, placement, grid and macros on the placed DEF passed; all used a
draft of the design description, as the block's own was not yet written. A clean run of synthesis,
layout, both checks and the equivalence check took 36 s.

The flow checks run in both modes. In the shift mode, check_setup counts the
D pin of the ring node's core reset synchronizer as unconstrained, since the
reset bypass makes the core reset pin its only start and that pin has a
maximum delay instead of an input delay; the check accepts an endpoint that
only the asynchronous inputs reach.

Each check was seen to fail once on a bad input. The flow checks failed on a
false path to a port named ``out_valid_typo`` (STA-0366, STA-0473) and on
constraints without the output stream's delays (16 unconstrained outputs), and
the floorplan check on a placed DEF with a node macro turned R180:

.. code-block:: text

   FAIL macros: orientation S
   FAIL macros: the north row is not three unrotated node macros on the core edge

5. Not checked
==============

Clocks are ideal: the tree, the macros' clock advance of the specification's
section 8.5, hold and the shift mode's timing are not yet built or measured.
Wires are estimated from placement, so the slacks are not those of a routed
block.
