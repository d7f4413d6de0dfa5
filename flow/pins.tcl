# ===========================================================================
# pins.tcl : fixed pin plan of the block
# ===========================================================================

# Sourced by the floorplan, which places the pins, and by the pin check,
# which holds a layout to them. Every position follows from the die, the
# macros and the M5 straps of the database that is loaded.

namespace eval pin_plan {
    variable dbu 1000

    # Pin shapes: the least that the layers allow, as the pin placer drew
    # them on this kit
    variable depth 0.084
    variable width 0.024

    # Tracks: offset and pitch (um) of M4 (horizontal) and M5 (vertical)
    variable track_offset 0.012
    variable track_pitch  0.048

    # Pitch between neighbouring pins of a group, in tracks
    variable edge_pitch  5
    variable west_pitch  6

    # A pin's track keeps this far (um) from an M5 strap, so that its wire
    # enters the core on its own track.
    variable strap_clearance 0.036
}

# ===========================================================================
# Ports
# ===========================================================================

proc pin_plan::bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc pin_plan::stream {name width} {
    concat [bits ${name}_data $width] ${name}_valid ${name}_ready
}

proc pin_plan::stub_stream {name} {
    concat [bits ${name}_data 32] ${name}_valid ${name}_last ${name}_ready
}

# West edge groups, each listed from south to north
proc pin_plan::scan_group {} {
    concat [bits scan_out 16] [bits scan_in 16] scan_en
}

proc pin_plan::core_clock_group {} {
    list rst_core_n clk_core
}

proc pin_plan::ahb_group {} {
    concat [bits ahb_hrdata 32] ahb_hresp ahb_hreadyout \
        [bits ahb_hwdata 32] [bits ahb_haddr 16] [bits ahb_htrans 2] ahb_hwrite \
        [bits ahb_hsize 3] [bits ahb_hburst 3] [bits ahb_hprot 4] ahb_hmastlock \
        ahb_hready ahb_hsel rst_fabric_n clk_fabric
}

# ===========================================================================
# Database queries
# ===========================================================================

proc pin_plan::microns {value} {
    expr {$value / double($::pin_plan::dbu)}
}

# The macro whose instance name matches pattern: {x0 y0 x1 y1} in um
proc pin_plan::macro_box {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pin plan: [llength $found] macros match $pattern"
    }
    set box [[lindex $found 0] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# x spans {x0 x1} (um) of the supply nets' M5 straps, core and macro grids
proc pin_plan::m5_straps {} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
    lsort -unique $spans
}

# ===========================================================================
# Slots
# ===========================================================================

proc pin_plan::on_track {value} {
    variable track_offset
    variable track_pitch
    expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

proc pin_plan::clear_of_straps {x straps} {
    variable width
    variable strap_clearance
    set low  [expr {$x - $width / 2 - $strap_clearance}]
    set high [expr {$x + $width / 2 + $strap_clearance}]
    foreach span $straps {
        if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

# Positions for count pins centred on centre, every pitch tracks. On the
# north and south edges a slot whose track meets an M5 strap is passed
# over, and the group is centred again on what it then spans.
proc pin_plan::slots {centre count pitch straps} {
    variable track_pitch
    set step [expr {$pitch * $track_pitch}]
    set start [on_track [expr {$centre - ($count - 1) * $step / 2.0}]]
    for {set pass 0} {$pass < 4} {incr pass} {
        set positions {}
        set position $start
        while {[llength $positions] < $count} {
            if {[clear_of_straps $position $straps]} {
                lappend positions $position
                set position [expr {$position + $step}]
            } else {
                set position [expr {$position + $track_pitch}]
            }
        }
        set middle [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
        set shift [expr {round(($centre - $middle) / $track_pitch) * $track_pitch}]
        if {$shift == 0} break
        set start [expr {$start + $shift}]
    }
    lmap position $positions { format %.3f $position }
}

# ===========================================================================
# Plan
# ===========================================================================

# One row a pin: name, edge, layer, x and y of its centre (um), width and
# height of its shape (um)
proc pin_plan::rows {} {
    variable depth
    variable width
    variable edge_pitch
    variable west_pitch
    variable track_pitch

    set die [[ord::get_db_block] getDieArea]
    set die_width  [microns [$die xMax]]
    set die_height [microns [$die yMax]]
    set straps [m5_straps]
    set rows {}

    # North edge: the two stub streams between the outer bin pairs, over
    # the stub writer, the inner stream to the west of the outer one
    set west_edge [lindex [macro_box {^u_outer_bin1[./]}] 2]
    set east_edge [lindex [macro_box {^u_outer_bin2[./]}] 0]
    set quarter [expr {($east_edge - $west_edge) / 4.0}]
    set y [expr {$die_height - $depth / 2}]
    foreach name {stub_inner stub_outer} centre [list [expr {$west_edge + $quarter}] [expr {$east_edge - $quarter}]] {
        set names [stub_stream $name]
        foreach port $names x [slots $centre [llength $names] $edge_pitch $straps] {
            lappend rows [list $port north M5 $x $y $width $depth]
        }
    }

    # South edge: each output stream over the buffer that drives it
    set y [expr {$depth / 2}]
    set groups [list \
        proj0 [stream proj0 46] {^u_proj_buffer0[./].*u_fifo_ram} \
        proj1 [stream proj1 46] {^u_proj_buffer1[./].*u_fifo_ram} \
        tpar  [stream tpar 64]  {^u_tpar_buffer[./].*u_fifo_ram} \
        proj2 [stream proj2 46] {^u_proj_buffer2[./].*u_fifo_ram} \
        proj3 [stream proj3 46] {^u_proj_buffer3[./].*u_fifo_ram}]
    foreach {group names pattern} $groups {
        lassign [macro_box $pattern] x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0}]
        foreach port $names x [slots $centre [llength $names] $edge_pitch $straps] {
            lappend rows [list $port south M5 $x $y $width $depth]
        }
    }

    # West edge, south to north: scan centred on the lower quarter, the
    # core clock and reset at the middle, AHB-Lite with the fabric clock and
    # reset centred on the upper quarter
    set x [expr {$depth / 2}]
    set groups [list \
        [scan_group]       [expr {$die_height / 4.0}] \
        [core_clock_group] [expr {$die_height / 2.0}] \
        [ahb_group]        [expr {$die_height * 0.70}]]
    foreach {names centre} $groups {
        foreach port $names y [slots $centre [llength $names] $west_pitch {}] {
            lappend rows [list $port west M4 $x $y $depth $width]
        }
    }
    return $rows
}

# ===========================================================================
# Placement and the pin table
# ===========================================================================

proc pin_plan::place {} {
    foreach row [rows] {
        lassign $row port edge layer x y shape_width shape_height
        place_pin -pin_name $port -layer $layer -location [list $x $y] \
            -pin_size [list $shape_width $shape_height]
    }
}

proc pin_plan::write_table {file} {
    set directions {}
    foreach port [[ord::get_db_block] getBTerms] {
        dict set directions [$port getName] [string tolower [$port getIoType]]
    }
    set out [open $file w]
    puts $out "# windlass_tc pin table, written by flow/pins.tcl"
    puts $out "port,direction,edge,layer,x_um,y_um"
    foreach row [rows] {
        lassign $row port edge layer x y
        puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $port [dict get $directions $port] $edge $layer $x $y]
    }
    close $out
}
