.. ----------------------------------------------------------------------------
.. port_note.rst  Remapped memories and clock cells, sky130 to IHP
.. ----------------------------------------------------------------------------

=====================
Lastovo-RSD Port Note
=====================

1 Scope
=======

The decoder keeps its function and its cycle behaviour at the ports on both
kits. Every kit cell and macro that the RTL names stands inside one of six
wrappers, with one set for each kit in ``rtl/kit/sky130`` and
``rtl/kit/ihp``. The wrappers have the same module names and ports, so the
rest of the RTL is the same on both kits. This note lists every remapped
memory and clock cell with its replacement. The instance counts are those of
the IHP and sky130 netlists synthesized in run signoff_ihp_6 (commit 5db67bf)
at ``N_EVAL`` = 2.

2 Memories
==========

The memories are remapped as the following table shows.

======================= ============================================ ============================================ ==========================================
Wrapper                 sky130 reference                             IHP SG13G2                                   Notes
======================= ============================================ ============================================ ==========================================
``rsdec_node_ram``      12 x ``sky130_sram_1kbyte_1rw1r_32x256_8``,  6 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``,      64 words of 384 bits, single port, read
(64 x 384, one port)    read-write port only, 32 bits each, words    64 bits each, A_DLY = 1, BIST inputs tied    in one cycle on both kits. The sky130
                        0 to 63 used, second port deselected         off, byte mask all ones                      macros' second port is never selected
``rsdec_sym_ram`` (x4)  4 x ``sky130_sram_1kbyte_1rw1r_32x256_8``,   4 x ``RM_IHPSG13_2P_256x16_c2_bm_bist``,     256 words of {second, hard}. Write on
(256 x 16, two ports)   port 0 writes bits 15:0 (write mask 0011),   port A writes, port B reads, A_DLY = B_DLY   port A, read on port B, one-cycle read
                        port 1 reads                                 = 1, BIST inputs tied off                    on both kits
======================= ============================================ ============================================ ==========================================

On IHP the memory enables (MEN, WEN, REN) are held low while ``scan_en`` is
high, so that shifting never writes a memory. The sky130 macros give read data
after the falling edge of the clock, and the IHP macros after the rising edge
with 5.1 to 5.4 ns of access time at the slow corner. Both are captured by a
register at the next rising edge, so the ports behave the same, cycle for
cycle, which the trace comparison (``make trace-compare``) shows.

3 Clock cells
=============

The clock cells are remapped as the following table shows.

======================= ================================= ================================= ========= ==========================================
Wrapper                 sky130 reference                  IHP SG13G2                        Count     Notes
======================= ================================= ================================= ========= ==========================================
``rsdec_clock_gate``    ``sky130_fd_sc_hd__sdlclkp_1``    ``sg13g2_slgcp_1``                148       latch-based gate, test enable on
                                                                                                      ``scan_en``, pins CLK, GATE, SCE, GCLK
``rsdec_clock_buf``     ``sky130_fd_sc_hd__clkbuf_8``     ``sg13g2_buf_8``                  2         root buffer at ``core_clk`` and
                                                                                                      ``ring_clk``
``rsdec_sync``          plain flops                       plain flops                       3         two-flop synchronizer, no kit cell
``rsdec_reset_sync``    plain flops                       plain flops                       2         reset synchronizer, bypassed in
                                                                                                      ``test_mode``
======================= ================================= ================================= ========= ==========================================

The count of clock gates is that of release 1.4's RTL, which holds 40 more
than release 1.3's 108 (Lastovo-RSD Specification, section 7). The IHP layout
adds one more ``sg13g2_slgcp_1`` outside the wrapper, the spare clock gate
``clock_gate_spares``, which clocks the core_clk spare flops and is not in
the RTL or the sky130 reference (Lastovo-RSD Specification, section 8.8).

The clock tree buffers of the IHP block are added by the clock tree stage
(``flow/cts.tcl``) from the kit's buffer cells. The memory clocks are driven
from a buffer on the ``core_clk`` port ahead of the root buffer, and a delay
cell (``sg13g2_dlygate4sd1_1``) follows the core clock's root buffer ahead of
the register tree, as the specification's floorplan section describes. The sky130 reference is not laid
out and has no clock tree.

4 Constraints and timing
========================

The constraints are rewritten for each kit (``constraints/rsdec_*.sdc`` for
IHP, ``constraints/rsdec_sky130_*.sdc`` for sky130). The IHP block is timed at
7.30 ns and, in its 150 MHz grade, at 6.667 ns, and the sky130 reference at
11.76 ns (85 MHz). The port drivers are
``sg13g2_buf_2`` and ``sg13g2_buf_8`` on IHP and their sky130 equivalents on
the reference.
