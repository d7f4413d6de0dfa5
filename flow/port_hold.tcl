# ===========================================================================
# port_hold.tcl : hold allowance and buffers of the ports
# ===========================================================================

# Sign-off reads the extracted parasitics before the SDC and times each
# corner in a session of its own, so its port budgets count from the
# register nearest that corner's mean arrival. A flow session picks its
# register when it reads the SDC, from the parasitics it has then and over
# every corner it has loaded. The inputs' hold at the fast corner therefore
# counts from another register's early arrival, up to 2.4 ps late on the
# release 1.3 layout. Each register that the inputs reach takes the hold
# uncertainty that puts its inputs back on sign-off's register.
proc rising_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port_hold: no rising arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc reference_hold_offset {clock scene} {
    set chosen [lindex [at_mean_arrival $clock] end]
    set sinks [dict get [::clock_arrival::sinks $clock] $scene]
    set mean [::clock_arrival::mean $sinks]
    set nearest ""
    dict for {pin time} $sinks {
        if {$nearest eq "" || abs($time - $mean) < $gap} {
            set nearest $pin
            set gap [expr {abs($time - $mean)}]
        }
    }
    lassign [rising_arrival $chosen $scene] chosen_early chosen_late
    lassign [rising_arrival $nearest $scene] nearest_early nearest_late
    set offset [expr {$chosen_early - $nearest_early}]
    puts [format "port_hold: %s budgets count from %s, %.2f ps from %s at %s" \
        $clock [get_full_name $chosen] $offset [get_full_name $nearest] $scene]
    puts [format "port_hold: %s outputs' hold reference is %.2f ps early at %s" \
        $clock [expr {$nearest_late - $chosen_late}] $scene]
    return $offset
}

proc add_input_hold_allowance {scene} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_core clk_fabric scan_en rst_core_n rst_fabric_n}} continue
        lappend inputs $port
    }
    set ends [get_fanout -from $inputs -endpoints_only -flat]
    set reached [get_pins -of_objects [get_cells -of_objects $ends] -filter is_clock]
    foreach clock {clk_core clk_fabric} {
        set offset [reference_hold_offset $clock $scene]
        set uncertainty [expr {max(0.0, $::clock_hold_uncertainty + $offset)}]
        set clocked {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clocked [get_full_name $pin] 1
        }
        set pins {}
        foreach pin $reached {
            if {[dict exists $clocked [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set_clock_uncertainty -hold $uncertainty $pins
        puts [format "port_hold: %d %s register clock pins take %.2f ps of hold uncertainty" \
            [llength $pins] $clock $uncertainty]
    }
}

# The macros' clock pins take the macro view margin on top of the clocks'
# hold uncertainty.
proc add_macro_hold_allowance {} {
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
            lappend clock_pins $pin
        }
    }
    set uncertainty [expr {$::clock_hold_uncertainty + $::hold_margin(macro_view)}]
    set_clock_uncertainty -hold $uncertainty $clock_pins
    puts "port_hold: [llength $clock_pins] macro clock pins take $uncertainty ps of hold uncertainty"
}

# The buffers that placement put on the ports. Hold repair may size these
# into delay cells, which then drive the whole wire to the port's registers
# with a slow edge, so they are kept out of its reach. Setup repair can
# remove a port buffer, so the list is taken just before each use.
proc port_buffer_cells {} {
    set cells {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in {clk_core clk_fabric}} continue
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    return $cells
}

# Placement sees ideal clocks and no hold cells. The registers that the
# inputs reach lose far more slack than others once the clock tree stage
# pads their inputs for hold, so placement times them with this much setup
# uncertainty in place of the clock's own.
proc add_input_setup_allowance {uncertainty} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_core clk_fabric scan_en rst_core_n rst_fabric_n}} continue
        lappend inputs $port
    }
    set ends [get_fanout -from $inputs -endpoints_only -flat]
    set clock_pins [get_pins -of_objects [get_cells -of_objects $ends] -filter is_clock]
    set_clock_uncertainty -setup $uncertainty $clock_pins
    puts "port_hold: [llength $clock_pins] register clock pins take $uncertainty ps of setup uncertainty"
}

# The macros' inputs need about 50 ps of hold at every corner, and the hold
# cells that the clock tree stage puts in front of them cost up to 95 ps at
# SS (run 3, inner bin 3's read address). Placement therefore times the
# macros' clock pins with this much setup uncertainty as well.
proc add_macro_setup_allowance {uncertainty} {
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
            lappend clock_pins $pin
        }
    }
    set_clock_uncertainty -setup $uncertainty $clock_pins
    puts "port_hold: [llength $clock_pins] macro clock pins take $uncertainty ps of setup uncertainty"
}

# The gates' enables are timed against the gates' clock pins. An
# uncertainty set on a clock pin holds for the whole network behind it, so
# the gates' outputs take the clock's own uncertainty back, and the
# registers behind a gate keep it.
proc add_gating_setup_allowance {allowance} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set inputs  [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
    set outputs [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
    set_clock_uncertainty -setup [expr {$::clock_setup_uncertainty + $allowance}] $inputs
    set_clock_uncertainty -hold $::clock_hold_uncertainty $inputs
    set_clock_uncertainty -setup $::clock_setup_uncertainty $outputs
    set_clock_uncertainty -hold $::clock_hold_uncertainty $outputs
    puts "port_hold: [llength $inputs] gates' clock pins take $allowance ps of setup uncertainty more than the clock"
}

# Delay cells are the kit's weakest drivers, and hold repair puts them at
# the driver's end of a net, so one may drive the whole wire to several
# loads. Its delay then rests on the wire's capacitance, which the
# estimates misjudge most on long wires: one at proj1_ready, driving 22 um
# to three loads, read 12 ps slower on the placement estimate than
# extracted. Every delay cell whose net spans more than length um of pin
# box therefore gets a buffer beside it that drives the net.
proc buffer_delay_cell_nets {length buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set delay_cell 0
        foreach pattern $::hold_cells {
            if {[string match $pattern $master]} {
                set delay_cell 1
            }
        }
        if {!$delay_cell} continue
        set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                set box [[$pin getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                         ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        if {$span <= $length} continue
        lassign [$inst getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell $buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name [$inst getName]_drive -net_name [$net getName]_drive
        incr buffered
    }
    puts "port_hold: $buffered delay cells driving more than $length um took a buffer"
}
