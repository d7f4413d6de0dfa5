# ===========================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ===========================================================================

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set site_x    [expr {round(0.054 * $dbu)}]
set row_y     [expr {round($::row_height * $dbu)}]

# Group mix: kind, cell and count
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 4
    nor2  NOR2x1_ASAP7_75t_R  4
    inv   INVx1_ASAP7_75t_R   4
    ao21  AO21x1_ASAP7_75t_R  4
    oa21  OA21x2_ASAP7_75t_R  4
    xor2  XOR2x2_ASAP7_75t_R  4
    buf   BUFx4_ASAP7_75t_R   4
    sdff  SDFHx1_ASAP7_75t_R  4
}
set spare_reach 28.0
lassign $::tie_low tie_master tie_pin

# ---------------------------------------------------------------------------
# Registers by unit
# ---------------------------------------------------------------------------

set anchors {
    lane0_pair   {^lane_slice\[0\]\.u_lane\.(?!u_queue\.|u_reach_masks\.)}
    lane1_pair   {^lane_slice\[1\]\.u_lane\.(?!u_queue\.|u_reach_masks\.)}
    lane2_pair   {^lane_slice\[2\]\.u_lane\.(?!u_queue\.|u_reach_masks\.)}
    lane3_pair   {^lane_slice\[3\]\.u_lane\.(?!u_queue\.|u_reach_masks\.)}
    lane0_queue  {^lane_slice\[0\]\.u_lane\.u_queue\.}
    lane1_queue  {^lane_slice\[1\]\.u_lane\.u_queue\.}
    lane2_queue  {^lane_slice\[2\]\.u_lane\.u_queue\.}
    lane3_queue  {^lane_slice\[3\]\.u_lane\.u_queue\.}
    lane0_masks  {^lane_slice\[0\]\.u_lane\.u_reach_masks\.}
    lane1_masks  {^lane_slice\[1\]\.u_lane\.u_reach_masks\.}
    lane2_masks  {^lane_slice\[2\]\.u_lane\.u_reach_masks\.}
    lane3_masks  {^lane_slice\[3\]\.u_lane\.u_reach_masks\.}
    arbiter      {^(u_lane_arbiter|u_tag_tracker|u_event_sequencer)\.}
    calculator   {^u_tracklet_calc\.}
    outputs      {^(u_proj_buffer[0-3]|u_tpar_buffer)\.}
    inner_writer {^u_stub_writer\.u_inner\.}
    outer_writer {^u_stub_writer\.u_outer\.}
    bridge       {^(u_bridge_core|u_bridge_fabric|u_ahb_slave|u_reg_file)\.}
}

set registers {}
foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set box  [$inst getBBox]
    lappend registers [list [string map {\\ {}} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Macro outlines with a margin, which no group may stand on
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
                              [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + 2}] [expr {[$core yMin] / double($dbu) + 2}] \
                   [expr {[$core xMax] / double($dbu) - 12}] [expr {[$core yMax] / double($dbu) - 3}]]

# A group's place moves out of a macro to the nearest free edge, and into
# the core.
proc free_spot {x y} {
    lassign $::core_box left bottom right top
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 12}] $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - 3}]] [list [expr {$y1 - $y}] $x $y1]]
            set best [lindex [lsort -real -index 0 $moves] 0]
            set x [lindex $best 1]
            set y [lindex $best 2]
        }
    }
    list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
}

# ---------------------------------------------------------------------------
# Group places
# ---------------------------------------------------------------------------

# One group at the register centre of each unit of the data flow
set groups {}
foreach {name pattern} $anchors {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign $register register_name x y
        if {[regexp $pattern $register_name]} {
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {$count == 0} {
        error "spares: no register matches $name"
    }
    lappend groups [list $name {*}[free_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

proc nearest_group {x y} {
    set best 1e9
    foreach group $::groups {
        lassign $group name group_x group_y
        set best [expr {min($best, hypot($x - $group_x, $y - $group_y))}]
    }
    return $best
}

# Further groups where registers stand beyond reach: each goes to the centre
# of the uncovered registers around the farthest one.
set fill 0
while 1 {
    set far_distance 0
    foreach register $registers {
        lassign $register register_name x y
        set distance [nearest_group $x $y]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_x $x
            set far_y $y
        }
    }
    if {$far_distance <= $spare_reach} {
        break
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign $register register_name x y
        if {hypot($x - $far_x, $y - $far_y) <= $spare_reach && [nearest_group $x $y] > $spare_reach} {
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    lappend groups [list [format fill_%02d [incr fill]] {*}[free_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Each group is laid out in four rows, two kinds to a row and one tie cell
# to a kind. Every input of a kind's cells, the flip-flops' clock, scan input and
# scan enable included, hangs on that tie cell, and the outputs stay open.
set db [ord::get_db]
set tie [$db findMaster $tie_master]
set spare_cells {}
set spare_flops {}

foreach group $groups {
    lassign $group group_name group_x group_y
    set origin_x [expr {round($group_x * $dbu / $site_x) * $site_x}]
    set origin_y [expr {round($group_y * $dbu / $row_y) * $row_y}]
    set slot 0
    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        set x [expr {$origin_x + ($slot / 4) * 50 * $site_x}]
        set y [expr {$origin_y + ($slot % 4 - 2) * $row_y}]
        set tie_inst [odb::dbInst_create $block $tie spare_${group_name}_tie_$kind]
        $tie_inst setLocation [expr {$x - $site_x * 4}] $y
        $tie_inst setPlacementStatus PLACED
        # The net takes a name of its own, since Verilog gives nets and
        # instances one name space.
        set tie_net [odb::dbNet_create $block spare_${group_name}_${kind}_tied]
        [$tie_inst findITerm $tie_pin] connect $tie_net
        lappend spare_cells $tie_inst
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group_name}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            set x [expr {$x + [$master getWidth]}]
            if {$kind eq "sdff"} {
                lappend spare_flops $inst
            } else {
                lappend spare_cells $inst
            }
        }
        incr slot
    }
}
global_connect

# The logic cells and tie cells are kept from repair. The flip-flops are
# left free, because the clock tree builder stops on a dont_touch register.
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "spares: [llength $groups] groups, [expr {[llength $spare_cells] + [llength $spare_flops]}] cells"
