# -----------------------------------------------------------------------------
# clock_roots.tcl  Clock root cells on rail segments of their own
# -----------------------------------------------------------------------------

# A root cell is a buffer, inverter or delay cell that a clock port reaches
# through nets of at most two loads, within six cells. Each draws the current
# of a whole tree, so no two may share a rail segment between adjacent
# TopMetal1 feeds of its net.
proc clock_root_cells {clock_ports} {
    set block [ord::get_db_block]
    set roots {}
    foreach port $clock_ports {
        set queue [list [list [[$block findBTerm $port] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] > $::clock_root_loads || $depth >= 6} continue
            foreach iterm $loads {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
                set inputs  [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
                if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
                if {$inst in $roots} continue
                lappend roots $inst
                set next [[lindex $outputs 0] getNet]
                if {$next ne "NULL"} { lappend queue [list $next [expr {$depth + 1}]] }
            }
        }
    }
    return $roots
}

# x of the TopMetal1 straps of a supply net, in database units
proc top_strap_positions {net_name} {
    set block [ord::get_db_block]
    set positions {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] > [$box getDX]} { lappend positions [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
    }
    return [lsort -integer -unique $positions]
}

# Rails are shared by rows that abut, and a cell's top and bottom rails carry
# different nets, so keys of one net on one y are compared.
proc rail_keys {inst straps} {
    set box [$inst getBBox]
    set keys {}
    foreach y [list [$box yMin] [$box yMax]] {
        foreach x [list [$box xMin] [$box xMax]] {
            foreach net {VDD VSS} {
                set index 0
                foreach strap [dict get $straps $net] { if {$x > $strap} { incr index } }
                lappend keys "$y/$net/$index"
            }
        }
    }
    return [lsort -unique $keys]
}

proc root_conflicts {roots straps} {
    set owner [dict create]
    set conflicts {}
    foreach inst $roots {
        foreach key [rail_keys $inst $straps] {
            if {[dict exists $owner $key] && [dict get $owner $key] ne $inst} {
                lappend conflicts [list [dict get $owner $key] $inst $key]
            } else {
                dict set owner $key $inst
            }
        }
    }
    return $conflicts
}

# Every buffer and inverter of a tree built on the given nets, whatever its
# fanout
proc tree_cells {net_names} {
    set block [ord::get_db_block]
    set cells {}
    set queue [lmap name $net_names { $block findNet $name }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || $inst in $cells} continue
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            if {[llength $outputs] != 1} continue
            lappend cells $inst
            lappend queue [[lindex $outputs 0] getNet]
        }
    }
    return $cells
}

# A cell a quarter of the strap pitch from a VDD feed stands as far from the
# next VSS feed, where the drop that it causes on each rail is three quarters
# of what it causes midway between feeds.
proc quarter_point {inst straps} {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set positions [dict get $straps VDD]
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set best {}
    foreach strap $positions {
        foreach spot [list [expr {$strap - $pitch / 4}] [expr {$strap + $pitch / 4}]] {
            if {![llength $best] || abs($spot - $center) < abs($best - $center)} { set best $spot }
        }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $best - $center}] $y
}

# A strong clock cell moves to the row, within twelve rows up or down, with
# the fewest flops within 50 um of it along that row and the rows next to it.
# In run spin_ihp_16 the memory tree's 76 uW buffer stood among the root
# search's evaluators, whose flops toggle in most cycles, and the VDD rail
# there dropped 2.43 mV (0.202%) against 1.31 mV beside the same logic
# without it.
proc quiet_row {inst} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[$inst getMaster] getHeight]
    set core [$block getCoreArea]
    lassign [$inst getLocation] x y
    set reach [expr {50 * $dbu}]
    set flops {}
    foreach other [$block getInsts] {
        if {![[$other getMaster] isSequential] || [[$other getMaster] isBlock]} continue
        lassign [$other getLocation] ox oy
        if {abs($ox - $x) <= $reach && abs($oy - $y) <= 14 * $height} { lappend flops [list $ox $oy] }
    }
    set best_y $y
    set best_count -1
    for {set step -12} {$step <= 12} {incr step} {
        set row_y [expr {$y + $step * $height}]
        if {$row_y < [$core yMin] || $row_y + $height > [$core yMax]} continue
        set count 0
        foreach flop $flops {
            lassign $flop ox oy
            if {abs($oy - $row_y) <= $height} { incr count }
        }
        if {$best_count < 0 || $count < $best_count || ($count == $best_count && abs($step) < abs(($best_y - $y) / $height))} {
            set best_count $count
            set best_y $row_y
        }
    }
    $inst setLocation $x $best_y
}

# Each root that shares a segment with an earlier one moves by two rows at a
# time, up or down, until its segments are free; then the rows are legalised.
# The memory clock tree's cells, which drive the longest clock wires and were
# the worst IR drop of run spin_ihp_15 (a 77 uW buffer midway between feeds),
# join the roots and first move to a quarter point between feeds.
proc separate_clock_roots {clock_ports {strong_trees {}}} {
    set block [ord::get_db_block]
    set roots [clock_root_cells $clock_ports]
    set strong [tree_cells $strong_trees]
    foreach inst $strong { if {$inst ni $roots} { lappend roots $inst } }
    if {![llength $roots]} { error "clock roots: no root cell below $clock_ports" }
    set straps [dict create VDD [top_strap_positions VDD] VSS [top_strap_positions VSS]]
    foreach net {VDD VSS} {
        if {[llength [dict get $straps $net]] < 2} { error "clock roots: $net has no TopMetal1 straps" }
    }
    foreach inst $strong { quiet_row $inst }
    foreach inst $strong { quarter_point $inst $straps }
    set core [$block getCoreArea]
    set height [[[lindex $roots 0] getMaster] getHeight]
    set moved 0
    # Legalisation can push a root back onto a taken segment. The roots of
    # such a clash move again, at most seven more times. From the fifth round
    # the other root of each clash moves, and it first tries half a strap
    # pitch to either side, since legalisation keeps pushing a root back out
    # of a full row.
    set strap_pitch [expr {[lindex [dict get $straps VDD] 1] - [lindex [dict get $straps VDD] 0]}]
    set movers $roots
    for {set round 0} {$round < 8} {incr round} {
        set placed [lmap inst $roots { expr {$inst in $movers ? [continue] : $inst} }]
        set shifts [expr {$round < 4 ? {0} : [list [expr {-$strap_pitch / 2}] [expr {$strap_pitch / 2}] 0]}]
        foreach inst $movers {
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set taken {}
            foreach other $placed { lappend taken {*}[rail_keys $other $straps] }
            set clash 1
            foreach shift $shifts {
                set new_x [expr {$x + $shift}]
                if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} continue
                foreach step {0 2 -2 4 -4 6 -6 8 -8 10 -10} {
                    set new_y [expr {$y + $step * $height}]
                    if {$new_y < [$core yMin] || $new_y + [[$inst getMaster] getHeight] > [$core yMax]} continue
                    $inst setLocation $new_x $new_y
                    set clash 0
                    foreach key [rail_keys $inst $straps] { if {$key in $taken} { set clash 1 } }
                    if {!$clash} break
                }
                if {!$clash} break
            }
            if {$step != 0 || $shift != 0} { incr moved }
            lappend placed $inst
        }
        detailed_placement
        set conflicts [root_conflicts $roots $straps]
        if {![llength $conflicts]} break
        set side [expr {$round < 3 ? 1 : 0}]
        set movers [lsort -unique [lmap conflict $conflicts { lindex $conflict $side }]]
    }
    foreach conflict $conflicts {
        lassign $conflict first second key
        puts "clock roots: [$first getName] and [$second getName] share the rail segment $key"
    }
    if {[llength $conflicts]} { error "clock roots: [llength $conflicts] shared rail segments after legalisation" }
    puts "clock roots: [llength $roots] root cells on rail segments of their own, $moved moved"
    foreach inst $roots {
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        puts [format "clock roots: %-40s %-16s %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
