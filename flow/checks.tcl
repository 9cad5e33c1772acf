# -----------------------------------------------------------------------------
# checks.tcl  Constraints, macros and supplies of the placed block
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(PLACED_DB)
set read_physical 0
source flow/libraries.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

log_begin $out_dir/checks_sdc.log
read_sdc $::env(SDC)
log_end
set channel [open $out_dir/checks_sdc.log]
foreach line [split [read $channel] "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing|empty)} $line]} {
        lappend faults "constraint: [string trim $line]"
    }
}
close $channel

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# An endpoint that only the asynchronous inputs reach is timed by their
# set_max_delay, which check_setup does not count.
proc asynchronous_only {pin_name} {
    global asynchronous_inputs
    set starts [get_fanin -to [get_pins $pin_name] -startpoints_only]
    foreach start $starts {
        if {[get_name $start] ni $asynchronous_inputs} { return 0 }
    }
    return [expr {[llength $starts] > 0}]
}

with_output_to_variable setup_report { check_setup -verbose }
set section ""
foreach line [split $setup_report "\n"] {
    set item [string trim $line]
    if {[string match "Warning:*" $line]} {
        set section $line
        if {![string match "*missing set_input_delay*" $line] && ![string match "*unconstrained endpoint*" $line] \
            && ![string match "*unclocked register/latch pins*" $line]} {
            lappend faults "timing: $line"
        }
    } elseif {$item eq ""} {
        continue
    } elseif {[string match "*missing set_input_delay*" $section]} {
        if {$item ni $asynchronous_inputs} { lappend faults "timing: input $item has no delay" }
    } elseif {[string match "*unconstrained endpoint*" $section]} {
        if {![asynchronous_only $item]} { lappend faults "timing: $item is an unconstrained endpoint" }
    } elseif {[string match "*unclocked register/latch pins*" $section]} {
        # Only the spare flops behind their closed clock gate may stand unclocked.
        if {![string match "${spare_prefix}*" $item]} { lappend faults "timing: $item is unclocked" }
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend faults "macro: $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} { lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open_supplies > 10} { lappend faults "supply: [expr {$open_supplies - 10}] more unconnected supply pins" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out_dir/checks_$net.rpt} message]} {
        lappend faults "supply: $net grid is not connected ($message)"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set report [open $out_dir/checks.txt w]
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    puts "checks: [llength $faults] faults"
    exit 1
}
puts "checks: constraints, macros and supplies pass"
