# -----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF and netlists of the block
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)

read_db $::env(FINAL_DB)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every routing layer in use is blocked over the die, so that the top level
# routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $out_dir/rsdec.lef.part

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The netlist with supply pins keeps the decap and fill cells for LVS. The
# logical one leaves them out, as they have no signal pin.
write_verilog -include_pwr_gnd $out_dir/rsdec_pg.v
write_verilog -remove_cells [concat $decap_cells $fill_cells] $out_dir/rsdec.v
