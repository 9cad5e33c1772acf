# -----------------------------------------------------------------------------
# read_parasitics.tcl  SPEF reading with a check of its nets
# -----------------------------------------------------------------------------

# The timer times a net that the SPEF lacks without its wires, and passes over
# a SPEF net that it can't find with at most a warning, and its annotation
# report does not tell corners apart. So every net with a load must have a
# SPEF entry, every entry must name a net of the block, and the reading must
# give no warning. Names are compared without
# their escapes, which the database and the SPEF place differently.
proc read_parasitics {spef_file args} {
    set channel [open $spef_file r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {line number name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names *$number [string map {\\ {}} $name]
    }
    set spef_nets {}
    foreach {line net} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        dict set spef_nets $net 1
    }
    unset text

    set faults {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$net getName]]
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {[dict exists $spef_nets $name]} {
            dict unset spef_nets $name
        } elseif {$terminals > 1} {
            lappend faults "net $name has no parasitics"
        }
    }
    foreach name [dict keys $spef_nets] { lappend faults "SPEF net $name is not in the block" }

    with_output_to_variable messages { read_spef {*}$args $spef_file }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} { lappend faults $line }
    }

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "FAIL parasitics: $fault" }
        error "parasitics: [llength $faults] faults in $spef_file"
    }
    puts "parasitics: $spef_file read, [llength [$block getNets]] nets checked"
}
