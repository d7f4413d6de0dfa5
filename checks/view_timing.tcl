# ===========================================================================
# view_timing.tcl : port timing or slack of the netlist view
# ===========================================================================

source $env(SETUP_TCL)
set corner $env(CORNER)
sta::suppress_msg 1212

# OpenSTA passes no clock edge through a clock gate whose enable or test
# enable is held at 1, so in shift mode the registers behind the gates
# would go untimed. The flip-flop libraries are read from copies in which
# the gates' clock arcs have no condition.
foreach file [concat $::liberty($corner) $::macro_liberty] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set in [open $file]
        set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $in]]
        close $in
        set file $env(OUT_FILE).[file tail $file]
        set out [open $file w]
        puts -nonewline $out $text
        close $out
    }
    read_liberty $file
    if {[string match $env(OUT_FILE).* $file]} {
        file delete $file
    }
}
read_verilog $env(NETLIST)
link_design $env(TOP)

# The parasitics are in place before the SDC, whose port budgets count from
# the clock arrival that it finds, and are read again after its loads.
read_spef $env(SPEF_FILE)
set ::clock_tree_built 1

# For the slack, the port budgets count from the register that sign-off
# chose (its sta.tsv). Registers within a tenth of a ps of the mean arrival
# differ by over 1 ps in early and late arrival, and this timer may rank
# them otherwise. The SDC is sourced from a copy in which sign-off's pick
# follows its helper.
set sdc_file $env(SDC_FILE)
if {[info exists env(REFERENCE_FILE)]} {
    set references {}
    set in [open $env(REFERENCE_FILE)]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set references [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $in
    foreach clock {clk_core clk_fabric} {
        if {![dict exists $references $clock]} {
            error "view_timing: $env(REFERENCE_FILE) names no reference register of $clock"
        }
    }
    set in [open $sdc_file]
    set text [read $in]
    close $in
    set helper {source /opt/signoff/sdc.tcl}
    if {[string first $helper $text] < 0} {
        error "view_timing: $sdc_file does not source the port budget helper"
    }
    proc pinned_reference {clock} {
        set name [dict get $::references $clock]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "view_timing: the netlist has no pin $name"
        }
        list -clock $clock -reference_pin $pin
    }
    set pinned {proc at_mean_arrival {clock} {pinned_reference $clock}}
    set sdc_file $env(OUT_FILE).sdc
    set out [open $sdc_file w]
    puts $out [string map [list $helper "$helper\n$pinned"] $text]
    close $out
    puts "view_timing: port budgets count from [join [dict values $references] {, }]"
}
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(SPEF_FILE)

set out [open $env(OUT_FILE).new w]
proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# ===========================================================================
# Slack, with the mode's own SDC as at sign-off
# ===========================================================================

if {$env(PART) eq "slack"} {
    puts $out "slack\tsetup\t[ps [sta::worst_slack_cmd max]]"
    puts $out "slack\thold\t[ps [sta::worst_slack_cmd min]]"
    puts $out end
    close $out
    file rename -force $env(OUT_FILE).new $env(OUT_FILE)
    exit
}

# ===========================================================================
# Clocks and port delays, with the view SDC
# ===========================================================================

set written $env(OUT_FILE).sdc
write_sdc -no_timestamp -digits 4 $written
set delays {}
set margins {}
set derates {}
set file [open $written]
while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) .*\[get_ports \{(\S+)\}\]$} \
            $line -> kind value clock side port]} {
        dict set delays $port clock $clock
        dict set delays $port $side $value
    } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (?:\[get_clocks \{)?([^\s\}\]]+)} $line -> side value clock]} {
        dict set margins $clock $side $value
    } elseif {[regexp {^set_timing_derate (?:-cell_delay )?(-early|-late) (\S+)$} $line -> side value]} {
        dict set derates $side $value
    }
}
close $file

puts $out [join [list derate [dict get $derates -early] [dict get $derates -late]] \t]

foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $out [join [list clock $name [get_property $clock period] \
        [dict get $margins $name -setup] [dict get $margins $name -hold] \
        [format %.3f [mean_clock_arrival $name]]] \t]
}

# ===========================================================================
# Port timing
# ===========================================================================

# Inputs: the arrival at the port and the worst slack of the paths from it.
# Outputs: the latest and earliest arrival at the port. A figure that no
# constrained path gives is written as '-'.
proc arrival {vertex side} {
    set path [sta::vertex_worst_arrival_path $vertex $side]
    expr {$path eq "NULL" ? "-" : [ps [$path arrival]]}
}

# A port that reaches no timing check has no required time. Its slack then
# reads as infinite or as its arrival, and in the second case the port is
# searched once more.
proc input_figures {port vertex side} {
    set arrival [arrival $vertex $side]
    set slack [get_property $port slack_$side]
    if {$arrival eq "-" || ![string is double -strict $slack] || abs($slack) > 1e6
        || (abs(abs($slack) - $arrival) < 0.001
            && ![llength [find_timing_paths -from $port -path_delay $side]])} {
        return {- -}
    }
    list $arrival $slack
}

dict for {name constraint} $delays {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    set direction [sta::pin_direction $pin]
    set line [list $direction $name [dict get $constraint clock] \
        [dict get $constraint -max] [dict get $constraint -min]]
    if {$direction eq "input"} {
        lappend line {*}[input_figures $port $vertex max] {*}[input_figures $port $vertex min]
    } else {
        lappend line [arrival $vertex max] [arrival $vertex min]
    }
    puts $out [join $line \t]
}
puts $out end
close $out
file rename -force $env(OUT_FILE).new $env(OUT_FILE)
