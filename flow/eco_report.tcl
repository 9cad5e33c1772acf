# -----------------------------------------------------------------------------
# eco_report.tcl  Timing of the changed layout on extracted wires
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/final.odb
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

# The routed session times its new wires on estimates, so the figures come
# from a session of their own on the open extractor's parasitics.
source flow/read_parasitics.tcl
set spef_dir $out_dir/eco_parasitics
exec env DEF=$out_dir/final.def SPEF_CORNERS=[list slow fast] SPEF_DIR=$spef_dir LEFS=$::env(LEFS) \
    {*}$::env(EXTRACTOR) flow/extract_def.tcl >& $out_dir/eco_extract.log
foreach corner {slow fast} {
    read_parasitics $spef_dir/$corner.spef -corner $corner
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source flow/report_stage.tcl

# Paths through the new nets, setup at slow and hold at fast
set changed [split [string trim [read [set channel [open $out_dir/changed_nets.txt]]]] "\n"]
close $channel
set pins {}
foreach name [lsearch -all -inline $changed eco_*] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins [$iterm getName]] }
    }
}
report_checks -path_delay max -corner slow -through $pins -group_path_count 10 -fields {slew cap fanout} > $out_dir/changed_setup.txt
report_checks -path_delay min -corner fast -through $pins -group_path_count 10 -fields {slew cap fanout} > $out_dir/changed_hold.txt
