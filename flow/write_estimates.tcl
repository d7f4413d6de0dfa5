# ===========================================================================
# write_estimates.tcl : placement and global-route estimates as SPEF
# ===========================================================================

source $env(SETUP_TCL)
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(LAYOUT_ODB)
source $env(LAYER_RC_TCL)

estimate_parasitics -placement -spef_file $env(OUT_DIR)/placement.spef
estimate_parasitics -global_routing -spef_file $env(OUT_DIR)/global_route.spef
