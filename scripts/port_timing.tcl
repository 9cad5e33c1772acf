# -----------------------------------------------------------------------------
# port_timing.tcl  Worst slacks of the flat block and its ports
# -----------------------------------------------------------------------------

source flow/settings.tcl

set corner $::env(CORNER)
set spef   $::env(SPEF)

# -----------------------------------------------------------------------------
# Layout at one corner
# -----------------------------------------------------------------------------

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view node_view sym_view
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_dir/lib/${node_master}_$node_view.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$sym_view.lib

# The layout tool reads the final database. The open timer, which takes no
# database, reads the final netlist and gets its thread count on its command
# line.
if {[info exists ::env(FINAL_DB)]} {
    set_thread_count 4
    read_db $::env(FINAL_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design rsdec
}

# The parasitics are read again after the constraints, because a load set
# after the first arrival query is otherwise not timed.
set ::clock_tree_built 1
read_spef $spef
foreach file $::env(SDC) {
    source $file
}
set_propagated_clock [all_clocks]
read_spef $spef

# -----------------------------------------------------------------------------
# Slacks
# -----------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "corner\t$corner"
foreach clock [all_clocks] {
    puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}
puts $out "worst\tsetup\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst\thold\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Worst slack of each capture clock over a list of paths
proc worst_by_clock {worst paths} {
    foreach path $paths {
        # A path without a clock gives an empty string in the layout tool
        # and NULL in the open timer.
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        # A port timed on two clocks reaches the other clock's registers only
        # under a set_max_delay bound, which no view holds.
        set launch [get_property $path startpoint_clock]
        if {$launch ni {"" NULL} && $clock ne "none" && [get_name $launch] ne $clock} continue
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
    }
    return $worst
}

# One row for each port, check and clock, with the worst slack of its paths.
# A clock whose paths from the port lie beyond the first 1000 of their group
# is searched alone, because the two timers fill a group in different order
# (a reset port's few ring_clk paths among thousands of core_clk ones).
proc port_rows {out port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set toward [expr {$direction eq "-from" ? "-to" : "-from"}]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_by_clock {} [find_timing_paths $direction $port -path_delay $side -group_path_count 1000]]
    foreach clock [all_clocks] {
        if {[dict exists $worst [get_name $clock]]} continue
        set worst [worst_by_clock $worst [find_timing_paths $direction $port $toward $clock -path_delay $side -group_path_count 1]]
    }
    dict for {clock slack} $worst {
        puts $out "port\t[get_full_name $port]\t[get_property $port direction]\t$check\t$clock\t[format %.6f $slack]"
    }
}

proc slew_row {out port} {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    puts $out "slew\t[get_full_name $port]\t[format %.6f $rise]\t[format %.6f $fall]"
}

# The timing views take each input's late arcs with every other data input
# at its largest slew, which enters the input's paths wherever their cones
# meet. With SIDE_SLEWS, which gives those slews, the late rows of each input
# are timed the same way.
set data_inputs [all_inputs -no_clocks]
set data_names [lmap port $data_inputs {get_full_name $port}]
set side_slews {}
if {[info exists ::env(SIDE_SLEWS)]} {
    set file [open $::env(SIDE_SLEWS)]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] name slew
        if {$name ni $data_names || ![string is double -strict $slew]} {
            error "port_timing: $::env(SIDE_SLEWS): unparsed line '$line'"
        }
        dict set side_slews $name $slew
    }
    close $file
    foreach port $data_inputs {
        if {![dict exists $side_slews [get_full_name $port]]} {
            error "port_timing: $::env(SIDE_SLEWS) gives no slew for [get_full_name $port]"
        }
        set_input_transition [dict get $side_slews [get_full_name $port]] $port
    }
}

foreach port [all_inputs] {
    set side [dict exists $side_slews [get_full_name $port]]
    if {$side} { set_input_transition 0 $port }
    slew_row $out $port
    port_rows $out $port max
    if {$side} { set_input_transition [dict get $side_slews [get_full_name $port]] $port }
}
foreach port [all_outputs] {
    port_rows $out $port max
}
foreach port $data_inputs {
    if {[dict size $side_slews]} { set_input_transition 0 $port }
}
foreach port [concat [all_inputs] [all_outputs]] {
    port_rows $out $port min
}
puts $out "end"
close $out
