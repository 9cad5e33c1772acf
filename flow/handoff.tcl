# -----------------------------------------------------------------------------
# handoff.tcl  Timing view of one corner and mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

read_db $::env(FINAL_DB)

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# One corner is loaded in each session. With several, every view takes the
# slow corner's clock-to-output and the fast view hides hold misses.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view node_view sym_view

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_dir/lib/${node_master}_$node_view.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$sym_view.lib

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The constraints are read without the ports' driving cells, which would
# otherwise enter every arc of the view.
set mode $::env(MODE)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name rsdec_${mode}_$corner -cell_name rsdec $out_dir/rsdec_${mode}_$corner.lib.part
report_checks -path_delay max -format summary
report_checks -path_delay min -format summary
