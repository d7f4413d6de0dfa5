# ===========================================================================
# gating_lead.tcl : clock lead of every gate over its registers
# ===========================================================================

source $env(SETUP_TCL)
set corner $env(CORNER)

define_corners $corner
foreach file [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $env(FINAL_ODB)

# The views' SPEF is read before the SDC and again after it, as in the
# views' sessions. Placement estimates stand in only when asked for, for a
# layout that has no extraction yet.
set ::clock_tree_built 1
if {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne ""} {
    read_spef $env(SPEF_FILE)
    read_sdc $env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $env(SPEF_FILE)
    set parasitics "extracted"
} elseif {[info exists env(ESTIMATE_PARASITICS)] && $env(ESTIMATE_PARASITICS) eq "placement"} {
    read_sdc $env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $env(LAYER_RC_TCL)
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    puts "gating_lead: FAIL no SPEF_FILE given"
    exit 1
}

# ===========================================================================
# Arrivals and gated sinks
# ===========================================================================

# An arrival is taken midway between its early and late value, as in the
# skew figures, so that the derates do not count as lead.
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene $::corner -digits 2 $pin}
    if {![regexp "\\(($clock) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> name early late]} {
        return ""
    }
    list $name [expr {($early + $late) / 2.0}]
}

# Register and macro clock pins behind a gate, through the buffers and
# inverters of its branch, and any other pin that the branch reaches
proc gated_sinks {gate} {
    set registers {}
    set others {}
    set outputs [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $outputs]} {
        set outputs [lassign $outputs output]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $load is_register_clock]
                || ([get_property $cell is_memory] && [get_property $load is_clock])} {
                lappend registers $load
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend others $load
            }
        }
    }
    list $registers $others
}

# ===========================================================================
# Lead per gate
# ===========================================================================

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
    puts "gating_lead: FAIL no clock gate in $env(FINAL_ODB)"
    exit 1
}

set rows {}
set faults {}
set register_count 0
foreach gate $gates {
    set name [get_full_name $gate]
    set clock_pin [get_pins -of_objects $gate -filter "is_clock && direction == input"]
    set arrival [rise_arrival $clock_pin {\S+}]
    if {$arrival eq ""} {
        lappend faults "$name has no clock arrival at [get_full_name $clock_pin]"
        continue
    }
    lassign $arrival clock gate_arrival

    lassign [gated_sinks $gate] registers others
    if {![llength $registers]} {
        lappend faults "$name drives no register"
        continue
    }
    if {[llength $others]} {
        puts "gating_lead: note $name also drives [llength $others] other pins, first [get_full_name [lindex $others 0]]"
    }

    set earliest ""
    set latest ""
    set unread {}
    foreach pin $registers {
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            lappend unread [get_full_name $pin]
            continue
        }
        set value [lindex $arrival 1]
        if {$earliest eq "" || $value < $earliest} {
            set earliest $value
        }
        if {$latest eq "" || $value > $latest} {
            set latest $value
            set last [get_full_name $pin]
        }
    }
    if {[llength $unread]} {
        lappend faults "$name has [llength $unread] register clock pins without a $clock arrival, first [lindex $unread 0]"
        continue
    }
    incr register_count [llength $registers]
    lappend rows [list $name $gate_arrival $earliest $latest [expr {$latest - $gate_arrival}] \
                      [llength $registers] $last]
}

# ===========================================================================
# Report
# ===========================================================================

set rows [lsort -real -decreasing -index 4 $rows]
set width 4
foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 0]])}]
}
set out [open $env(REPORT_FILE) w]
puts $out "Clock lead of each gate over its registers at $corner, $parasitics, ps"
puts $out ""
puts $out [format "%-*s %8s %9s %8s %7s %9s  %s" $width gate gate earliest latest lead registers "latest register pin"]
foreach row $rows {
    lassign $row name gate_arrival earliest latest lead count last
    puts $out [format "%-*s %8.1f %9.1f %8.1f %7.1f %9d  %s" $width $name $gate_arrival $earliest $latest $lead \
                   $count $last]
}

foreach fault $faults {
    puts $out "gating_lead: FAIL $fault"
    puts "gating_lead: FAIL $fault"
}
if {[llength $rows]} {
    lassign [lindex $rows 0] name gate_arrival earliest latest lead count
    set summary [format "gating_lead: worst %s %.1f ps over %d registers" $name $lead $count]
    puts $out $summary
    puts $summary
}
set summary "gating_lead: $corner [llength $gates] gates, $register_count gated registers, $parasitics"
puts $out $summary
puts $summary
close $out
if {[llength $faults]} {
    exit 1
}
