# -----------------------------------------------------------------------------
# extract_def.tcl  Parasitics of a routed DEF, by corner
# -----------------------------------------------------------------------------

source flow/settings.tcl

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# -----------------------------------------------------------------------------
# Extraction of each corner
# -----------------------------------------------------------------------------

set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir
foreach corner $::env(SPEF_CORNERS) {
    set spef_file $spef_dir/$corner.spef
    source flow/extract.tcl
}
