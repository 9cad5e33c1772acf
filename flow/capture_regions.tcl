# -----------------------------------------------------------------------------
# capture_regions.tcl  Regions for the node memory capture registers
# -----------------------------------------------------------------------------

# Slice m captures the read data of node macro m, so its capture registers go
# into a band of the same length just inside that macro's pin edge.
set dbu [$block getDbUnitsPerMicron]
set node_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $node_master} { lappend node_macros [list [$inst getName] $inst] }
}
set halo  [expr {round($macro_halo_y * $dbu)}]
set depth [expr {round($capture_band * $dbu)}]

foreach entry [lsort -dictionary -index 0 $node_macros] {
    lassign $entry name macro
    if {![regexp {g_macro\\?\[(\d+)\\?\]} $name -> slice]} { error "capture regions: no index in $name" }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $depth}]
    }

    set region [odb::dbRegion_create $block "capture_$slice"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "capture_$slice"]
    set members 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string match "u_interp.g_slice\\\[$slice\\\].u_slice.capture\\\[*" $plain]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 64} { error "capture regions: slice $slice has $members capture registers, not 64" }
}
puts "capture regions: [llength $node_macros] bands of $capture_band um"

# A single symbol macro gets a band in front of its pin edge, holding the
# output stage's read capture registers and the store's write port registers.
if {$macro_plan eq "single" && $symbol_capture_band > 0} {
    set macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sym_master} { set macro $inst }
    }
    if {$macro eq ""} { error "capture regions: no symbol macro" }
    set box [$macro getBBox]
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - round($symbol_capture_band * $dbu)}]
    set region [odb::dbRegion_create $block "capture_symbol"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "capture_symbol"]
    set members 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string match "u_output.captured\\\[*" $plain] || [string match "u_sym_store.write_*" $plain]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 91} { error "capture regions: the symbol band holds $members registers, not 91" }
    puts "capture regions: symbol band of $symbol_capture_band um"
}
