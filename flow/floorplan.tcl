# ===========================================================================
# floorplan.tcl : die, macros, pins, taps and power grid
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
}
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_verilog $env(NETLIST)
link_design $top
read_sdc $env(SDC_FILE)
source $env(LAYER_RC_TCL)
set_dont_use $::dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ===========================================================================
# Die size
# ===========================================================================

# Cells and macros of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# Every flop becomes a scan flop, and repair, the clock tree and hold
# buffers add about a tenth. Taps take one cell every 25 um of each row.
set db        [ord::get_db]
set plain     [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan      [$db findMaster SDFHx1_ASAP7_75t_L]
set tap       [$db findMaster $::tap_cell]
set scan_area [expr {$flops * ([master_area $scan] - [master_area $plain])}]
set growth    0.10
set placed    [expr {$cell_area * (1 + $growth) + $scan_area}]

# Core at 62% of cells, taps and macros, on a 5:1 die, with 1.08 um of
# margin round the core for the pins.
set utilization 0.62
set margin      1.08
set tap_share   [expr {[master_area $tap] / ($::tap_distance * $::row_height)}]
set core_area   [expr {($placed + $macro_area) / ($utilization - $tap_share)}]

# Solve (5h - 2m)(h - 2m) = core area for the die height h.
set a 5.0
set b [expr {-12.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The core height is the nearest whole number of rows and of M4 tracks
# (2.16 um).
set step        2.16
set core_height [expr {round(($die_height - 2 * $margin) / $step) * $step}]
set die_height  [expr {$core_height + 2 * $margin}]

# The outline is fixed at RTL freeze (commit 9a53f5a), where the rule above
# gave a core of 35 M4 steps. A netlist that the rule would size otherwise
# is only reported, so that the die stays that of the frozen design.
set frozen_core_height [expr {35 * $step}]
if {abs($core_height - $frozen_core_height) > 0.001} {
    puts [format "floorplan: this netlist would take a core %.2f um high, the frozen outline keeps %.2f um" \
        $core_height $frozen_core_height]
}
set core_height $frozen_core_height
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {5.0 * $die_height}]
set site_width  0.054
set core_width  [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]

initialize_floorplan -site $::site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::tracks_tcl

set sizing [open $out_dir/sizing.txt w]
puts $sizing [format "%-22s %10.1f" "cell area (um2)"        $cell_area]
puts $sizing [format "%-22s %10d"   "flops"                  $flops]
puts $sizing [format "%-22s %10.1f" "scan growth (um2)"      $scan_area]
puts $sizing [format "%-22s %10.1f" "repair growth (um2)"    [expr {$cell_area * $growth}]]
puts $sizing [format "%-22s %10.1f" "macro area (um2)"       $macro_area]
puts $sizing [format "%-22s %10.3f" "tap share"              $tap_share]
puts $sizing [format "%-22s %10.1f" "core area (um2)"        [expr {$core_width * $core_height}]]
puts $sizing [format "%-22s %10.3f x %.3f" "die (um)"        $die_width $die_height]
puts $sizing [format "%-22s %10.3f x %.3f" "core (um)"       $core_width $core_height]
close $sizing

# ===========================================================================
# Slices
# ===========================================================================

# West to east: west end, lane 0, lane 1, centre, lane 2, lane 3. Each
# slice's share of the core width is that of its logic and macros. The west
# end and lane logic come from the unit counts of synthesis, and the centre
# takes the rest of the netlist's cells. The pair engines share the lane
# slices evenly, and the west end keeps room for two pin channels.
set west_units {ahb_slave reg_bridge_fabric reg_bridge_core reg_file reset_sync}
set lane_units {pair_engine}
set logic {west 0.0 lane 0.0}
set units [open $env(UNITS_TSV)]
gets $units
while {[gets $units line] >= 0} {
    lassign [split $line "\t"] module cells area
    if {$module in $west_units} {
        dict set logic west [expr {[dict get $logic west] + $area}]
    } elseif {$module in $lane_units} {
        dict set logic lane [expr {[dict get $logic lane] + $area / 4.0}]
    }
}
close $units
dict set logic centre [expr {max(0.0, $cell_area - [dict get $logic west] - 4 * [dict get $logic lane])}]

proc macro_master_area {name} {
    master_area [$::db findMaster $name]
}
set lane_macros   [expr {[macro_master_area fakeram_256x64] + [macro_master_area fakeregfile_128x64]}]
set centre_macros [expr {5 * [macro_master_area fakeregfile_128x64] + 4 * [macro_master_area fakeregfile_32x46]}]
set slice_area [dict create \
    west   [dict get $logic west] \
    lane0  [expr {[dict get $logic lane] + $lane_macros}] \
    lane1  [expr {[dict get $logic lane] + $lane_macros}] \
    centre [expr {[dict get $logic centre] + $centre_macros}] \
    lane2  [expr {[dict get $logic lane] + $lane_macros}] \
    lane3  [expr {[dict get $logic lane] + $lane_macros}]]
set total_area [tcl::mathop::+ {*}[dict values $slice_area]]

set channel    8.0
set west_least [expr {2 * $channel}]
set west_width [expr {max($west_least, $core_width * [dict get $slice_area west] / $total_area)}]
set rest_width [expr {$core_width - $west_width}]
set rest_area  [expr {$total_area - [dict get $slice_area west]}]

set x $margin
dict for {slice area} $slice_area {
    if {$slice eq "west"} {
        set width $west_width
    } else {
        set width [expr {$rest_width * $area / $rest_area}]
    }
    dict set slice_left  $slice $x
    dict set slice_right $slice [expr {$x + $width}]
    set x [expr {$x + $width}]
}

set slices [open $out_dir/slices.txt w]
dict for {slice area} $slice_area {
    puts $slices [format "%-8s %8.1f um2  %7.2f to %7.2f um" $slice $area \
        [dict get $slice_left $slice] [dict get $slice_right $slice]]
}
close $slices

set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set centre_x    [expr {$margin + $core_width / 2.0}]

# ===========================================================================
# Macros
# ===========================================================================

# Macro signal pins lie on the west edge at R0. Each macro faces the logic
# that reads it: R0 where that logic lies to the west, MY where to the east.
# No macro is rotated.

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# x values go to the site grid, rounded away from the macro's neighbour.
proc snap_up {x} {
    expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

proc snap_down {x} {
    expr {floor($x / $::site_width + 1e-6) * $::site_width}
}

# True when a track of the kit's grid (offset, pitch) crosses the 0.024 um
# wide pin strip that starts at x.
proc track_on_pins {x offset pitch} {
    set track [expr {$offset + ceil(($x - $offset) / $pitch - 1e-6) * $pitch}]
    expr {$track <= $x + 0.024 + 1e-6}
}

# The macros' M4 pins are on track only when the macro's y is a whole number
# of M4 pitches (0.048 um). The core edges need not be, so a macro at the
# south edge is raised to the next such value and one at the north edge is
# lowered to it.
#
# Where an M5 track crosses the pin strip, the router drops vias on the pins
# whose M4 enclosure reaches the macro's supply rails 0.048 um inside its
# edge, and at R0 an M3 track does the same (each such macro left 100 to 500
# shorts and spacing faults). A macro therefore moves into its own pin
# channel, a site at a time, until no such track crosses its pins. Mirrored
# macros routed clean with M3 tracks on their pins, and the 32x46 ones have
# no place clear of them.
proc put {inst x y orientation} {
    set pitch 0.048
    if {$y < $::core_bottom + 1.0} {
        set y [expr {ceil($y / $pitch - 1e-6) * $pitch}]
    } else {
        set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
    }
    lassign [macro_size $inst] width height
    for {set sites 0} {$sites < 8} {incr sites} {
        if {$orientation eq "R0"} {
            if {![track_on_pins $x 0.012 0.048] && ![track_on_pins $x 0.009 0.036]} break
            set x [expr {$x - $::site_width}]
        } else {
            if {![track_on_pins [expr {$x + $width - 0.024}] 0.012 0.048]} break
            set x [expr {$x + $::site_width}]
        }
    }
    if {$sites == 8} {
        error "floorplan: no place clear of via tracks for [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Lanes: the bin table flush with the north edge and the inner bin flush
# with the south edge, each at one end of the slice with its pins facing
# the lane's logic. The table's read data is used in the cycle of the read,
# and the placer pulls each lane's logic towards the crossbar, so the table
# stands at the slice's end nearest the centre: the east end in lanes 0 and
# 1, the west end in lanes 2 and 3. The two halves of the strip mirror each
# other.
#
# Lanes 0 and 1, and lanes 2 and 3, meet where one lane's macro stands back
# to back with the next lane's. Their two columns are as tall as the core
# together, so flush they would close the strip on M1 to M4 and leave only
# M6 to cross it. Each stands back from that slice edge by half of
# lane_gap, which gives the router a column to change layers in.
set lane_gap 4.0
foreach lane {0 1 2 3} {
    set table [find_macro "^u_bin_table${lane}\[./\]"]
    set inner [find_macro "^u_inner_bin${lane}\[./\]"]
    lassign [macro_size $table] table_width table_height
    lassign [macro_size $inner] inner_width inner_height
    set left  [dict get $slice_left  lane$lane]
    set right [dict get $slice_right lane$lane]
    if {$lane in {1 3}} {
        set left [expr {$left + $lane_gap / 2}]
    } else {
        set right [expr {$right - $lane_gap / 2}]
    }
    if {$lane < 2} {
        put $table [snap_down [expr {$right - $table_width}]] [expr {$core_top - $table_height}] R0
        put $inner [snap_up $left] $core_bottom MY
    } else {
        put $table [snap_up $left] [expr {$core_top - $table_height}] R0
        put $inner [snap_down [expr {$right - $inner_width}]] $core_bottom R0
    }
}

# Centre, north edge: the outer bins in two pairs either side of the stub
# writer, which sits under the stub pins. Every outer bin is written by the
# stub writer and read by the crossbar of all four lanes, both of which stand
# at the centre, so all four face it, each with a pin channel of its own.
set writer_gap 24.0
set outer [find_macro "^u_outer_bin0\[./\]"]
lassign [macro_size $outer] outer_width outer_height
set outer_y   [expr {$core_top - $outer_height}]
set west_pair [snap_down [expr {$centre_x - $writer_gap / 2 - 2 * $outer_width - $channel}]]
set east_pair [snap_up [expr {$centre_x + $writer_gap / 2}]]
put [find_macro "^u_outer_bin0\[./\]"] $west_pair                                              $outer_y MY
put [find_macro "^u_outer_bin1\[./\]"] [snap_up [expr {$west_pair + $outer_width + $channel}]] $outer_y MY
put [find_macro "^u_outer_bin2\[./\]"] $east_pair                                              $outer_y R0
put [find_macro "^u_outer_bin3\[./\]"] [snap_up [expr {$east_pair + $outer_width + $channel}]] $outer_y R0

# Centre, south edge: projection buffers in pairs either side of the
# parameter buffer, under the output pins. The calculator that writes them
# stands at the centre, and their readers, the port registers, spread along
# the edge on both sides, so each faces the centre like the outer bins.
set tpar [find_macro "^u_tpar_buffer\[./\].*u_fifo_ram"]
lassign [macro_size $tpar] tpar_width tpar_height
set proj [find_macro "^u_proj_buffer0\[./\].*u_fifo_ram"]
lassign [macro_size $proj] proj_width proj_height
set tpar_x    [snap_down [expr {$centre_x - $tpar_width / 2}]]
set west_pair [snap_down [expr {$tpar_x - 3 * $channel - 2 * $proj_width}]]
set east_pair [snap_up [expr {$tpar_x + $tpar_width + 2 * $channel}]]
put $tpar $tpar_x $core_bottom MY
put [find_macro "^u_proj_buffer0\[./\].*u_fifo_ram"] $west_pair                                            $core_bottom MY
put [find_macro "^u_proj_buffer1\[./\].*u_fifo_ram"] [snap_up [expr {$west_pair + $proj_width + $channel}]] $core_bottom MY
put [find_macro "^u_proj_buffer2\[./\].*u_fifo_ram"] $east_pair                                            $core_bottom R0
put [find_macro "^u_proj_buffer3\[./\].*u_fifo_ram"] [snap_up [expr {$east_pair + $proj_width + $channel}]] $core_bottom R0

# ===========================================================================
# Channels
# ===========================================================================

# The strip in front of each macro's pins is left to the pin escapes. Its
# rows are cut and it is a hard placement blockage, which legalization and
# repair keep to as well, so hold buffers stand just outside it. The taps
# come after the cut, so none stands in a channel.
proc cut_rows_in {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site  [$row getSite]
        set step  [$site getWidth]
        set left  [$box xMin]
        set right [$box xMax]
        set y     [$box yMin]
        set name   [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $left) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $step
        }
        set east_left  [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
        set east_sites [expr {($right - $east_left) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_east $site $east_left $y $orient HORIZONTAL $east_sites $step
        }
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {max($margin, $x0 - $channel)}] $y0 $x0 $y1]
    } else {
        set region [list $x1 $y0 [expr {min($margin + $core_width, $x1 + $channel)}] $y1]
    }
    create_blockage -region $region
    cut_rows_in {*}[lmap value $region {expr {round($value * $dbu)}}]
}

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance $::tap_distance -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -halo_width_x 0.54 -halo_width_y 0.54

# ===========================================================================
# Power grid
# ===========================================================================

source $env(PDN_TCL)

# ===========================================================================
# Pins
# ===========================================================================

# The positions are fixed by the pin plan, so that every layout of the
# block has the same pins.
source $env(PINS_TCL)
pin_plan::place
pin_plan::write_table $out_dir/pins.csv

# ===========================================================================
# Checkpoint
# ===========================================================================

report_design_area
write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
