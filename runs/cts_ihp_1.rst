..
   -----------------------------------------------------------------------------
   cts_ihp_1.rst  Clock trees with an early branch for the memories
   -----------------------------------------------------------------------------

=================================================
Run cts_ihp_1: clock trees and the memory advance
=================================================

1. Target
=========

The memories need 0.85 to 1.05 ns of hold on their write data, mask and
address at the slow corner, more than a register beside their pins gives. The
plan therefore clocks each memory earlier than the registers that feed and
read it, by at least 0.8 ns at the slow corner and 0.3 ns at the fast corner.
The advance of a memory is measured as the earliest clock arrival among those
registers, less the arrival at the memory's clock pin, by
``scripts/clock_report.tcl`` with one corner loaded in each session.

2. Trees that were tried
========================

Three trees were built on one placed database of the RTL at two evaluators,
with clusters of at most 8 sinks and a skew bound of 0.15 ns. They are
compared in the following table at the slow corner, on wires estimated from
placement.

=========================== ============== ============== ===========================
Tree                        Memory clock   Registers      Result
=========================== ============== ============== ===========================
One tree, memories as sinks 1.61 ns        up to 1.97 ns  about 0.3 ns of advance
Listed register nets only   0.85 ns        0.85 to 2.29   gated branches unbalanced
Register tree, then branch  0.99 ns        2.34 to 2.47   1.20 to 1.35 ns of advance
=========================== ============== ============== ===========================

With every memory a sink of the register tree, the tree builder balances the
memories with the registers, and only the short path into the macros' pins is
left as advance. With the register nets listed one by one, the gated branches
are no longer balanced against the rest, and the registers spread over 1.3 ns
(CTS-0928). The third tree was kept: the 14 memory clock pins are moved to a
net of their own, the register trees are built, and that net is then driven by
a buffer on the clock port, ahead of the root buffer, and gets a small tree of
its own. The registers' deeper tree gives the advance (``flow/cts.tcl``).

3. Figures after repair
=======================

Repair at both corners after the tree (``flow/repair.tcl``) added 132 hold
buffers for a hold margin of 0.10 ns, and left the following figures on
estimated wires.

====================== ============ ============
Figure                 Slow         Fast
====================== ============ ============
Setup WNS              0.791 ns     2.690 ns
Hold WNS               0.338 ns     0.100 ns
Register latency       2.34-2.47    1.19-1.28
Memory latency         1.05-1.14    0.61-0.71
Advance, least         1.20 ns      0.49 ns
====================== ============ ============

The worst setup path after the tree is a search unit path at 0.79 ns. The
memories' write enables keep 1.08 ns of setup, so the advance costs the write
side nothing that it needs.

4. Measurement seen to fail
===========================

The clock report was run on the placed database, which has no tree, with the
clocks propagated. Every memory failed its advance, for example:

.. code-block:: text

   FAIL u_sym_ram_3.u_macro/B_CLK: advance -1.247 ns under 0.80 ns at the slow corner
   clock report: 9 faults

5. Not checked
==============

These figures rest on wires estimated from placement. The routed figures are
in route_ihp_1.
