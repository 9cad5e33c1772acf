# -----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and memory clock advance
# -----------------------------------------------------------------------------

source flow/settings.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

# One corner is loaded in each session, as sign-off times them.
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_db $::env(DB)
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
read_liberty $platform_dir/lib/${node_master}_$macro_suffix.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_suffix.lib
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/read_parasitics.tcl
read_parasitics $::env(SPEF)

# -----------------------------------------------------------------------------
# Clock arrival at a pin
# -----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, which takes
# the derates out again.
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock report: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Memories and clock gates are no registers of the tree, nor the spare flops
# behind their closed clock gate, which no clock reaches.
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] in [list $node_master $sym_master]} continue
    if {[string match "${spare_prefix}*" [get_full_name $cell]] && \
        ![llength [get_property [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0] clocks]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
    dict set register_cells [get_full_name $cell] 1
}

proc clock_pin_of {cell_name} {
    lindex [get_pins -of_objects [get_cells $cell_name] -filter "is_register_clock == 1"] 0
}

set faults {}
set channel [open $report_file w]
puts $channel "corner $corner"

# -----------------------------------------------------------------------------
# Insertion delay and skew of each clock
# -----------------------------------------------------------------------------

puts $channel [format "\n%-10s %8s %9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns spread_ns setup_skew hold_skew]
foreach clock {core_clk ring_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {![dict exists $register_cells [get_full_name $cell]]} continue
        lappend times [arrival $pin $clock]
    }
    if {![llength $times]} { error "clock report: $clock reaches no register" }
    lassign [statistics $times] low mean high
    foreach check {setup hold} {
        with_output_to_variable text { report_clock_skew -$check -clock $clock -digits 4 }
        if {![regexp {([-0-9.]+)\s+[a-z]+ skew} $text -> skew($check)]} { error "clock report: no $check skew of $clock" }
    }
    puts $channel [format "%-10s %8d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $clock [llength $times] $low $mean $high [expr {$high - $low}] $skew(setup) $skew(hold)]
}

# -----------------------------------------------------------------------------
# Memory clock advance
# -----------------------------------------------------------------------------

# A memory's advance is the earliest clock arrival among the registers that
# feed its inputs, or read its outputs, less the arrival at its clock pin.
# At slow it is also bounded above, since every picosecond of it is taken from
# the setup of the paths into the memory.
set limit [dict get [list slow $macro_advance_slow fast $macro_advance_fast typ $macro_advance_fast] $corner]
set upper $macro_advance_slow_max
# The symbol memory of a level may have bounds of its own, from its own paths.
set symbol_limit $limit
set symbol_upper $upper
if {$corner eq "slow" && [info exists symbol_advance_slow]} { set symbol_limit $symbol_advance_slow }
if {[info exists symbol_advance_slow_max]} { set symbol_upper $symbol_advance_slow_max }
puts $channel [format "\n%-40s %8s %6s %9s %9s %6s %9s %9s %11s %8s %8s" \
    pin clock_ns feed feed_min feed_mean read read_min read_mean advance_ns hold_ns read_ns]
set macros [get_cells -filter "ref_name == $node_master || ref_name == $sym_master" *]
if {[llength $macros] != $memory_count} { error "clock report: found [llength $macros] memories, not $memory_count" }
foreach macro $macros {
    set macro_name [get_full_name $macro]
    set is_symbol [expr {[get_property $macro ref_name] eq $sym_master}]
    set low_bound  [expr {$is_symbol ? $symbol_limit : $limit}]
    set high_bound [expr {$is_symbol ? $symbol_upper : $upper}]
    set feeding {}
    foreach start [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_property $start instance]]
        if {[dict exists $register_cells $cell]} { dict set feeding $cell 1 }
    }
    set reading {}
    foreach end [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set cell [get_full_name [get_property $end instance]]
        if {[dict exists $register_cells $cell]} { dict set reading $cell 1 }
    }
    # Worst hold slack at the memory's inputs, and worst setup slack of its reads
    set hold_slack [get_property [lindex [find_timing_paths -path_delay min \
        -to [get_pins -of_objects $macro -filter "direction == input"]] 0] slack]
    set read_paths [find_timing_paths -path_delay max -from [get_pins -of_objects $macro -filter "direction == output"]]
    set read_slack [expr {[llength $read_paths] ? [format %.3f [get_property [lindex $read_paths 0] slack]] : "-"}]

    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        if {![llength [get_property $clock_pin clocks]]} continue
        set macro_time [arrival $clock_pin core_clk]
        set feed_times [lmap cell [dict keys $feeding] { arrival [clock_pin_of $cell] core_clk }]
        set read_times [lmap cell [dict keys $reading] { arrival [clock_pin_of $cell] core_clk }]
        if {![llength $feed_times]} { lappend faults "[get_full_name $clock_pin]: no register feeds the memory" ; continue }
        lassign [statistics $feed_times] feed_low feed_mean
        set advance [expr {$feed_low - $macro_time}]
        set read_text [format "%6s %9s %9s" 0 - -]
        if {[llength $read_times]} {
            lassign [statistics $read_times] read_low read_mean
            set read_text [format "%6d %9.3f %9.3f" [llength $read_times] $read_low $read_mean]
            set advance [expr {min($advance, $read_low - $macro_time)}]
        }
        puts $channel [format "%-40s %8.3f %6d %9.3f %9.3f %s %11.3f %8.3f %8s" [get_full_name $clock_pin] \
            $macro_time [llength $feed_times] $feed_low $feed_mean $read_text $advance $hold_slack $read_slack]
        if {$advance < $low_bound} {
            lappend faults [format "%s: advance %.3f ns under %.2f ns at the %s corner" [get_full_name $clock_pin] $advance $low_bound $corner]
        }
        if {$corner eq "slow" && $advance > $high_bound} {
            lappend faults [format "%s: advance %.3f ns over %.2f ns at the %s corner" [get_full_name $clock_pin] $advance $high_bound $corner]
        }
    }
}

# -----------------------------------------------------------------------------
# Spare flops with their clock gate open
# -----------------------------------------------------------------------------

# A change that uses a spare flop ties its clock gate's enable high. The
# arrivals at the spare flops are then read against the register tree's, last,
# since the case analysis stays.
set register_times {}
foreach cell [dict keys $register_cells] {
    if {[string match "${spare_prefix}*" $cell]} continue
    set pin [clock_pin_of $cell]
    if {[llength [get_property $pin clocks]] && "core_clk" in [lmap c [get_property $pin clocks] { get_name $c }]} {
        lappend register_times [arrival $pin core_clk]
    }
}
lassign [statistics $register_times] register_low register_mean register_high
puts $channel [format "\n%-26s %8s %9s %9s %9s %11s %11s" gate flops min_ns mean_ns max_ns "from_min" "from_max"]
foreach {clock gate_name} $spare_clock_gates {
    set gate [get_cells $gate_name]
    if {![llength $gate]} { lappend faults "no spare clock gate $gate_name"; continue }
    set_case_analysis 1 [get_pins $gate_name/GATE]
    set times {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" ${spare_prefix}*] {
        set pin [clock_pin_of [get_full_name $cell]]
        if {$clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend times [arrival $pin $clock] }
    }
    if {![llength $times]} { lappend faults "no spare flop is clocked with $gate_name open"; continue }
    lassign [statistics $times] low mean high
    puts $channel [format "%-26s %8d %9.3f %9.3f %9.3f %11.3f %11.3f" $gate_name [llength $times] $low $mean $high \
        [expr {$low - $register_low}] [expr {$high - $register_high}]]
}
puts $channel [format "%-26s %8d %9.3f %9.3f %9.3f" "register tree" [llength $register_times] $register_low $register_mean $register_high]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts $channel ""
foreach fault $faults { puts $channel "FAIL $fault" }
puts $channel [expr {[llength $faults] ? "clock report: [llength $faults] faults" : "clock report: pass"}]
close $channel
puts [read [set channel [open $report_file]]][close $channel]
if {[llength $faults]} { exit 1 }
