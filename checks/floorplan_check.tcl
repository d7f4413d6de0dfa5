# ===========================================================================
# floorplan_check.tcl : layout against the floorplan and scan targets
# ===========================================================================

# ===========================================================================
# Targets
# ===========================================================================

set utilization   0.62
set growth        0.10
set height_step   2.16
set frozen_die    {388.80 77.76}
set halo          0.54
set channel       8.0
set capture_reach 20.0
set spans         {north 80.0 south 180.0}
set edge_limit    1.0
set chain_limit   2000
set fabric_chains {15}
set signal_top    M7
set supply_layers {M8 M9}
set supply_pin    M9

set pin_sides {
    north {^stub_}
    south {^(proj|tpar_)}
    west  {^(ahb|clk|rst|scan)_}
}

set tap          {^TAPCELL_ASAP7_75t_}
set fill         {^(FILLER\w*_ASAP7_75t_|DECAP)}
set synchronizer {(^|\.)(first|second)_stage(\$|$)}

# ===========================================================================
# Inputs
# ===========================================================================

proc cannot_run {message} {
    puts "floorplan check cannot run: $message"
    puts FAIL
    exit 2
}

foreach name {SETUP_TCL FLOORPLAN_ODB LAYOUT_ODB CHAIN_ORDER} {
    if {![info exists env($name)] || ![file readable $env($name)]} {
        cannot_run "$name is not set or not readable"
    }
}
source $env(SETUP_TCL)

# A row of the pending list such as check-floorplan/macro-orientation holds
# that item open. PENDING=/dev/null holds none.
set pending [dict create]
set pending_file [expr {[info exists env(PENDING)] ? $env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(check-floorplan/\S+)\s*(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}

# Chain order as scan_chains.py traced it, with names unescaped
set order [dict create]
set handle [open $env(CHAIN_ORDER)]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\d+) \d+ (\S+)$} $line -> chain flop]} {
        cannot_run "unread line in $env(CHAIN_ORDER): $line"
    }
    dict lappend order $chain $flop
}
close $handle

# ===========================================================================
# Helpers
# ===========================================================================

set rows {}

proc report {item passed figure {faults {}} {notes {}}} {
    lappend ::rows [list $item $passed $figure $faults $notes]
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}
}

proc area {master} {
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The port that drives a net through buffers, inverters and clock gates,
# and the inversions on the way
proc driver_port {net} {
    set name [$net getName]
    if {[info exists ::roots($name)]} {
        return $::roots($name)
    }
    set ::roots($name) {none 0}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set ::roots($name) [list [$port getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {^(BUF|HB[0-9])} { lassign {A 0} input inverts }
            {^(INV|CKINV)}   { lassign {A 1} input inverts }
            {^ICG}           { lassign {CLK 0} input inverts }
            default          { continue }
        }
        set source [[$inst findITerm $input] getNet]
        if {$source ne "NULL"} {
            lassign [driver_port $source] port count
            set ::roots($name) [list $port [expr {$count + $inverts}]]
        }
    }
    return $::roots($name)
}

# ===========================================================================
# Utilization at the floorplan
# ===========================================================================

read_db $env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set cells 0.0
set fixed 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp $tap $name]} {
        set fixed [expr {$fixed + [area $master]}]
    } elseif {![regexp $fill $name]} {
        set cells [expr {$cells + [area $master]}]
        incr flops [expr {[string match DFFHQN* $name] && ![regexp $synchronizer [$inst getName]]}]
    }
}
set db        [ord::get_db]
set scan_area [expr {$flops * ([area [$db findMaster SDFHx1_ASAP7_75t_L]] - [area [$db findMaster DFFHQNx1_ASAP7_75t_L]])}]
lassign [microns [$block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set projected [expr {($cells * (1 + $growth) + $scan_area + $fixed) / $core_area}]
set raw       [expr {($cells + $fixed) / $core_area}]

# Rounding the core height to the nearest step moves the core area, and the
# projection, by up to one step over the height.
set band [expr {$utilization * $height_step / ($y1 - $y0)}]
set low  [expr {$utilization - $band}]
set high [expr {$utilization + $band}]
report "utilization at the floorplan" [expr {$low <= $projected && $projected <= $high}] \
    [format "%.1f%% projected (%.1f%% as synthesized), target %.1f%% to %.1f%%" \
        [expr {100 * $projected}] [expr {100 * $raw}] [expr {100 * $low}] [expr {100 * $high}]]

# ===========================================================================
# Utilization of the layout and die
# ===========================================================================

ord::clear
read_db $env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set placed 0.0
foreach inst [$block getInsts] {
    if {![regexp $fill [[$inst getMaster] getName]]} {
        set placed [expr {$placed + [area [$inst getMaster]]}]
    }
}
lassign [microns [$block getCoreArea]] x0 y0 x1 y1
set actual [expr {$placed / (($x1 - $x0) * ($y1 - $y0))}]
report "utilization of the layout" [expr {$actual <= $high}] \
    [format "%.1f%%, at most %.1f%%" [expr {100 * $actual}] [expr {100 * $high}]]

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
report "die aspect" [expr {[format "%.2f %.2f" {*}$die] eq [format "%.2f %.2f" {*}$frozen_die]}] \
    [format "%.2f x %.2f um, %.3f:1, frozen at %.2f x %.2f um" {*}$die [tcl::mathop::/ {*}$die] {*}$frozen_die]

# ===========================================================================
# Macro halos and pin channels
# ===========================================================================

# A macro's pin edge is the side of the mean of its signal pins.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [microns [$inst getBBox]]
    lassign $box mx0 my0 mx1 my1
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lappend pins [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / (2 * $dbu)}]
        }
    }
    if {![llength $pins]} {
        cannot_run "macro [$inst getName] has no signal pins"
    }
    if {[mean $pins] < ($mx0 + $mx1) / 2} {
        set side west
        set strip [list [expr {max($x0, $mx0 - $channel)}] $my0 $mx0 $my1]
    } else {
        set side east
        set strip [list $mx1 $my0 [expr {min($x1, $mx1 + $channel)}] $my1]
    }
    set zone [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
    lappend macros [dict create inst $inst name [$inst getName] box $box side $side halo $zone channel $strip]
}
if {![llength $macros]} {
    cannot_run "no macros in the layout"
}

# Only taps and fill may stand in a channel, because it is a hard blockage.
set halo_faults    {}
set channel_faults {}
set channel_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [microns [$inst getBBox]]
    set where  "[$inst getName] ([$master getName]) in the"
    foreach macro $macros {
        if {$inst eq [dict get $macro inst]} continue
        if {![$master isBlock] && [overlap $box [dict get $macro halo]]} {
            lappend halo_faults "$where halo of [dict get $macro name]"
        }
        if {![$master isBlock] && [overlap $box [dict get $macro channel]]} {
            incr channel_cells
            if {![regexp $tap [$master getName]] && ![regexp $fill [$master getName]]} {
                lappend channel_faults "$where channel of [dict get $macro name]"
            }
        }
    }
}
report "macro halos" [expr {![llength $halo_faults]}] \
    "[llength $halo_faults] cells within $halo um of a macro" $halo_faults
report "macro pin channels" [expr {![llength $channel_faults]}] \
    "[llength $channel_faults] of $channel_cells cells in the $channel um channels are not taps or fill" \
    $channel_faults

# ===========================================================================
# Pin sides
# ===========================================================================

set die_centre [expr {($die_x0 + $die_x1) / 2}]
set faults  {}
set counted [dict create north 0 south 0 west 0]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set side [lindex [dict filter $pin_sides script {edge pattern} {regexp $pattern $name}] 0]
    if {$side eq ""} {
        lappend faults "$name belongs to no interface"
        continue
    }
    if {![llength [$port getBPins]]} {
        lappend faults "$name is not placed"
        continue
    }
    lassign [microns [$port getBBox]] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
                              south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set edge  [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set where [format "%s at (%.2f, %.2f)" $name $x $y]
    if {[dict get $distance $edge] > $edge_limit} {
        lappend faults "$where is on no edge"
    } elseif {$edge ne $side} {
        lappend faults "$where is on the $edge edge, not the $side"
    } elseif {[dict exists $spans $side] && abs($x - $die_centre) > [dict get $spans $side] / 2} {
        lappend faults [format "%s is %.1f um from the centre, over %.0f" $where \
            [expr {abs($x - $die_centre)}] [expr {[dict get $spans $side] / 2}]]
    } else {
        dict incr counted $side
    }
}
report "pin sides" [expr {![llength $faults]}] \
    [join [lmap {side count} $counted {string cat "$count $side"}] ", "] $faults

# ===========================================================================
# Macro orientation
# ===========================================================================

# True for the register file's read-back capture of a bin table, or a gate
# that feeds it directly
proc reads_back {cell} {
    if {[string match u_reg_file.capture* [$cell getName]]} {
        return 1
    }
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[string match u_reg_file.capture* [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# The outer bins and output buffers face the centre line, where the
# crossbar, stub writer and calculator stand, and a macro across that line
# may face either way. A lane macro faces the mean place of the cells that
# its outputs drive, and such readers within half its width of its middle
# favour neither edge. The register file's read-back capture of a bin table
# is left out, because it serves no path of the lane.
set faults {}
set notes  {}
foreach macro $macros {
    set inst [dict get $macro inst]
    set name [dict get $macro name]
    set side [dict get $macro side]
    lassign [dict get $macro box] mx0 my0 mx1 my1
    set middle [expr {($mx0 + $mx1) / 2}]

    # Cells on its signal nets, tie cells left out
    set all   {}
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock] || [string match TIE* [[$cell getMaster] getName]]} continue
            lassign [microns [$cell getBBox]] cx0 cy0 cx1 cy1
            lappend all [expr {($cx0 + $cx1) / 2 - $middle}]
            if {[$iterm isOutputSignal] && ![reads_back $cell]} {
                lappend loads [lindex $all end]
            }
        }
    }
    if {![llength $all]} {
        lappend faults "$name has no cells on its signal nets"
        continue
    }
    set readers [mean [expr {[llength $loads] ? $loads : $all}]]
    set line [format "%s: %s, pins %s, %d cells centre %+.1f um, loads of its outputs %+.1f um" \
        $name [$inst getOrient] $side [llength $all] [mean $all] $readers]

    if {[regexp {^u_(outer_bin|proj_buffer|tpar_buffer)} $name]} {
        set faces [expr {($mx0 < $die_centre && $mx1 > $die_centre) || ($side eq "east") == ($middle < $die_centre)}]
        append line ", faces the centre line"
    } elseif {[regexp {^u_(bin_table|inner_bin)} $name]} {
        set half  [expr {($mx1 - $mx0) / 2}]
        set faces [expr {$side eq "west" ? $readers < $half : $readers > -$half}]
        append line ", faces its readers"
    } else {
        set faces 0
        append line ", under no orientation rule"
    }
    if {$faces && [$inst getOrient] in {R0 MY}} {
        lappend notes $line
    } else {
        lappend faults $line
    }
}
report "macro orientation" [expr {![llength $faults]}] \
    "[llength $notes] of [llength $macros] macros are R0 or MY and face their rule" $faults $notes

# ===========================================================================
# Read-back capture words
# ===========================================================================

# Every register of a table's capture word stands within reach of the
# table's data pins.
set faults  {}
set words   0
set farthest 0.0
foreach macro $macros {
    if {![regexp {^u_bin_table([0-9])\.u_macro$} [dict get $macro name] -> number]} continue
    set inst [dict get $macro inst]
    lassign [dict get $macro box] mx0 my0 mx1 my1
    set pin_bottom 1e9
    set pin_top    -1e9
    foreach iterm [$inst getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin] / $dbu)}]
            set pin_top    [expr {max($pin_top, [[$iterm getBBox] yMax] / $dbu)}]
        }
    }
    set registers 0
    foreach cell [$block getInsts] {
        set name [string map {\\ {}} [$cell getName]]
        if {[string first "u_reg_file.capture\[$number\].word" $name] != 0} continue
        incr registers
        lassign [microns [$cell getBBox]] cx0 cy0 cx1 cy1
        set x  [expr {($cx0 + $cx1) / 2}]
        set y  [expr {($cy0 + $cy1) / 2}]
        set dx [expr {[dict get $macro side] eq "west" ? $mx0 - $x : $x - $mx1}]
        set dy [expr {max(0, $pin_bottom - $y, $y - $pin_top)}]
        set distance [expr {hypot(max(0, $dx), $dy)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $capture_reach} {
            lappend faults [format "%s at %.1f um from the data pins of %s" $name $distance [dict get $macro name]]
        }
    }
    if {$registers != 32} {
        lappend faults "capture word $number has $registers registers, not 32"
    }
    incr words
}
if {$words != 4} {
    lappend faults "$words bin tables found, not 4"
}
report "capture words" [expr {![llength $faults]}] \
    [format "farthest capture register %.1f um from its table's data pins, at most %.1f um" $farthest $capture_reach] \
    $faults

# ===========================================================================
# Scan chains
# ===========================================================================

# Spare flip-flops have every input tied and stay off the chains.
set faults {}
set flops  [dict create]
set kept   0
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[regexp $synchronizer [$inst getName]]} {
        incr kept
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
}

set inputs [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
if {$inputs == 0 || [$block findBTerm scan_en] eq "NULL"} {
    lappend faults "the layout lacks scan_in or scan_en ports"
}
foreach chain [dict keys $order] {
    if {$chain >= $inputs} {
        lappend faults "chain $chain of the order file has no scan_in port"
    }
}

set member  [dict create]
set unknown {}
set longest 0
for {set chain 0} {$chain < $inputs} {incr chain} {
    set members [expr {[dict exists $order $chain] ? [dict get $order $chain] : {}}]
    set longest [expr {max($longest, [llength $members])}]
    if {![llength $members]} {
        lappend faults "chain $chain has no traced flops"
    } elseif {[llength $members] > $chain_limit} {
        lappend faults "chain $chain holds [llength $members] flops, over $chain_limit"
    }
    set clocks {}
    foreach name $members {
        if {[dict exists $member $name]} {
            lappend faults "$name is on chains [dict get $member $name] and $chain"
        }
        dict set member $name $chain
        if {![dict exists $flops $name]} {
            lappend unknown $name
            continue
        }
        set inst [dict get $flops $name]
        lappend clocks [lindex [driver_port [[$inst findITerm CLK] getNet]] 0]
        lassign [driver_port [[$inst findITerm SE] getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            lappend faults "$name on chain $chain has its SE from $port through $inversions inversions"
        }
    }
    set expected [expr {$chain in $fabric_chains ? "clk_fabric" : "clk_core"}]
    if {[llength $members] && [lsort -unique $clocks] ne $expected} {
        lappend faults "chain $chain is clocked by [join [lsort -unique $clocks] {, }], not $expected only"
    }
}
set missing [lmap name [dict keys $flops] {expr {[dict exists $member $name] ? [continue] : $name}}]
foreach {names what} [list $unknown "chained flops are no scan flops of this layout" $missing "flops are on no chain"] {
    if {[llength $names]} {
        lappend faults "[llength $names] $what, first [lindex $names 0]"
    }
}
report "scan chains" [expr {![llength $faults]}] \
    "$inputs chains, [dict size $member] of [dict size $flops] flops, $kept synchronizer and $spares spare flops off chain, longest $longest" \
    $faults

# ===========================================================================
# Routing layers
# ===========================================================================

set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set faults {}

# Settings
foreach name {signal_layer_max clock_layer_max} {
    set layer [$tech findLayer [set ::$name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend faults "setting $name is [set ::$name], above $signal_top"
    }
}
if {[lsort $::supply_layers] ne [lsort $supply_layers]} {
    lappend faults "setting supply_layers is $::supply_layers, not $supply_layers"
}

# Pins
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$supply && [$layer getName] ne $supply_pin} {
                lappend faults "supply pin [$port getName] on [$layer getName], not $supply_pin"
            } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend faults "pin [$port getName] on [$layer getName], above $signal_top"
            }
        }
    }
}

# Supply straps
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    foreach layer $supply_layers {
        if {$layer ni $layers} {
            lappend faults "supply net [$net getName] has no straps on $layer"
        }
    }
}

# Signal wiring
set decoder [odb::dbWireDecoder]
set wired 0
set high  0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr wired
    set above {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH     { set layer [$decoder getLayer] } \
            $odb::dbWireDecoder_JUNCTION { set layer [$decoder getLayer] } \
            $odb::dbWireDecoder_SHORT    { set layer [$decoder getLayer] } \
            $odb::dbWireDecoder_TECH_VIA { set layer [[$decoder getTechVia] getTopLayer] } \
            $odb::dbWireDecoder_VIA      { set layer [[$decoder getVia] getTopLayer] } \
            default                      { continue }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend above [$layer getName]
        }
    }
    if {[llength $above]} {
        incr high
        lappend faults "net [$net getName] is wired on [join [lsort -unique $above] {, }]"
    }
}
set wiring [expr {$wired ? "$wired wired signal nets, $high above $signal_top" : "no signal wiring yet"}]
report "routing layers" [expr {![llength $faults]}] \
    "signals to $::signal_layer_max, supply $::supply_layers, $wiring" $faults

# ===========================================================================
# Summary
# ===========================================================================

set width  [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]
set failed 0
set opened 0
foreach row $rows {
    lassign $row item passed figure faults notes
    set key   check-floorplan/[string map {" " -} $item]
    set lines [concat [lmap line $faults {string cat "fault: " $line}] [lmap line $notes {string cat "note: " $line}]]
    if {$passed && [dict exists $pending $key]} {
        set result FAIL
        set lines [linsert $lines 0 "fault: pending row $key lists an item that passes, and must go"]
    } elseif {$passed} {
        set result PASS
    } elseif {[dict exists $pending $key]} {
        set result OPEN
        set lines [linsert $lines 0 "pending: [dict get $pending $key]"]
    } else {
        set result FAIL
    }
    incr failed [expr {$result eq "FAIL"}]
    incr opened [expr {$result eq "OPEN"}]
    puts [format "%-*s  %s  %s" $width $item $result $figure]
    foreach line $lines {
        puts "    $line"
    }
}
set total [llength $rows]
puts "floorplan check: [expr {$total - $failed - $opened}] of $total items passed, $opened open, $failed failed"
puts [expr {$failed ? "FAIL" : "PASS"}]
exit [expr {$failed ? 1 : 0}]
