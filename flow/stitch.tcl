# ===========================================================================
# stitch.tcl : scan chains stitched by location
# ===========================================================================

# Chain 15 holds the clk_fabric flops and chains 0 to 14 the clk_core
# flops, as the constraints time the scan ports. Chains follow the cells'
# places after global placement and never mix clocks.
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set fabric_chains {15}
set chain_limit   2000
set column_width  4.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The clock port behind a flop, through clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

set flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Each core chain takes one band of the strip, west to east. In its band a
# chain runs east through the lower half and back west through the upper
# half, up and down narrow columns, so it starts and ends at the band's
# west side, nearest the scan ports.
proc snake {members} {
    set ys [lmap member $members { lindex $member 1 }]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set column [expr {int(floor($x / $::column_width))}]
        if {$y < $middle} {
            set rank $column
        } else {
            set rank [expr {1000000 - $column}]
        }
        set height [expr {$rank % 2 ? -$y : $y}]
        lappend keyed [list $rank $height $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc split_by_x {members count} {
    set sorted [lsort -real -index 0 $members]
    set total [llength $sorted]
    set groups {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

set chains {}
foreach chain $core_chains group [split_by_x [dict get $flops clk_core] [llength $core_chains]] {
    dict set chains $chain [snake $group]
}
foreach chain $fabric_chains group [split_by_x [dict get $flops clk_fabric] [llength $fabric_chains]] {
    dict set chains $chain [snake $group]
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# scan_out is tied low in the RTL: the tie cell goes and the last flop of
# the chain drives the port.
proc release_output {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $port disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $port
}

set report [open $::env(OUT_DIR)/chains.txt w]
dict for {chain members} $chains {
    if {[llength $members] > $chain_limit} {
        error "stitch: chain $chain holds [llength $members] flops, over $chain_limit"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    [release_output "scan_out\[$chain\]"] connect $previous
    set first [lindex $members 0]
    set last  [lindex $members end]
    puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $members] \
        [$first getName] [$last getName]]
}
close $report
