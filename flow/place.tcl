# -----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair and placed timing
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/remove_unloaded.tcl
source flow/spares.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(FLOORPLAN_DB)
set read_physical 0
source flow/libraries.tcl
read_sdc $::env(SDC)
source flow/rc.tcl
set block [ord::get_db_block]

set_thread_count 8

# The layout frees scan_en, which the functional mode holds low, so that the
# shift paths are timed and repaired at the functional clock too.
free_scan_enable

# -----------------------------------------------------------------------------
# Capture registers under their macros
# -----------------------------------------------------------------------------

# The node macros' read data leaves little of the period for wire, so each
# slice's capture registers are held to a band in front of its macro's pins.
source flow/capture_regions.tcl

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spares stand FIXED before the incremental placement, which places the
# rest around them, and stay off the chains stitched above.
create_spares $out_dir/spares.tsv
global_placement -incremental -timing_driven -density $placement_density
# The floorplan's partial blockages serve the global placer alone; the legality
# check would fail the fixed spares that stand under them.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
place_spare_clock_ties
pull_ring_registers $spare_ring_pull

# Each synchronizer's first stage stands beside its second stage, so that the
# wire between them stays short and the pair stays within reach of the spares
# of its domain; placement pulled the ring domain's first stage 290 um toward
# its core-domain source in run spin_ihp_8.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)first_stage(.*)$} [$inst getName] -> prefix suffix]} continue
    set second [[ord::get_db_block] findInst "${prefix}second_stage${suffix}"]
    if {$second eq "NULL"} { error "place: no second stage beside [$inst getName]" }
    lassign [$second getLocation] x y
    $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
}

# Where a level asks for it, the first cell on each node memory output that
# stands farther than memory_load_reach from its pin is set in the capture
# band at the x of its pin. The placer set these cells by their
# loads, up to 450 um from their pins, and the memory pin then drove more than
# its 64 fF limit, which the flow's timer does not read.
if {$loads_at_memory_pins} {
    set moved 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $node_master} continue
        set box [$inst getBBox]
        set offset [expr {round(($macro_halo_y + $capture_band / 2.0) * $dbu)}]
        set band_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $offset : [$box yMax] + $offset}]
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            foreach load [[$pin getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[[$cell getMaster] isBlock] || [$cell isFixed]} continue
                lassign [$cell getLocation] x y
                if {abs($x - $pin_x) + abs($y - $band_y) < $memory_load_reach * $dbu} continue
                $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $band_y
                incr moved
            }
        }
    }
    puts "place: $moved cells set at their node memory pins"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Repair sizes and buffers but keeps the synthesized logic and pin order, so
# that the equivalence check pairs every cone with the RTL's.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$repair_setup_tool_options
remove_unloaded_cells
detailed_placement
check_placement
check_spares $out_dir/spares.tsv
estimate_parasitics -placement

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

source flow/report_paths.tcl
