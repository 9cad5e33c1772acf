# -----------------------------------------------------------------------------
# remove_unloaded.tcl  Removal of cells that drive nothing
# -----------------------------------------------------------------------------

# Repair can leave a buffer or inverter whose output lost every load, and so
# can its driver once it is gone. Such cells are removed until none is left.
# Registers, clock gates and macros stay, since the checks pair them with the
# RTL, and so do the spare cells, whose outputs are open by design.
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
            if {[string match "${::spare_prefix}*" [$inst getName]]} continue
            if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { incr loaded }
            }
            if {$outputs > 0 && $loaded == 0} { lappend unloaded $inst }
        }
        if {![llength $unloaded]} break

        foreach inst $unloaded {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            puts "unloaded: [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            incr removed
        }
    }
    puts "unloaded cells removed: $removed"
    return $removed
}
