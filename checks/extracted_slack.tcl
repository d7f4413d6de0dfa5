# ===========================================================================
# extracted_slack.tcl : setup slack of every endpoint from extraction
# ===========================================================================

source $env(SETUP_TCL)
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
}
read_def $env(LAYOUT_DEF)

# The port budgets count from the clock arrival that the SDC finds when it
# is read, so the parasitics are in place before it and are read again
# after its loads, as at sign-off.
read_spef $env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(SPEF_FILE)

set out [open $env(SLACK_FILE) w]
puts $out "# endpoint slack (ps) of $env(LAYOUT_DEF) at SS"
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.3f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
close $out
report_worst_slack -max -digits 3
