.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of the decoder block
.. ----------------------------------------------------------------------------

==============================
Lastovo-RSD Integration Notes
==============================

1 Block
=======

The decoder is delivered as one hard block, ``rsdec``, on IHP SG13G2. It sits
between the deinterleaver to the north and the transport-stream demultiplexer
to the south. Its outline is fixed at RTL freeze, and its figures are those of
run signoff_ihp_3, the last whole sign-off of the block.

The main physical figures are given in the following table.

======================== ==========================================================
Item                     Value
======================== ==========================================================
Die                      3,406.88 x 866.72 um (2.953 mm2), long edges east-west
Core                     3,386.88 x 846.72 um, 10 um inside the die
Macros                   6 node memories in the north and south rows, 4 symbol
                         buffers in a column at the east end
Signal layers            Metal1 to Metal5, pins on Metal2 (north and south edges)
                         and Metal3 (east and west edges)
Supply                   VDD and VSS on TopMetal1 straps running north and south,
                         2.2 um wide at a pitch of 100.8 um, which are the block's
                         supply pins
TopMetal2                free for the chip, no shape of the block
======================== ==========================================================

2 Pins
======

The input stream enters on the north edge and the output stream leaves on the
south edge. Clocks, resets, the ring input, ``scan_en``, ``test_mode`` and the
scan inputs are on the west edge. The ring output and the scan outputs are on
the east edge. The ports and their protocols are specified in the Lastovo-RSD
Interface, section 2. Every switching port has a buffer of its own inside the
block.

3 Clocks and resets
===================

``core_clk`` runs at 137 MHz (7.30 ns) and ``ring_clk`` at 25 MHz (40 ns),
asynchronous to each other. In the scan shift mode both run at 20 MHz. The
port budgets of the specification (2.9 ns on the input stream, 3.3 ns on the
output stream, 18 ns on the ring) count from the mean clock arrival at the
block's registers, so the chip's clock must reach the block's clock pins with
the latency that the block's timing views give. The core clock reaches the
block's registers 1.905 to 2.130 ns after the port at the slow corner (mean
2.24 ns as sign-off counts it) and about 0.96 ns at the fast corner, and the
ring clock about 0.88 ns and 0.47 ns after its port. The memory clocks are
taken from the port ahead of the root buffer and arrive at least 1.084 ns
(slow) and 0.432 ns (fast) before the clock of the registers that feed them,
as the memories' input hold requires.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. A core reset must last at least 4
``ring_clk`` cycles and a ring reset at least 3 ``ring_clk`` cycles. In
``test_mode`` the synchronizers are bypassed and the pins reset the flops
directly.

4 Test
======

Scan is full, with 8 chains stitched by location. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses a
domain and no lockup latch is needed. The shift mode holds ``scan_en`` = 1
and ``test_mode`` = 1. Every clock gate takes ``scan_en`` as its test enable,
and the memories are disabled while ``scan_en`` is high. Each chain ends on a
flop with a functional reset, so the scan outputs are known after reset in
the functional mode. The memories' BIST ports are tied off; memory test runs
through the functional ports.

5 Power
=======

The block draws 33.0 mW in the workload run of the top-level bench (one
codeword every 204 cycles at 137 MHz), as sign-off computes it. Its static IR
drop is 0.103% of the supply on VDD and 0.073% on VSS, against the specification's 2% for
the whole chip, which leaves almost all of the budget to the chip's own grid.

6 Views
=======

``make handoff`` builds the hand-off views from the final layout into
``build/rsdec/handoff``, and ``make signoff`` builds them too. None of them is
committed, and all are rebuilt from the committed scripts.

======================== ==========================================================
View                     Contents
======================== ==========================================================
GDS                      merged layout with the kit's cells and macros
LEF                      abstract of the block, pins and obstructions
Liberty                  one timing view for each of the slow, typical and fast
                         corners, each written with one corner loaded
Netlist                  final netlist of the block
SPEF                     parasitics for each corner
SDC                      constraints of the functional and shift modes
======================== ==========================================================
