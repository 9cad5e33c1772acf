# -----------------------------------------------------------------------------
# global_route.tcl  Global routing, repair on routes and antennas
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
source flow/remove_unloaded.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(REPAIR_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set_thread_count 8
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
time_reset_bypass

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------

# The router writes a congestion report only where a route overflows, so the
# reports of an earlier run are removed first.
file delete {*}[glob -nocomplain $out_dir/congestion*.rpt]

# The capacity is held back over the core alone, west of the symbol column's
# east edge. The die margin and the channel east of the column hold no cells,
# and the wires to the east pins and round the column run along them.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
lset core_box 2 [expr {[lindex $core_box 2] - $symbol_east_gap}]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_region_adjustment $core_box -layer $layer -adjustment $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Cells that repair adds or moves are routed again incrementally.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$repair_setup_tool_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
remove_unloaded_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "global route: $antennas antenna violations"

# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------

# The last incremental route reports the final routes. Any gcell edge over
# its capacity stops the flow before detailed routing.
set overflow 0
if {[file exists $out_dir/congestion_timing.rpt]} {
    set channel [open $out_dir/congestion_timing.rpt]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "global route: $overflow gcell edges over capacity"
if {$overflow} { error "global route: overflow on $overflow gcell edges" }

estimate_parasitics -global_routing
check_spares $::env(SPARES)
write_db  $out_dir/grouted.odb

source flow/report_stage.tcl
