# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups, their record and checks
# -----------------------------------------------------------------------------

# Every spare and tie cell of a group is named $spare_prefix followed by the
# group and the cell, and every stage finds them by that prefix.
proc spare_instances {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc is_spare {inst} {
    string match "${::spare_prefix}*" [$inst getName]
}

# Grid points of every area, west to east and south to north
proc spare_grid {} {
    set points {}
    foreach {area box columns rows} $::spare_areas {
        lassign $box x0 y0 x1 y1
        set pitch_x [expr {($x1 - $x0) / double($columns)}]
        set pitch_y [expr {($y1 - $y0) / double($rows)}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                lappend points [list $area [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
            }
        }
    }
    return $points
}

proc clock_root_net {clock} {
    set block [ord::get_db_block]
    set loads [[[$block findBTerm $clock] getNet] getITerms]
    if {[llength $loads] != 1} { error "spares: $clock drives [llength $loads] cells, not its root buffer alone" }
    set root [[lindex $loads 0] getInst]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "spares: the root buffer of $clock drives no net"
}

# The gate stands beside its clock's root buffer until placement moves it. Its
# test enable is scan_en, so that spare flops that a change puts on a chain shift.
proc spare_clock_gate {clock gate_name} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root_net [clock_root_net $clock]
    set root_cell [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set gate [odb::dbInst_create $block [$db findMaster $::spare_clock_gate_cell] $gate_name]
    set tie  [odb::dbInst_create $block [$db findMaster $::spare_clock_tie_cell] ${gate_name}_off]
    lassign [$root_cell getLocation] x y
    foreach inst [list $gate $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
    }
    set enable [odb::dbNet_create $block ${gate_name}_enable]
    [$tie findITerm L_LO] connect $enable
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm CLK] connect $root_net
    set gated [odb::dbNet_create $block ${gate_name}_clock]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    $tie setDoNotTouch 1
    $enable setDoNotTouch 1
    return $gated
}

# A ring domain register, but for the ring reset synchronizer at its pin, that
# placement left farther than the given distance (x plus y) from every ring
# spare flop moves straight toward the nearest one until it is that far. In
# run spin_ihp_12 ten of them lay 171 to 274 um away, beyond the readiness
# reach of 170 um.
proc pull_ring_registers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($reach * $dbu)}]
    set spares {}
    foreach inst [spare_instances] {
        if {[string match *ring_flop* [$inst getName]]} { lappend spares [$inst getLocation] }
    }
    if {![llength $spares]} { error "spares: no ring spare flop to pull the ring registers to" }
    set moved 0
    foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_spare $inst] || [string match u_ring_reset_sync.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best {}
        foreach spot $spares {
            lassign $spot sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
        }
        lassign $best distance sx sy
        if {$distance <= $limit} continue
        set share [expr {double($distance - $limit) / $distance}]
        $inst setLocation [expr {round($x + ($sx - $x) * $share)}] [expr {round($y + ($sy - $y) * $share)}]
        incr moved
    }
    puts "spares: $moved ring registers pulled within $reach um of a ring spare flop"
}

# Each gate's tie cell follows its gate, once placement has moved the gate.
proc place_spare_clock_ties {} {
    set block [ord::get_db_block]
    foreach {clock gate_name} $::spare_clock_gates {
        set gate [$block findInst $gate_name]
        set tie  [$block findInst ${gate_name}_off]
        lassign [$gate getLocation] x y
        $tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
}

# Rows of the core that hold the span from x0 to x1 at their own y
proc spare_rows {x0 x1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= round($x0 * $dbu) && [$box xMax] >= round($x1 * $dbu)} {
            lappend rows [list [$box yMin] $row]
        }
    }
    lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }
}

# -----------------------------------------------------------------------------
# Creation
# -----------------------------------------------------------------------------

# A group is a block of rows at its grid point, cells left to right with a gap
# of two sites, each tie cell ahead of the cells whose inputs it holds low.
proc create_spares {record} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set clock_nets [dict create core_clk [clock_root_net core_clk] ring_clk [clock_root_net ring_clk]]
    foreach {clock gate_name} $::spare_clock_gates {
        dict set clock_nets $clock [spare_clock_gate $clock $gate_name]
    }

    # The ring groups are the corridor groups nearest the ring clock's
    # registers as first placed.
    set ring_x 0.0
    set ring_y 0.0
    set ring_count 0
    foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
        incr ring_count
    }
    set ring_x [expr {$ring_x / $ring_count}]
    set ring_y [expr {$ring_y / $ring_count}]
    set points [spare_grid]
    set distances {}
    foreach point $points index [lsearch -all $points *] {
        lassign $point area x y
        if {$area ne $::spare_ring_area} continue
        lappend distances [list $index [expr {abs($x - $ring_x) + abs($y - $ring_y)}]]
    }
    set ring_groups [lmap entry [lrange [lsort -real -index 1 $distances] 0 [expr {$::spare_ring_groups - 1}]] { lindex $entry 0 }]

    set channel [open $record w]
    puts $channel [join {name master group area x_um y_um orient clock tie} "\t"]
    set created 0
    set tie_nets {}
    foreach point $points group [lsearch -all $points *] {
        lassign $point area center_x center_y
        set group_name [format "%sg%02d" $::spare_prefix $group]
        set rows $::spare_group_rows
        if {$group in $ring_groups} { lappend rows $::spare_ring_row }

        set widths {}
        foreach row $rows {
            set width 0
            foreach {kind master} $row {
                incr width [expr {[[$db findMaster $master] getWidth] + 2 * $site_width}]
            }
            lappend widths $width
        }
        set span [tcl::mathfunc::max {*}$widths]
        set x0 [expr {round($center_x * $dbu) - $span / 2}]
        set core_rows [spare_rows [expr {$x0 / double($dbu)}] [expr {($x0 + $span) / double($dbu)}]]
        set first -1
        set best 0
        foreach row $core_rows index [lsearch -all $core_rows *] {
            set y [[$row getBBox] yMin]
            set distance [expr {abs($y + [llength $rows] * [[$row getSite] getHeight] / 2 - $center_y * $dbu)}]
            if {$index + [llength $rows] <= [llength $core_rows] && ($first < 0 || $distance < $best)} {
                set first $index
                set best $distance
            }
        }
        if {$first < 0} { error "spares: no rows for group $group_name at $center_x $center_y" }

        set tie_net NULL
        set tie_name ""
        set tie_loads 0
        foreach row $rows core_row [lrange $core_rows $first [expr {$first + [llength $rows] - 1}]] {
            set origin [[$core_row getBBox] xMin]
            set x [expr {$origin + (($x0 - $origin) / $site_width) * $site_width}]
            set y [[$core_row getBBox] yMin]
            set orient [$core_row getOrient]
            foreach {kind master_name} $row {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${group_name}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                [$inst findITerm VDD] connect $vdd
                [$inst findITerm VSS] connect $vss
                set clock -
                set tie -
                if {[string match tie* $kind]} {
                    set tie_name ${group_name}_$kind
                    set tie_net [odb::dbNet_create $block ${group_name}_low_[string range $kind 4 end]]
                    [$inst findITerm L_LO] connect $tie_net
                    lappend tie_nets $tie_net
                    $inst setDoNotTouch 1
                    set tie_loads 0
                } else {
                    foreach iterm [$inst getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        if {![$iterm isInputSignal]} continue
                        if {$pin eq "CLK"} {
                            set clock [expr {[string match ring* $kind] ? "ring_clk" : "core_clk"}]
                            $iterm connect [dict get $clock_nets $clock]
                            continue
                        }
                        $iterm connect $tie_net
                        incr tie_loads
                        set tie $tie_name
                    }
                    if {$tie_loads > $::spare_tie_fanout} { error "spares: $tie_name holds $tie_loads inputs" }
                    if {![$master isSequential]} { $inst setDoNotTouch 1 }
                }
                puts $channel [join [list [$inst getName] $master_name $group $area \
                    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $orient $clock $tie] "\t"]
                incr created
                set x [expr {$x + [$master getWidth] + 2 * $site_width}]
            }
        }
    }
    close $channel
    foreach net $tie_nets { $net setDoNotTouch 1 }
    puts "spares: $created cells in [llength $points] groups, ring groups $ring_groups"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Each stage stops if a spare of the record is missing, has another cell, has
# moved or is no longer FIXED, or if a cell with the prefix is not recorded.
proc check_spares {record} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $record]
    gets $channel
    set expected [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] name master group area x y orient
        dict set expected $name [list $master $x $y $orient]
    }
    close $channel
    set faults {}
    set found 0
    foreach inst [spare_instances] {
        set name [$inst getName]
        if {![dict exists $expected $name]} { lappend faults "$name is not in the record"; continue }
        lassign [dict get $expected $name] master x y orient
        lassign [$inst getLocation] at_x at_y
        set place [list [format %.3f [expr {$at_x / double($dbu)}]] [format %.3f [expr {$at_y / double($dbu)}]] [$inst getOrient]]
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName], not $master" }
        if {$place ne [list $x $y $orient]} { lappend faults "$name stands at $place, not $x $y $orient" }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        incr found
    }
    if {$found != [dict size $expected]} { lappend faults "[expr {[dict size $expected] - $found}] recorded spares are missing" }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "spares: $fault" }
        error "spares: [llength $faults] faults against $record"
    }
    puts "spares: $found cells as recorded"
}

# Spare flops and their clock gates join the clock tree as free sinks, and
# are kept from then on.
proc keep_spare_flops {} {
    set kept 0
    foreach inst [spare_instances] {
        if {[[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    set block [ord::get_db_block]
    foreach {clock gate_name} $::spare_clock_gates {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} { error "spares: no clock gate $gate_name" }
        $gate setDoNotTouch 1
    }
    puts "spares: $kept flops kept"
}

# -----------------------------------------------------------------------------
# Track access of the open outputs
# -----------------------------------------------------------------------------

# An open output has no net, so the router would run other nets over it and
# leave a later change no track to reach it. While the block is routed, a
# via landing on the first routing layer above each open output is kept clear:
# on a track over the pin's shape, as far as the shapes allow from the cell's
# other signal pins, whose access it must not shut.
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, max($bx0 - $ax1, $ax0 - $bx1)) + max(0, max($by0 - $ay1, $ay0 - $by1))}
}

proc hold_spare_outputs {layer width height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [lsort -integer -unique [[$block findTrackGrid $tech_layer] getGridX]]
    set half_x [expr {round($width * $dbu / 2)}]
    set half_y [expr {round($height * $dbu / 2)}]
    set held 0
    set missed {}
    foreach inst [spare_instances] {
        set others {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach shape [$iterm getGeometries] {
                set rect [lindex $shape 1]
                lappend others [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
            set best {}
            set best_gap -1
            foreach shape [$iterm getGeometries] {
                set rect [lindex $shape 1]
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                foreach x $grid {
                    if {$x < [$rect xMin]} continue
                    if {$x > [$rect xMax]} break
                    set pad [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
                    set gap 1e9
                    foreach other $others { set gap [expr {min($gap, [box_gap $pad $other])}] }
                    if {$gap > $best_gap} {
                        set best $pad
                        set best_gap $gap
                    }
                }
            }
            if {![llength $best]} {
                lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            odb::dbObstruction_create $block $tech_layer {*}$best
            incr held
        }
    }
    puts "spares: $held open outputs kept clear on $layer, [llength $missed] with no track over them"
    foreach pin [lrange $missed 0 9] { puts "spares: no $layer track over $pin" }
    return $held
}

proc release_spare_outputs {layer} {
    set block [ord::get_db_block]
    set released 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ne $layer} continue
        odb::dbObstruction_destroy $obstruction
        incr released
    }
    set open 0
    foreach inst [spare_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$released > $open} { error "spares: $released obstructions on $layer freed for $open open outputs" }
    puts "spares: $released open outputs freed on $layer"
}
