# -----------------------------------------------------------------------------
# memory_input_paths.tcl  Register to memory setup paths and their advance
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/read_parasitics.tcl
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)
set spef_file $::env(SPEF)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_db $::env(DB)
set_thread_count 3
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
read_liberty $platform_dir/lib/${node_master}_$macro_suffix.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_suffix.lib

# Parasitics, constraints and parasitics again, as worst_paths.tcl reads them
read_parasitics $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, as the clock
# report takes it
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "memory input paths: no rising arrival of core_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc clock_pin_of {cell} {
    lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}

# Registers of the tree, as the clock report counts them
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] in [list $node_master $sym_master]} continue
    set clock_pin [clock_pin_of $cell]
    if {![llength [get_property $clock_pin clocks]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
    dict set register_cells [get_full_name $cell] 1
}

# -----------------------------------------------------------------------------
# Paths into each memory
# -----------------------------------------------------------------------------

set macros [get_cells -filter "ref_name == $node_master || ref_name == $sym_master" *]
if {[llength $macros] != $memory_count} { error "memory input paths: found [llength $macros] memories, not $memory_count" }

set paths_file [open $out_dir/memory_input_paths_$corner.tsv w]
puts $paths_file [join {memory endpoint startpoint slack_ns launch_clock_ns capture_clock_ns path_advance_ns} "\t"]
set summary {}
foreach macro $macros {
    set macro_name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]

    # Least advance of the memory, against the registers that feed or read it
    set neighbours {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_property $start instance]]
        if {[dict exists $register_cells $cell]} { dict set neighbours $cell 1 }
    }
    foreach end [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set cell [get_full_name [get_property $end instance]]
        if {[dict exists $register_cells $cell]} { dict set neighbours $cell 1 }
    }
    set neighbour_low [tcl::mathfunc::min {*}[lmap cell [dict keys $neighbours] { arrival [clock_pin_of [get_cells $cell]] }]]
    set memory_advance {}
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        if {![llength [get_property $clock_pin clocks]]} continue
        lappend memory_advance [expr {$neighbour_low - [arrival $clock_pin]}]
    }
    set memory_advance [tcl::mathfunc::min {*}$memory_advance]

    # Worst setup path to each input pin that a register launches
    set worst {}
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set start_cell [get_full_name [get_property $start instance]]
        if {![dict exists $register_cells $start_cell]} {
            error "memory input paths: [get_full_name $end] is reached from $start_cell, no register of the tree"
        }
        set launch [arrival [clock_pin_of [get_cells $start_cell]]]
        set capture [arrival [get_property $path endpoint_clock_pin]]
        set advance [expr {$launch - $capture}]
        puts $paths_file [join [list $macro_name [get_full_name $end] $start_cell [format %.4f $slack] \
            [format %.4f $launch] [format %.4f $capture] [format %.4f $advance]] "\t"]
        if {![llength $worst] || $slack < [lindex $worst 2]} {
            set worst [list [get_full_name $end] $start_cell $slack $advance]
        }
    }
    if {![llength $worst]} { error "memory input paths: no register reaches $macro_name" }
    lappend summary [concat [list $macro_name $memory_advance] $worst]
}
close $paths_file

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $out_dir/memory_input_paths_$corner.txt w]
puts $report "corner $corner, constraints $::env(SDC), parasitics $spef_file"
puts $report [format "\n%-30s %10s %9s %12s  %-40s %s" memory advance_ns slack_ns path_adv_ns endpoint startpoint]
foreach entry [lsort -real -index 4 $summary] {
    lassign $entry macro_name memory_advance end start slack advance
    puts $report [format "%-30s %10.3f %9.3f %12.3f  %-40s %s" $macro_name $memory_advance $slack $advance $end $start]
}
close $report
puts [read [set channel [open $out_dir/memory_input_paths_$corner.txt]]][close $channel]
