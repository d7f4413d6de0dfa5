# ===========================================================================
# gating_slack.tcl : worst slack at the clock gates' enables
# ===========================================================================

source $env(SETUP_TCL)
set corner $env(CORNER)

define_corners $corner
foreach file [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $env(FINAL_ODB)
read_spef $env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FILE)

# Enables of every clock gate, and the worst setup and hold at them
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
puts "gating_slack: $corner [llength $enables] gate enables"
set table [open $env(SLACK_TABLE) w]
puts $table "check\tslack_ps\tenable"
foreach kind {max min} {
    set worst ""
    set worst_pin ""
    foreach pin $enables {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack eq "INF"} continue
        puts $table [format "%s\t%.2f\t%s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name $pin]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "gating_slack: %s %s worst %.2f ps at %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $worst_pin]
}
close $table
