# ===========================================================================
# drt.tcl : detailed route and extracted timing
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

define_corners slow fast
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty -corner slow $file
}
foreach file [concat $::liberty(FF) $::macro_liberty] {
    read_liberty -corner fast $file
}
read_db $env(GRT_ODB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
    -output_drc $out_dir/drc.rpt -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out_dir/$top.odb
write_def $out_dir/$top.def

# ===========================================================================
# Extracted timing
# ===========================================================================

# Extraction refuses a layout with shorts. The timing of such a route then
# comes from placement estimates, and the route fails its check anyway.
if {[catch {extract_parasitics -ext_model_file $::rcx_rules} message]} {
    puts "drt: no extraction ($message), timing from placement estimates"
    estimate_parasitics -placement
} else {
    write_spef $out_dir/$top.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/$top.spef
    }
}
# Worst slack of one corner, from the end of each path group
proc worst_slack {delay corner} {
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -digits 2
    }
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set figures [open $out_dir/figures.txt w]
puts $figures [format "%-12s %8.2f" setup_slow [worst_slack max slow]]
puts $figures [format "%-12s %8.2f" hold_slow  [worst_slack min slow]]
puts $figures [format "%-12s %8.2f" hold_fast  [worst_slack min fast]]
close $figures

report_worst_slack -max > $out_dir/wns.txt
report_tns             >> $out_dir/wns.txt
report_worst_slack -min >> $out_dir/wns.txt
report_tns -min         >> $out_dir/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
source $env(SKEW_TCL)
write_clock_spread clk_core {slow fast} $out_dir/skew.txt
