# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of one corner to SPEF
# -----------------------------------------------------------------------------

# The stages source this inside procedures too, so the kit's folder is read
# from the global settings.
if {![info exists ::platform_dir]} { uplevel #0 {source flow/settings.tcl} }

# Capacitance scale of each corner on the nominal rules, as sign-off applies
# it. Resistance keeps its nominal value at every corner.
set corner_capacitance {
    slow 1.12
    typ  1
    fast 0.88
}
set capacitance_scale [dict get $corner_capacitance $corner]

# -----------------------------------------------------------------------------
# Via resistance
# -----------------------------------------------------------------------------

# The platform's wire settings leave each via a tenth of the technology LEF's
# resistance in the database. Extraction takes the LEF's values, as sign-off
# does, and the session gets its own back afterwards.
set tech [ord::get_db_tech]
set session_via_ohms {}
dict for {layer ohms} $::via_ohms {
    set cut [$tech findLayer $layer]
    dict set session_via_ohms $layer [$cut getResistance]
    $cut setResistance $ohms
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
write_spef $spef_file.nominal

dict for {layer ohms} $session_via_ohms { [$tech findLayer $layer] setResistance $ohms }

# The corner scales the SPEF's capacitance unit, which leaves every value of
# the nominal extraction as it is. The header's date is left empty, so that
# equal layouts give equal files.
set nominal_spef [open $spef_file.nominal r]
set corner_spef [open $spef_file w]
fconfigure $nominal_spef -translation binary
fconfigure $corner_spef -translation binary
set unit_found 0
while {!$unit_found && [gets $nominal_spef line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
        set unit_found 1
    }
    puts $corner_spef $line
}
fcopy $nominal_spef $corner_spef
close $nominal_spef
close $corner_spef
if {!$unit_found} { error "extract: $spef_file.nominal has no capacitance unit" }
file delete $spef_file.nominal
