# -----------------------------------------------------------------------------
# eco_metal.tcl  Metal-only change on the release's final database
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(BASE_DB)
source flow/corners.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set_thread_count $route_threads
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

set cells_before [llength [$block getInsts]]

# -----------------------------------------------------------------------------
# Connections of the change
# -----------------------------------------------------------------------------

# Names in the database keep the netlist's escapes of brackets.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

set channel [open $::env(CONNECTIONS)]
gets $channel
set touched {}
set held {}
set created 0
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] inst_name pin net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }

    # Spares, their ties and tie nets are kept from the tools by dont_touch,
    # which also bars this edit. It is put back once the pins are connected.
    set old [$iterm getNet]
    foreach object [list $inst $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    $iterm connect $net
    lappend touched [$net getName]
}
close $channel
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets change their pins, $created of them new"

# -----------------------------------------------------------------------------
# Routes of the changed nets
# -----------------------------------------------------------------------------

global_route -start_incremental
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

set channel [open $out_dir/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }
check_placement

set channel [open $out_dir/changed_nets.txt w]
puts $channel [join $touched "\n"]
close $channel

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

check_spares $::env(SPARES)
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $out_dir/final.v

if {$markers} { error "eco: $markers router violations are left" }
