# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Self-contained constraints of one mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

set mode      $::env(MODE)
set mode_sdc  $::env(SDC)
set spef_dir  $::env(SPEF_DIR)
set out_file  $::env(OUT_FILE)
set spef_name [expr {[info exists ::env(SPEF_NAME)] ? $::env(SPEF_NAME) : "rsdec"}]

# -----------------------------------------------------------------------------
# Final layout at every corner
# -----------------------------------------------------------------------------

# The reference pins are chosen with the three corners loaded, so that one
# register serves them all. Its arrival is then the nearest to the mean at
# the corner where it lies furthest from it.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
    lassign $views cell_view node_view sym_view
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty -corner $corner $platform_dir/lib/${node_master}_$node_view.lib
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sym_master}_$sym_view.lib
}
read_db $::env(FINAL_DB)

foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $spef_dir/${spef_name}_$corner.spef
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Recording interpreter
# -----------------------------------------------------------------------------

# The mode's constraints run in a child interpreter. Each constraint command is
# passed to the timer here and written out with its arguments evaluated, and
# each object query comes back as its own text. The comment lines above a
# command in the source go out with it, so every exception keeps its reason.
set recorder [interp create]
set queries  {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_case_analysis set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_timing_derate set_max_transition set_max_capacitance set_max_fanout
    set_propagated_clock set_clock_sense set_sense
}
set objects {}
set records {}

# A query inside a query stays a command substitution in the text.
proc object_text {command arguments} {
    global objects
    set words [list $command]
    foreach argument $arguments {
        if {[dict exists $objects $argument]} {
            lappend words $argument
            continue
        }
        lappend words [expr {[string is double -strict $argument] || [regexp {^-?[A-Za-z_]\w*$} $argument]
                             ? $argument : "{$argument}"}]
    }
    return "\[[join $words]\]"
}

proc run_query {command args} {
    global objects
    set text [object_text $command $args]
    set real [lmap argument $args { expr {[dict exists $objects $argument] ? [dict get $objects $argument] : $argument} }]
    dict set objects $text [$command {*}$real]
    return $text
}

proc number {word} {
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [string trimright [string trimright [format %.6f $word] 0] .]
    }
    return $word
}

proc run_command {frame command args} {
    global objects records
    set real {}
    set words {}
    foreach argument $args {
        if {[dict exists $objects $argument]} {
            lappend real [dict get $objects $argument]
            lappend words $argument
        } else {
            lappend real $argument
            lappend words [number $argument]
        }
    }
    $command {*}$real
    lappend records [list [dict get $frame file] [dict get $frame line] $command $words]
}

proc property {object name} {
    global objects
    if {![dict exists $objects $object]} { error "handoff_sdc: get_property on $object, which no query made" }
    return [get_property [dict get $objects $object] $name]
}

# The sign-off helper is replaced by the reference pin that it picks on this
# layout, written as a named register clock pin.
proc mean_edge {clock} {
    global objects
    lassign [at_mean_arrival $clock] clock_word name reference_word pin
    if {$reference_word ne "-reference_pin"} { error "handoff_sdc: no clock tree reaches the registers of $clock" }
    set text [object_text get_pins [list [get_full_name $pin]]]
    dict set objects $text $pin
    puts "handoff_sdc: $name counts from [get_full_name $pin]"
    return [list -clock $name -reference_pin $text]
}

foreach query $queries {
    interp alias $recorder $query {} run_query $query
}
foreach command $commands {
    interp alias $recorder real_$command {} run_command
    $recorder eval [list proc $command args "real_$command \[info frame -1\] $command {*}\$args"]
}
interp alias $recorder real_get_property {} property
$recorder eval {
    proc get_property {object name} { real_get_property $object $name }
}
interp alias $recorder at_mean_arrival {} mean_edge
$recorder eval {
    rename source real_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} return
        uplevel 1 [list real_source $file]
    }
}

$recorder eval [list source $mode_sdc]
interp delete $recorder

# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

# A file's ruled banner stays behind, and so do comments that no command
# follows.
proc source_lines {file} {
    global source_cache
    if {![info exists source_cache($file)]} {
        set handle [open $file]
        set lines [split [read $handle] \n]
        close $handle
        set start 0
        while {$start < [llength $lines] && [string trim [lindex $lines $start]] ne ""} { incr start }
        set source_cache($file) [list $start $lines]
    }
    return $source_cache($file)
}

set output [open $out_file.part w]
puts $output "# -----------------------------------------------------------------------------"
puts $output "# [file tail $out_file]  Hand-off constraints, $mode mode"
puts $output "# -----------------------------------------------------------------------------"
puts $output ""
puts $output "# Generated by make handoff (scripts/handoff_sdc.tcl) from the committed"
puts $output "# constraints and the final layout. Port delays count from the named register"
puts $output "# clock pin, whose clock arrival is nearest the mean of its clock's registers."

set done {}
foreach record $records {
    lassign $record file line command words
    lassign [source_lines $file] start lines
    set from [expr {[dict exists $done $file] ? [dict get $done $file] : $start}]
    set gap 0
    for {set index $from} {$index < $line - 1} {incr index} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} {
            set gap 1
        } elseif {[string index $text 0] eq "#"} {
            if {$gap} { puts $output ""; set gap 0 }
            puts $output $text
        }
    }
    if {$gap} { puts $output "" }
    if {$line > $from} { dict set done $file $line }
    puts $output [join [concat $command $words]]
}
close $output
file rename -force $out_file.part $out_file

report_parasitic_annotation
puts "handoff_sdc: $mode, worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
      worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns over the three corners"
