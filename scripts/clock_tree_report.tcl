# -----------------------------------------------------------------------------
# clock_tree_report.tcl  Branches, levels and sink arrivals of a clock tree
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/read_parasitics.tcl
set corner  $::env(CORNER)
set clock   $::env(CLOCK)
set out_dir $::env(OUT_DIR)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

# One corner is loaded in each session, as sign-off times them.
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_db $::env(DB)
set_thread_count 4
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
read_liberty $platform_dir/lib/${node_master}_$macro_suffix.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_suffix.lib
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The spare flops' clock gate is read open, so that the tree is reported
# whole, with the clock that a change using a spare flop would give it.
foreach {gated_clock gate_name} $spare_clock_gates { set_case_analysis 1 [get_pins $gate_name/GATE] }
read_parasitics $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Pins and arrivals
# -----------------------------------------------------------------------------

# Midway between the early and late arrival that the rising clock edge
# launches, as the clock report takes it, which takes the derates out again.
# Behind an inverter of the tree that arrival is a falling one.
proc arrival {pin_name} {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin_name] }
    set pattern "\\($::clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "clock tree report: no arrival of $::clock at $pin_name"
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} { return [expr {($early + $late) / 2.0}] }
    }
    error "clock tree report: no arrival of $::clock at $pin_name"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell of the tree drives a clock net. Anything else on a clock net is a sink.
proc clock_iterm {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $iterm }
    }
    return ""
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers that capture an input port or launch an output port, the ones
# whose skew sign-off judges against the mean arrival. The resets are left out.
proc functional_port {port} {
    expr {[get_full_name $port] ni [concat {core_clk ring_clk} $::asynchronous_inputs]}
}

set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
    if {![functional_port $port]} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        dict set port_registers [get_full_name [get_property $end instance]] 1
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {![functional_port $port]} continue
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        dict set port_registers [get_full_name [get_property $start instance]] 1
    }
}

# -----------------------------------------------------------------------------
# Walk from the clock port
# -----------------------------------------------------------------------------

set port [$block findBTerm $clock]
if {$port eq "NULL"} { error "clock tree report: no port $clock" }

# A cell's level counts the cells from the port to it, itself included, and a
# sink's level the cells from the port to its pin.
set parent_of [dict create $clock -]
set level_of  [dict create $clock 0]
set children  [dict create $clock {}]
set below     [dict create $clock {}]
set order     [list $clock]
set sinks     {}
set queue     [list [list $clock [$port getNet]]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry name net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [clock_iterm $inst 1]
        if {$output eq ""} {
            lappend sinks [list $iterm $name [dict get $level_of $name]]
            continue
        }
        set level [expr {[dict get $level_of $name] + 1}]
        set cell [$inst getName]
        dict set parent_of $cell $name
        dict set level_of $cell $level
        dict set children $cell {}
        dict set below $cell {}
        dict lappend children $name $cell
        lappend order $cell
        lappend queue [list $cell [$output getNet]]
    }
}
if {![llength $sinks]} { error "clock tree report: $clock reaches no sink" }

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Each sink: x, arrival, spare, port register, level, register
set channel [open $out_dir/${clock}_sinks_$corner.tsv w]
puts $channel [join {sink master spare port level leaf x_um y_um arrival_ns path} "\t"]
foreach entry $sinks {
    lassign $entry iterm leaf level
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    set spare [string match "${spare_prefix}*" $name]
    set port_register [dict exists $port_registers [string map {\\ {}} $name]]
    lassign [center $inst] x y
    set time [arrival [iterm_name $iterm]]
    set path {}
    for {set cell $leaf} {$cell ne "-"} {set cell [dict get $parent_of $cell]} { set path [linsert $path 0 $cell] }
    puts $channel [join [list [iterm_name $iterm] [$master getName] $spare $port_register $level $leaf \
        [format %.2f $x] [format %.2f $y] [format %.4f $time] [join $path ,]] "\t"]
    set register [expr {[$master isSequential] && ![$master isBlock]}]
    set value [list $x $time $spare $port_register $level $register [string map {\\ {}} $name] $y]
    foreach cell $path { dict lappend below $cell $value }
}
close $channel

# -----------------------------------------------------------------------------
# Cells of the tree
# -----------------------------------------------------------------------------

set input_time [dict create $clock 0.0]
set channel [open $out_dir/${clock}_cells_$corner.tsv w]
puts $channel [join {cell master parent level x_um y_um input_ns sinks spares sink_min_ns sink_mean_ns sink_max_ns sink_x_min_um sink_x_max_um} "\t"]
foreach name $order {
    set values [dict get $below $name]
    if {$name eq $clock} {
        set master port
        lassign {- -} x y
    } else {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        lassign [center $inst] x y
        set x [format %.2f $x]
        set y [format %.2f $y]
        dict set input_time $name [arrival [iterm_name [clock_iterm $inst 0]]]
    }
    set spares [tcl::mathop::+ 0 {*}[lmap value $values { lindex $value 2 }]]
    set summary {- - - - -}
    if {[llength $values]} {
        lassign [statistics [lmap value $values { lindex $value 1 }]] low mean high
        lassign [statistics [lmap value $values { lindex $value 0 }]] west - east
        set summary [list [format %.4f $low] [format %.4f $mean] [format %.4f $high] [format %.1f $west] [format %.1f $east]]
    }
    puts $channel [join [concat [list $name $master [dict get $parent_of $name] [dict get $level_of $name] $x $y \
        [format %.4f [dict get $input_time $name]] [llength $values] $spares] $summary] "\t"]
}
close $channel

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Memories and antenna diodes are sinks too, but no registers.
proc registers_of {cell} {
    lsearch -all -inline -index 5 [dict get $::below $cell] 1
}

proc branch_line {label values} {
    lassign [statistics [lmap value $values { lindex $value 1 }]] low mean high
    lassign [statistics [lmap value $values { lindex $value 0 }]] west - east
    lassign [statistics [lmap value $values { lindex $value 4 }]] shallow - deep
    set spares [tcl::mathop::+ 0 {*}[lmap value $values { lindex $value 2 }]]
    set ports [tcl::mathop::+ 0 {*}[lmap value $values { lindex $value 3 }]]
    format "%-34s %9d %6d %6d %7.0f-%-6.0f %3d-%-3d %7.3f %7.3f %7.3f" \
        $label [llength $values] $spares $ports $west $east $shallow $deep $low $mean $high
}

set report [open $out_dir/${clock}_report_$corner.txt w]
puts $report "clock $clock, corner $corner, [llength $order] cells with the port, [llength $sinks] sinks"

# Trunk down to the first cell whose registers split into two or more
# branches of at least a twentieth of them each
set all_registers [llength [registers_of $clock]]
set trunk $clock
while 1 {
    set large {}
    foreach child [dict get $children $trunk] {
        if {[llength [registers_of $child]] >= $all_registers / 20.0} { lappend large $child }
    }
    if {[llength $large] != 1} break
    set trunk [lindex $large 0]
}
set path {}
for {set cell $trunk} {$cell ne "-"} {set cell [dict get $parent_of $cell]} { set path [linsert $path 0 $cell] }

puts $report "\nTrunk from the port"
puts $report [format "%-34s %-22s %5s %9s %8s %9s" cell master level x_um y_um input_ns]
foreach cell $path {
    if {$cell eq $clock} continue
    set inst [$block findInst $cell]
    lassign [center $inst] x y
    puts $report [format "%-34s %-22s %5d %9.2f %8.2f %9.3f" $cell [[$inst getMaster] getName] \
        [dict get $level_of $cell] $x $y [dict get $input_time $cell]]
}

puts $report "\nBranches below [lindex $path end]"
puts $report [format "%-34s %9s %6s %6s %14s %7s %7s %7s %7s" branch registers spares ports x_um levels min_ns mean_ns max_ns]
foreach child [dict get $children $trunk] {
    set values [registers_of $child]
    if {![llength $values]} continue
    puts $report [branch_line $child $values]
}
puts $report [branch_line all [registers_of $clock]]

# Leaves by region, strips of the core from west to east
set region_width 400.0
set regions [dict create]
foreach name $order {
    set values [lsearch -all -inline -index 4 [registers_of $name] [dict get $level_of $name]]
    if {![llength $values]} continue
    lassign [statistics [lmap value $values { lindex $value 0 }]] - x
    dict lappend regions [expr {int($x / $region_width)}] [list $name $values]
}
puts $report "\nLeaves by region, registers by the mean x of each leaf"
puts $report [format "%-14s %6s %9s %6s %6s %10s %7s %7s %7s %7s" region leaves registers spares ports per_leaf levels min_ns mean_ns max_ns]
foreach region [lsort -integer [dict keys $regions]] {
    set leaves [dict get $regions $region]
    set values [concat {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    lassign [statistics [lmap value $values { lindex $value 1 }]] low mean high
    lassign [statistics [lmap value $values { lindex $value 4 }]] shallow - deep
    set spares [tcl::mathop::+ 0 {*}[lmap value $values { lindex $value 2 }]]
    set ports [tcl::mathop::+ 0 {*}[lmap value $values { lindex $value 3 }]]
    set span [format "%.0f-%.0f" [expr {$region * $region_width}] [expr {($region + 1) * $region_width}]]
    puts $report [format "%-14s %6d %9d %6d %6d %10.2f %3d-%-3d %7.3f %7.3f %7.3f" $span [llength $leaves] \
        [llength $values] $spares $ports [expr {[llength $values] / double([llength $leaves])}] $shallow $deep $low $mean $high]
}

# Port registers against the mean of all registers, as sign-off reads
# their skew
set ports [lsearch -all -inline -index 3 [registers_of $clock] 1]
if {[llength $ports]} {
    lassign [statistics [lmap value [registers_of $clock] { lindex $value 1 }]] - mean
    set sorted [lsort -real -index 1 $ports]
    puts $report [format "\nPort registers: %d, mean of all registers %.3f ns" [llength $ports] $mean]
    puts $report [format "%-44s %9s %8s %9s %9s" register x_um y_um arrival_ns from_mean]
    foreach value [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
        lassign $value x time - - - - name y
        puts $report [format "%-44s %9.2f %8.2f %9.3f %9.3f" $name $x $y $time [expr {$time - $mean}]]
    }
}
close $report
puts [read [set channel [open $out_dir/${clock}_report_$corner.txt]]][close $channel]
