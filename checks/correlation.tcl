# ===========================================================================
# correlation.tcl : path delays from extraction or from estimates
# ===========================================================================

source $env(SETUP_TCL)
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set parasitics $env(PARASITICS)
switch $parasitics {
    extracted {
        read_spef $env(SPEF_FILE)
    }
    placement {
        source $env(LAYER_RC_TCL)
        estimate_parasitics -placement
    }
    global_route {
        source $env(LAYER_RC_TCL)
        estimate_parasitics -global_routing
    }
    default {
        error "correlation: unknown parasitics $parasitics"
    }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# The launch clock's late rising arrival at the start register's clock pin,
# or the startpoint's own arrival for a port
proc launch_arrival {end} {
    set start [[$end path] start_path]
    set pin [$start pin]
    if {[$pin is_top_level_port]} {
        return [$start arrival]
    }
    set pins [[$end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
    set vertex [lindex [$clock_pin vertices] 0]
    return [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# A pin, or a port by its name
proc find_object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    return [get_ports $name]
}

proc path_line {end} {
    set points [$end points]
    set pins {}
    foreach point $points {
        lappend pins [get_full_name [$point pin]]
    }
    set launch [launch_arrival $end]
    set arrival [$end data_arrival_time]
    format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s" [lindex $pins 0] [lindex $pins end] \
        [expr {[$end slack] * 1e12}] [expr {$arrival * 1e12}] \
        [expr {($arrival - $launch) * 1e12}] [join $pins " "]
}

set out [open $env(PATHS_FILE).new w]
puts $out "# $parasitics\tstart\tend\tslack_ps\tarrival_ps\tdelay_ps\tpins"

if {$parasitics eq "extracted"} {
    # The worst path to each endpoint, worst endpoints first. PATH_FROM and
    # PATH_TO, cell and pin patterns, narrow the paths to one class.
    set count $env(PATH_COUNT)
    set class {}
    if {[info exists env(PATH_FROM)]} {
        lappend class -from [get_cells $env(PATH_FROM)] -to [get_pins $env(PATH_TO)]
    }
    set ends [find_timing_paths -path_delay max {*}$class -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        puts $out [path_line $end]
    }
} else {
    # Each path of the extracted list, through the same pins
    set paths [open $env(EXTRACTED_PATHS)]
    while {[gets $paths line] >= 0} {
        if {[string match #* $line]} continue
        set pins [split [lindex [split $line \t] end] " "]
        set through {}
        foreach pin [lrange $pins 1 end-1] {
            lappend through -through [find_object $pin]
        }
        set start [lindex $pins 0]
        set end [lindex $pins end]
        set found [find_timing_paths -path_delay max -from [find_object $start] {*}$through \
            -to [find_object $end]]
        if {[llength $found] == 0} {
            puts $out "$start\t$end\tmissing"
        } else {
            puts $out [path_line [lindex $found 0]]
        }
    }
    close $paths
}
close $out
file rename -force $env(PATHS_FILE).new $env(PATHS_FILE)
report_worst_slack -max -digits 3
