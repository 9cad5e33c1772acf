# -----------------------------------------------------------------------------
# sym1024.tcl  Layout settings of the symbol macro derivative
# -----------------------------------------------------------------------------

set sym_master RM_IHPSG13_2P_1024x16_c2_bm_bist

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The die is 3058.88 x 779.78 um (2,385,253 um2, 80.8% of rsdec's). The core
# is 3038.88 x 759.78 um, 201 rows of 6331 sites, 4.000:1, with rsdec's
# margins to the die.
set die_area         {0 0 3058.88 779.78}
set core_area        {10.08 11.34 3048.96 771.12}
set die_area_max     2400000
set utilization      0.62
set macro_plan       single
set pin_places       flow/sym1024_pins.tcl
set symbol_x         0
set symbol_strip_density 40
set symbol_capture_band  40.0
set loads_at_memory_pins 1
# Cells at 61% in the free rows: at 62% one gcell edge at a TopMetal1 strap
# column stayed one track over at global route (trials sym3 and sym4)
set placement_density 0.61

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set scan_enable_timed 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# rsdec's 58 groups, on grids fitted to the areas of this outline. The ring
# groups stand in the band beside the register file: in the corridor they drew
# the ring node's registers east, and the ring's buses then crossed the
# re-encoder and overflowed at global route (trials A3g and A3bx).
set spare_ring_area band
set spare_areas {
    band     {10.08 85.70 2383.52 696.76}    10 3
    corridor {2383.52 11.34 2636.35 771.12}  4 5
    south    {2636.35 11.34 3043.96 188.54}  4 1
    north    {2636.35 593.92 3043.96 771.12} 4 1
}
# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The repairs before detailed routing aim at the +1.0 ns target itself, and
# the ECO round runs the full setup repair. On the netlist of release 1.7 the
# routed block keeps +0.33 ns, on port buffers and repeaters of size 1 that
# drive long wires and on the input stage's paths from in_chan, whose logic
# the placer spreads between the core's middle and the pins at the east end.
# Changing a few cells at a time stops at +0.86 to +0.88 ns there; the full
# repair inserts about 880 buffers and reaches +1.045 ns, over the cell target
# (trials sym_r1 to sym_r6 of run relayout_ihp_1).
set setup_margin     1.00
set eco_setup_margin 1.05
set eco_setup_few_cells 0
# The ECO round of the first layout ran for setup alone, and its hold repair
# padded 692 endpoints that met hold narrowly with 598 buffers (rsdec_compact:
# 74 and 61). Here it runs only where hold misses after the setup repair.
set eco_hold_repair  when_missed

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set memory_count     7
set macro_clock_pins 8

# The symbol memory reads in 7.21 ns at slow and takes its clock on a branch
# of its own from the clock port, 0.17 ns earlier than the node memories'
# tree gives it (trials A1 and A3).
set symbol_clock_net core_clk_symbol
# The clock port drives three roots: registers, node memories, symbol memory
set clock_root_loads 3
# Advance bounds at slow from the paths of the first layout (commit f482091,
# clock report and register to memory paths on its extracted parasitics):
# the symbol memory's read kept +1.06 ns at an advance of 2.096 ns, so +1.0 ns
# needs 2.04 ns. Its read enable path kept +1.463 ns at 2.079 ns, and the
# node memories' worst input path +1.617 ns at 1.949 ns, which allow 2.52 and
# 2.53 ns at 1.05 ps of slack for each picosecond of advance.
set symbol_advance_slow    2.04
set macro_advance_slow_max 2.50
# A buffer ahead of the register tree delay cell, so that the delay cell
# drives the tree's first buffer: the registers' clock comes about 0.11 ns
# later than with the delay cell alone, and the symbol memory runs about
# 2.10 ns ahead of them at slow. With the delay cell alone the tree of release
# 1.7 put it 1.996 ns ahead, under 2.04 ns; a buffer behind the delay cell
# gained nothing, since the delay cell then drives a smaller load.
set register_delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set placed_utilization_max 0.68
