# -----------------------------------------------------------------------------
# scan_enable.tcl  Scan enable tree and its paths at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/read_parasitics.tcl
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)

read_db $::env(FINAL_DB)
set_thread_count 3

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view macro_view
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_dir/lib/${node_master}_$macro_view.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sym_master}_$macro_view.lib

# The parasitics are read before the constraints, whose port delays count
# from the mean clock arrival, and again after them, because a load set by
# the constraints is timed wrongly until the SPEF is read once more.
read_parasitics $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

set block [ord::get_db_block]
set port  [get_ports scan_en]

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------

# Ring domain endpoints form one class, whatever their cell.
proc endpoint_class {pin clock} {
    if {$clock eq "ring_clk"} { return ring_domain }
    set inst [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} { return memory }
    set cell [get_name [get_property $inst liberty_cell]]
    if {[string match sg13g2_sdf* $cell] && [get_name [$pin port]] eq "SCE"} { return scan_flop }
    if {[string match sg13g2_slgcp* $cell] && [get_name [$pin port]] eq "SCE"} { return clock_gate }
    return other
}

set classes {scan_flop clock_gate memory ring_domain other}
set summary [open $out_dir/scan_enable_$corner.txt w]
puts $summary [format "%-12s %-6s %-12s %8s %10s" corner check class endpoints slack_ns]

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    # An endpoint can end one path of each launch clock, in its clock's group
    # or in the group of its path delay exception.
    set ends {}
    set worst {}
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { error "scan enable: no $check path from scan_en is timed at $corner" }
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set end [get_property $path endpoint]
        set class [endpoint_class $end $clock]
        set slack [get_property $path slack]
        dict set ends $class [get_full_name $end] 1
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    }
    set total 0
    foreach class $classes {
        if {![dict exists $ends $class]} continue
        set count [dict size [dict get $ends $class]]
        incr total $count
        puts $summary [format "%-12s %-6s %-12s %8d %10.4f" $corner $check $class $count [dict get $worst $class]]
    }
    set scan_worst [tcl::mathfunc::min {*}[dict values $worst]]
    puts $summary [format "%-12s %-6s %-12s %8d %10.4f" $corner $check scan_en $total $scan_worst]

    # Every path of the mode, for comparison
    puts $summary [format "%-12s %-6s %-12s %8s %10.4f" $corner $check mode "" [worst_slack -$side]]

    # Five paths of each group to distinct ends
    report_checks -from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/scan_enable_${corner}_$check.rpt
}

# -----------------------------------------------------------------------------
# Buffer tree
# -----------------------------------------------------------------------------

# Buffers and inverters from the port on form the tree, and every other pin
# that it drives is a leaf, such as a scan flop's or clock gate's test enable
# or the gate ahead of a memory enable.
set tree_cells 0
set leaves {}
set depths {}
set widest_net 0
set tree_slew 0.0
set waiting [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net depth
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set widest_net [expr {max($widest_net, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            incr tree_cells
            set tree_slew [expr {max($tree_slew, $slew)}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend waiting [list [$output getNet] [expr {$depth + 1}]] }
            }
        } else {
            dict set leaves $name [list $depth $slew [[$inst getMaster] getName]]
            lappend depths $depth
        }
    }
}
if {![dict size $leaves]} { error "scan enable: scan_en drives no leaf" }

set leaf_slew 0.0
set leaf_kinds {}
dict for {name values} $leaves {
    lassign $values depth slew master
    set leaf_slew [expr {max($leaf_slew, $slew)}]
    set kind [expr {[string match sg13g2_sdf* $master] ? "scan_flop" : [string match sg13g2_slgcp* $master] ? "clock_gate" : "logic"}]
    dict incr leaf_kinds $kind
}

puts $summary ""
puts $summary [format "%-26s %10d" tree_cells $tree_cells]
dict for {kind count} $leaf_kinds {
    puts $summary [format "%-26s %10d" leaves_$kind $count]
}
puts $summary [format "%-26s %10d" leaves [dict size $leaves]]
puts $summary [format "%-26s %10d" depth_min [tcl::mathfunc::min {*}$depths]]
puts $summary [format "%-26s %10d" depth_max [tcl::mathfunc::max {*}$depths]]
puts $summary [format "%-26s %10d" net_fanout_max $widest_net]
puts $summary [format "%-26s %10.4f" slew_leaf_max_ns $leaf_slew]
puts $summary [format "%-26s %10.4f" slew_tree_max_ns $tree_slew]
close $summary
puts [read [set channel [open $out_dir/scan_enable_$corner.txt]]][close $channel]
