# -----------------------------------------------------------------------------
# check_tree_roots.tcl  One root buffer above the register tree
# -----------------------------------------------------------------------------

# The check runs in a proc so that the flow's own variables stay as they are.
proc check_tree_roots {clock_port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} { error "tree roots: no port $clock_port" }

    # Port registers, by names without the escapes that the database keeps
    set port_registers [dict create]
    foreach port [all_inputs -no_clocks] {
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $end is_port] || [get_property $end lib_pin_name] ni {D SCD}} continue
            dict set port_registers [string map {\\ {}} [get_full_name [get_property $end instance]]] 1
        }
    }
    foreach port [all_outputs] {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            dict set port_registers [string map {\\ {}} [get_full_name [get_property $start instance]]] 1
        }
    }

    # Walk from the clock port, through every cell that drives a clock net
    set parent_of [dict create]
    set level_of  [dict create $clock_port 0]
    set sink_of   [dict create]
    set queue [list [list $clock_port [$bterm getNet]]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry name net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [$inst getName]
            set output ""
            foreach candidate [$inst getITerms] {
                set candidate_net [$candidate getNet]
                if {[$candidate isOutputSignal] && $candidate_net ne "NULL" && [$candidate_net getSigType] eq "CLOCK"} {
                    set output $candidate
                }
            }
            if {$output eq ""} {
                dict set sink_of $cell $name
                continue
            }
            if {[dict exists $parent_of $cell]} { error "tree roots: $cell is reached twice from $clock_port" }
            dict set parent_of $cell $name
            dict set level_of $cell [expr {[dict get $level_of $name] + 1}]
            lappend queue [list $cell [$output getNet]]
        }
    }

    # The root buffer is the cell of the synthesized netlist nearest the port
    # on the registers' clock paths. The tree builder and repair mark every
    # cell they add with the source type TIMING, a copy of the root included.
    set flops [dict create]
    foreach cell [all_registers -edge_triggered -cells] { dict set flops [string map {\\ {}} [get_full_name $cell]] 1 }
    set registers {}
    foreach cell [dict keys $sink_of] {
        if {[dict exists $flops [string map {\\ {}} $cell]] && ![[[$block findInst $cell] getMaster] isBlock]} {
            lappend registers $cell
        }
    }
    if {![llength $registers]} { error "tree roots: $clock_port reaches no register" }
    set root ""
    set on_paths [dict create]
    foreach register $registers {
        for {set cell [dict get $sink_of $register]} {$cell ne $clock_port} {set cell [dict get $parent_of $cell]} {
            dict set on_paths $cell 1
        }
    }
    foreach cell [dict keys $on_paths] {
        if {[[$block findInst $cell] getSourceType] eq "TIMING"} continue
        if {$root eq "" || [dict get $level_of $cell] < [dict get $level_of $root]} { set root $cell }
    }
    if {$root eq ""} { error "tree roots: no cell of the netlist on the clock paths of $clock_port" }
    set above [dict get $parent_of $root]

    # Root of each register, the cell on its path that the root's own input drives
    set registers_of [dict create]
    set ports_of     [dict create]
    foreach register $registers {
        set cell [dict get $sink_of $register]
        set child $register
        while {$cell ne $above && $cell ne $clock_port} {
            set child $cell
            set cell [dict get $parent_of $cell]
        }
        set register_root [expr {$cell eq $above ? $child : "none"}]
        dict lappend registers_of $register_root $register
        if {[dict exists $port_registers [string map {\\ {}} $register]]} { dict lappend ports_of $register_root $register }
    }

    puts "tree roots: root buffer $root of $clock_port, level [dict get $level_of $root], driven from $above"
    foreach register_root [lsort [dict keys $registers_of]] {
        set ports [expr {[dict exists $ports_of $register_root] ? [llength [dict get $ports_of $register_root]] : 0}]
        set master [expr {$register_root eq "none" ? "-" : [[[$block findInst $register_root] getMaster] getName]}]
        puts [format "tree roots: %-36s %-16s %6d registers %4d port registers" $register_root $master \
            [llength [dict get $registers_of $register_root]] $ports]
    }
    if {![dict size $ports_of]} { error "tree roots: no register of $clock_port captures an input or launches an output" }
    if {[dict size $registers_of] > 1} {
        error "tree roots: the registers of $clock_port hang on [dict size $registers_of] root cells\
            ([join [lsort [dict keys $registers_of]] {, }]) below $above and the port registers on\
            [dict size $ports_of], so the register tree delay cell serves only part of them"
    }
    set ports [expr {[dict size $ports_of] ? [llength [lindex [dict values $ports_of] 0]] : 0}]
    puts "tree roots: PASS, [llength $registers] registers and $ports port registers behind $root"
}
