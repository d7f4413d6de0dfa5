# ===========================================================================
# finish.tcl : filler cells and the final database
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

read_db $env(ECO_ODB)

# Only plain fillers go in. Decap cells carry M1 that can break spacing to
# wires that are already routed. A gap takes the filler of its neighbours'
# threshold flavour, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
