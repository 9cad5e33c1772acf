..
   -----------------------------------------------------------------------------
   eco_ihp.rst  Metal-only change of release 1.3 on release 1.2's layout
   -----------------------------------------------------------------------------

=============================================
Metal-only change of release 1.3: trial runs
=============================================

1. Runs
=======

The change of release 1.3 (Lastovo-RSD Specification, section 11) was made on
release 1.2's final database as the stages of make rebuild it. Its DEF has the
content hash that sign-off recorded for run signoff_ihp_7
(c8785d4a...f30e4), and make checks that hash before the change starts. The
runs that decided something are given in the following table. Timing is the
ECO stage's own report on the open extractor's parasitics, functional setup
at the slow corner and hold at the fast corner at 150 MHz.

============= =========== ========================================== ======== ======== ========= ==========
Run           Commit      Change                                     Setup ns Hold ns  Nets      Violations
                                                                                       rerouted
============= =========== ========================================== ======== ======== ========= ==========
signoff_ihp_7 b8742c6     release 1.2                                0.723    0.083    0         0
eco_ihp_1     a0df6a9     nearest spares: group 51 flop and mux,     0.707    0.083    15        0
                          group 42 a21oi and inverter
eco_ihp_2     34ff7ab     spares that keep the readiness reach:      0.707    0.083    15        0
                          group 51 flop and mux, group 43 a21oi
                          and inverter
============= =========== ========================================== ======== ======== ========= ==========

The ECO stage connected 17 pins, on 4 new nets and 11 nets of release 1.2
(the tie nets of the four spares, the spare flop's reset, scan enable and scan
input, the send strobe, ``out_start``, ``out_fail`` and bit 7 ahead of its
output buffer), destroyed the wires of those 15 nets and routed them again in
under a second of detailed routing, with no router or antenna violation. The
global router hopped one net to a higher layer for its antenna ratio. The
whole stage took 37 s on 8 threads. Setup at 150 MHz falls by 16 ps, on the
path from ``out_ready`` into the output queue, whose send strobe now also
drives the hold mux of the new flop.

2. eco_ihp_1: nearest spares
============================

The first plan took, for each role, the spares with the least estimated wire
to the cells that it joins: the flop and a mux of group 51 next to the output
queue, and the a21oi and the inverter of group 42 next to the output buffers
at the south edge (1,029 um of estimated wire).

Sign-off's frozen check first named the signal stack under ``layers``, and it
failed on exactly the change's wires, one line of the report for each layer:

::

    fail layer/Metal2: 15 changes: eco_after_start (Via1_XY new at 2911.68 501.48), ...
    fail layer/Metal5: 4 changes: eco_after_start (Via4_YX new at 2751.84 471.66), ...

Sign-off holds every named layer unchanged, so the configurations now name the
layers above the signal stack, TopVia1 to TopMetal2, and the frozen check
passes with 11 of 11 items: 0 cells added, removed, moved or resized, and 15
nets rerouted, the 15 whose pins changed.

The readiness check with the record of used spares then failed, because group
42 held the only a21oi and inverter within reach of part of the register file:

::

    FAIL reach: 12 registers in corridor lie over 170 um from a spare sg13g2_a21oi_1,
         the farthest u_regs.g_count[15].failed_count[7]$_DFF_PN0_ at 197.3 um
    FAIL reach: 13 registers in corridor lie over 170 um from a spare sg13g2_inv_2,
         the farthest u_regs.g_count[15].failed_count[7]$_DFF_PN0_ at 195.4 um

Sign-off's equivalence, rtl and crossing checks, its timing group at 150 MHz
(setup 0.70688 ns, hold 0.083121 ns, port register skew and clock checks
passed) and its placement, antenna, grid, macro and LVS checks passed on this
layout. Its power and IR checks could not run, because the configuration
still ran release 1.2's bench, which stopped on the new bit:

::

    BENCH FAIL: codeword 1 (channel 1, vector 1, enable 1) byte 1: got c9/1/00/1, expected 49/1/00/1

3. eco_ihp_2: spares that keep the readiness reach
===================================================

scripts/eco_plan.py now ranks every choice among the eight nearest spares of
each type and takes the first whose use leaves every register within reach of
a spare of each type, judged by the readiness check's own rule on release
1.2's layout. It passed over 39 nearer choices in 14 evaluations (3.4
minutes) and took the a21oi and inverter of group 43, 140 um north of group
42, for 1,255 um of estimated wire. The ECO stage gave the same figures as
eco_ihp_1, and the readiness check passed with 4 spares used and 1,278 left.
The following table gives the spares used.

============ ================== ================== ===== ================== ==================
Role         Spare              Type               Group Place (um)         Pins connected
============ ================== ================== ===== ================== ==================
after_start  spare_g51_flop_1   sg13g2_sdfrbpq_1   51    2895.36, 498.96    D, Q, RESET_B,
                                                                            SCD, SCE
hold         spare_g51_mux_0    sg13g2_mux2_1      51    2896.80, 506.52    A0, A1, S, X
indicator    spare_g43_aoi      sg13g2_a21oi_1     43    2746.08, 219.24    A1, A2, B1, Y
byte7        spare_g43_inv      sg13g2_inv_2       43    2740.32, 223.02    A, Y
============ ================== ================== ===== ================== ==================

The spare flop joined scan chain 4 at position 1,213, after
``u_output.queue[1][3]``, and the scan shift through all eight chains passed
with chain 4 at 1,241 flops. The four-state run passed on the routed netlist.
The GDS comparison with release 1.2 found only the drawn wiring layers
changed, as the following table gives, and all 187,215 placed cells in their
places.

========= ======= ============== =======
Layer     GDS     Area (um2)     Shapes
========= ======= ============== =======
Metal2    10/0    36.697         50
Via1      19/0    0.468          15
Via2      29/0    2.238          62
Metal3    30/0    54.754         43
Via3      49/0    1.047          29
Metal4    50/0    631.642        28
Via4      66/0    0.975          27
Metal5    67/0    192.030        13
========= ======= ============== =======

Metal1 and every other layer, with the pin, label, fill and obstruction
datatypes of the wiring layers, are equal. Of the hand-off views, the LEF
abstract and the constraints are equal to release 1.2's. The Liberty views
differ by more than 1 ps in 8 to 12 pin groups, those of ``out_byte[7]``,
``out_ready`` and the output stream pins beside the rerouted nets, and by at
most 0.99 ps elsewhere.
