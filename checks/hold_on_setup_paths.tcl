# ===========================================================================
# hold_on_setup_paths.tcl : hold cells on the worst setup paths
# ===========================================================================

source $env(SETUP_TCL)
set corner $env(CORNER)
foreach file [concat $::liberty($corner) $::macro_liberty] {
    read_liberty $file
}
read_db $env(LAYOUT_ODB)

# The SPEF comes before the SDC, as at sign-off, so that the port budgets
# count from the same register.
set ::clock_tree_built 1
read_spef $env(SPEF_FILE)
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FILE)

# ===========================================================================
# SS: hold cells on the worst setup paths, one path an endpoint
# ===========================================================================

if {$corner eq "SS"} {
    set out [open $env(LIST_FILE) w]
    set rank 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count $env(PATH_COUNT) \
                          -endpoint_path_count 1 -sort_by_slack] {
        incr rank
        if {$rank > $env(PATH_COUNT)} break
        set path [$path_end path]
        set end [get_full_name [$path_end pin]]
        set start [get_full_name [[$path start_path] pin]]
        set slack [format %.2f [sta::time_sta_ui [$path_end slack]]]
        foreach pin [$path pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {![llength $cell]} continue
            set name [get_full_name $cell]
            if {![regexp {^hold[0-9]+$} $name]} continue
            if {[get_property $pin direction] ne "output"} continue
            puts $out [join [list $name [get_property $cell ref_name] $rank $slack $end $start] "\t"]
        }
    }
    close $out
    puts "hold_on_setup_paths: [expr {min($rank, $env(PATH_COUNT))}] setup paths read at SS"
    exit
}

# ===========================================================================
# FF: hold slack through each listed cell, with and without its delay
# ===========================================================================

set in [open $env(LIST_FILE)]
set rows [split [string trim [read $in]] "\n"]
close $in
set out [open $env(REPORT_FILE) w]
puts $out [format "%-12s %-20s %5s %9s %9s %9s  %-28s %s" cell master rank setup hold delay \
    "setup start" "hold end at $corner"]
set seen {}
foreach row $rows {
    if {$row eq ""} continue
    lassign [split $row "\t"] name master rank setup end start
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set hold_end ""
    set hold_slack ""
    foreach path_end [find_timing_paths -path_delay min -through $output -group_path_count 1] {
        set hold_end [get_full_name [$path_end pin]]
        set hold_slack [format %.2f [sta::time_sta_ui [$path_end slack]]]
    }
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    puts $out [format "%-12s %-20s %5s %9s %9s %9.2f  %-28s %s" $name $master $rank $setup $hold_slack $delay \
        $start $hold_end]
}
close $out
puts "hold_on_setup_paths: [dict size $seen] hold cells on the worst setup paths"
