..
   -----------------------------------------------------------------------------
   signoff_ihp_9.rst  Clean make signoff of release 1.4, both grades
   -----------------------------------------------------------------------------

=========================================
Run signoff_ihp_9: make signoff of 1.4
=========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 0c54ffb with an empty
build folder, beside the locked limits and the locked bench and vectors of
release 1.3. It ran ``make ci``, rebuilt the layout from the RTL, built the
hand-off views, ran the project's checks and long benches, ran both grades
whole with ``--record`` and at the release bars, broke the power of both
down, and ran the sky130 reference. The target exited 0 in
133.7 minutes on a 15-core machine; ``make ci`` took 573 seconds and the DRC
deck 36 minutes in each whole run. The recorded figures were
copied into ``runs/signoff.csv`` and the layout pictures into ``doc/``. A
first start of the same run, at commit 9f0d2c2, was stopped by hand after
ten minutes, once its ``make ci`` had shown that the placed layout's
constraint check failed on the spare flops behind their closed gate and a
trial had shown the clock tree report stopping on them (both fixed in
commits 7707a75 and 0c54ffb).

The layout is that of trial spin_ihp_17: the final DEF and the hand-off
abstract and Liberty views are equal, byte for byte, to that trial's, and the
committed views equal the rebuilt ones.

2. Verdicts
===========

The main lines of the two whole runs are the following.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  rtl          7 of 7 items passed, 346 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  lvs          11 of 11 items passed, 498 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=1.0585e+06 wire_length_um=3.661e+06 power_mw=28.277
     period_ns=7.3 setup_slack_ns=1.2608 hold_slack_ns=0.098507
   SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, levels, faults, record

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  ir           2 of 2 items passed, 410 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=30.455 period_ns=6.667 setup_slack_ns=0.62777
     hold_slack_ns=0.098507
   SIGNOFF PASS rsdec_150: 30 passed; not applicable: frozen, levels, faults, record

The goals hold the bench's 204 cycles a codeword, the die area and the power
of release 1.4 (at most 30.5 mW at 137 MHz and 33.0 mW at 150 MHz). IR drop at
150 MHz is 0.153% on VDD (1.84 mV at ``u_search._09812_``, beside the memory
clock tree's level-one buffer) and 0.082% on VSS; at 137 MHz 0.141% and
0.075%. The release bars and the reference gave the following lines.

.. code-block:: text

   SIGNOFF PASS rsdec: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsdec_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN rsdec_sky130 (not signed off): 12 passed; open: placement, macros,
     grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
     clocks, electrical, sdc, constrained, exceptions
   SIGNOFF PARTIAL rsdec_sky130 (not signed off): 4 passed; ... (--early)

The sky130 reference's open checks stand in ``signoff/pending``, since it is
synthesized only.

3. Against release 1.3
======================

The following table gives release 1.4 against release 1.3 (run
signoff_ihp_8, levels ``rsdec_eco1`` at 137 MHz and ``rsdec_150_eco1`` at
150 MHz). Power, slack, skew, arrival and IR drop are sign-off's, the
memories' advance is the clock report's, cells and area the flow's.

============================================ ================ ================
Item                                         signoff_ihp_8    signoff_ihp_9
============================================ ================ ================
Power at 137 MHz                             33.91 mW         28.28 mW
Power at 150 MHz                             36.65 mW         30.45 mW
Clock power (sign-off's group), 150 MHz      7.06 mW          5.91 mW
Setup at slow, 137 MHz                       +1.340 ns        +1.261 ns
Setup at slow, 150 MHz                       +0.707 ns        +0.628 ns
Setup at typ and fast, 150 MHz               1.599, 2.133 ns  1.572, 2.135 ns
Setup, shift mode, slow                      +2.176 ns        +2.549 ns
Hold at fast, both modes                     +0.083 ns        +0.0985 ns
Fmax at slow, functional                     167.8 MHz        165.6 MHz
Clock skew                                   0.553 ns         0.169 ns
Port register skew                           234 ps           60 ps
core_clk arrival, slow, typ, fast            2.195, 1.405,    2.793, 1.783,
                                             0.952 ns         1.203 ns
ring_clk arrival, slow, typ, fast            1.022, 0.669,    0.923, 0.619,
                                             0.464 ns         0.449 ns
Memory advance, least, slow and fast         0.990, 0.373 ns  1.526, 0.527 ns
IR drop at 150 MHz, VDD and VSS              0.197%, 0.102%   0.153%, 0.082%
IR drop at 137 MHz, VDD and VSS              0.180%, 0.093%   0.141%, 0.075%
Clock gates (RTL) and spare clock gate       108, none        148, 1
Flops behind a clock gate                    7,154 of 8,893   8,229 of 8,894
Cells placed, flow                           60,959           60,375
Cell area, flow                              1,068,159 um2    1,058,167 um2
Routed utilization                           55.8%            55.5%
Spares and readiness                         1,282, 4 used    1,282, pass
============================================ ================ ================

Power by class, from ``scripts/power_breakdown.py`` on sign-off's power of
each release (``make power-breakdown``), is given in the following table in
mW.

================ ========= ========= ========= =========
Class            1.3       1.4       1.3       1.4
                 137 MHz   137 MHz   150 MHz   150 MHz
================ ========= ========= ========= =========
Clock tree       6.194     5.040     6.740     5.471
Clock gates      0.291     0.405     0.316     0.441
Flop clock pins  10.910    6.871     11.870    7.423
Flop data        6.372     6.478     6.861     6.980
Memories         3.365     3.363     3.555     3.553
Combinational    6.034     6.035     6.501     6.501
Spares           0.664     0.004     0.727     0.004
Leakage          0.081     0.081     0.081     0.081
Total            33.910    28.277    36.651    30.455
================ ========= ========= ========= =========

4. Worst paths at 150 MHz
=========================

The five worst setup paths at the slow corner and hold paths at the fast
corner of each mode at 150 MHz, from ``make worst-paths`` on the extracted
final layout, are given in the following excerpt.

.. code-block:: text

   150_func setup at slow: worst slack 0.6301 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port     
      0.6301 out_ready                                    u_output.queue[2][12]$_DFFE_PN0P_            core_clk             1%    10    5  -0.304 -         start    
      0.6493 u_interp.pass_valid[1]$_DFF_PN0_             u_interp.g_bank[1].u_descriptor_gate.u_cell  core_clk             2%     8    2  -1.121 -         -        
      0.6621 out_ready                                    u_output.queue[1][12]$_DFFE_PN0P_            core_clk             1%     9    3  -0.300 -         start    
      0.6625 u_output.address[0]$_DFF_P_                  u_sym_ram_1.u_macro                          core_clk             1%    22    9  -1.740 end       -        
      0.6679 u_output.address[0]$_DFF_P_                  u_sym_ram_1.u_macro                          core_clk             1%    22    9  -1.740 end       -        

   150_func hold at fast: worst slack 0.0980 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port     
      0.0980 u_input.g_list[10].entry[34]$_DFF_P_         u_interp.g_bank[1].held[334]$_DFF_P_         core_clk             0%     0    0   0.156 -         -        
      0.0998 u_search.u_result.res_pos[44]$_DFF_P_        u_output.result_pos[44]$_DFF_P_              core_clk             0%     0    0   0.151 -         -        
      0.1007 u_reenc.position[13][6]$_DFF_P_              u_interp.g_bank[1].held[366]$_DFF_P_         core_clk             1%     0    0   0.157 -         -        
      0.1041 u_reenc.position[12][4]$_DFF_P_              u_interp.g_bank[1].held[356]$_DFF_P_         core_clk             0%     0    0   0.147 -         -        
      0.1042 u_search.u_result.res_pos[21]$_DFF_P_        u_output.result_pos[16]$_DFF_P_              core_clk             0%     0    0   0.142 -         -        

   shift setup at slow: worst slack 2.5477 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port     
      2.5477 core_rst_n                                   u_regs.g_count[5].failed_count[8]$_DFF_PN0_  none>core_clk        3%    24   23       - -         start    
      2.5477 core_rst_n                                   u_regs.g_count[5].failed_count[7]$_DFF_PN0_  none>core_clk        3%    24   23       - -         start    
      2.5488 core_rst_n                                   u_regs.g_count[4].failed_count[7]$_DFF_PN0_  none>core_clk        3%    24   23       - -         start    
      2.5490 core_rst_n                                   u_regs.g_count[4].failed_count[13]$_DFF_PN0_ none>core_clk        3%    24   23       - -         start    
      2.5498 core_rst_n                                   u_regs.g_count[3].failed_count[7]$_DFF_PN0_  none>core_clk        3%    24   23       - -         start    

   shift hold at fast: worst slack 0.0980 ns
       slack start                                        end                                          clocks             wire depth bufs    skew memory    port     
      0.0980 u_input.g_list[10].entry[34]$_DFF_P_         u_interp.g_bank[1].held[334]$_DFF_P_         core_clk             0%     0    0   0.156 -         -        
      0.0998 u_search.u_result.res_pos[44]$_DFF_P_        u_output.result_pos[44]$_DFF_P_              core_clk             0%     0    0   0.151 -         -        
      0.1007 u_reenc.position[13][6]$_DFF_P_              u_interp.g_bank[1].held[366]$_DFF_P_         core_clk             1%     0    0   0.157 -         -        
      0.1041 u_reenc.position[12][4]$_DFF_P_              u_interp.g_bank[1].held[356]$_DFF_P_         core_clk             0%     0    0   0.147 -         -        
      0.1042 u_search.u_result.res_pos[21]$_DFF_P_        u_output.result_pos[16]$_DFF_P_              core_clk             0%     0    0   0.142 -         -

Three kinds of path set the functional mode at 150 MHz. The port budget of
``out_ready``, whose input delay leaves the output queue's write 10 cells
and the least of the period, sets the worst path and Fmax at the slow
corner, 165.6 MHz (1 / (6.667 - 0.628) ns by sign-off). The enable of an
engine bank's descriptor gate, a clock gating check whose gate is clocked
1.12 ns ahead of the registers, comes next, and then the output stage's read
address into a symbol memory, whose clock is 1.74 ns early (the memories'
advance). In the shift mode the bound of 7.30 ns on ``core_rst_n`` through the
test-mode bypass and 23 buffers of the reset tree sets setup, 2.548 ns. The
hold paths are direct register to register transfers between units (the
input list into the engine's held descriptors, the root search's result into
the output stage), where the capture clock is 0.14 to 0.16 ns late and the
flow's hold repair keeps its margin of 0.10 ns; the worst reads 0.098 ns.

5. Clock trees
==============

The register tree of core_clk below its one root buffer, from
``make clock-tree-report`` (the spare flops' gate read open), is given in the
following excerpt.

.. code-block:: text

   Trunk from the port
   cell                               master                 level      x_um     y_um  input_ns
   clkbuf_0_core_clk                  sg13g2_inv_8               1    650.88   565.11     0.262
   clkbuf_leaf_0_core_clk             sg13g2_inv_4               2   1305.12   372.33     0.489
   u_core_clock_buf.u_cell            sg13g2_buf_8               3   1959.60   481.95     0.716
   register_tree_delay15683           sg13g2_dlygate4sd1_1       4   1959.36   470.61     0.890
   clkbuf_0__2846_                    sg13g2_buf_8               5   1950.00   323.19     1.217

   Branches below clkbuf_0__2846_
   branch                             registers spares  ports           x_um  levels  min_ns mean_ns  max_ns
   clkbuf_leaf_0__2846_                    2763    116      7      22-3295    12-13    2.729   2.809   2.862
   clkbuf_2_0__f__2846_                    3516      0    161    1114-3389    10-13    2.700   2.768   2.848
   clkbuf_2_1__f__2846_                    2512      0      0    1291-2933    12-13    2.741   2.811   2.868
   all                                     8791    116    168      22-3389    10-13    2.700   2.793   2.868

The trunk runs from the port through two inverters that the tree builder put
on the port net, the core clock buffer and the register tree delay cell to
the one root buffer of the register tree, ``clkbuf_0__2846_``; the spare
flops' gate hangs below the first branch, whose 116 spare flops arrive with
the gate open within the tree's spread. The memory tree starts at the port
net itself, through ``macro_clock_root``.

6. Project checks
=================

The project's checks of the run are given in the following table.

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
make ci                                     pass in 573 s: model tests, lock, design, bench,
                                            coverage, mutants, unit benches with the output
                                            and root search mutant scripts, placed checks,
                                            equivalence, early runs
Long bench with probes                      pass, counter saturation run 190 s
Scan shift, 8 chains                        pass, chains of 1,240 (0 to 5), 1,235 and 99
                                            flops, 120 spare flops off the chains
Four-state, RTL and routed netlist          pass
Trace comparison with sky130                12 runs, 590,280 cycles, no difference
Clock and memory advance report             pass, least advance 1.526 ns slow, 0.527 ns fast
Clock root check and its test               pass, 12 root cells on 28 rail segments; fails on
                                            the memory root moved one row above the core clock
                                            buffer
Clock tree report                           one root buffer, 8,791 registers, 116 spare flops,
                                            168 port registers
Spare readiness check and its tests         pass, spare flops behind their gate; fails on a
                                            spare removed, moved, an input opened, a flop
                                            reclocked and the gate enabled
GDS comparison test                         passes the layout against itself and a Metal3 box,
                                            fails on a moved cell
Supply wiring check and its test            final equals placed (44,148 lines); fails on a
                                            moved Metal5 strap
Pin check and its test                      87 signal pins where release 1.3 has them; fails
                                            on core_clk moved by a track
Gating equivalence                          7 units proved equal to release 1.3's RTL
LEF, netlist, TopMetal2, utilization        pass; 148 gates and the spare gate; 0 TopMetal2
                                            shapes; 55.5% routed
Hand-off SDC and Liberty checks             pass at both grades: committed and hand-off
                                            constraints within 1.2 ps of sign-off's worst
                                            slacks, Liberty port arcs within 2.6 ps of the
                                            flat block
Power breakdown, both grades                28.277 and 30.455 mW, equal to sign-off's; 8,229
                                            of 8,894 flops behind a gate
=========================================== ==================================================

7. Not run or open
==================

The VDD IR drop at 150 MHz, 0.153%, misses release 1.4's target of 0.12%
(run record spin_ihp, section 4). The root search unit's clock gates are not
proved equal to release 1.3's RTL (``make gating-equivalence-search`` is not
in make signoff and fails undecided). No metal-only change was tried on this
layout. The sky130 reference is synthesized only; its layout checks are
pending.
