# ===========================================================================
# make_bad_layout.tcl : layout copy that the floorplan check must fail
# ===========================================================================

read_db $env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "make_bad_layout: no instance $name"
    }
    return $inst
}

# ===========================================================================
# Logic cell in a pin channel
# ===========================================================================

# The first plain logic cell goes 4 um in front of the macro's pin edge,
# which is west at R0 and east at MY.
set macro [find_inst $env(CHANNEL_MACRO)]
set box   [$macro getBBox]
foreach inst [$block getInsts] {
    if {[regexp {^(AND|OR|NAND|NOR)[0-9]} [[$inst getMaster] getName]]} break
}
if {[$macro getOrient] eq "R0"} {
    set x [expr {[$box xMin] - 4 * $dbu}]
} else {
    set x [expr {[$box xMax] + 4 * $dbu}]
}
$inst setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
puts "make_bad_layout: moved cell [$inst getName] into the channel of [$macro getName]"

# ===========================================================================
# Flipped macro
# ===========================================================================

# A firm macro cannot change orientation, and a flip moves its box, so the
# box is put back where it stood.
set macro  [find_inst $env(FLIPPED_MACRO)]
set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
set flip   [dict get {R0 MY MY R0} [$macro getOrient]]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient $flip
$macro setLocation {*}$corner
$macro setPlacementStatus $status
puts "make_bad_layout: flipped [$macro getName] to $flip"

# ===========================================================================
# Stub pin on the south edge
# ===========================================================================

set port [$block findBTerm $env(MOVED_PIN)]
if {$port eq "NULL"} {
    error "make_bad_layout: no port $env(MOVED_PIN)"
}
set pin   [lindex [$port getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
lassign [list [$shape xMin] [$shape xMax] [expr {[$shape yMax] - [$shape yMin]}]] x0 x1 depth
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x0 0 $x1 $depth
$pin setPlacementStatus PLACED
puts "make_bad_layout: moved [$port getName] to the south edge"

# ===========================================================================
# Capture register away from its table
# ===========================================================================

# One register of bin table 2's capture word goes 100 um west.
foreach inst [$block getInsts] {
    if {[string first "u_reg_file.capture\[2\].word" [string map {\\ {}} [$inst getName]]] == 0} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 100 * $dbu}] $y
puts "make_bad_layout: moved capture register [string map {\\ {}} [$inst getName]] 100 um west"

write_db $env(BAD_ODB)
