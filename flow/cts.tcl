# ===========================================================================
# cts.tcl : clock trunk, local trees, hold repair and legalisation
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
source $env(LAYOUT_OPTIONS_TCL)

set_dont_use $::dont_use
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the router puts most of the tree.
set_wire_rc -clock -layer M5

# ===========================================================================
# Clock tree settings
# ===========================================================================

# Pin loads in fF at TT, and the clock wire's capacitance per um
set sink_load {SDFH 0.49 ICG 2.2 BUF 1.0 DRIVER 2.4 macro 25.0}
set wire_load 0.16

# A buffer or gate of drive xN is given about 2.5 fF for each N, which
# keeps every cell of a level at about the same delay.
set load_per_drive 2.5
set tree_sizes     {4 5 6f 8 10 12 16f 24}
set gate_sizes     {2 3 4 5}
set tree_flavour   L
# Taps, drivers and the gates' own buffers are SLVT, which brings the core
# clock's mean arrival at SS about 18 ps earlier. Leaves stay LVT, so that
# the ECO's clock trim can still speed a late one.
set upper_flavour  SL
set trunk_cell     INVx13_ASAP7_75t_SL

# Group limits of each level
set leaf_size       24
set gated_leaf_size 32
set level1_size     6
set driver_load     35
set tap_size        8
set group_span      40
set driver_span     60

# Registers that capture the data inputs arrive this much early at SS
set port_lead 5

# Sizing stops within this distance of a level's mean arrival, in ps
set trim_tolerance 3

# ===========================================================================
# Tree helpers
# ===========================================================================

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc pin_place {pin} {
    set box [[$pin getInst] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kind_of {pin} {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    return [string range $name 0 [expr {[string first x $name] - 1}]]
}

# An item is {pin x y load}.
proc sink_item {pin} {
    lassign [pin_place $pin] x y
    set kind [kind_of $pin]
    if {![dict exists $::sink_load $kind]} {
        set kind SDFH
    }
    list $pin $x $y [dict get $::sink_load $kind]
}

# Wire of a group: the usual Steiner estimate over n points in its box,
# 0.7 sqrt(n A), plus the half perimeter
proc group_load {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {0.7 * sqrt([llength $items] * $width * $height) + $width + $height}]
    expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]] + $::wire_load * $wire}
}

proc group_spread {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc group_centre {items} {
    set count [llength $items]
    list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
}

# A group over its count, span or load is halved at the median of its
# longer side.
proc bisect {items size span {max_load 1e9}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span
                                  && [group_load $items] <= $max_load)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span $max_load] \
           [bisect [lrange $sorted $half end] $size $span $max_load]
}

proc buffer_for {load {flavour ""}} {
    if {$flavour eq ""} {
        set flavour $::tree_flavour
    }
    foreach size $::tree_sizes {
        if {[string trimright $size f] * $::load_per_drive >= $load} {
            return BUFx${size}_ASAP7_75t_$flavour
        }
    }
    return BUFx[lindex $::tree_sizes end]_ASAP7_75t_$flavour
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The cell's output net takes the given input pins. It is named after the
# cell with _clock added, because a netlist may not give a wire and an
# instance one name.
proc drive {cell loads} {
    set net [odb::dbNet_create $::block [$cell getName]_clock]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    return $net
}

# One buffer for each group, at its centre and sized to its load. The
# registers that capture inputs are grouped apart. Returns the buffers'
# input pins as items.
proc buffer_groups {prefix items size span {max_load 1e9}} {
    set parts {port {} other {}}
    foreach item $items {
        set kind [expr {[dict exists $::port_registers [[[lindex $item 0] getInst] getName]] ? "port" : "other"}]
        dict lappend parts $kind $item
    }
    set inputs {}
    set index 0
    dict for {kind part} $parts {
        if {![llength $part]} continue
        foreach group [bisect $part $size $span $max_load] {
            lassign [group_centre $group] x y
            set flavour $::tree_flavour
            if {[string match clock_driver_* $prefix]} {
                set flavour $::upper_flavour
            }
            set buffer [new_cell ${prefix}_$index [buffer_for [group_load $group] $flavour] $x $y]
            drive $buffer [lmap item $group {lindex $item 0}]
            lappend inputs [list [$buffer findITerm A] $x $y [dict get $::sink_load BUF]]
            if {$kind eq "port"} {
                dict set ::port_leaves $buffer 1
            }
            incr index
        }
    }
    return $inputs
}

# ===========================================================================
# Input capture registers
# ===========================================================================

# They take leaves of their own, which the trim below sets early on
# purpose, so that the inputs' hold counts from the budgets' reference
# register with room to spare and needs no hold cells.
set port_registers {}
set port_leaves    {}
set data_inputs    {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_fabric scan_en rst_core_n rst_fabric_n}} {
        lappend data_inputs $port
    }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "cts: [dict size $port_registers] registers capture the data inputs"

# ===========================================================================
# Gated branches
# ===========================================================================

# Each gate drives the leaves of its own registers and is sized to them,
# since ICGx3 to ICGx5 load the clock no more than ICGx2. A gate whose
# leaves, with the wire to them, need more than ICGx5 drives them through a
# buffer of its own at their centre and hangs from a tap, a level above the
# other gates, and is sized for the wire to its buffer. A gate too far for
# ICGx5 to drive that wire has the buffer beside it, driving the long wire
# in its place, and one over 100 um from its leaves hangs from the trunk's
# branch point, a level above the taps, for that wire's delay. A buffered
# gate whose leaves spread over 120 um, such as lane 3's truncation gate
# (57 to 221 um), drives them through a second level of buffers, one for
# each 40 um group, and hangs from the branch point too.
#
# A gate over 10 um from its leaves' centre moves there if its enable,
# timed here with ideal clocks, keeps the 50 ps gating margin after the
# gate's lead on its registers and 1 ps for each um of the move. The lead
# is 110 ps at SS, and 160 ps for a gate with a buffer, which hangs a level
# higher. The event sequencer's gate lost 315 ps when moved 209 um, a
# table entry's gate 148 ps when moved 42 um, and lane 3's truncation gate
# 202 ps when moved 42 um with its buffer.
estimate_parasitics -placement
set gating_allowance 160
set buffered_allowance 210
set gated_leaves 0
set moved        {}
set far_gates    {}
set far_gate     100
set wide_gate    120
set buffered_gates {}

proc gate_size {load} {
    foreach size $::gate_sizes {
        if {$size * $::load_per_drive >= $load} {
            return $size
        }
    }
    return ""
}

foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set items {}
    foreach pin [$gated getITerms] {
        if {[$pin isInputSignal]} {
            lappend items [sink_item $pin]
        }
    }
    set leaves [buffer_groups gated_clock_buffer_[$gate getId] $items $gated_leaf_size $group_span]
    lassign [group_centre $leaves] x y
    lassign [pin_place [$gate findITerm CLK]] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    set allowance [expr {[gate_size [group_load $leaves]] eq "" ? $buffered_allowance : $gating_allowance}]
    if {$distance > 10 && $enable_slack > $allowance + 1.0 * $distance} {
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        dict set moved $gate 1
        set distance 0
    }

    set size [gate_size [group_load [concat $leaves [list [concat {{}} [pin_place [$gate findITerm GCLK]] 0]]]]]
    if {$size eq ""} {
        set wire [expr {[dict get $sink_load DRIVER] + $wire_load * $distance}]
        set size [gate_size $wire]
        if {$size eq ""} {
            lassign [pin_place [$gate findITerm GCLK]] x y
            set size [lindex $gate_sizes 0]
            if {$distance > $far_gate} {
                dict set far_gates [$gate getName] 1
            }
        }
        if {[group_spread $leaves] > $wide_gate} {
            set branches {}
            set part 0
            foreach group [bisect $leaves 1000 $group_span] {
                lassign [group_centre $group] group_x group_y
                set branch [new_cell gated_clock_driver_[$gate getId]_$part [buffer_for [group_load $group] $::upper_flavour] \
                    $group_x $group_y]
                drive $branch [lmap leaf $group {lindex $leaf 0}]
                lappend branches [list [$branch findITerm A] $group_x $group_y [dict get $sink_load BUF]]
                incr part
            }
            set leaves $branches
            dict set far_gates [$gate getName] 1
        }
        set buffer [new_cell gated_clock_driver_[$gate getId] [buffer_for [group_load $leaves] $::upper_flavour] $x $y]
        drive $buffer [lmap leaf $leaves {lindex $leaf 0}]
        set leaves [list [list [$buffer findITerm A] $x $y 0]]
        dict set buffered_gates [$gate getName] 1
    }
    $gate swapMaster [[ord::get_db] findMaster [regsub {ICGx[0-9]+_} $master "ICGx${size}_"]]
    foreach leaf $leaves {
        [lindex $leaf 0] connect $gated
    }
    incr gated_leaves [llength $leaves]
}
puts "cts: $gated_leaves leaves behind the gates, [dict size $moved] gates moved to them,\
    [dict size $buffered_gates] gates with a buffer of their own"

# ===========================================================================
# Local trees
# ===========================================================================

# Free registers hang from leaves under level-1 buffers, and each macro
# clock pin from a buffer of its own beside the pin, fed from the nearest
# level-1 net. Gates and level-1 buffers hang from drivers, and drivers
# from taps. Every register is then four cells below a branch point of the
# trunk: tap, driver, gate or level-1 buffer, and leaf. Returns the tap
# loads: drivers, and gates with a buffer of their own.
proc build_local_tree {name sinks} {
    set flops {}
    set gates {}
    set buffered {}
    set macro_pins {}
    foreach pin $sinks {
        switch [kind_of $pin] {
            macro {
                lappend macro_pins $pin
            }
            ICG {
                if {[dict exists $::buffered_gates [[$pin getInst] getName]]} {
                    lappend buffered [sink_item $pin]
                } else {
                    lappend gates [sink_item $pin]
                }
            }
            default {
                lappend flops [sink_item $pin]
            }
        }
    }

    set leaves [buffer_groups clock_leaf_$name $flops $::leaf_size $::group_span]
    set level1 [buffer_groups clock_level1_$name $leaves $::level1_size $::group_span]

    # Pins face west at R0 and east at MY, and the buffer stands just outside.
    set index 0
    foreach pin $macro_pins {
        set macro [$pin getInst]
        set box [$pin getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edge [$macro getBBox]
        if {[$macro getOrient] eq "R0"} {
            set x [expr {[microns [$edge xMin]] - 2.0}]
        } else {
            set x [expr {[microns [$edge xMax]] + 1.0}]
        }
        set load [expr {[dict get $::sink_load macro] + $::wire_load * 5}]
        set buffer [new_cell clock_macro_${name}_$index [buffer_for $load] $x $y]
        drive $buffer [list $pin]
        set nearest ""
        foreach item $level1 {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [lindex $item 0]
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            lappend gates [list [$buffer findITerm A] $x $y [dict get $::sink_load BUF]]
        } else {
            [$buffer findITerm A] connect [[[$nearest getInst] findITerm Y] getNet]
        }
        incr index
    }

    set drivers [buffer_groups clock_driver_$name [concat $gates $level1] 1000 $::driver_span $::driver_load]
    puts [format "cts: %-14s %4d registers, %3d gates, %2d macro pins: %3d leaves, %2d level-1,\
        %2d drivers, %2d gates on the taps" $name [llength $flops] [llength $gates] [llength $macro_pins] \
        [llength $leaves] [llength $level1] [llength $drivers] [llength $buffered]]
    return [concat $drivers $buffered]
}

# ===========================================================================
# Core clock trunk
# ===========================================================================

# Slices from the floorplan, west to east. The centre slice holds two
# fifths of the logic and is treated as two halves.
set slices {}
set slice_file [open $env(SLICES_FILE)]
foreach line [split [read $slice_file] \n] {
    if {![regexp {^(\S+)\s+\S+ um2\s+([0-9.]+) to\s+([0-9.]+) um} $line -> slice left right]} continue
    if {$slice eq "centre"} {
        set middle [expr {($left + $right) / 2}]
        lappend slices centre_west $left $middle centre_east $middle $right
    } else {
        lappend slices $slice $left $right
    }
}
close $slice_file
if {[llength $slices] != 21} {
    error "cts: expected six slices in $env(SLICES_FILE)"
}

proc slice_of {x} {
    foreach {slice left right} $::slices {
        if {$x < $right || $slice eq [lindex $::slices end-2]} break
    }
    return $slice
}

# The trunk runs along the strip's centre line from the port on the west
# edge to the middle, through the root and three inverters. There it
# branches as a binary tree of equal arms, a quarter of the core's width to
# the first branch points and an eighth to the second. The six inverters
# keep the edge's polarity, and every second branch point lies the same
# distance of wire from the port.
set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set middle_x   [expr {($core_left + $core_right) / 2}]
set middle_y   [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set quarter    [expr {($core_right - $core_left) / 4}]

set root_net [[$block findBTerm clk_core] getNet]
set sinks [lmap pin [$root_net getITerms] {set pin}]
foreach pin $sinks {
    $pin disconnect
}

set trunk_loads {}
proc trunk_inverter {name x parent} {
    set inverter [new_cell $name $::trunk_cell $x $::middle_y]
    dict lappend ::trunk_loads $parent [$inverter findITerm A]
    return $inverter
}

set root [new_cell clock_root $trunk_cell [expr {$core_left + 2}] $middle_y]
[$root findITerm A] connect $root_net
set previous $root
foreach step {1 2 3} {
    set x [expr {$core_left + 2 + ($middle_x - $core_left - 2) * $step / 3.0}]
    set previous [trunk_inverter clock_feed_$step $x $previous]
}
set centre $previous

# Ends of the tree, an eighth of the core's width apart, each with its
# second branch point
set ends {}
foreach {side sign} {west -1 east 1} {
    set branch_x [expr {$middle_x + $sign * $quarter}]
    set branch [trunk_inverter clock_branch_$side $branch_x $centre]
    foreach {part offset} {0 -1 1 1} {
        set point_x [expr {$branch_x + $offset * $quarter / 2}]
        set point [trunk_inverter clock_branch_${side}_$part $point_x $branch]
        foreach offset {-1 1} {
            lappend ends [list [expr {$point_x + $offset * $quarter / 4}] $point]
        }
    }
}

# Each end serves the sinks of its slice near it. A slice that holds no end
# takes the nearest end of a slice with two, and a slice with one end has
# it at its middle, so that every slice has a tap of its own.
set regions {}
foreach end $ends {
    dict lappend regions [slice_of [lindex $end 0]] $end
}
foreach {slice left right} $slices {
    if {[dict exists $regions $slice]} continue
    set middle [expr {($left + $right) / 2}]
    set nearest ""
    dict for {other places} $regions {
        if {[llength $places] < 2} continue
        foreach place $places {
            if {$nearest eq "" || abs([lindex $place 0] - $middle) < $distance} {
                set nearest [list $other $place]
                set distance [expr {abs([lindex $place 0] - $middle)}]
            }
        }
    }
    lassign $nearest other place
    dict set regions $other [lsearch -all -inline -not -exact [dict get $regions $other] $place]
    dict set regions $slice [list [list $middle [lindex $place 1]]]
}
foreach {slice left right} $slices {
    set places [dict get $regions $slice]
    if {[llength $places] == 1} {
        dict set regions $slice [list [list [expr {($left + $right) / 2}] [lindex $places 0 1]]]
    }
}

set region_sinks {}
foreach pin $sinks {
    lassign [pin_place $pin] x y
    if {[kind_of $pin] eq "macro"} {
        set x [microns [[$pin getBBox] xMin]]
    }
    set slice [slice_of $x]
    set places [dict get $regions $slice]
    set nearest 0
    foreach index [lsearch -all $places *] {
        if {abs([lindex $places $index 0] - $x) < abs([lindex $places $nearest 0] - $x)} {
            set nearest $index
        }
    }
    dict lappend region_sinks ${slice}_$nearest $pin
}

# A region's drivers and buffered gates share its taps, up to eight to a
# tap, each tap at the centre of its loads and fed by the region's branch
# point.
set tap_nets {}
foreach {slice left right} $slices {
    set index 0
    foreach place [dict get $regions $slice] {
        set point [lindex $place 1]
        set loads {}
        set part 0
        foreach item [build_local_tree ${slice}_$index [dict get $region_sinks ${slice}_$index]] {
            set name [[[lindex $item 0] getInst] getName]
            if {[dict exists $far_gates $name]} {
                dict lappend trunk_loads $point [lindex $item 0]
            } else {
                lappend loads $item
            }
        }
        foreach group [bisect $loads $tap_size 1e9] {
            lassign [group_centre $group] x y
            set tap [new_cell clock_tap_${slice}_${index}_$part [buffer_for [group_load $group] $::upper_flavour] $x $y]
            dict lappend trunk_loads $point [$tap findITerm A]
            lappend tap_nets [drive $tap [lmap item $group {lindex $item 0}]]
            incr part
        }
        incr index
    }
}
set trunk_nets {}
dict for {driver loads} $trunk_loads {
    lappend trunk_nets [drive $driver $loads]
}

# ===========================================================================
# Fabric clock
# ===========================================================================

# The fabric clock's registers all lie in the west end, so a root buffer at
# its port drives their local tree.
set fabric_net [[$block findBTerm clk_fabric] getNet]
set fabric_sinks [lmap pin [$fabric_net getITerms] {set pin}]
foreach pin $fabric_sinks {
    $pin disconnect
}
set port_box [[$block findBTerm clk_fabric] getBBox]
set fabric_root [new_cell clock_fabric_root BUFx16f_ASAP7_75t_$tree_flavour [expr {$core_left + 2}] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
[$fabric_root findITerm A] connect $fabric_net
drive $fabric_root [lmap item [build_local_tree fabric $fabric_sinks] {lindex $item 0}]

# ===========================================================================
# Trunk wiring
# ===========================================================================

# The trunk and the taps' nets run at double width and spacing, which
# halves their resistance and keeps neighbours' coupling off them. The
# trunk keeps to M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_to_layers [lmap net $trunk_nets {$net getName}] M6-M7

detailed_placement

# ===========================================================================
# Trim
# ===========================================================================

# Regions differ in density, so cells of one level carry different loads
# and wires. Each level in turn, from the taps down to the leaves, is sized
# a step at a time until the mean arrival at the registers below each cell
# lies within the tolerance of the level's mean at SS. The leaves of the
# input capture registers aim at the port lead before it.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
set_wire_rc -clock -layer M5

proc rising_mid {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp {\(clk_\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc output_of {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

# Clock pins of registers and macros below a cell, one from each leaf
proc sinks_below {inst limit} {
    set sinks {}
    set pending [list [output_of $inst]]
    while {[llength $pending] && [llength $sinks] < $limit} {
        set pending [lassign $pending output]
        set taken 0
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
                if {!$taken} {
                    lappend sinks "[$cell getName]/[[$load getMTerm] getName]"
                    set taken 1
                }
            } else {
                lappend pending [output_of $cell]
            }
        }
    }
    return $sinks
}

proc mean_below {inst {scene slow}} {
    set arrivals [lmap sink [sinks_below $inst 24] {rising_mid [get_pins $sink] $scene}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc step_size {inst sizes prefix step} {
    regexp "^${prefix}x(\[0-9\]+f?)_(ASAP7_.*)\$" [[$inst getMaster] getName] -> size flavour
    set index [expr {[lsearch $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster ${prefix}x[lindex $sizes $index]_$flavour]
    return 1
}

# A cell's error is the mean of its offsets from the level's mean at SS
# and at FF, the latter scaled to SS, since wire-heavy branches that meet
# the mean at SS fall late at FF.
proc trim {label cells sizes prefix rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set slow {}
        set fast {}
        foreach cell $cells {
            dict set slow $cell [mean_below $cell slow]
            dict set fast $cell [mean_below $cell fast]
        }
        set slow_target [expr {[tcl::mathop::+ {*}[dict values $slow]] / [dict size $slow]}]
        set fast_target [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
        set scale [expr {$slow_target / $fast_target}]
        set errors {}
        set changed 0
        foreach cell $cells {
            set error [expr {(([dict get $slow $cell] - $slow_target)
                              + ([dict get $fast $cell] - $fast_target) * $scale) / 2}]
            if {[dict exists $::port_leaves $cell]} {
                set error [expr {$error + $::port_lead}]
            }
            lappend errors $error
            if {$error > $::trim_tolerance} {
                incr changed [step_size $cell $sizes $prefix 1]
            } elseif {$error < -$::trim_tolerance} {
                incr changed [step_size $cell $sizes $prefix -1]
            }
        }
        puts [format "cts: trim %-12s round %d: %+.1f to %+.1f ps about %.1f at SS, %d resized" $label $round \
            [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $slow_target $changed]
    }
}

set levels {taps {} drivers {} gates {} level-1 {} gate-buffers {} leaves {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *fabric* $name]} continue
    switch -regexp -- $name {
        {^clock_tap_}                                      {dict lappend levels taps $inst}
        {^clock_driver_}                                   {dict lappend levels drivers $inst}
        {^clock_level1_}                                   {dict lappend levels level-1 $inst}
        {^gated_clock_driver_}                             {dict lappend levels gate-buffers $inst}
        {^(clock_leaf_|clock_macro_|gated_clock_buffer_)}  {dict lappend levels leaves $inst}
        default {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                dict lappend levels gates $inst
            }
        }
    }
}
# A macro pin's buffer drives 25 fF and stands at the macro's edge, away
# from the level-1 buffers, so fed from a level-1 net it came out 25 ps
# after the registers' mean at its largest size. Each macro buffer is
# therefore fed from the nearest driver of its region, a level higher, and
# the leaves' trim then slows it to the mean.
set moved_feeds 0
foreach buffer [dict get $levels leaves] {
    if {![string match clock_macro_* [$buffer getName]]} continue
    regexp {^clock_macro_(.*)_[0-9]+$} [$buffer getName] -> region
    lassign [pin_place [$buffer findITerm A]] x y
    set nearest ""
    foreach driver [dict get $levels drivers] {
        if {![string match clock_driver_${region}_* [$driver getName]]} continue
        lassign [pin_place [$driver findITerm Y]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
    incr moved_feeds
}
puts "cts: $moved_feeds macro buffers fed from a driver"

# The upper levels' loads change as the lower levels are sized, so the
# levels are trimmed twice over.
foreach pass {1 2} {
    foreach {level prefix sizes rounds} [list taps BUF $tree_sizes 4 drivers BUF $tree_sizes 3 \
                                             gates ICG $gate_sizes 3 level-1 BUF $tree_sizes 3 \
                                             gate-buffers BUF $tree_sizes 3 leaves BUF $tree_sizes 4] {
        trim $level [dict get $levels $level] $sizes $prefix $rounds
    }
}

trim leaves [dict get $levels leaves] $tree_sizes BUF 6

detailed_placement

# ===========================================================================
# Port budgets and repair
# ===========================================================================

# The port budgets count from the mean clock arrival, which only now exists.
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
set_wire_rc -clock -layer M5

# No repair sizes, moves or buffers the tree's cells. The ECO's first step
# alone changes some of their thresholds, on extracted wires
# (flow/clock_trim.tcl).
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
        lappend tree_cells [[$driver getInst] getName]
    }
}
set_dont_touch [get_cells $tree_cells]
puts "cts: [llength $tree_cells] tree cells and gates kept from repair"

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
repair_timing -setup -setup_margin $::setup_margin(cts) {*}$::setup_repair_options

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
source $env(CLOCK_LEVELS_TCL)
write_clock_levels {slow fast} $out_dir/clock_levels.txt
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
