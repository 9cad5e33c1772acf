# -----------------------------------------------------------------------------
# reference_db.tcl  Unplaced database of the sky130 reference netlist
# -----------------------------------------------------------------------------

# The reference is synthesized only. Its netlist is linked and written as a
# database without placement, so that sign-off can read it for the checks
# that need no layout.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

read_verilog $::env(NETLIST)
link_design rsdec

write_db  $::env(OUT_DIR)/reference.odb
write_def $::env(OUT_DIR)/reference.def
