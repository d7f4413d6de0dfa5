# ===========================================================================
# cts.tcl : clock trees, hold repair and legalisation
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

# Hold is repaired at both corners in one session, setup at the slow one.
define_corners slow fast
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty -corner slow $file
}
foreach file [concat $::liberty(FF) $::macro_liberty] {
    read_liberty -corner fast $file
}
read_db $env(PLACE_ODB)
read_sdc $env(SDC_FILE)
source $env(LAYER_RC_TCL)
source $env(MARGINS_TCL)

set_dont_use $::dont_use
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Clock trees
# ===========================================================================

# Clock wires are estimated on M5, where the router puts most of the tree.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the root net here and are
# clocked from the flops' tree once it stands.
set clock_roots {}
foreach port {clk_core clk_fabric} {
    lappend clock_roots [[$block findBTerm $port] getNet]
}
set macro_clock_pins {}
set plain_sinks {}
foreach root $clock_roots {
    foreach pin [$root getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_clock_pins [list $pin $root]
            $pin disconnect
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend plain_sinks [$root getName] $inst
        }
    }
}

# A gated clock of a few flops can be left with no buffer below its gate,
# which sign-off counts as a clock without a tree. Every gate gets one
# buffer before the tree is built, so that the tree balances it.
proc buffer_gated_clocks {} {
    set added 0
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set buffered 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {$buffered} continue
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name gated_clock_buffer -net_name gated_clock
        incr added
    }
    return $added
}
puts "cts: [buffer_gated_clocks] gated clocks took a buffer before the tree"

source $env(LAYOUT_OPTIONS_TCL)
set tree_buffers [lsearch -all -inline -glob $::clock_buffers *_L]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L {*}$::tree_options

puts "cts: [buffer_gated_clocks] gated clocks took a buffer after the tree"

# Each macro gets a leaf buffer of its own, driven from the same net as the
# leaf buffer of the nearest ungated flop of its clock and placed at the
# macro's clock pins, so that the macro sees the flops' insertion delay.
# Flops that hang on a buffer of the tree's upper levels are passed over:
# with most flops behind clock gates, the nearest free flop can be one of
# them, and a macro fed from above that level arrived up to 13 ps after
# the latest flop at SS.
# Two macro clock pins load a leaf buffer far more than a cluster of flops,
# so the macro's buffer is a large one.
proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_roots {}
foreach entry $macro_clock_pins {
    lassign $entry pin root
    dict lappend macro_roots [$pin getInst] [list $pin $root]
}

set macro_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set copies 0
dict for {macro entries} $macro_roots {
    lassign [lindex $entries 0] first root
    lassign [pin_centre $first] x y
    set nearest ""
    foreach flop [dict get $plain_sinks [$root getName]] {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        lassign [pin_centre [$flop findITerm CLK]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_leaf macro_clock_buffer_$copies]
    set net [odb::dbNet_create $block macro_clock_$copies]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }

    # Pins face west at R0 and east at MY, and the buffer stands just outside.
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr copies
}
global_connect
puts "cts: $copies macros took a leaf buffer of their own"

# ===========================================================================
# Port budgets and repair
# ===========================================================================

# The port budgets count from the mean clock arrival, which only now exists.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
set_wire_rc -clock -layer M5

# Macro clock balance
# The nearest flop's leaf gives a macro the right depth of tree but not the
# right arrival: with most flops behind clock gates, macros came out up to
# 40 ps after the flops' mean at SS. Each macro buffer is moved to the
# input net of the leaf buffer within 60 um whose arrival, plus the macro
# buffer's own delay, comes nearest the mean arrival of the flops.
proc mid_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

estimate_parasitics -placement
set arrivals {}
set index 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter is_register_clock] {
    if {[incr index] % 8} continue
    set value [mid_arrival $pin]
    if {$value ne ""} {
        lappend arrivals $value
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "cts: flops' mean clock arrival [format %.1f $target] ps over [llength $arrivals] sampled pins"

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
        lappend leaves $inst
    }
}
set moved 0
foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match macro_clock_buffer_* $name]} continue
    set delay [expr {[mid_arrival [get_pins $name/Y]] - [mid_arrival [get_pins $name/A]]}]
    lassign [$buffer getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > 60 * $dbu} continue
        set arrival [mid_arrival [get_pins [$leaf getName]/A]]
        if {$arrival eq ""} continue
        set error [expr {abs($arrival + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best [[$leaf findITerm A] getNet]
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts "cts: $name has no leaf buffer within 60 um and keeps its feed"
        continue
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
        incr moved
    }
}
estimate_parasitics -placement
set spread {}
foreach buffer [$block getInsts] {
    if {[string match macro_clock_buffer_* [$buffer getName]]} {
        lappend spread [expr {[mid_arrival [get_pins [$buffer getName]/Y]] - $target}]
    }
}
puts "cts: $moved macro buffers moved, macro arrivals [format %.1f [tcl::mathfunc::min {*}$spread]]\
    to [format %.1f [tcl::mathfunc::max {*}$spread]] ps from the flops' mean"

# Shift paths need hold repair as much as functional ones, so the flow
# leaves scan_en free. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# scan_en settles before a capture at the shift period, so its setup is
# not timed against the functional clocks.
set_false_path -setup -from [get_ports scan_en]

source $env(PORT_HOLD_TCL)

estimate_parasitics -placement
add_input_hold_allowance fast
add_macro_hold_allowance
repair_design
repair_timing -setup -setup_margin $::setup_margin(cts)

unset_dont_use $::hold_cells
set port_buffers [port_buffer_cells]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 2 -setup_margin $::setup_margin(cts)
unset_dont_touch $port_buffers
set_dont_use $::hold_cells

# Hold buffers in front of the macros can drive several pins each and break
# the slew limit, and mending that can cost hold again.
repair_design
unset_dont_use $::hold_cells
set port_buffers [port_buffer_cells]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 2 -setup_margin $::setup_margin(cts)
unset_dont_touch $port_buffers
set_dont_use $::hold_cells
buffer_delay_cell_nets 10 BUFx2_ASAP7_75t_R

detailed_placement
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_cts > $out_dir/cts.txt
report_clock_latency > $out_dir/latency.txt
source $env(SKEW_TCL)
write_clock_spread clk_core {slow fast} $out_dir/skew.txt
report_worst_slack -max > $out_dir/wns.txt
report_tns             >> $out_dir/wns.txt
report_worst_slack -min >> $out_dir/wns.txt
report_tns -min         >> $out_dir/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area > $out_dir/area.txt
report_cell_usage  > $out_dir/cells.txt

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
