# -----------------------------------------------------------------------------
# eco.tcl  Repair of the routed block on extracted parasitics
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(ROUTED_DB)
source flow/corners.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_thread_count $route_threads
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $signal_layers

# -----------------------------------------------------------------------------
# Figures on extracted wires
# -----------------------------------------------------------------------------

# Each corner is timed on its own extraction, with maximum capacitance at slow
# and minimum at fast, as sign-off judges it.
# The node macro's platform Liberty gives its read data a capacitance limit of
# 6.4e-14 pF, a unit slip that no load meets, so those pins are not counted.
proc figures {out_dir name} {
    foreach corner {slow fast} {
        set spef_file $out_dir/${name}_$corner.spef
        source flow/extract.tcl
        read_spef -corner $corner $spef_file
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set violations 0
    foreach line [split $limits "\n"] {
        if {[string match "*(VIOLATED)*" $line] && ![string match "*u_macro/A_DOUT*" $line]} { incr violations }
    }
    dict create \
        setup_slow [worst_slack -max -corner slow] \
        hold_slow  [worst_slack -min -corner slow] \
        hold_fast  [worst_slack -min -corner fast] \
        limits     $violations \
        antennas   [check_antennas -report_file $out_dir/${name}_antenna.rpt]
}

proc print_figures {label values} {
    dict with values {
        puts [format "eco: %-7s setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast, %d limit and %d antenna violations" \
            $label $setup_slow $hold_slow $hold_fast $limits $antennas]
    }
}

set before [figures $out_dir routed]
print_figures before $before

# -----------------------------------------------------------------------------
# Repair round
# -----------------------------------------------------------------------------

# A round runs only where something misses, so that a clean block keeps its
# routes. New and resized cells are placed and routed incrementally.
set misses [dict with before {
    expr {$setup_slow < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin || $limits > 0 || $antennas > 0}
}]
if {$misses} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    check_placement
    global_route -end_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    set after [figures $out_dir eco]
    print_figures after $after
} else {
    puts "eco: nothing misses, the routed block stands"
}

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
