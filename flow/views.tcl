# ===========================================================================
# views.tcl : hand-off views of the final block, one corner
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)
set corner  $env(CORNER)

# One corner a session. With several loaded, every timing model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach file [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $env(FINAL_ODB)

# The SDC has no set_driving_cell: the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same parasitics.
extract_parasitics -ext_model_file $::rcx_rules
write_spef $out_dir/${top}_$corner.spef
read_spef $out_dir/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib
report_worst_slack -max -digits 2 > $out_dir/slack_$corner.txt
report_worst_slack -min -digits 2 >> $out_dir/slack_$corner.txt
source $env(SKEW_TCL)
write_clock_spread clk_core $corner $out_dir/skew_$corner.txt

# Corner-free views come from the slow corner's session.
if {$corner eq "SS"} {
    write_abstract_lef $out_dir/$top.lef
    set physical {}
    foreach flavour {L R SL} {
        lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour TAPCELL_ASAP7_75t_$flavour
    }
    write_verilog -remove_cells $physical $out_dir/$top.v
    write_sdc -no_timestamp $out_dir/$top.sdc
}
