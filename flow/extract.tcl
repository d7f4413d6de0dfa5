# ===========================================================================
# extract.tcl : parasitics of a routed DEF by the kit's rules
# ===========================================================================

source $env(SETUP_TCL)
read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
}
read_def $env(LAYOUT_DEF)

# The technology LEF gives the cut layers no resistance, so each takes the
# kit's value in ohms before extraction, as at sign-off.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6 8.2
    V7 8.2
    V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $env(SPEF_FILE)
