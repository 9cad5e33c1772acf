# -----------------------------------------------------------------------------
# eco.tcl  Repair of the routed block on extracted parasitics
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
source flow/remove_unloaded.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(ROUTED_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set_thread_count $route_threads
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
set_routing_layers -signal $signal_layers -clock $signal_layers

# -----------------------------------------------------------------------------
# Figures on extracted wires
# -----------------------------------------------------------------------------

# Each corner is timed on its own extraction, with maximum capacitance at slow
# and minimum at fast, as sign-off judges it. The layout tool's own
# extraction reads 2.7% more capacitance than sign-off's on the same rules, so
# the block is written as DEF and extracted by the open extractor instead.
# The node macro's platform Liberty gives its read data a capacitance limit of
# 6.4e-14 pF, a unit slip that no load meets, so those pins are not counted.
source flow/read_parasitics.tcl

proc figures {out_dir name} {
    set spef_dir $out_dir/${name}_parasitics
    write_def $out_dir/$name.def
    exec env DEF=$out_dir/$name.def SPEF_CORNERS=[list slow fast] SPEF_DIR=$spef_dir \
        {*}$::env(EXTRACTOR) flow/extract_def.tcl >& $out_dir/${name}_extract.log
    foreach corner {slow fast} {
        read_parasitics $spef_dir/$corner.spef -corner $corner
    }

    # The port budgets count from the registers' mean clock arrival, which the
    # constraints take from the wires that the session has when they are read.
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    free_scan_enable
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set violations 0
    foreach line [split $limits "\n"] {
        if {[string match "*(VIOLATED)*" $line] && ![string match "*u_macro/A_DOUT*" $line]} { incr violations }
    }

    # Functional setup holds scan_en low, as the functional mode does
    set setup_slow [worst_slack -max -corner slow]
    set_case_analysis 0 [get_ports scan_en]
    set functional_setup_slow [worst_slack -max -corner slow]
    free_scan_enable

    dict create \
        setup_slow            $setup_slow \
        functional_setup_slow $functional_setup_slow \
        hold_slow             [worst_slack -min -corner slow] \
        hold_fast             [worst_slack -min -corner fast] \
        limits                $violations \
        antennas              [check_antennas -report_file $out_dir/${name}_antenna.rpt]
}

proc print_figures {label values} {
    dict with values {
        puts [format "eco: %-7s setup %.3f ns slow (%.3f ns with scan_en low), hold %.3f ns slow, %.3f ns fast, %d limit and %d antenna violations" \
            $label $setup_slow $functional_setup_slow $hold_slow $hold_fast $limits $antennas]
    }
}

set before [figures $out_dir routed]
print_figures before $before

# -----------------------------------------------------------------------------
# Repair round
# -----------------------------------------------------------------------------

# A round runs only where something misses, so that a clean block keeps its
# routes. Setup is judged with scan_en low, as in the functional mode, since
# the shift mode's 50 ns period leaves its paths far from the functional
# figure with scan_en free. Hold is judged with scan_en free, which covers
# both modes. New and resized cells are placed and routed incrementally.
set misses [dict with before {
    expr {$functional_setup_slow < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin || $limits > 0 || $antennas > 0}
}]
if {$misses} {
    # Decap and fill cells leave no free site, so they come out for the repair
    # and go back before the routes.
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports scan_en]
    # A level may have this repair change a few cells at a time, each timed,
    # as the repairs before detailed routing do.
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        {*}[expr {$eco_setup_few_cells ? $repair_setup_tool_options : {}}]
    free_scan_enable
    # The hold repair also pads endpoints that meet the margin narrowly. A
    # level may run it only where hold misses after the setup repair.
    if {$eco_hold_repair eq "always" || min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    }
    remove_unloaded_cells
    detailed_placement
    check_placement
    global_route -end_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    filler_placement [concat $decap_cells $narrow_fill_cells]
    global_connect
    check_placement
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    set after [figures $out_dir eco]
    print_figures after $after
} else {
    puts "eco: nothing misses, the routed block stands"
}

check_spares $::env(SPARES)
write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
