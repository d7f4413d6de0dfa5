# ===========================================================================
# hold_cells.tcl : hold cells of a layout by kind of end
# ===========================================================================

source $env(SETUP_TCL)
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(LAYOUT_ODB)
set block [ord::get_db_block]

# Hold repair names its cells hold<N>, and a delay cell that drives a long
# net takes a buffer named after it with _drive added.
set counts [dict create inputs 0 outputs 0 macros 0 flops 0 drive 0]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk_core clk_fabric}} continue
    dict set inputs [get_full_name $port] 1
}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+_drive[0-9]*$} $name]} {
        dict incr counts drive
        continue
    }
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [[$inst getMaster] getName]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set ends   [get_fanout -from $output -endpoints_only -flat]
    set starts [get_fanin -to $input -startpoints_only -flat]

    # Kinds in this order: an input port's path, an output port, a macro
    set kind flops
    foreach start $starts {
        if {[dict exists $inputs [get_full_name $start]]} {
            set kind inputs
        }
    }
    if {$kind eq "flops"} {
        foreach end $ends {
            set owner [get_property $end full_name]
            if {[llength [get_ports -quiet $owner]]} {
                set kind outputs
                break
            }
            set cell [get_cells -quiet -of_objects $end]
            if {[llength $cell] && [get_property $cell is_memory]} {
                set kind macros
            }
        }
    }
    dict incr counts $kind
    lappend rows [list $name $master $kind]
}

# Standard-cell area, less fill and taps
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set out [open $env(REPORT_FILE) w]
set total [expr {[dict get $counts inputs] + [dict get $counts outputs] + [dict get $counts macros] + [dict get $counts flops]}]
puts $out [format "%-10s %6s %6s %6s %6s %6s %6s %10s" stage hold inputs outputs macros flops drive area_um2]
puts $out [format "%-10s %6d %6d %6d %6d %6d %6d %10.1f" $env(STAGE) $total \
    [dict get $counts inputs] [dict get $counts outputs] [dict get $counts macros] [dict get $counts flops] \
    [dict get $counts drive] $area]
puts $out ""
foreach row $rows {
    puts $out [format "%-16s %-24s %s" {*}$row]
}
close $out
puts "hold_cells: $env(STAGE) $total hold cells, [format %.1f $area] um2 of standard cells"
