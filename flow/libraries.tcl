# -----------------------------------------------------------------------------
# libraries.tcl  IHP views for the layout stages
# -----------------------------------------------------------------------------

# The flow platform's technology and cell views are those that sign-off reads.
# The two-port macro has views in the kit alone.
set node_views $platform_dir
set sym_views  $kit_dir/sg13g2_sram

# Physical views
if {![info exists read_physical] || $read_physical} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $node_views/lef/$node_master.lef
    read_lef $sym_views/lef/$sym_master.lef
}

# Slow corner
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $node_views/lib/${node_master}_slow_1p08V_125C.lib
read_liberty $sym_views/lib/${sym_master}_slow_1p08V_125C.lib
