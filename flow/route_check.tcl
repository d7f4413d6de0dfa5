# ===========================================================================
# route_check.tcl : routed block against the flow's pass rules
# ===========================================================================

source $env(SETUP_TCL)
set top $env(TOP)

read_db $env(ROUTE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "route_check: FAIL $message"
}

# ===========================================================================
# Nets
# ===========================================================================

# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    incr signal_nets
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}

# The router's own report lists each violation that it left.
set report [open $env(DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    fail "$violations router DRC violations in $env(DRC_REPORT)"
}

# ===========================================================================
# Supplies
# ===========================================================================

set floating {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    fail "[llength $floating] supply pins unconnected, such as [lrange $floating 0 4]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
        fail "supply net [$net getName] has no block pin"
    }
}

# ===========================================================================
# Macros
# ===========================================================================

# Each macro lies inside the core on the manufacturing grid, is fixed,
# is not rotated and overlaps no other macro.
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is rotated ([$inst getOrient])"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
}

# ===========================================================================
# Slack against the pending list
# ===========================================================================

# signoff/pending rows are NAME:CHECK or NAME:CHECK:ITEM, with * allowed in
# NAME and ITEM. A slack miss passes only under a row for its item.
proc pending {check item} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set rows [open signoff/pending]
    set listed 0
    while {[gets $rows line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} continue
        set parts [split $key :]
        if {[llength $parts] < 2 || ![string match [lindex $parts 0] $::top] ||
            [lindex $parts 1] ne $check} continue
        if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
            set listed 1
        }
    }
    close $rows
    return $listed
}

set figures [open $env(ROUTE_FIGURES)]
array set figure [read $figures]
close $figures
foreach {name item} {
    setup_slow setup/func/SS
    hold_slow  hold/func/SS
    hold_fast  hold/func/FF
} {
    set slack $figure($name)
    if {$slack < 0 && ![pending slack $item]} {
        fail "slack $item is $slack ps and signoff/pending does not list it"
    }
}

if {[llength $failures]} {
    puts "route_check: [llength $failures] failures"
    exit 1
}
puts "route_check: PASS ($signal_nets signal nets routed, no router violation, every supply pin\
    connected, [expr {[llength $boxes] / 5}] macros legal, slack met or listed)"
