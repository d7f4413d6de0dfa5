# ===========================================================================
# place.tcl : placement, scan stitching and timing repair at SS
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(SCAN_ODB)
read_sdc $env(SDC_FILE)
source $env(LAYER_RC_TCL)
source $env(MARGINS_TCL)

# Shift paths need hold repair as much as functional ones, so the flow
# leaves scan_en free. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en settles before a capture at the shift period, so its setup is
# not timed against the functional clocks.
set_false_path -setup -from [get_ports scan_en]

set_dont_use $::dont_use
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

# Read-back capture words by their tables
# Each capture word is kept in a region in front of its table's data pins,
# beyond the pin channel, so that only the run across the strip to the
# response falls in the two-cycle path.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach table [$block getInsts] {
    if {![regexp {^u_bin_table([0-9])\.u_macro$} [$table getName] -> number]} continue
    set pin_bottom 1e12
    set pin_top    0
    foreach iterm [$table getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin])}]
            set pin_top    [expr {max($pin_top, [[$iterm getBBox] yMax])}]
        }
    }
    set edge   [[$table getBBox] xMin]
    set region [odb::dbRegion_create $block capture_$number]
    odb::dbBox_create $region [expr {$edge - 16 * $dbu}] $pin_bottom [expr {$edge - 9 * $dbu}] $pin_top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region capture_$number]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_reg_file.capture\[$number\]." $name] == 0} {
            $group addInst $inst
        }
    }
    puts "place: [llength [$group getInsts]] capture cells of table $number in front of its data pins"
}

set density 0.68
global_placement -timing_driven -density $density

source $env(STITCH_TCL)
source $env(SPARES_TCL)

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

# Every port that switches meets a buffer of its own before any logic.
# The bin tables' read data and the crossbar's buses cross much of the
# strip. Long wires are the hardest to estimate, because their coupling
# depends on the wires beside them, so nets longer than 60 um get
# repeaters. The estimates missed extraction by 5 to 13% on paths through
# nets of 70 to 160 um.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 60
detailed_placement
improve_placement

source $env(PORT_HOLD_TCL)
add_input_setup_allowance $::input_setup_uncertainty(place)
add_macro_setup_allowance $::macro_setup_uncertainty(place)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin(place)
detailed_placement
check_placement -verbose

# Spare cells stay where they were legalised to the end of the flow.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $out_dir/wns.txt
report_tns              >> $out_dir/wns.txt
report_wns              >> $out_dir/wns.txt
report_worst_slack -min >> $out_dir/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area > $out_dir/area.txt
report_cell_usage  > $out_dir/cells.txt

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
