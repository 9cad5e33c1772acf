# -----------------------------------------------------------------------------
# report_stage.tcl  Slack, limits and area of a layout stage
# -----------------------------------------------------------------------------

# Reports time the functional mode, with scan_en low again.
set_case_analysis 0 [get_ports scan_en]

set report [open $out_dir/timing.txt w]
foreach corner {slow fast} {
    puts $report [format "%-26s %8.3f" "setup_wns_ns $corner" [worst_slack -max -corner $corner]]
    puts $report [format "%-26s %8.3f" "setup_tns_ns $corner" [total_negative_slack -max -corner $corner]]
    puts $report [format "%-26s %8.3f" "hold_wns_ns $corner"  [worst_slack -min -corner $corner]]
    puts $report [format "%-26s %8.3f" "hold_tns_ns $corner"  [total_negative_slack -min -corner $corner]]
}
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "%-26s %8d" cells $cells]
puts $report [format "%-26s %8.0f" cell_area_um2 $cell_area]
# The node macro's platform Liberty gives its read data a capacitance limit of
# 6.4e-14 pF, a unit slip that no load meets, so those pins are not counted.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violations 0
foreach line [split $limits "\n"] {
    if {[string match "*(VIOLATED)*" $line] && ![string match "*u_macro/A_DOUT*" $line]} { incr violations }
}
puts $report [format "%-26s %8d" limit_violations $violations]
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out_dir/setup_end.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out_dir/hold_end.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} > $out_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area > $out_dir/area.txt
puts [read [set channel [open $out_dir/timing.txt]]][close $channel]
