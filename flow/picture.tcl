# ===========================================================================
# picture.tcl : layout picture of a stage from its DEF
# ===========================================================================

source $env(SETUP_TCL)
read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
}
read_def $env(DEF_FILE)

# Supply straps would hide the cells, so only signal nets are drawn.
set width [expr {[info exists env(IMAGE_WIDTH)] ? $env(IMAGE_WIDTH) : 3000}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $env(IMAGE_FILE)
