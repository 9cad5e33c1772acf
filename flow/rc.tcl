# -----------------------------------------------------------------------------
# rc.tcl  Wire and via RC of the estimates, by corner
# -----------------------------------------------------------------------------

# The platform's correlated values per layer and per wire kind are kept, with
# the capacitance of each corner scaled as sign-off's extraction scales it.
# Each via takes the technology LEF's resistance, where the platform's script
# sets a tenth of it.
source $platform_dir/setRC.tcl

set layer_values {}
set wire_values {}
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        dict set layer_values $layer [list $ohms $farads]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        dict set wire_values $kind [list $ohms $farads]
    }
}
close $channel
if {[dict size $layer_values] != 5 || [dict size $wire_values] != 2} {
    error "rc: read [dict size $layer_values] layers and [dict size $wire_values] wire kinds from the platform, not 5 and 2"
}

# Stages with one Liberty corner take the slow corner's values.
proc set_corner_rc {corner scale layer_values wire_values} {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    dict for {layer values} $layer_values {
        lassign $values ohms farads
        set_layer_rc {*}$corner_option -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    dict for {kind values} $wire_values {
        lassign $values ohms farads
        set_wire_rc {*}$corner_option -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    dict for {layer ohms} $::via_ohms {
        if {$layer eq "Cont"} continue
        set_layer_rc {*}$corner_option -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

if {[info exists timed_corners]} {
    foreach corner $timed_corners {
        set_corner_rc $corner [dict get $corner_capacitance_scale $corner] $layer_values $wire_values
    }
} else {
    set_corner_rc "" [dict get $corner_capacitance_scale slow] $layer_values $wire_values
}
