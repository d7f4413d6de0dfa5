# ===========================================================================
# make_bad_pins.tcl : layout copies that the pin check must fail
# ===========================================================================

# The layer and corners (database units) of a port's only pin shape
proc pin_shape {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "make_bad_pins: no port $name"
    }
    set pins [$port getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "make_bad_pins: $name has not exactly one pin shape"
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# A pin shape cannot be moved in place, so it is replaced.
proc set_pin_shape {name shape} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Writes the copy, then reads it back to see that every changed port has
# its new shape.
proc write_copy {file changed} {
    file mkdir [file dirname $file]
    write_db $file
    ord::clear
    read_db $file
    dict for {name shape} $changed {
        if {[pin_shape $name] ne $shape} {
            error "make_bad_pins: $file has $name at [pin_shape $name], not $shape"
        }
        puts "make_bad_pins: $file has $name at $shape"
    }
}

# ===========================================================================
# Pin moved along its edge
# ===========================================================================

read_db $env(LAYOUT_ODB)
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set name  $env(MOVED_PIN)
set shift [expr {round($env(MOVED_EAST_UM) * $dbu)}]

set before [pin_shape $name]
lassign $before layer x0 y0 x1 y1
set after [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
set_pin_shape $name $after
puts "make_bad_pins: moved $name from $before to $after"
write_copy $env(MOVED_ODB) [dict create $name $after]

# ===========================================================================
# Pair of bits swapped
# ===========================================================================

ord::clear
read_db $env(LAYOUT_ODB)
lassign $env(SWAPPED_PINS) first second

set first_shape  [pin_shape $first]
set second_shape [pin_shape $second]
set_pin_shape $first  $second_shape
set_pin_shape $second $first_shape
puts "make_bad_pins: swapped $first and $second"
write_copy $env(SWAPPED_ODB) [dict create $first $second_shape $second $first_shape]

# ===========================================================================
# Macro moved, with the pins placed again by the plan
# ===========================================================================

# The plan follows the macro as it would in the floorplan, so this copy
# differs from the layout only against the committed table.
ord::clear
read_db $env(LAYOUT_ODB)
source $env(PINS_TCL)
set block [ord::get_db_block]

set before [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    dict set before [$port getName] [pin_shape [$port getName]]
}

set macro [$block findInst $env(MOVED_MACRO)]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    error "make_bad_pins: no macro $env(MOVED_MACRO)"
}
lassign [$macro getLocation] x y
set shift [expr {round($env(MACRO_EAST_UM) * $dbu)}]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $shift}] $y
$macro setPlacementStatus $status
puts "make_bad_pins: moved $env(MOVED_MACRO) from ($x $y) to ([expr {$x + $shift}] $y)"
pin_plan::place

set followed [dict create]
dict for {name shape} $before {
    if {[pin_shape $name] ne $shape} {
        dict set followed $name [pin_shape $name]
        puts "make_bad_pins: followed $name"
    }
}
if {![dict size $followed]} {
    error "make_bad_pins: no pin moved with $env(MOVED_MACRO)"
}
write_copy $env(MACRO_ODB) $followed
