..
   -----------------------------------------------------------------------------
   synth_ihp_1.rst  First synthesis: cells by unit and evaluator count
   -----------------------------------------------------------------------------

=============================================
Run synth_ihp_1: first synthesis of the block
=============================================

1. Run
======

The full RTL was synthesized for IHP at 7.30 ns against the slow Liberty with
``make synth``, and at each evaluator count with ``make synth-neval``, which
builds a copy of the size package under ``build/neval/N`` and leaves the
committed one at ``N_EVAL`` = 4. The sky130 reference was synthesized at
11.76 ns with ``make synth-sky130``. Each unit is kept in place, so that its
cells carry the unit's name, and the counts come from the synthesis script's
``units.csv``. Macros count as one cell each. Scan flops are not yet in these
netlists.

2. Cells by unit
================

The cells of each unit at ``N_EVAL`` = 4 are given in the following table,
beside the specification's planned figures.

=========================================== ========= ============ ============
Unit                                        Planned   Cells        Area um2
=========================================== ========= ============ ============
Input stage (``u_input``)                   2,500     5,059        112,271
Re-encoder (``u_reenc``)                    4,000     8,301        116,985
Interpolation engine (``u_interp``)         12,000    20,959       317,520
Root search (``u_search``)                  8,000     12,057       260,921
Correction and output (``u_output``)        1,200     1,265        27,680
Register file (``u_regs``)                  2,500     3,340        59,066
Ring node (``u_ring``)                      (above)   440          7,752
Top level, wrappers, synchronizers          800       812          4,796
Macros (10)                                 0         10           533,017
Total                                       31,000    52,243       1,440,007
=========================================== ========= ============ ============

The block has 9,785 registers, against the 7,500 scan flops of the plan. Its
cell area without macros is 0.91 mm2, against 0.74 mm2 planned with scan. The
count stays under the specification's 62,000 cells. The top level holds 769
inverters, in pairs, that buffer the node memory's read data into the capture
registers; placement repair removes and rebuilds such buffers.

Synthesis met 7.30 ns by its own estimate of the layout, by 0.02 ns. Its
latest path ran inside the interpolation engine, from a slice's loop select to
its write data register.

3. Evaluator count
==================

The following table gives the cells of each evaluator count. Each evaluator
adds about 1,740 cells to the root search, and the other units do not change.

======== ========= ============= =========== ============ ===============
N_EVAL   Cells     Root search   Registers   Area um2     Estimate slack
======== ========= ============= =========== ============ ===============
2        48,724    8,638         8,761       1,362,930    0.06 ns
3        50,608    10,377        9,273       1,402,118    0.08 ns
4        52,243    12,057        9,785       1,440,007    0.02 ns
5        54,024    13,883        10,297      1,479,008    0.01 ns
6        55,671    15,511        10,809      1,517,009    0.006 ns
======== ========= ============= =========== ============ ===============

Every count is already well over the 31,000 cells of the estimate, so no count
brings the block near it. ``N_EVAL`` stays at 4, the planned figure, and the
outline follows from that synthesis.

4. sky130 reference
===================

The sky130 reference has 44,163 cells at ``N_EVAL`` = 4 and met 11.76 ns by
the synthesis estimate, by 0.06 ns. Its SRAM has typical Liberty only, so its
timing is an estimate. The netlist's own report, which leaves the buffering of
36 wide nets to layout, reads a slack of -5.85 ns on a net of 48 loads in the
interpolation engine; that figure is not a layout's.

5. Not checked
==============

The counts were taken while the RTL was still changing between runs: the
first full synthesis gave 54,689 cells and a later one 54,101, before clock
gates were added to the input stage and the register file.
