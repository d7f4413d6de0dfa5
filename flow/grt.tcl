# ===========================================================================
# grt.tcl : global route and repair on estimated parasitics
# ===========================================================================

source $env(SETUP_TCL)
set top     $env(TOP)
set out_dir $env(OUT_DIR)

define_corners slow fast
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty -corner slow $file
}
foreach file [concat $::liberty(FF) $::macro_liberty] {
    read_liberty -corner fast $file
}
read_db $env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(LAYER_RC_TCL)
source $env(MARGINS_TCL)

# Shift paths need hold repair as much as functional ones, so the flow
# leaves scan_en free. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# scan_en settles before a capture at the shift period, so its setup is
# not timed against the functional clocks.
set_false_path -setup -from [get_ports scan_en]

source $env(LAYOUT_OPTIONS_TCL)
source $env(PORT_HOLD_TCL)

set_dont_use $::dont_use
set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max

# ===========================================================================
# Global route
# ===========================================================================

# Share of each layer's tracks held back from global routing
foreach {layer adjustment} {
    M2 0.25
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.10
    M7 0.10
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Vertical wires along a macro's pin edge crowd the vias that lead up from
# its M4 pins, which left the router's last faults there. A strip along each
# pin edge keeps half of its M5 tracks for them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[$box xMin] / double($dbu)}]
        set strip [list [expr {$edge - 1.0}] $y0 [expr {$edge + 2.0}] $y1]
    } else {
        set edge [expr {[$box xMax] / double($dbu)}]
        set strip [list [expr {$edge - 2.0}] $y0 [expr {$edge + 1.0}] $y1]
    }
    set_global_routing_region_adjustment $strip -layer M5 -adjustment 0.5
}

# The register bridge's table address and access decode run from the west
# edge to every bin table within the access cycle. Their estimates lacked
# the coupling of the wires beside them by up to 5.7%, so the long nets of
# those paths are routed at double spacing.
estimate_parasitics -placement
set spaced {}
foreach path_end [find_timing_paths -from [get_cells u_bridge_core.access_address*] \
                      -to [get_pins u_bin_table*.u_macro/addr_in*] -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] > 20 * $dbu} {
            dict set spaced [$net getName] $net
        }
    }
}
create_ndr -name double_spacing -spacing *2 -width *1
dict for {name net} $spaced {
    assign_ndr -ndr double_spacing -net $name
}
puts "grt: [dict size $spaced] bridge table nets at double spacing"

global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# ===========================================================================
# Repair
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/routed_wns.txt
report_tns             >> $out_dir/routed_wns.txt
report_worst_slack -min >> $out_dir/routed_wns.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::setup_margin(grt) {*}$::setup_repair_options
add_input_hold_allowance fast
add_macro_hold_allowance
unset_dont_use $::hold_cells
set port_buffers [port_buffer_cells]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin $::hold_margin(grt) -setup_margin $::setup_margin(grt) \
    {*}$::hold_repair_options
unset_dont_touch $port_buffers
set_dont_use $::hold_cells
buffer_delay_cell_nets 10 BUFx2_ASAP7_75t_R
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it
# stays so that a kit with rules is checked.
check_antennas -report_file $out_dir/antenna.txt

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/wns.txt
report_tns             >> $out_dir/wns.txt
report_worst_slack -min >> $out_dir/wns.txt
report_tns -min         >> $out_dir/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area > $out_dir/area.txt
report_cell_usage  > $out_dir/cells.txt

write_db  $out_dir/$top.odb
write_def $out_dir/$top.def
