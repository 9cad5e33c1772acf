..
   -----------------------------------------------------------------------------
   power_ihp_1.rst  Power breakdown of release 1.3, both grades
   -----------------------------------------------------------------------------

=====================================================================
Run power_ihp_1: where the power of release 1.3 goes
=====================================================================

1. Run
======

``scripts/power_breakdown.py`` of commit 3e15133 was run on the sign-off
outputs of run signoff_ihp_8 for the levels ``rsdec_150_eco1`` (150 MHz) and
``rsdec_eco1`` (137 MHz). No layout, simulation or sign-off was run. Each run
took about 3 seconds.

The inputs are the power table of every instance, the activity of every pin on
the sign-off workload, the routed netlist of release 1.3 and the typical
Liberty views that sign-off read. These are the standard cell view of the flow
platform (``sg13g2_stdcell_typ_1p20V_25C``) and the two memory views. The
kit's own standard cell view under the PDK is a later revision (0.1.4 against
0.1.3) and was not used. Both levels share one layout, so one netlist serves
both.

Both totals equal the figures of sign-off to the last digit shown (36.651 mW
and 33.910 mW), and the clock tree and clock gate classes together equal its
clock group (7.057 mW at 150 MHz).

2. Method
=========

Each instance goes to one unit by its top-level name. Clock tree cells are the
cells named ``clkbuf_`` or ``clkload`` and every buffer or inverter on the way
from a clock pin back to a clock gate or a port. Cells of the spare groups
form their own unit and class. Leakage is a class of its own, so the other
classes hold internal and switching power only.

Switching power is booked to the cell that drives the net, as sign-off books
it. The load of the flops' clock pins on the clock nets is therefore in the
clock tree class, not in the flops.

The internal power of a flop is split by the Liberty. The clock pin part is
the energy of the clock pin's internal power groups, the mean of rise and fall
at a clock pin slew of 0.08 ns, times the clock pin's toggle rate. Each group
with a ``when`` condition is weighted by the probability of that state, from
the pin duties with the pins taken as independent, and the group without a
condition is counted in full. This is how sign-off's power engine weights
them, and it gives 6.34 uW for a flop whose inputs are constant at 150 MHz,
against 6.36 uW in the sign-off table. The slew of 0.08 ns is a stated point,
the typical slew at the flops' clock pins in sign-off's typical timing report.
At 0.02 ns and 0.17 ns the flop clock pin class at 150 MHz is 12.07 mW
and 11.84 mW, within 2% of the figure at 0.08 ns. The rest of a
flop's internal and switching power is the flop data class.

A flop is behind a clock gate when its clock pin is driven, through clock
buffers only, from the GCLK output of a ``sg13g2_slgcp_1`` cell. The load duty
of an ungated register is its Q toggle rate over the clock frequency. This is
the share of cycles in which D differs from Q, which is a lower bound on the
share of cycles in which the register's enable is asserted. The gating
estimate of a register is its clock pin power times one minus its largest bit
load duty, so it is an upper bound, and it leaves out the new gate.

3. Results
==========

3.1 By class
------------

The power of each class at both grades is the following.

=================  ===========  =======  ===========  =======
Class              150 MHz mW   Share    137 MHz mW   Share
=================  ===========  =======  ===========  =======
Clock tree         6.740        18.4 %   6.194        18.3 %
Clock gates        0.316        0.9 %    0.291        0.9 %
Flop clock pins    11.870       32.4 %   10.910       32.2 %
Flop data          6.861        18.7 %   6.372        18.8 %
Memories           3.555        9.7 %    3.365        9.9 %
Combinational      6.501        17.7 %   6.034        17.8 %
Spares             0.727        2.0 %    0.664        2.0 %
Leakage            0.081        0.2 %    0.081        0.2 %
Total              36.651       100 %    33.910       100 %
=================  ===========  =======  ===========  =======

3.2 By unit
-----------

The power of each unit at 150 MHz, split by class, is the following. The last
column gives the unit's total at 137 MHz.

==========  =====  =====  ==========  =====  ======  ======  =======  ======  =======  =======
Unit        Clock  Gates  Flop clock  Flop   Memory  Logic   Spares   Leak    Total    137 MHz
            tree          pins        data                                             total
==========  =====  =====  ==========  =====  ======  ======  =======  ======  =======  =======
u_input     0      0.064  1.618       3.146  0       0.948   0        0.002   5.777    5.332
u_reenc     0      0.005  0.607       0.177  0       0.324   0        0.001   1.115    1.033
u_interp    0      0.086  3.720       1.246  0       1.796   0        0.004   6.851    6.329
u_search    0      0.087  3.381       2.088  0       1.027   0        0.003   6.586    6.107
u_output    0      0.002  1.140       0.187  0       0.098   0        0.000   1.427    1.308
u_regs      0      0.072  1.296       0.008  0       0.002   0        0.001   1.378    1.258
u_ring      0      0      0.095       0.009  0       0.006   0        0.000   0.110    0.110
Top         0      0      0.015       0.000  0       2.300   0        0.069   2.384    2.208
Memories    0      0      0           0      3.555   0       0        0.001   3.555    3.365
Spares      0      0      0           0      0       0       0.727    0.000   0.727    0.664
Clock tree  6.740  0      0           0      0       0       0        0.001   6.741    6.195
==========  =====  =====  ==========  =====  ======  ======  =======  ======  =======  =======

The logic of the top level is mostly the repair buffers that the layout stages
added at the top of the hierarchy. Its 9452 cells named ``rebuffer`` draw
1.91 mW at 150 MHz and 1.77 mW at 137 MHz.

3.3 Clock gating by unit
------------------------

The flops of each unit and the share behind clock gates are the following
(150 MHz).

========  =====  =====  =======  ================
Unit      Flops  Gated  Share    Ungated flops mW
========  =====  =====  =======  ================
u_input   1638   1487   90.8 %   1.108
u_reenc   822    751    91.4 %   0.375
u_interp  2593   2046   78.9 %   3.332
u_search  2507   2174   86.7 %   2.151
u_output  391    184    47.1 %   1.320
u_regs    721    512    71.0 %   1.298
u_ring    97     0      0 %      0.103
Top       4      0      0 %      0.015
Spares    120    0      0 %      0.725
========  =====  =====  =======  ================

The clock tree splits by branch as follows. Most of its power is in the part
that runs free from the core clock port, which feeds the 1636 ungated flops,
the 108 clock gates and the memories.

==================  =====  ==========  ==========
Branch              Cells  150 MHz mW  137 MHz mW
==================  =====  ==========  ==========
From core_clk       311    5.123       4.679
Behind clock gates  1275   1.534       1.431
From ring_clk       23     0.084       0.084
==================  =====  ==========  ==========

3.4 Clock gates
---------------

The design has 108 clock gates. The full table is written as
``clock_gates.tsv``. The gates whose flops draw the most are the following
(150 MHz). The GCLK rate is given as a share of the gate's clock rate.

=================================================  ===================  =====  =====  =====  ========
Clock gate                                         Register group       Flops  GATE   GCLK   Flops mW
                                                                               duty   rate
=================================================  ===================  =====  =====  =====  ========
u_search.u_locator.u_term_gate.u_cell              lambda_term and 2    144    0.728  0.728  1.117
u_input.u_syndrome_gate.u_cell                     syndrome             128    0.728  0.728  1.058
u_search.g_eval[0].u_eval.u_working_gate.u_cell    term                 136    0.728  0.728  0.765
u_search.g_eval[1].u_eval.u_working_gate.u_cell    term                 136    0.728  0.728  0.756
u_input.u_descriptor_gate.u_cell                   desc_hard and 9      751    0.004  0.004  0.591
u_reenc.u_work_gate.u_cell                         lambda and 4         424    0.114  0.114  0.382
u_interp.u_prep.u_first_gate.u_cell                x10_q and 8          72     0.150  0.150  0.143
=================================================  ===================  =====  =====  =====  ========

3.5 Memories
------------

The enable duties of each memory port on the workload and the memory's power
are the following (150 MHz). The MEN duty is the share of cycles with the port
accessed.

=============================  ====  =====  =====  =====  ========
Memory                         Port  MEN    WEN    REN    Total mW
=============================  ====  =====  =====  =====  ========
u_node_ram.g_macro[0].u_macro  A     0.229  0.111  0.118  0.471
u_node_ram.g_macro[1].u_macro  A     0.229  0.111  0.118  0.456
u_node_ram.g_macro[2].u_macro  A     0.229  0.111  0.118  0.439
u_node_ram.g_macro[3].u_macro  A     0.229  0.111  0.118  0.429
u_node_ram.g_macro[4].u_macro  A     0.229  0.111  0.118  0.412
u_node_ram.g_macro[5].u_macro  A     0.229  0.111  0.118  0.402
u_sym_ram_0 to u_sym_ram_3     A     0.182  0.182  0      0.237
u_sym_ram_0 to u_sym_ram_3     B     0.182  0      0.182  (in A)
=============================  ====  =====  =====  =====  ========

No memory is enabled without an access. The MEN duty of every node memory
equals the sum of its write and read duties, and the symbol memories enable
each port only to write or read.

3.6 Ungated registers
---------------------

The ungated registers of the units (spares left out) that draw the most at
137 MHz are the following. The load duties are lower bounds as said in
section 2.

======================================  =====  =====  ======  ======  ========
Register                                Flops  mW     Duty    Duty    Gating
                                                      mean    max     estimate
======================================  =====  =====  ======  ======  ========
u_regs.cfg_length                       128    0.744  0.000   0.000   0.741
u_interp.node_difference                90     0.449  0.001   0.002   0.444
u_output.queue                          68     0.430  0.045   0.377   0.234
u_output.captured                       64     0.362  0.093   0.096   0.259
u_search.u_rank.order                   64     0.316  0.001   0.002   0.312
u_interp.g_slice[*].u_slice.partial0    48     0.315  0.121   0.158   0.204
u_interp.g_slice[*].u_slice.disc0_copy  48     0.306  0.154   0.156   0.197
u_interp.g_slice[*].u_slice.partial1    48     0.296  0.062   0.160   0.214
u_input.head                            37     0.295  0.318   0.508   0.087
u_interp.g_slice[*].u_slice.disc1_copy  48     0.289  0.156   0.159   0.180
u_interp.leaf_q1                        32     0.184  0.000   0.000   0.184
u_interp.tree_y                         32     0.148  0.002   0.002   0.146
u_reenc.y_second                        32     0.145  0.002   0.002   0.143
u_interp.tree_y_second                  32     0.145  0.002   0.002   0.143
u_interp.tree_x                         32     0.144  0.002   0.002   0.143
======================================  =====  =====  ======  ======  ========

In all, 1619 ungated flops in 182 registers draw 8.88 mW at 137 MHz, of which
7.77 mW is clock pin power. The 805 flops in 106 registers that load in fewer
than 1% of cycles have a gating estimate of 3.92 mW. The 575 flops in 59
registers that load in 1% to 20% of cycles have a gating estimate of 2.40 mW.

4. What it shows
================

The flops' clock pins are the largest item, 11.87 mW at 150 MHz and 10.91 mW
at 137 MHz, ahead of the clock tree (6.74 mW and 6.19 mW). Together with the
clock gates they are 51% of the total. The ungated flops are 18% of the flops (spares
left out) but draw 71% of the flop clock pin power, and most of them load
rarely. The largest are the ring's length registers ``u_regs.cfg_length``
(0.74 mW at 137 MHz, never loaded on the workload), ``u_interp.node_difference``
(0.45 mW) and ``u_search.u_rank.order`` (0.32 mW).

The free-running part of the clock tree draws 4.68 mW at 137 MHz. The
interpolation engine (6.33 mW) and the root search (6.11 mW) are the largest
units. The six node memories draw 2.47 mW and the four symbol memories
0.89 mW. Logic at the top level, mostly repair buffers, draws 2.21 mW. The 120
spare flops draw 0.66 mW at 137 MHz because they are clocked every cycle.

The four gates enabled in 73% of cycles (syndrome and root search terms) save
little. The gates of the descriptors and result holders are enabled in under
1% of cycles and work as intended.

5. Checks and limits
====================

The script stops with a message and exit status 1 on an unparsed line of any
input, a missing file, a power table whose total is not the sum of its parts,
an instance of the netlist missing from the power table, a clock pin reached
through a cell that is neither buffer nor clock gate, and a clock frequency
that does not match the clock port's toggle rate. This was seen on four
broken inputs in the build folder. A power table cut off in mid-line stopped at
line 67252 as unparsed. A power table cut off at a line end stopped with
60969 netlist instances missing from it. A power value changed to ``6.36x``
stopped at line 169689 as unparsed. An activity file cut to its first 1000
lines stopped with its closing loop missing. A missing power table and a
clock frequency of 137 MHz given for the 150 MHz level also stopped it.

The following limits apply.

- The memory power is sign-off's, which weights the memories' access states
  by pin duties taken as independent. With the enables of a node memory
  correlated, its write and read energies in the Liberty (50.5 pJ and
  39.1 pJ per access) at the duties above give about 1.5 mW per node memory
  at 150 MHz, about three times sign-off's figure. The memory figures are
  therefore uncertain and may be low.
- Sign-off counts a flop's clock pin power group that has no state condition
  in full, on top of the conditional groups. This about doubles the clock pin
  power of a flop against the conditional groups alone. The breakdown follows
  sign-off, so the flop clock pin class and the gating estimates carry the
  same weighting.
- The clock pin energy is taken at one slew (0.08 ns) for every flop, not at
  each flop's own slew.
- The load duty is a lower bound on the enable duty, so the gating estimates
  are upper bounds, and they leave out the power of the new clock gates.
- The register groups collapse generate indices (``[*]``), so one row can
  hold the copies of several instances.
