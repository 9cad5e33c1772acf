# -----------------------------------------------------------------------------
# pdn.tcl  Block power grid with macro grids
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Metal1 rails, Metal5 straps east and west, and TopMetal1 straps north and
# south, which are the block's supply pins. TopMetal2 stays free for the chip.
# The Metal5 straps lie midway between two rails at a whole number of rows:
# over a rail they block the rail-to-TopMetal1 vias of the other net, and
# pdngen then leaves those rails unjoined (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $strap_m5_width  -pitch $strap_m5_pitch  -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The memories' supply pins run north and south on Metal4 over the lower part
# of each macro. Metal5 stripes cross every one of them and meet TopMetal1.
define_pdn_grid -name memories -macro -cells [list $node_master $sym_master] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
