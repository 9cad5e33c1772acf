# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of rsdec for IHP or sky130
# -----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl KIT OUT_DIR FILE_LIST SDC [DEFINES]

lassign $argv kit out_dir file_list sdc defines
file mkdir $out_dir
set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set pdk $::env(PDK_ROOT)
if {$kit eq "ihp"} {
    # The flow platform's views are those that layout and sign-off read.
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set srams    $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
    # The symbol macro derivative holds its four symbol buffers in one 1024x16.
    if {"RSDEC_SYM1024" in $defines} {
        set symbol_macro RM_IHPSG13_2P_1024x16_c2_bm_bist
    } else {
        set symbol_macro RM_IHPSG13_2P_256x16_c2_bm_bist
    }
    read_liberty $srams/lib/${symbol_macro}_slow_1p08V_125C.lib
    read_lef -tech $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_lef $srams/lef/${symbol_macro}.lef

    # Scan flops go in after the floorplan; clock gates are only those of the RTL.
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
} elseif {$kit eq "sky130"} {
    set cells  $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set srams  $pdk/sky130A/libs.ref/sky130_sram_macros
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $srams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $cells/lef/sky130_fd_sc_hd.lef
    read_lef $srams/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

    set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__decap*}
} else {
    error "unknown kit $kit"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their names and stored values, so that the equivalence and
# structure checks pair them with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each unit keeps its own cells, which the floorplan and the counts use.
set units {rsdec_input rsdec_reenc rsdec_interp rsdec_search rsdec_output rsdec_regs rsdec_ring}

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

# Until every unit exists, keep those that the sources define.
set kept {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach unit $units {
        if {[regexp "module\\s+$unit\\M" $text]} { lappend kept $unit }
    }
}
if {[llength $kept]} { set_keep_hierarchy -in_place {*}$kept }

set_reset_inputs {core_rst_n ring_rst_n}
set define_options {}
foreach name $defines { lappend define_options -define $name }
read_rtl -top rsdec {*}$define_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/synth.v
report_checks -path_count 20 > $out_dir/paths.txt

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit top
    if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> prefix]} { set unit $prefix }
    dict incr counts $unit
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set channel [open $out_dir/units.csv w]
puts $channel "unit,cells,area_um2"
foreach unit [lsort [dict keys $counts]] {
    puts $channel [format "%s,%d,%.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $channel
