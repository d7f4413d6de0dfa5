# ===========================================================================
# path_parasitics.tcl : stage delays and nets of listed paths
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

set out_dir    $env(OUT_DIR)
set parasitics $env(PARASITICS)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The estimates are also written out, so that each net's resistance can be
# compared with extraction.
switch $parasitics {
    extracted {
        read_spef $env(SPEF_FILE)
    }
    placement {
        source $env(LAYER_RC_TCL)
        estimate_parasitics -placement -spef_file $out_dir/placement.spef
    }
    global_route {
        source $env(LAYER_RC_TCL)
        estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
    }
    default {
        error "path_parasitics: unknown parasitics $parasitics"
    }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# Lines of a path file of correlation.tcl, those that match PATH_FILTER
set filter [expr {[info exists env(PATH_FILTER)] ? $env(PATH_FILTER) : ""}]
set paths {}
set file [open $env(PATHS_FILE)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || ![regexp -- $filter $line]} continue
    lappend paths [split [lindex [split $line \t] end] " "]
}
close $file
if {[llength $paths] == 0} {
    error "path_parasitics: no path of $env(PATHS_FILE) matches '$filter'"
}

proc find_object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    return [get_ports $name]
}

# The launch clock's late rising arrival at the start register's clock pin,
# or the startpoint's own arrival for a port, as correlation.tcl takes it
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The layout's net of a pin or port, and where that pin sits (um)
proc db_term {name} {
    set iterm [$::block findITerm $name]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        return [list [$iterm getNet] $x $y]
    }
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$bterm getNet] [$box xCenter] [$box yCenter]]
}

proc um {dbu_value} {
    return [format %.2f [expr {$dbu_value / double($::dbu)}]]
}

proc slew_ps {pin edge} {
    set kind [expr {$edge eq "^" ? "rise" : "fall"}]
    return [get_property $pin slew_max_$kind]
}

# Half perimeter of the box round every pin of a net (um)
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# One row for each driver of a path: the arc into it, its net and the wire
# to the next pin of the path
set scene [sta::cmd_scene]
set out [open $out_dir/$parasitics.tsv w]
puts $out [join {path stage driver cell x_um y_um edge cell_ps slew_ps net fanout total_ff \
    wire_ff load wire_ps load_slew_ps delay_ps} \t]
set path_nets {}
set index 0
foreach pins $paths {
    incr index
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through [find_object $pin]
    }
    set found [find_timing_paths -path_delay max -from [find_object [lindex $pins 0]] \
        {*}$through -to [find_object [lindex $pins end]]]
    if {[llength $found] == 0} {
        puts $out "$index\tmissing\t[lindex $pins 0]\t[lindex $pins end]"
        continue
    }
    set end    [lindex $found 0]
    set points [$end points]
    set launch [launch_arrival $end]
    set delay  [format %.3f [expr {([$end data_arrival_time] - $launch) * 1e12}]]

    set before $launch
    set stage 0
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set point [lindex $points $i]
        set pin   [$point pin]
        if {!([$pin is_driver] || $i == 0)} {
            set before [$point arrival]
            continue
        }
        incr stage
        set name [get_full_name $pin]
        set next [lindex $points [expr {$i + 1}]]
        set load [$next pin]
        lassign [db_term $name] dbnet x y
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        set net  [get_nets -of_objects $pin]
        set fanout [llength [get_pins -quiet -of_objects $net -filter direction==input]]
        incr fanout [llength [get_ports -quiet -of_objects $net -filter direction==output]]
        set row [list $index $stage $name $cell [um $x] [um $y] [$point edge] \
            [format %.3f [expr {([$point arrival] - $before) * 1e12}]] \
            [format %.3f [slew_ps $pin [$point edge]]] [$dbnet getName] $fanout \
            [format %.3f [expr {[$net capacitance $scene max] * 1e15}]] \
            [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
            [get_full_name $load] \
            [format %.3f [expr {([$next arrival] - [$point arrival]) * 1e12}]] \
            [format %.3f [slew_ps $load [$next edge]]] $delay]
        puts $out [join $row \t]
        dict set path_nets [$dbnet getName] [list $dbnet $net]
        set before [$next arrival]
    }
}
close $out

# ---------------------------------------------------------------------------
# Nets of the paths
# ---------------------------------------------------------------------------

# Wire capacitance (fF) of each net of the paths under the present estimate
proc path_net_caps {} {
    set caps {}
    dict for {name nets} $::path_nets {
        dict set caps $name [expr {[[lindex $nets 1] wire_capacitance $::scene max] * 1e15}]
    }
    return $caps
}

# Half perimeter and guide count of each net
if {$parasitics eq "extracted"} {
    set out [open $out_dir/nets.tsv w]
    puts $out "net\thpwl_um\tguides"
    dict for {name nets} $path_nets {
        set dbnet [lindex $nets 0]
        puts $out [join [list $name [net_hpwl $dbnet] [llength [$dbnet getGuides]]] \t]
    }
    close $out
}

# The lengths that each estimate takes: at 1 fF per um on one direction or
# layer, and almost nothing on the others, a net's wire capacitance is its
# length there in um.
set nothing 1e-12
if {$parasitics eq "placement"} {
    set_wire_rc -signal -h_resistance 1 -v_resistance 1 -h_capacitance 1 -v_capacitance $nothing
    estimate_parasitics -placement
    set horizontal [path_net_caps]
    set_wire_rc -signal -h_resistance 1 -v_resistance 1 -h_capacitance $nothing -v_capacitance 1
    estimate_parasitics -placement
    set vertical [path_net_caps]

    set out [open $out_dir/steiner.tsv w]
    puts $out "net\tsteiner_h_um\tsteiner_v_um"
    dict for {name length} $horizontal {
        puts $out [format "%s\t%.2f\t%.2f" $name $length [dict get $vertical $name]]
    }
    close $out
}

if {$parasitics eq "global_route"} {
    set tech [ord::get_db_tech]
    set layers {}
    set lowest  [[$tech findLayer $::signal_layer_min] getRoutingLevel]
    set highest [[$tech findLayer $::signal_layer_max] getRoutingLevel]
    for {set level $lowest} {$level <= $highest} {incr level} {
        lappend layers [[$tech findRoutingLayer $level] getName]
    }
    set guide {}
    foreach layer $layers {
        foreach other $layers {
            set value [expr {$other eq $layer ? 1.0 : $nothing}]
            set_layer_rc -layer $other -resistance $value -capacitance $value
        }
        estimate_parasitics -global_routing
        dict set guide $layer [path_net_caps]
    }

    set out [open $out_dir/guides.tsv w]
    puts $out [join [concat net $layers] \t]
    dict for {name nets} $path_nets {
        set row [list $name]
        foreach layer $layers {
            lappend row [format %.2f [dict get $guide $layer $name]]
        }
        puts $out [join $row \t]
    }
    close $out
}

puts "path_parasitics: $index paths under $parasitics in $out_dir/$parasitics.tsv"
