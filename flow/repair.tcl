# -----------------------------------------------------------------------------
# repair.tcl  Timing repair at both corners after the clock trees
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
source flow/remove_unloaded.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(CTS_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set_thread_count 8

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
time_reset_bypass
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$repair_setup_tool_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
remove_unloaded_cells
detailed_placement
check_placement
estimate_parasitics -placement

check_spares $::env(SPARES)
write_db  $out_dir/repair.odb
write_def $out_dir/repair.def

# -----------------------------------------------------------------------------
# Timing after repair
# -----------------------------------------------------------------------------

source flow/report_stage.tcl
