# -----------------------------------------------------------------------------
# delay_cell_cost.tcl  Cost of the register tree delay cell
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/read_parasitics.tcl
set corner    $::env(CORNER)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

set suffixes      {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $suffixes $corner].lib
read_liberty $platform_dir/lib/${node_master}_$macro_suffix.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_suffix.lib
read_db $::env(DB)
set_thread_count 3

# The parasitics are read again after the constraints, because a load set
# after the first arrival query is otherwise not timed. The register that the
# port budgets take as nearest the mean arrival can differ from sign-off's,
# which moved the worst output slack by 0.12 to 0.13 ns on the released
# layouts but not its change.
set ::clock_tree_built 1
read_parasitics $spef_file
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

set channel [open $report_file w]
proc put {text} {
    puts $::channel $text
    flush $::channel
}
put "corner $corner"
put "layout $::env(DB)"
put "parasitics $spef_file"
put "constraints $::env(SDC)"

# -----------------------------------------------------------------------------
# Clock arrival and registers
# -----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, which takes
# the derates out again.
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "delay cell cost: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Memories and clock gates are no registers of the tree, nor the spare flops
# behind their closed clock gate, which no clock reaches.
set register_pins {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] in [list $node_master $sym_master]} continue
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {![llength $clocks]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
    dict set register_pins [get_full_name $cell] [list [lindex $clocks 0] $clock_pin]
}

proc register_arrivals {clock {cells {}}} {
    set times {}
    if {![llength $cells]} { set cells [dict keys $::register_pins] }
    foreach cell $cells {
        lassign [dict get $::register_pins $cell] cell_clock pin
        if {$cell_clock eq $clock} { dict set times $cell [arrival $pin $clock] }
    }
    if {![dict size $times]} { error "delay cell cost: $clock reaches no register" }
    return $times
}

# -----------------------------------------------------------------------------
# Register tree delay cells
# -----------------------------------------------------------------------------

set delay_cells {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*" *] {
    if {[get_property $cell ref_name] ni $register_delay_cells} continue
    set output [get_pins [get_full_name $cell]/X]
    set clocks [lmap clock [get_property $output clocks] { get_name $clock }]
    if {[llength $clocks]} { lappend delay_cells [list [get_full_name $cell] [lindex $clocks 0]] }
}
if {![llength $delay_cells]} { error "delay cell cost: no cell of $register_delay_cells on a clock tree" }

# Input slew, output slew and delay of the rising and falling arc, as the
# delay calculator gives them, without derates
proc arc_figures {cell} {
    with_output_to_variable text { report_dcalc -from [get_pins $cell/A] -to [get_pins $cell/X] -digits 4 }
    set figures {}
    foreach edge {rise fall} mark {^ v} {
        set at [string first "A $mark -> X $mark" $text]
        if {$at < 0} { error "delay cell cost: no $edge arc of $cell" }
        set block [string range $text $at end]
        if {![regexp {input_net_transition = ([0-9.]+)} $block -> input_slew] || \
            ![regexp {Ceff=([0-9.]+)} $block -> load] || \
            ![regexp {Delay = ([0-9.]+)} $block -> delay] || \
            ![regexp {\nSlew = ([0-9.]+)} $block -> output_slew]} {
            error "delay cell cost: the $edge arc of $cell is not read"
        }
        dict set figures $edge [list $input_slew $output_slew $delay $load]
    }
    return $figures
}

put "\nDelay cell"
put [format "%-28s %-22s %-8s %5s %11s %12s %9s %9s" cell master clock edge input_slew output_slew delay_ns load_pf]
set cell_delay {}
foreach entry $delay_cells {
    lassign $entry cell clock
    dict for {edge values} [arc_figures $cell] {
        lassign $values input_slew output_slew delay load
        put [format "%-28s %-22s %-8s %5s %11.4f %12.4f %9.4f %9.4f" $cell [get_property [get_cells $cell] ref_name] \
            $clock $edge $input_slew $output_slew $delay $load]
        if {$edge eq "rise"} { dict set cell_delay $clock $delay }
    }
}

# -----------------------------------------------------------------------------
# Share of the insertion delay
# -----------------------------------------------------------------------------

set laid_out {}
put "\nInsertion"
put [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns cell_ns share_pct]
foreach clock {core_clk ring_clk} {
    set times [register_arrivals $clock]
    dict set laid_out $clock $times
    set values [dict values $times]
    set delay [expr {[dict exists $cell_delay $clock] ? [dict get $cell_delay $clock] : 0.0}]
    put [format "%-10s %9d %9.3f %9.3f %9.4f %9.2f" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] $delay [expr {100.0 * $delay / [mean $values]}]]
}

# -----------------------------------------------------------------------------
# Port paths
# -----------------------------------------------------------------------------

# Each group is timed in the mode's constraints. Slack is against the budgets
# as the constraints set them, from the register nearest the mean arrival.
# The port time is the latest arrival at an output, or the hold that an input
# needs, both from the edge at the clock port, as a chip times the block.
set port_groups {
    out_*        output max core
    ring_out_*   output max ring
    in_*         input  min core
    out_ready    input  min core
    ring_in_*    input  min ring
    scan_out*    output max test
    scan_in*     input  min test
}

proc port_paths {} {
    set found {}
    foreach {pattern direction side role} $::port_groups {
        set ports [get_ports -filter "direction == $direction" $pattern]
        if {![llength $ports]} { error "delay cell cost: no $direction port matches $pattern" }
        if {$direction eq "output"} {
            set paths [find_timing_paths -path_delay $side -to $ports]
        } else {
            set paths [find_timing_paths -path_delay $side -from $ports]
        }
        if {![llength $paths]} {
            if {$role eq "test"} { dict set found $pattern {}; continue }
            error "delay cell cost: no timed $side path of $pattern"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$direction eq "output"} {
            set port_time [get_property $path arrival]
        } else {
            set start [lindex [get_property $path points] 0]
            set port_time [expr {[get_property $path required] - [get_property $path arrival] + [get_property $start arrival]}]
        }
        dict set found $pattern [list $side $slack $port_time [get_full_name [get_property $path endpoint]]]
    }
    return $found
}

# Registers that launch to an output or capture from an input, and their
# greatest distance from the mean arrival of all the clock's registers
proc port_registers {} {
    set cells {}
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_property $start instance]]
        if {[dict exists $::register_pins $cell]} { dict set cells $cell 1 }
    }
    foreach end [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set cell [get_full_name [get_property $end instance]]
        if {[dict exists $::register_pins $cell]} { dict set cells $cell 1 }
    }
    return [dict keys $cells]
}

proc port_skews {cells} {
    set found {}
    foreach clock {core_clk ring_clk} {
        set mean_time [mean [dict values [register_arrivals $clock]]]
        set times {}
        foreach cell $cells {
            if {[lindex [dict get $::register_pins $cell] 0] eq $clock} {
                lappend times [arrival [lindex [dict get $::register_pins $cell] 1] $clock]
            }
        }
        if {![llength $times]} { error "delay cell cost: no port register of $clock" }
        set skew [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean_time)} }]]
        dict set found $clock [list [llength $times] $mean_time $skew]
    }
    return $found
}

set cells_at_ports [port_registers]
set paths_laid_out [port_paths]
set skews_laid_out [port_skews $cells_at_ports]

# The delay cell's arcs are set to zero, which takes its delay out of every
# register's clock and leaves its slew.
foreach entry $delay_cells {
    set cell [lindex $entry 0]
    set_assigned_delay -cell -from [get_pins $cell/A] -to [get_pins $cell/X] 0.0
}
set paths_zeroed [port_paths]
set skews_zeroed [port_skews $cells_at_ports]

# A change under 0.05 ps is printed as zero, not as -0.0000.
proc change {before after} {
    set difference [expr {$after - $before}]
    format %.4f [expr {abs($difference) < 5e-5 ? 0.0 : $difference}]
}

put "\nPorts"
put [format "%-11s %5s %11s %11s %11s %10s %10s %10s  %s" group check slack_ns zeroed_ns change_ns port_ns zeroed_ns change_ns worst_end]
foreach {pattern direction side role} $port_groups {
    set before [dict get $paths_laid_out $pattern]
    set after  [dict get $paths_zeroed $pattern]
    if {![llength $before] || ![llength $after]} {
        put [format "%-11s %5s %11s" $pattern [expr {$side eq "max" ? "setup" : "hold"}] "untimed"]
        continue
    }
    lassign $before side slack port_time end
    lassign $after  side zeroed_slack zeroed_time
    put [format "%-11s %5s %11.4f %11.4f %11s %10.4f %10.4f %10s  %s" $pattern [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack $zeroed_slack [change $slack $zeroed_slack] $port_time $zeroed_time [change $port_time $zeroed_time] $end]
}

put "\nPort registers"
put [format "%-10s %9s %12s %12s %12s %12s" clock registers mean_ns zeroed_ns skew_ns zeroed_ns]
foreach clock {core_clk ring_clk} {
    lassign [dict get $skews_laid_out $clock] count mean_time skew
    lassign [dict get $skews_zeroed $clock] count zeroed_mean zeroed_skew
    put [format "%-10s %9d %12.4f %12.4f %12.4f %12.4f" $clock $count $mean_time $zeroed_mean $skew $zeroed_skew]
}

# -----------------------------------------------------------------------------
# Memory clock
# -----------------------------------------------------------------------------

# Read with the delay cell zeroed, which the memory clock does not pass.
set macros [get_cells -filter "ref_name == $node_master || ref_name == $sym_master" *]
if {![llength $macros]} { error "delay cell cost: no memory" }
set root [get_cells -filter "ref_name == $macro_clock_root" macro_clock_root]
if {![llength $root]} { error "delay cell cost: no memory clock root" }
put "\nMemory clock"
put [format "%-40s %10s" pin arrival_ns]
put [format "%-40s %10.4f" macro_clock_root/A [arrival [get_pins macro_clock_root/A] core_clk]]
put [format "%-40s %10.4f" macro_clock_root/X [arrival [get_pins macro_clock_root/X] core_clk]]
set macro_times {}
foreach macro $macros {
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        if {![llength [get_property $clock_pin clocks]]} continue
        lappend macro_times [arrival $clock_pin core_clk]
    }
}
put [format "%-40s %10.4f" "memory clock pins, min of [llength $macro_times]" [tcl::mathfunc::min {*}$macro_times]]
put [format "%-40s %10.4f" "memory clock pins, max" [tcl::mathfunc::max {*}$macro_times]]

# -----------------------------------------------------------------------------
# Delay chains from the kit's Liberty
# -----------------------------------------------------------------------------

# Rising delay and slew of a cell's A to X arc, by bilinear interpolation in
# the table of the library at the given input slew and load.
proc liberty_text {corner} {
    set channel [open $::platform_dir/lib/sg13g2_stdcell_[dict get $::suffixes $corner].lib]
    set text [read $channel]
    close $channel
    return $text
}

proc cell_block {text cell} {
    set start [string first "cell ($cell)" $text]
    if {$start < 0} { error "delay cell cost: no cell $cell in the library" }
    set end [string first "\n  cell (" $text $start+1]
    string range $text $start [expr {$end < 0 ? "end" : $end}]
}

proc table {block name} {
    set at [string first "$name (" $block]
    if {$at < 0} { error "delay cell cost: no table $name" }
    set block [string range $block $at end]
    if {![regexp {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\)} $block -> slews loads values]} {
        error "delay cell cost: table $name is not read"
    }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $values] { split [string trim $row \"] , }]
    list [split $slews ,] [split $loads ,] $rows
}

proc lookup {table slew load} {
    lassign $table slews loads rows
    set i [bracket $slews $slew]
    set j [bracket $loads $load]
    set x0 [lindex $slews $i]; set x1 [lindex $slews $i+1]
    set y0 [lindex $loads $j]; set y1 [lindex $loads $j+1]
    set u [expr {($slew - $x0) / ($x1 - $x0)}]
    set v [expr {($load - $y0) / ($y1 - $y0)}]
    set v00 [lindex $rows $i $j];   set v01 [lindex $rows $i $j+1]
    set v10 [lindex $rows $i+1 $j]; set v11 [lindex $rows $i+1 $j+1]
    expr {(1 - $u) * (1 - $v) * $v00 + (1 - $u) * $v * $v01 + $u * (1 - $v) * $v10 + $u * $v * $v11}
}

proc bracket {axis value} {
    for {set i 0} {$i < [llength $axis] - 2} {incr i} {
        if {$value <= [lindex $axis $i+1]} break
    }
    return $i
}

# A stage drives the next cell of its kind and 5 fF of wire. Its slew is
# iterated to the chain's steady value.
set chain_wire_pf 0.005
proc stage {text cell} {
    set block [cell_block $text $cell]
    if {![regexp {pin \(A\)[^\}]*?capacitance : ([0-9.]+)} $block -> input_pf]} { error "delay cell cost: no input capacitance of $cell" }
    if {![regexp {area : ([0-9.]+)} $block -> area]} { error "delay cell cost: no area of $cell" }
    set load [expr {$input_pf + $::chain_wire_pf}]
    set delay_table [table $block cell_rise]
    set slew_table  [table $block rise_transition]
    set slew 0.1
    for {set i 0} {$i < 20} {incr i} { set slew [lookup $slew_table $slew $load] }
    list [lookup $delay_table $slew $load] $slew $area
}

set chain_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set chain_targets {0.3 0.8 2.0}
set stages {}
foreach chain_corner {slow typ fast} {
    set text [liberty_text $chain_corner]
    foreach cell $chain_cells { dict set stages $chain_corner $cell [stage $text $cell] }
}
put "\nDelay chains"
put [format "%-22s %8s %9s %9s %9s %9s  %s" cell area_um2 slow_ns slow_slew typ_ns fast_ns "stages at slow for [join $chain_targets {, }] ns, and their delay at slow, typ and fast"]
foreach cell $chain_cells {
    lassign [dict get $stages slow $cell] slow_delay slow_slew area
    set typ_delay  [lindex [dict get $stages typ $cell] 0]
    set fast_delay [lindex [dict get $stages fast $cell] 0]
    set counts {}
    foreach target $chain_targets {
        set count [expr {int(ceil($target / $slow_delay))}]
        lappend counts [format "%d:%.3f/%.3f/%.3f" $count [expr {$count * $slow_delay}] [expr {$count * $typ_delay}] [expr {$count * $fast_delay}]]
    }
    put [format "%-22s %8.2f %9.4f %9.4f %9.4f %9.4f  %s" $cell $area $slow_delay $slow_slew $typ_delay $fast_delay [join $counts "  "]]
}

put "\ndelay cell cost: done"
close $channel
puts [read [set channel [open $report_file]]][close $channel]
