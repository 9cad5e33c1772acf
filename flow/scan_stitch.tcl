# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# -----------------------------------------------------------------------------

# Chains 0 to 6 take the core_clk flops in bands from south to north, chain 7
# the ring_clk flops. Each band is walked in columns, up one and down the next.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

proc serpentine {flops column} {
    set ordered {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend ordered [list $inst $index $key]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $entry 0 }
}

# A synchronizer's first stage is followed by its own second stage, so that
# the chain adds no reader to the stage that may go metastable.
proc keep_synchronizers {chain} {
    set second {}
    foreach inst $chain {
        if {[regexp {^(.*)second_stage} [$inst getName] -> prefix]} { dict set second $prefix $inst }
    }
    set ordered {}
    foreach inst $chain {
        if {[regexp {^(.*)second_stage} [$inst getName] -> prefix]} continue
        lappend ordered $inst
        if {[regexp {^(.*)first_stage} [$inst getName] -> prefix] && [dict exists $second $prefix]} {
            lappend ordered [dict get $second $prefix]
            dict unset second $prefix
        }
    }
    concat $ordered [dict values $second]
}

# A chain ends on a flop with a functional reset, so that scan_out is known
# after reset in the functional mode. The nearest such flop to the chain's end
# is moved there, and synchronizer stages keep their places. A flop without a
# reset has its RESET_B tied high, and timing-driven placement may already
# have put buffers or inverters between the tie cell and the pin.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} { return 0 }
    set net [$pin getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 1 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc end_on_reset {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {[regexp {(first|second)_stage} [$inst getName]]} continue
        if {[has_reset $inst]} {
            return [concat [lreplace $chain $position $position] [list $inst]]
        }
    }
    error "scan: no flop with a reset in a chain of [llength $chain]"
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc stitch {block chain index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }

    # The RTL ties the scan outputs low until this step.
    set tied [$scan_out getNet]
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
}

set dbu         [$block getDbUnitsPerMicron]
set column      [expr {round($scan_column * $dbu)}]
set core_flops  [lsort -integer -index 2 [scan_flops core_clk]]
set ring_flops  [scan_flops ring_clk]
set chain_size  [expr {int(ceil([llength $core_flops] / double($core_chains)))}]

set bands {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend bands [lrange $core_flops [expr {$index * $chain_size}] [expr {($index + 1) * $chain_size - 1}]]
}

# A band with no flop that has a reset takes the nearest such flop of a
# neighbouring band that has more than one, and gives its own flop nearest to
# that band in return, so that the bands keep their lengths.
proc reset_flops {band} {
    lmap flop $band { expr {[has_reset [lindex $flop 0]] ? $flop : [continue]} }
}
for {set index 0} {$index < $core_chains} {incr index} {
    if {[llength [reset_flops [lindex $bands $index]]]} continue
    set band [lindex $bands $index]
    set swapped 0
    foreach neighbour [list [expr {$index + 1}] [expr {$index - 1}]] {
        if {$neighbour < 0 || $neighbour >= $core_chains} continue
        set other [lindex $bands $neighbour]
        set candidates [reset_flops $other]
        if {[llength $candidates] < 2} continue
        set order [expr {$neighbour > $index ? "-increasing" : "-decreasing"}]
        set given [lindex [lsort -integer -index 2 $order $candidates] 0]
        set taken [lindex [lsort -integer -index 2 [expr {$neighbour > $index ? "-decreasing" : "-increasing"}] $band] 0]
        set band [lreplace $band [lsearch -exact $band $taken] [lsearch -exact $band $taken] $given]
        set other [lreplace $other [lsearch -exact $other $given] [lsearch -exact $other $given] $taken]
        lset bands $index $band
        lset bands $neighbour $other
        puts "scan: band $index takes [[lindex $given 0] getName] from band $neighbour for its end"
        set swapped 1
        break
    }
    if {!$swapped} { error "scan: band $index has no flop with a reset, nor a neighbour to give one" }
}

set chains {}
foreach band $bands {
    lappend chains [end_on_reset [keep_synchronizers [serpentine $band $column]]]
}
lappend chains [end_on_reset [keep_synchronizers [serpentine $ring_flops $column]]]

set report [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    stitch $block $chain $index
    puts $report "chain $index [llength $chain] [lmap inst $chain { $inst getName }]"
    puts "scan: chain $index holds [llength $chain] flops"
    incr index
}
close $report
