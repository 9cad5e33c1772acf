# -----------------------------------------------------------------------------
# worst_paths.tcl  Worst paths of one mode at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set out_dir $::env(OUT_DIR)

read_db $::env(FINAL_DB)
set_thread_count 4
source flow/read_parasitics.tcl
set spef_file $::env(SPEF)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view macro_view
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_dir/lib/${node_master}_$macro_view.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_view.lib

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The parasitics are read before the constraints, whose port delays count
# from the mean clock arrival, and again after them, because a load set by
# the constraints is timed wrongly until the SPEF is read once more.
read_parasitics $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Five paths of each group to distinct ends; the summary keeps the five worst
# over all groups.
set side [dict get {slow max fast min typ max} $corner]
set check [dict get {max setup min hold} $side]
set base $out_dir/${mode}_${corner}_$check

set worst [open $base.slack w]
puts $worst [format "%s %s %s %.4f" $mode $corner $check [worst_slack -$side]]
close $worst

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4 > $base.rpt
