# -----------------------------------------------------------------------------
# compact.tcl  Layout settings of the compact derivative
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The die is 3134.72 x 798.68 um (2,503,638 um2, 84.8% of rsdec's). The core
# is 3114.72 x 778.68 um, 206 rows of 6489 sites, 4.000:1, with rsdec's
# margins to the die.
set die_area         {0 0 3134.72 798.68}
set core_area        {10.08 11.34 3124.80 790.02}
set die_area_max     2509890
set utilization      0.615
set macro_plan       column
set pin_places       flow/compact_pins.tcl
set symbol_column_gap  20.0
set symbol_block_shift 0.0
set symbol_strip_density 40

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set scan_enable_timed 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# rsdec's 58 groups, on grids fitted to the areas of this outline
set spare_areas {
    band     {10.08 85.70 2383.52 715.66}    10 3
    corridor {2383.52 11.34 2694.85 790.02}  4 6
    south    {2694.85 11.34 3119.80 56.74}   2 1
    north    {2694.85 744.62 3119.80 790.02} 2 1
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The block is laid out at its one grade, 137 MHz. Repair works to 0.80 ns on
# the estimates, and the ECO stage takes every functional path to 1.05 ns on
# the extracted routes. Timed at 150 MHz instead, as rsdec's flow is, the
# layout took 61,494 cells (trial compact_A2).
set setup_margin     0.80
set eco_setup_margin 1.05

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Greatest advance at slow that leaves register to memory setup +1.0 ns on
# this layout's own paths (u_sym_ram_0's enable, +1.067 ns at an advance of
# 1.416 ns in run compact_signoff_1)
set macro_advance_slow_max 1.47

# The register trees of this outline reach the memories' least advance
# without the delay cell. With it, the memories of one layout of the netlist
# of release 1.7 ran 1.53 to 1.65 ns ahead of the registers at slow, over the
# greatest advance.
set register_delay_cells {}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Less capacity is held back on Metal2 and Metal3 than rsdec holds. The mouths
# of the symbol column's channels, where every route to the macro pins enters,
# went over the held-back capacity by one or two tracks while their tracks
# stayed free, and the router then completes without a violation.
set route_adjustments {
    Metal2 0.50
    Metal3 0.35
    Metal4 0.15
    Metal5 0.15
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set placed_utilization_max 0.68
