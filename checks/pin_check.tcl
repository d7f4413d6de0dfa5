# ===========================================================================
# pin_check.tcl : layout pins against the pin plan and table
# ===========================================================================

# ===========================================================================
# Inputs
# ===========================================================================

if {![info exists env(OUT_DIR)]} {
    puts "pin check cannot run: OUT_DIR is not set"
    puts FAIL
    exit 2
}
file mkdir $env(OUT_DIR)
set report [open $env(OUT_DIR)/report.txt w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc cannot_run {message} {
    say "pin check cannot run: $message"
    say FAIL
    close $::report
    exit 2
}

if {[info exists env(LAYOUT_ODB)]} {
    set layout $env(LAYOUT_ODB)
} elseif {[info exists env(TOP)]} {
    set stage  [expr {[info exists env(LAYOUT_STAGE)] ? $env(LAYOUT_STAGE) : "final"}]
    set layout build/$stage/$env(TOP).odb
} else {
    cannot_run "neither LAYOUT_ODB nor TOP is set"
}
set plan_file [expr {[info exists env(PINS_TCL)] ? $env(PINS_TCL) : "flow/pins.tcl"}]
if {![info exists env(PINS_TABLE)]} {
    cannot_run "PINS_TABLE is not set"
}
set table_file $env(PINS_TABLE)

foreach file [list $layout $plan_file $table_file] {
    if {![file readable $file]} {
        cannot_run "$file is not readable"
    }
}
if {[catch {read_db $layout} message]} {
    cannot_run "$layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$layout holds no block"
}
say "pin check of $layout against $plan_file and $table_file"

# ===========================================================================
# Plan
# ===========================================================================

if {[catch {source $plan_file; pin_plan::rows} rows]} {
    cannot_run "the pin plan: $rows"
}
if {![llength $rows]} {
    cannot_run "the pin plan is empty"
}

set plan [dict create]
set plan_faults {}
foreach row $rows {
    if {[llength $row] != 7} {
        cannot_run "unread plan row: $row"
    }
    set port [lindex $row 0]
    if {[dict exists $plan $port]} {
        lappend plan_faults [list $port plan "one row" "two rows"]
    }
    dict set plan $port $row
}

# ===========================================================================
# Committed pin table
# ===========================================================================

# The first line that is not a comment names the columns. The table may
# also give each shape's width_um and height_um.
set table [dict create]
set table_faults {}
set columns {}
set line_number 0
set channel [open $table_file]
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [lmap field [split $line ,] { string trim $field }]
    if {![llength $columns]} {
        set columns $fields
        foreach column {port direction edge layer x_um y_um} {
            if {$column ni $columns} {
                cannot_run "$table_file has no $column column"
            }
        }
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        cannot_run "unread table line $line_number: $line"
    }
    set row [dict create]
    foreach column $columns field $fields {
        dict set row $column $field
    }
    foreach column {x_um y_um width_um height_um} {
        if {[dict exists $row $column] && ![string is double -strict [dict get $row $column]]} {
            cannot_run "unread table line $line_number: $line"
        }
    }
    set port [dict get $row port]
    if {[dict exists $table $port]} {
        lappend table_faults [list $port table "one row" "two rows"]
    }
    dict set table $port $row
}
close $channel
if {![dict size $table]} {
    cannot_run "$table_file holds no pins"
}

# ===========================================================================
# Ports
# ===========================================================================

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# A centre given as twice its value, which may be odd
proc centre_microns {twice} {
    format [expr {$twice % 2 ? "%.4f" : "%.3f"}] [expr {$twice / 2.0 / $::dbu}]
}

# Die edges that a shape touches
proc edges_of {shape} {
    set touched {}
    foreach {edge side} {north yMax south yMin west xMin east xMax} {
        if {[$shape $side] == [$::die $side]} {
            lappend touched $edge
        }
    }
    expr {[llength $touched] ? [join $touched ,] : "none"}
}

# Each signal port's one pin shape, or the count that it has instead
set directions [dict create]
set shapes [dict create]
set problems [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    dict set directions $name [string tolower [$port getIoType]]
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        dict set problems $name [list pins 1 [llength $pins]]
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        dict set problems $name [list shapes 1 [llength $boxes]]
        continue
    }
    dict set shapes $name [lindex $boxes 0]
}

# ===========================================================================
# Layout against the plan
# ===========================================================================

foreach name [dict keys $directions] {
    if {![dict exists $plan $name]} {
        lappend plan_faults [list $name port absent present]
        continue
    }
    if {[dict exists $problems $name]} {
        lappend plan_faults [list $name {*}[dict get $problems $name]]
        continue
    }
    lassign [lrange [dict get $plan $name] 1 end] edge layer x y width height
    set shape [dict get $shapes $name]

    set found [[$shape getTechLayer] getName]
    if {$found ne $layer} {
        lappend plan_faults [list $name layer $layer $found]
    }

    # The centre may fall on a half unit, so it is held within one unit.
    set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    foreach item {x y} planned [list $x $y] found [list $centre_x $centre_y] {
        if {abs($found - $planned * $dbu) > 1} {
            lappend plan_faults [list $name $item [format %.3f $planned] [microns $found]]
        }
    }

    foreach item {width height} planned [list $width $height] found [list [$shape getDX] [$shape getDY]] {
        if {$found != round($planned * $dbu)} {
            lappend plan_faults [list $name $item [format %.3f $planned] [microns $found]]
        }
    }

    set touched [edges_of $shape]
    if {$edge ni [split $touched ,]} {
        lappend plan_faults [list $name edge $edge $touched]
    }
}

foreach name [dict keys $plan] {
    if {![dict exists $directions $name]} {
        lappend plan_faults [list $name port present absent]
    }
}

# ===========================================================================
# Layout against the committed table
# ===========================================================================

# Unlike the plan, the table is held exactly: a centre to the half unit
# and a size to the unit.
foreach name [dict keys $directions] {
    if {![dict exists $table $name]} {
        lappend table_faults [list $name port absent present]
        continue
    }
    set row [dict get $table $name]

    set found [dict get $directions $name]
    if {$found ne [dict get $row direction]} {
        lappend table_faults [list $name direction [dict get $row direction] $found]
    }

    if {[dict exists $problems $name]} {
        lappend table_faults [list $name {*}[dict get $problems $name]]
        continue
    }
    set shape [dict get $shapes $name]

    set found [[$shape getTechLayer] getName]
    if {$found ne [dict get $row layer]} {
        lappend table_faults [list $name layer [dict get $row layer] $found]
    }

    foreach item {x y} low {xMin yMin} high {xMax yMax} {
        set listed [dict get $row ${item}_um]
        set twice [expr {[$shape $low] + [$shape $high]}]
        if {$twice != round(2 * $listed * $dbu)} {
            lappend table_faults [list $name $item [format %.3f $listed] [centre_microns $twice]]
        }
    }

    foreach item {width height} found [list [$shape getDX] [$shape getDY]] {
        if {![dict exists $row ${item}_um]} continue
        set listed [dict get $row ${item}_um]
        if {$found != round($listed * $dbu)} {
            lappend table_faults [list $name $item [format %.3f $listed] [microns $found]]
        }
    }

    set touched [edges_of $shape]
    if {[dict get $row edge] ni [split $touched ,]} {
        lappend table_faults [list $name edge [dict get $row edge] $touched]
    }
}

foreach name [dict keys $table] {
    if {![dict exists $directions $name]} {
        lappend table_faults [list $name port present absent]
    }
}

# ===========================================================================
# Summary
# ===========================================================================

foreach fault $plan_faults {
    say [format "plan fault:  %-20s %-9s planned %-10s found %s" {*}$fault]
}
foreach fault $table_faults {
    say [format "table fault: %-20s %-9s table   %-10s found %s" {*}$fault]
}

# Pins of the layout or the reference that have no fault, and all of them
proc pins_at {reference faults} {
    set names [lsort -unique [concat [dict keys $::directions] [dict keys $reference]]]
    set faulty [lsort -unique [lmap fault $faults { lindex $fault 0 }]]
    list [expr {[llength $names] - [llength $faulty]}] [llength $names]
}

lassign [pins_at $plan $plan_faults] plan_good plan_all
lassign [pins_at $table $table_faults] table_good table_all
set plan_count  [llength $plan_faults]
set table_count [llength $table_faults]
say [format "pin check: %d of %d pins at the plan with %d %s, %d of %d at the committed table with %d %s" \
    $plan_good $plan_all $plan_count [expr {$plan_count == 1 ? "difference" : "differences"}] \
    $table_good $table_all $table_count [expr {$table_count == 1 ? "difference" : "differences"}]]
set count [expr {$plan_count + $table_count}]
say [expr {$count ? "FAIL" : "PASS"}]
close $report
exit [expr {$count ? 1 : 0}]
