# ===========================================================================
# views.tcl : hand-off views of one mode and corner
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)
set mode    $env(MODE)
set corner  $env(CORNER)

# One corner a session. With several loaded, every timing model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach file [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $env(FINAL_ODB)

# ===========================================================================
# Timing model
# ===========================================================================

# The port budgets count from the clock arrival that the SDC finds when it
# is read, so the parasitics are in place before it and are read again
# after its loads. The SDC has no set_driving_cell, which the model would
# count into every arc.
read_spef $env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FILE)

set name ${top}_${mode}_$corner
write_timing_model -library_name $name $out_dir/$name.lib

# The clock trees are the same in both modes. Their spread comes from the
# functional sessions, timed as the model sees the clock pins.
if {$mode eq "func"} {
    source $env(SKEW_TCL)
    write_clock_spread clk_core $corner $out_dir/skew_$corner.txt
}

# ===========================================================================
# Slack
# ===========================================================================

# The slack is timed with the mode's port drivers, which the model leaves
# out. Without them an input's data arrives up to 5 ps early, and hold at
# FF read 1.8 ps below sign-off's on a path from proj0_ready.
set constraints [open $env(MODE_SDC)]
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_driving_cell} $line]} {
        eval $line
    }
}
close $constraints
read_spef $env(SPEF_FILE)

report_worst_slack -max -digits 2 > $out_dir/slack_${mode}_$corner.txt
report_worst_slack -min -digits 2 >> $out_dir/slack_${mode}_$corner.txt

# The corner-free views come from the slow functional session.
if {$mode ne "func" || $corner ne "SS"} {
    exit
}

# ===========================================================================
# Abstract
# ===========================================================================

# Shapes are kept as drawn between the die edge and the core, where the pins
# are, and the signal layers are closed over the core. The chip then routes
# over the block on M8 and M9 only, between its straps.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set margin [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin],
                      [$die xMax] - [$core xMax], [$die yMax] - [$core yMax])}]
write_abstract_lef -bloat_factor 0 -edge_detail [expr {double($margin) / [$block getDbUnitsPerMicron]}] \
    $out_dir/$top.lef

# ===========================================================================
# Netlist
# ===========================================================================

# Taps and fill carry no logic and have no Liberty view.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $out_dir/$top.v

# ===========================================================================
# Cell lists
# ===========================================================================

set kit_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match CORE* [$master getType]]} {
            lappend kit_cells [$master getName]
        }
    }
}
set kit_cells [lsort -unique $kit_cells]

proc matching {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsearch -all -inline -glob $::kit_cells $pattern]
    }
    lsort -unique $found
}

proc write_list {name cells} {
    set out [open $::out_dir/cells/$name.txt w]
    puts $out [join $cells \n]
    close $out
}

# Only cells with a timing view are offered to synthesis and repair, so
# the lists hold those alone, but for taps and fill.
set timed {}
foreach cell $kit_cells {
    if {[get_lib_cells -quiet */$cell] ne ""} {
        lappend timed $cell
    }
}
set kept_out [lmap cell [matching $::dont_use] { if {$cell ni $timed} continue; set cell }]
set logic    [lmap cell $timed { if {$cell in $kept_out} continue; set cell }]

file mkdir $out_dir/cells
write_list dont_use $kept_out
write_list logic    $logic
write_list clock    [matching [concat $::clock_buffers $::clock_inverters]]
write_list hold     [matching $::hold_cells]
write_list tap      [matching $::tap_cell]
write_list fill     [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    [$inst getMaster] getName
}]]
write_list tie      [matching [list [lindex $::tie_high 0] [lindex $::tie_low 0]]]
