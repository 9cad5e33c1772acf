..
   -----------------------------------------------------------------------------
   spares_check_1.rst  Spare readiness check with a change's used spares
   -----------------------------------------------------------------------------

=====================================================
Run spares_check_1: spare readiness with used spares
=====================================================

1. Run
======

The spare readiness check of commit 8250938 was run on the final DEF of
release 1.2 (run signoff_ihp_7, build commit b8742c6) and on hand-edited
copies of it, with the placement record and stitching report of that build.
Each run took 9 to 10 s on one core. No layout was built. The layout of the
release 1.3 change did not exist yet, so ``make spare-readiness-eco`` was run
on the hand-edited copy alone.

The edited copy takes the pins of two spares of group 20 off their tie nets
and puts them on new nets that the NETS section lists without wiring. The tie
nets keep their wiring. Two more copies, made the same way, are described in
sections 3 and 4. The pins and their nets are given in the following table, which
is also the record of used spares that the check was given. The copy of the
stitching report puts ``spare_g20_flop_0`` second in chain 0.

=================== ============ ======= ======================
Spare               Role         Pin     Net
=================== ============ ======= ======================
spare_g20_flop_0    test_flag    D       eco_test_next
                                 RESET_B eco_test_reset
                                 SCE     eco_test_scan_enable
                                 SCD     eco_test_scan_in
                                 Q       eco_test_flag
spare_g20_nand2_0   test_next    A       eco_test_flag
                                 B       eco_test_enable
                                 Y       eco_test_next
=================== ============ ======= ======================

2. Ring reset synchronizer
==========================

The check picked the ring reset synchronizer out of the ring_clk registers by
any name that holds ``reset_sync``. That also caught the ring node's
synchronizer of the core reset, ``u_ring.u_core_reset_sync``, whose two flops
stand with the node, so they were reported with the synchronizer and without
a bound. The ring domain's own synchronizer is the top-level instance
``u_ring_reset_sync`` of the netlist. The check now takes exactly its flops
and fails when it does not find two of them in chain 7. The figures of the
ring_clk spare type on release 1.2's final DEF before and after the fix are
given in the following table.

================================ ================ ================
Figure                           signoff_ihp_7    spares_check_1
================================ ================ ================
Ring registers                   95               97
Ring greatest (bound 170 um)     160.6 um         160.6 um
Ring mean                        103.1 um         101.4 um
Synchronizer flops               4                2
Synchronizer greatest            2,360.9 um       2,360.9 um
Synchronizer mean                1,185.2 um       2,350.1 um
================================ ================ ================

The two flops of ``u_ring.u_core_reset_sync`` are 16.8 um and 23.9 um from a
ring_clk spare flop. Every other figure of the report and of the group table
is that of signoff_ihp_7. With the synchronizer's flops taken out of chain 7
the check stopped with the following line.

::

   FAIL input: chain 7 holds 0 flops of u_ring_reset_sync, not the two of the ring reset synchronizer

3. Used spares
==============

The check passed release 1.2's final DEF without a record and the edited copy
with its record, and failed every bad case. The cases are given in the
following table.

================================= ========================================================
Case                              Result
================================= ========================================================
Release 1.2, no record            PASS, the figures of section 2
Edited copy with its record       PASS, 2 used, 1,280 left, 8 pins on their recorded nets,
                                  2,214 inputs tied, 930 outputs open, 3,436 pins with a
                                  free Metal2 track
Line of nand2_0 B, another net    FAIL connections: spare_g20_nand2_0 B is on
                                  eco_test_enable, not on eco_test_other as the used
                                  record has it (line 8)
Line of nand2_0 B removed         FAIL connections: spare_g20_nand2_0 B is on
                                  eco_test_enable, not on the net of spare_g20_tie_1
Release 1.2 stitching report      FAIL chains: spare_g20_flop_0 takes SCD and SCE from
                                  the change and is in no scan chain
The flop in chain 7               FAIL chains: spare_g20_flop_0 on core_clk stands in
                                  chain 7
Release 1.2, the flop in chain 0  FAIL chains: chain 0 holds spare_g20_flop_0, whose scan
                                  pins no change connects
Edited copy, no record            FAIL, 14 faults: 8 pins off their tie nets or outputs
                                  connected, the flop in a chain, 5 pins with no free
                                  Metal2 track under the old tie wiring
All ring_clk flops used           FAIL reach: no spare sg13g2_sdfrbpq_1 ring_clk is left
A line for a clock pin            FAIL connections: the used record connects
                                  spare_g20_flop_0 CLK (line 10), which stays on its tree
================================= ========================================================

The case with all ring_clk flops used is a second copy, whose record puts
the D pins of the four ring_clk spare flops on new nets. Its record also names
a tie-low cell of group 10, whose net took an input of another group's spare,
and the check raised no fault on that cell. A record with a wrong header, a
spare that is not in the placement record, a cell or group other than the
placement record's, a pin that the cell does not have, a pin named twice, two
roles for one spare, an empty field, no line, or no file stopped the check
with a line that names it.

With the edited copy, the greatest distance from a band register to a
core_clk spare flop rose from 225.2 um to 230.5 um, and no other greatest
distance changed. ``make spare-readiness-eco-test`` gave its copy of the
record another net on its first line and found the following line.

::

   FAIL connections: spare_g20_flop_0 D is on eco_test_next, not on eco_test_next_moved as the used record has it (line 2)

With the check's comparison of recorded nets switched off, the test failed
with "the check passed the off_net record". The check was then restored.

4. Spares of a likely change
============================

The change of release 1.3 adds a register after the output queue and a gate
on bit 7 of the output byte. A third copy used the spares of group 51, the
corridor group nearest the output queue's registers, as such a change might:
the flop and a mux for the register, the and-or-invert gate and the inverter
for bit 7, and the second flop, which leaves the flops' tie cell with no
input. The check failed on the corridor's bound, as the following lines of
its report show.

::

   FAIL reach: 10 registers in corridor lie over 170 um from a spare sg13g2_a21oi_1, the farthest u_output.data_tag[10]$_DFF_P_ at 191.8 um
   FAIL reach: 11 registers in corridor lie over 170 um from a spare sg13g2_inv_2, the farthest u_output.queue[3][11]$_DFFE_PN0P_ at 198.4 um
   FAIL reach: 8 registers in corridor lie over 170 um from a spare sg13g2_sdfrbpq_1 core_clk, the farthest u_output.data_tag[10]$_DFF_P_ at 192.2 um

A group holds one spare of most gate types. The next spare of such a type
stands in a neighbouring group, one corridor pitch (145.9 um by 141.1 um)
away, and the registers by the used group then lie up to 198.4 um from it.
The flop's figure comes from taking both flops of the group. The tie cell
left with no input raised no fault. Whether the distance bounds hold for the
spares left after a change is not settled. The check applies them, so the
release 1.3 change will fail its readiness check where it takes the last
spare of a type in a corridor group by registers that have no other spare of
that type within 170 um.

5. Not checked
==============

The edited copies hold no wiring for their new nets, so their free tracks and
pin reach do not show a change's own wiring. The check does not compare the
order of a chain with the scan connections of a joined flop, which the scan
shift simulation covers, and it does not compare the cells other than the
spares with release 1.2. ``make signoff`` does not run
``spare-readiness-eco`` or ``spare-readiness-eco-test``.
