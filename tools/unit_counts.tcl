# ===========================================================================
# unit_counts.tcl : gatesyn cell counts of each top-level unit
# ===========================================================================

set out_dir $env(OUT_DIR)
source $env(SETUP_TCL)

foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
}
flow_source $env(LAYER_RC_TCL)
set_dont_use $::synth_dont_use
set_tie_cells -high $::tie_high -low $::tie_low -per_port
set_thread_count $env(THREADS)

read_rtl -top $env(TOP) {*}$env(RTL_FILES)

# The units stay modules, so that each one's cells are counted apart. Their
# borders cost a little logic against the flat build of synth.tcl.
set_keep_hierarchy $env(UNITS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC_FILE)
synthesize

report_results    > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt

# One line a module for the floorplan and the run records: the module
# without its variant suffix, its cells and its area in um2.
set usage [open $out_dir/cells.txt]
set table [open $out_dir/units.tsv w]
puts $table "module\tcells\tarea"
set module ""
while {[gets $usage line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        set module [regsub {__[0-9a-f]+(\$[0-9]+)?$} $name ""]
        set module [regsub {\$[0-9]+$} $module ""]
        continue
    }
    if {$module ne "" && $module ne "design" && [regexp {^\s*([0-9]+)\s+([0-9.]+) cells$} $line -> cells area]} {
        puts $table "$module\t$cells\t$area"
        set module ""
    }
}
close $usage
close $table
