# -----------------------------------------------------------------------------
# report_paths.tcl  Placed timing by unit
# -----------------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} { return $unit }
    return top
}

# Reports time the functional mode, with scan_en low again.
set_case_analysis 0 [get_ports scan_en]

set report [open $out_dir/timing.txt w]
puts $report "wns_ns [format %.3f [worst_slack -max]]"
puts $report "tns_ns [format %.3f [total_negative_slack -max]]"

# Worst slack and failing endpoints of each pair of units, from the 2,000
# worst endpoints
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack] {
    set from  [unit_of [get_full_name [[$path startpoint] instance]]]
    set to    [unit_of [get_full_name [[$path endpoint] instance]]]
    set slack [sta::time_sta_ui [$path slack]]
    set key   "$from -> $to"
    if {![dict exists $failing $key]} { dict set failing $key 0 }
    if {$slack < 0} { dict incr failing $key }
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}
puts $report "\nunits (start -> end)                       failing  worst_ns"
foreach key [lsort [dict keys $worst]] {
    puts $report [format "  %-40s %7d  %8.3f" $key [dict get $failing $key] [dict get $worst $key]]
}
close $report

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/paths_end.txt
report_checks -path_delay max -to [get_clocks core_clk] -group_path_count 20 -fields {slew cap fanout} > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area > $out_dir/area.txt
puts [read [set channel [open $out_dir/timing.txt]]][close $channel]
