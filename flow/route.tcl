# -----------------------------------------------------------------------------
# route.tcl  Detailed routing
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(GROUTED_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------

# They go in before the routes, so that the router keeps its Via1 pads clear
# of their Metal1.
filler_placement [concat $decap_cells $narrow_fill_cells]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $route_threads
hold_spare_outputs $spare_access_layer {*}$spare_access_pad
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

check_spares $::env(SPARES)
write_db  $out_dir/routed.odb
write_def $out_dir/routed.def

# -----------------------------------------------------------------------------
# Router markers and antennas
# -----------------------------------------------------------------------------

set channel [open $out_dir/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $markers router violations, $antennas antenna violations"
if {$markers} { error "route: $markers router violations are left" }
