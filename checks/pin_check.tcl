# ===========================================================================
# pin_check.tcl : layout pins against the fixed pin plan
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

foreach file [list $layout $plan_file] {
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
say "pin check of $layout against $plan_file"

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
set faults {}
foreach row $rows {
    if {[llength $row] != 7} {
        cannot_run "unread plan row: $row"
    }
    set port [lindex $row 0]
    if {[dict exists $plan $port]} {
        lappend faults [list $port plan "one row" "two rows"]
    }
    dict set plan $port $row
}

# ===========================================================================
# Ports
# ===========================================================================

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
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

set checked 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    incr checked
    if {![dict exists $plan $name]} {
        lappend faults [list $name port absent present]
        continue
    }
    lassign [lrange [dict get $plan $name] 1 end] edge layer x y width height

    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        lappend faults [list $name pins 1 [llength $pins]]
        continue
    }
    set shapes [[lindex $pins 0] getBoxes]
    if {[llength $shapes] != 1} {
        lappend faults [list $name shapes 1 [llength $shapes]]
        continue
    }
    set shape [lindex $shapes 0]

    set found [[$shape getTechLayer] getName]
    if {$found ne $layer} {
        lappend faults [list $name layer $layer $found]
    }

    # The centre may fall on a half unit, so it is held within one unit.
    set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    foreach item {x y} planned [list $x $y] found [list $centre_x $centre_y] {
        if {abs($found - $planned * $dbu) > 1} {
            lappend faults [list $name $item [format %.3f $planned] [microns $found]]
        }
    }

    foreach item {width height} planned [list $width $height] found [list [$shape getDX] [$shape getDY]] {
        if {$found != round($planned * $dbu)} {
            lappend faults [list $name $item [format %.3f $planned] [microns $found]]
        }
    }

    set touched [edges_of $shape]
    if {$edge ni [split $touched ,]} {
        lappend faults [list $name edge $edge $touched]
    }
}

foreach name [dict keys $plan] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend faults [list $name port present absent]
    }
}

# ===========================================================================
# Summary
# ===========================================================================

foreach fault $faults {
    say [format "fault: %-20s %-7s planned %-10s found %s" {*}$fault]
}
set count [llength $faults]
say "pin check: $checked ports checked, [dict size $plan] planned, $count [expr {$count == 1 ? "failure" : "failures"}]"
say [expr {$count ? "FAIL" : "PASS"}]
close $report
exit [expr {$count ? 1 : 0}]
