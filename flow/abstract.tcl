# -----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF of the block
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FINAL_DB)

# Every routing layer in use is blocked over the die, so that the top level
# routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/rsdec.lef
