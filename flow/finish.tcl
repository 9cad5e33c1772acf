# -----------------------------------------------------------------------------
# finish.tcl  Fill cells, final database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(ROUTED_DB)
source flow/corners.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef  $out_dir/final.spef

source flow/report_stage.tcl
