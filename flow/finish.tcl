# -----------------------------------------------------------------------------
# finish.tcl  Fill cells, final database, DEF, netlist and timing
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(ROUTED_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

release_spare_outputs $spare_access_layer

# Plain fill in what the decap cells of the route stage left
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
check_spares $::env(SPARES)
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $out_dir/final.v

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

# The stage's figures come from the open extractor's parasitics of each corner,
# which equal sign-off's, not from the estimates that the repairs used.
source flow/read_parasitics.tcl
set spef_dir $out_dir/finish_parasitics
exec env DEF=$out_dir/final.def SPEF_CORNERS=[list slow fast] SPEF_DIR=$spef_dir LEFS=$::env(LEFS) \
    {*}$::env(EXTRACTOR) flow/extract_def.tcl >& $out_dir/finish_extract.log
foreach corner {slow fast} {
    read_parasitics $spef_dir/$corner.spef -corner $corner
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the wires that the session has when they are read.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source flow/report_stage.tcl
