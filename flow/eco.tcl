# ===========================================================================
# eco.tcl : hold, slew and load repair on the routed block
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)
set corner  $env(CORNER)

# Each pass repairs at its own corner. Passes at TT and FF load SS beside
# it, so that hold repair sees setup at SS.
set scenes [dict create SS slow TT typical FF fast]
if {$corner eq "SS"} {
    set loaded {SS}
} else {
    set loaded [list SS $corner]
    define_corners {*}[lmap name $loaded { dict get $scenes $name }]
}
foreach name $loaded {
    set files [concat $::liberty($name) $::macro_liberty]
    foreach file $files {
        if {[llength $loaded] == 1} {
            read_liberty $file
        } else {
            read_liberty -corner [dict get $scenes $name] $file
        }
    }
}
read_db $env(INPUT_ODB)
set ::clock_tree_built 1

# The clock tree stage's cells join the supply nets here, by the power
# grid's connection rules, so that the routed database has no supply pin
# unconnected. Joined at the clock tree stage (run clock_01e), they changed
# the rail-aware repairs of the clock tree stage and global route, and that
# stage then lost 105.56 ps at sign-off's critical ends against its 80 ps
# margin. The ECO makes no rail-aware move.
global_connect

# The parasitics are OpenRCX's, from the DEF, as at sign-off. The layout
# tool's own extraction read the clock trunks faster, and on one layout put
# a register's hold at FF 5.1 ps above sign-off's.
proc extract {name} {
    write_def $::out_dir/$name.def
    set ::env(LAYOUT_DEF) $::out_dir/$name.def
    set ::env(SPEF_FILE)  $::out_dir/$name.spef
    exec {*}$::env(EXTRACT_COMMAND) >& $::out_dir/$name.extract.log
    if {[llength $::loaded] == 1} {
        read_spef $::out_dir/$name.spef
        return
    }
    foreach corner $::loaded {
        read_spef -corner [dict get $::scenes $corner] $::out_dir/$name.spef
    }
}

# The SDC follows the extracted wires, as at sign-off, because its port
# budgets count from the register nearest the clocks' mean arrival.
extract routed
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::dont_use
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max

set block [ord::get_db_block]

# Misses that an ECO repairs at this corner: setup, hold, slew, load and
# fanout.
proc count_misses {file} {
    with_output_to_variable worst {report_worst_slack -min -digits 2}
    set hold [lindex $worst end]
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set electrical [regexp -all {\(VIOLATED\)} $text]
    with_output_to_variable worst {report_worst_slack -max -digits 2}
    set setup [lindex $worst end]
    set out [open $file w]
    puts $out [format "%-24s %10.2f" "worst setup slack (ps)" $setup]
    puts $out [format "%-24s %10.2f" "worst hold slack (ps)" $hold]
    puts $out [format "%-24s %10d" "slew, load, fanout" $electrical]
    puts $out $text
    close $out
    return [list $setup $hold $electrical]
}

# ===========================================================================
# Misses on the routed block
# ===========================================================================

source $env(MARGINS_TCL)
source $env(LAYOUT_OPTIONS_TCL)
source $env(PORT_HOLD_TCL)
set eco_hold_margin $::hold_margin(eco)

add_gating_setup_allowance $::gating_setup_allowance(eco)
if {$corner ne "SS"} {
    add_input_hold_allowance [dict get $scenes $corner]
}
add_macro_hold_allowance
lassign [count_misses $out_dir/before.txt] setup hold electrical

# Hold cells that the extracted wires no longer need. The stages before
# repair hold on estimates, and a cell whose hold path keeps the removal
# margin above the ECO's own without its delay goes. Only passes that see
# FF and SS together remove cells.
proc hold_cell_surplus {name} {
    set cell   [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    expr {[get_property $output slack_min] - $delay}
}

set surplus {}
if {$corner eq "FF"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        set left [hold_cell_surplus $name]
        if {$left >= $eco_hold_margin + $::hold_margin(removal)} {
            lappend surplus [list $name $left]
        }
    }
}
puts "eco: [llength $surplus] hold cells are not needed alone"

# Setup at SS is repaired to 16 ps, above detailed route's 5 ps margin.
# Sign-off reads up to 1.5 ps less than the ECO's own timing, and the
# release keeps 13.76 ps or more.
set setup_aim 16
if {$setup >= $setup_aim && $hold >= $eco_hold_margin && $electrical == 0 && ![llength $surplus]} {
    puts "eco: $corner has nothing to repair (setup [format %.2f $setup] ps,\
        hold [format %.2f $hold] ps, no slew or load miss)"
    write_db  $out_dir/$top.odb
    write_def $out_dir/$top.def
    exit
}
puts "eco: $corner repairs setup [format %.2f $setup] ps, hold [format %.2f $hold] ps\
    and $electrical slew or load misses"

# ===========================================================================
# Repair
# ===========================================================================

# A cell's footprint: its master less the threshold flavour, and its place.
# The three flavours of a cell share its layout, so a threshold swap keeps
# the footprint and needs no new wires.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" base
    list $base [$inst getLocation] [$inst getOrient]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}

# Setup is mended by threshold swaps and sizing, on the paths that miss
# the aim alone.
if {$setup < $setup_aim} {
    repair_timing -setup -setup_margin $setup_aim {*}$::eco_setup_moves
}

# Cells that keep their footprint stay where they are, so that only new and
# resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [footprint $inst]} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design

# Cells with the most to spare go first, and each is judged again on the
# timing that the removals before it left. The nets that a removal joins
# are routed again.
set removed 0
set joined {}
foreach entry [lsort -real -decreasing -index 1 $surplus] {
    set name [lindex $entry 0]
    if {[hold_cell_surplus $name] < $eco_hold_margin + $::hold_margin(removal)} continue
    set inst [$block findInst $name]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend joined [$net getName]
        }
    }
    remove_buffers $name
    incr removed
}
puts "eco: $removed hold cells removed"

# Hold cells keep every path clear of sign-off's critical ends.
with_output_to_variable worst {report_worst_slack -max -digits 2}
set setup_floor [expr {max([lindex $worst end], $::setup_margin(eco)) + $::eco_hold_setup_clearance}]
puts "eco: hold cells leave setup at SS at [format %.2f $setup_floor] ps or more"
set port_buffers [port_buffer_cells]
unset_dont_use $::hold_cells
set_dont_touch $port_buffers
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_floor {*}$::hold_repair_options
unset_dont_touch $port_buffers
set_dont_use $::hold_cells

# A hold end that the hold cells leave short, because each cell takes more
# setup at SS than the path has to spare, is mended by threshold: a cell on
# its hold path whose setup paths all have room goes to the next slower
# flavour, SLVT to LVT or LVT to RVT. The cell with the most setup to spare
# goes first, and the swap stays only if setup at SS through it keeps its
# floor and the end's hold gains. On run clock_01b's layout the
# tpar_ready input reached 35 skid register bits through one OR2 gate with
# 52.7 ps of setup to spare, where a hold cell would have cost about 40 ps,
# and their hold ends stayed at 1.5 ps. A swap keeps the footprint and the
# wires.
proc slower_flavour {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[regsub "${from}\$" $master $to slower]} {
            return $slower
        }
    }
    return ""
}

proc hold_by_threshold {scene margin floor rounds} {
    set port_buffers [lmap cell [port_buffer_cells] {get_full_name $cell}]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        set swapped 0
        foreach path_end $ends {
            set end [$path_end pin]
            set hold [get_property $end slack_min]
            if {$hold >= $margin} continue
            set candidates {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {$name in $port_buffers || [get_property $cell is_sequential]
                    || [get_property $cell is_memory] || [[$::block findInst $name] isDoNotTouch]} continue
                set slower [slower_flavour [get_property $cell ref_name]]
                if {$slower eq ""} continue
                set room [get_property $pin slack_max]
                if {$room >= $floor} {
                    lappend candidates [list $name $slower $room [get_full_name $pin]]
                }
            }
            foreach candidate [lsort -real -decreasing -index 2 $candidates] {
                lassign $candidate name slower room output
                set master [get_property [get_cells $name] ref_name]
                replace_cell $name $slower
                set setup [get_property [get_pins $output] slack_max]
                set gained [get_property $end slack_min]
                if {$setup >= $floor && $gained > $hold} {
                    puts [format "eco: %s %s to %s, hold at %s %.2f to %.2f ps, setup through it %.2f to %.2f ps" \
                        $name $master $slower [get_full_name $end] $hold $gained $room $setup]
                    incr swaps
                    incr swapped
                    break
                }
                replace_cell $name $master
            }
        }
        if {!$swapped} break
    }
    return $swaps
}

# A swap slows only paths that detailed route has timed, so it may take them
# closer to the block's worst setup slack than a hold cell may: to the ECO's
# own setup margin above it.
set swap_floor [expr {max([lindex $worst end], $::setup_margin(eco)) + $::setup_margin(eco)}]
if {$corner ne "SS"} {
    puts "eco: threshold swaps leave setup at SS at [format %.2f $swap_floor] ps or more"
    set swaps [hold_by_threshold [dict get $scenes $corner] $eco_hold_margin $swap_floor 6]
    puts "eco: $swaps cells swapped to a slower threshold for hold"
}
buffer_delay_cell_nets 10 BUFx2_ASAP7_75t_R
detailed_placement

# Every net on a new, resized or moved cell loses its wires and is routed
# again; a threshold swap keeps them.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# A detailed route on a routed block can stop on a pin without an access
# point (DRT-1231) on a net that was not touched. Those nets lose their
# wires too, and the route runs once more.
set route {detailed_route -bottom_routing_layer $::signal_layer_min \
    -top_routing_layer $::signal_layer_max -output_drc $out_dir/drc.rpt -verbose 1}
if {[catch $route message]} {
    if {![regexp {DRT-1231} $message]} {
        error $message
    }
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eval $route
}

# ===========================================================================
# Threshold recovery
# ===========================================================================

# An SLVT cell whose setup paths at SS all keep the recovery clearance above
# the block's worst setup slack goes to LVT, which leaks less and gives the
# hold paths through it more delay. Sign-off's critical ends lie within 10
# ps of its worst slack, so no swapped cell lies on one, and detailed route
# keeps its judgement of them. The swaps come after detailed route and its
# extraction: a swap keeps the footprint and the wires, so the extraction
# holds for the swapped block.
# Release 1.4's recovery in the ECO (Hold repair 01, run 8) took paths to
# within 10 ps of the worst and was taken out. Clock cells, registers,
# gates, spares and the ports' buffers keep their flavour.
set recovery_clearance 50
proc recover_thresholds {floor} {
    set port_buffers [lmap cell [port_buffer_cells] {get_full_name $cell}]
    set swapped {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
        set name [$inst getName]
        set cell [get_cells $name]
        if {$name in $port_buffers || [get_property $cell is_sequential] || [string match ICG* $master]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set clock 0
        set room 1e9
        foreach pin $outputs {
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            set room [expr {min($room, [get_property $pin slack_max])}]
        }
        if {!$clock && $room >= $floor + 10} {
            dict set swapped $name $master
        }
    }
    dict for {name master} $swapped {
        replace_cell $name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    }
    puts "eco: [dict size $swapped] SLVT cells with room swapped to LVT"
    # A path through several swapped cells can lose more than one cell's
    # delay, so every swapped cell whose paths fall below the floor goes
    # back, until none does.
    for {set round 1} {$round <= 10} {incr round} {
        set back {}
        dict for {name master} $swapped {
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                if {[get_property $pin slack_max] < $floor} {
                    lappend back $name
                    break
                }
            }
        }
        if {![llength $back]} break
        foreach name $back {
            replace_cell $name [dict get $swapped $name]
            dict unset swapped $name
        }
        puts "eco: recovery round $round: [llength $back] cells back to SLVT"
    }
    return [dict size $swapped]
}

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
extract repaired

# The recovery times the repaired block's extraction, which the swaps keep.
if {$corner eq "FF"} {
    with_output_to_variable worst {report_worst_slack -max -digits 2}
    set recovery_floor [expr {max([lindex $worst end], $::setup_margin(eco)) + $recovery_clearance}]
    set recovered [recover_thresholds $recovery_floor]
    with_output_to_variable worst {report_worst_slack -max -digits 2}
    puts [format "eco: %d SLVT cells to LVT with setup at SS %.2f ps or more through them;\
        worst setup slack %.2f ps" $recovered $recovery_floor [lindex $worst end]]
    write_db  $out_dir/$top.odb
    write_def $out_dir/$top.def
}
count_misses $out_dir/after.txt
