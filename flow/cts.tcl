# -----------------------------------------------------------------------------
# cts.tcl  Clock trees with advanced macro clocks
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/spares.tcl
source flow/clock_roots.tcl
source scripts/check_tree_roots.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(PLACED_DB)
source flow/corners.tcl
read_sdc $::env(SDC)
source flow/rc.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set_thread_count 8
free_scan_enable

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Each switching port meets a buffer first, so that the outside sees one
# known cell and the port's wire is not shared with the logic.
buffer_ports -inputs -outputs

# The resets are left out by buffer_ports, so each gets its buffer at its pin.
set dbu [$block getDbUnitsPerMicron]
foreach port $asynchronous_inputs {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    set box [$bterm getBBox]
    set location [list [expr {[$box xMax] / double($dbu) + 5.0}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 -location $location \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Later repair must not put logic back onto a port's own wire.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk ring_clk}} continue
    [$bterm getNet] setDoNotTouch 1
}
detailed_placement

# -----------------------------------------------------------------------------
# Macro clock branch
# -----------------------------------------------------------------------------

# The memories need more hold on their inputs than a register beside the pins
# gives, so their clock pins leave the register tree and take a branch of
# their own from the clock port, ahead of the root buffer. The registers' deeper
# tree then clocks them later than the memories.
set port_net   [[$block findBTerm core_clk] getNet]
set root_cells [lmap iterm [$port_net getITerms] { $iterm getInst }]
if {[llength $root_cells] != 1} { error "cts: core_clk drives [llength $root_cells] cells, not its root buffer alone" }
set root_cell  [lindex $root_cells 0]
set root_net   [[$root_cell findITerm X] getNet]

set macro_net [odb::dbNet_create $block $macro_clock_net]
$macro_net setSigType CLOCK
set macro_pins 0
foreach iterm [$root_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    $iterm disconnect
    $iterm connect $macro_net
    incr macro_pins
}
if {$macro_pins != $macro_clock_pins} {
    error "cts: found $macro_pins memory clock pins on [$root_net getName], not $macro_clock_pins"
}

# The symbol memory may take a branch of its own, for an earlier clock.
if {$symbol_clock_net ne ""} {
    set symbol_net [odb::dbNet_create $block $symbol_clock_net]
    $symbol_net setSigType CLOCK
    foreach iterm [$macro_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $sym_master} continue
        $iterm disconnect
        $iterm connect $symbol_net
    }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# The leaf clusters hold at most 8 sinks, the kit's fanout limit.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew \
    {*}$cts_tool_options

# The register tree delay below must serve every register, so the stage stops
# where the builder has copied a root buffer.
check_tree_roots core_clk
check_tree_roots ring_clk

# -----------------------------------------------------------------------------
# Memory tree
# -----------------------------------------------------------------------------

set macro_root [odb::dbInst_create $block [$db findMaster $macro_clock_root] macro_clock_root]
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm X] connect $macro_net
[$macro_root findITerm VDD] connect [$block findNet VDD]
[$macro_root findITerm VSS] connect [$block findNet VSS]
lassign [$root_cell getLocation] root_x root_y
$macro_root setLocation $root_x [expr {$root_y + 2 * [[$root_cell getMaster] getHeight]}]
$macro_root setPlacementStatus PLACED

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -clk_nets $macro_clock_net

if {$symbol_clock_net ne ""} {
    set symbol_root [odb::dbInst_create $block [$db findMaster $symbol_clock_root] symbol_clock_root]
    [$symbol_root findITerm A] connect $port_net
    [$symbol_root findITerm X] connect $symbol_net
    [$symbol_root findITerm VDD] connect [$block findNet VDD]
    [$symbol_root findITerm VSS] connect [$block findNet VSS]
    $symbol_root setLocation $root_x [expr {$root_y - 2 * [[$root_cell getMaster] getHeight]}]
    $symbol_root setPlacementStatus PLACED
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -clk_nets $symbol_clock_net
}

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------

# A delay cell behind the root buffer delays every register against the
# memories, which keeps their clock advance at both corners. It lies on the
# path that all registers share, so only the register to memory paths lose
# its delay, of which the least kept 0.94 ns of setup at 150 MHz.
foreach cell $register_delay_cells {
    insert_buffer -net [$root_net getName] -buffer_cell $cell -buffer_name register_tree_delay -net_name register_tree \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) - 10.0}]]
}
detailed_placement
separate_clock_roots {core_clk ring_clk} [concat [list $macro_clock_net] $symbol_clock_net]
check_placement

keep_spare_flops
check_spares $::env(SPARES)
write_db $out_dir/cts.odb

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
