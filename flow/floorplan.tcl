# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-outs, pins and power grid
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

read_verilog $::env(NETLIST)
link_design rsdec
read_sdc $::env(SDC)
source flow/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is fixed. The utilization that the netlist gives in it is
# reported, with the scan flops that replace its plain flops counted.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}

lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

set node_w [expr {[[$db findMaster $node_master] getWidth] / double($dbu)}]
set node_h [expr {[[$db findMaster $node_master] getHeight] / double($dbu)}]
set sym_w  [expr {[[$db findMaster $sym_master] getWidth] / double($dbu)}]
set sym_h  [expr {[[$db findMaster $sym_master] getHeight] / double($dbu)}]
set column_h [expr {4 * $sym_h + 3 * $symbol_channel}]
if {$macro_plan eq "single"} { set column_h $sym_h }
if {$macro_plan in {column single} && ($column_h + 2 * $macro_halo_y > $core_h || 3 * $node_w + 2 * $node_gap + $sym_w + $symbol_east_gap > $core_w)} {
    error "floorplan: core $core_w x $core_h um is too small for the macros"
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
source flow/tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
set die [$block getDieArea]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" $core_w $core_h [expr {$core_w * $core_h}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "floorplan: utilization %.3f in the fixed core, target %.2f" \
    [expr {($cell_area + $scan_area + $macro_area) / ($core_w * $core_h)}] $utilization]

# -----------------------------------------------------------------------------
# Node memory rows
# -----------------------------------------------------------------------------

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Three strips along each long edge from the west, pins facing the band between.
set node_macros [macros_of $block $node_master]
if {[llength $node_macros] != 6} { error "floorplan: expected 6 node macros, found [llength $node_macros]" }
foreach inst $node_macros index {0 1 2 3 4 5} {
    set column [expr {$index % 3}]
    set x [expr {$x0 + $column * ($node_w + $node_gap)}]
    if {$index < 3} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y1 - $node_h}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation MX
    }
}
set band_x1 [expr {$x0 + 3 * $node_w + 2 * $node_gap}]

# -----------------------------------------------------------------------------
# Symbol memories
# -----------------------------------------------------------------------------

set sym_macros [macros_of $block $sym_master]
set sym_count [expr {$macro_plan eq "single" ? 1 : 4}]
if {[llength $sym_macros] != $sym_count} {
    error "floorplan: expected $sym_count symbol macros, found [llength $sym_macros]"
}
switch $macro_plan {
    single {
        # One macro, its west edge at symbol_x or at the east end, centred in
        # the core height, its pin edge facing the output stage to the south.
        # The strips north and south of it are filled to a lower density.
        set sym_x [expr {$symbol_x > 0 ? $symbol_x : $x1 - $symbol_east_gap - $sym_w}]
        set sym_y [expr {$y0 + ($core_h - $sym_h) / 2.0}]
        place_macro -macro_name [[lindex $sym_macros 0] getName] -location [list $sym_x $sym_y] -orientation R0
        if {$symbol_strip_density > 0} {
            set strip_x0 [expr {$sym_x - $macro_halo_x}]
            set strip_x1 [expr {$sym_x + $sym_w + $macro_halo_x}]
            create_blockage -region [list $strip_x0 [expr {$sym_y + $sym_h + $macro_halo_y}] $strip_x1 $y1] \
                -max_density $symbol_strip_density
            create_blockage -region [list $strip_x0 $y0 $strip_x1 [expr {$sym_y - $macro_halo_y}]] \
                -max_density $symbol_strip_density
        }
    }
    column {
        # Four macros at the east end, pin edges facing the channels toward the middle.
        set column_x [expr {$x1 - $symbol_east_gap - $sym_w}]
        set top      [expr {$y0 + ($core_h + $column_h) / 2.0}]
        foreach inst $sym_macros index {0 1 2 3} {
            set y [expr {$top - ($index + 1) * $sym_h - $index * $symbol_channel}]
            set orientation [expr {$index < 2 ? "R0" : "MX"}]
            place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation
        }
        # The strips between the column and the north and south core edges
        # open only to the west. Filled to the common density, they overflowed
        # at global route in the compact outline.
        if {$symbol_strip_density > 0} {
            set strip_x [expr {$column_x - $macro_halo_x}]
            create_blockage -region [list $strip_x [expr {$top + $macro_halo_y}] $x1 $y1] -max_density $symbol_strip_density
            create_blockage -region [list $strip_x $y0 $x1 [expr {$top - $column_h - $macro_halo_y}]] \
                -max_density $symbol_strip_density
        }
    }
    block {
        # Two by two at the east end, midway between the input pins to the
        # north and the output pins to the south. The north pair is mirrored,
        # so that its pins face the input stage, and the south pair faces the
        # output stage.
        set block_h [expr {2 * $sym_h + $symbol_channel}]
        set east_x  [expr {$x1 - $symbol_east_gap - $sym_w}]
        set west_x  [expr {$east_x - $symbol_column_gap - $sym_w}]
        set south_y [expr {$y0 + ($core_h - $block_h) / 2.0 + $symbol_block_shift}]
        set north_y [expr {$south_y + $sym_h + $symbol_channel}]
        foreach inst $sym_macros place [list [list $west_x $north_y MX] [list $east_x $north_y MX] \
                                            [list $west_x $south_y R0] [list $east_x $south_y R0]] {
            lassign $place x y orientation
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        }
    }
    default { error "floorplan: unknown macro plan $macro_plan" }
}

foreach inst [concat $node_macros $sym_macros] { $inst setPlacementStatus FIRM }

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Rows stop short of every macro, so that its pins keep room for the router.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins stand where releases 1.0 to 1.3 put them: inputs north, outputs
# south, clocks, resets, ring input and test inputs west, ring output east,
# and each chain's scan ports at its band. The places were frozen from the
# abstract of release 1.3, since the pin placer moves them with the netlist.
source $pin_places

# -----------------------------------------------------------------------------
# Scan flops and power grid
# -----------------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/pdn.tcl

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
