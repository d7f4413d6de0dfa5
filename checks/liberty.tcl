# ===========================================================================
# liberty.tcl : slow-corner Liberty files of the set-up, in read order
# ===========================================================================

source [lindex $argv 0]
puts [concat $::liberty(SS) $::macro_liberty]
