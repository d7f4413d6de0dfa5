# ===========================================================================
# clock_levels.tcl : core clock arrival at each level of the tree
# ===========================================================================

# write_clock_levels CORNERS FILE writes, for each corner, the earliest,
# mean and latest arrival of the core clock's rising edge at the outputs of
# each level of the tree and at the register and macro clock pins, each
# taken midway between its early and late value. Behind an odd number of
# trunk inverters that edge falls.
proc write_clock_levels {corners file} {
    set levels {
        root         {^clock_root$}
        feed         {^clock_feed_}
        branch       {^clock_branch_(west|east)$}
        branch-point {^clock_branch_(west|east)_}
        tap          {^clock_tap_}
        driver       {^clock_driver_}
        gate         {^ICG}
        level-1      {^clock_level1_}
        gate-buffer  {^gated_clock_driver_}
        leaf         {^(clock_leaf_|gated_clock_buffer_)}
        macro-buffer {^clock_macro_}
    }
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match *fabric* $name]} continue
        set master [[$inst getMaster] getName]
        dict for {level pattern} $levels {
            set subject [expr {$level eq "gate" ? $master : $name}]
            if {[regexp $pattern $subject]} {
                set pin [expr {$level eq "gate" ? "GCLK" : "Y"}]
                dict lappend outputs $level "$name/$pin"
                break
            }
        }
    }
    set sinks [get_pins -of_objects [all_registers -clock clk_core] -filter is_register_clock]
    set sinks [concat $sinks [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter is_clock]]
    dict set outputs sinks [lmap pin $sinks {get_full_name $pin}]

    # Port registers: those that the data inputs reach and those that
    # drive the outputs, on the core clock
    set core {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        dict set core [get_full_name $pin] 1
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk_core clk_fabric scan_en rst_core_n rst_fabric_n}} {
            lappend inputs $port
        }
    }
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set ports {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter is_register_clock] {
        if {[dict exists $core [get_full_name $pin]]} {
            dict set ports [get_full_name $pin] 1
        }
    }
    dict set outputs port-registers [dict keys $ports]

    set out [open $file w]
    puts $out [format "%-6s %-13s %6s %8s %8s %8s" corner level cells earliest mean latest]
    foreach corner $corners {
        dict for {level pins} $outputs {
            set values {}
            set unparsed 0
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins $pin]}
                if {[regexp {\(clk_core \^\) r (?:---:--- f )?(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                    lappend values [expr {($early + $late) / 2.0}]
                } else {
                    incr unparsed
                }
            }
            if {![llength $values]} {
                puts $out [format "%-6s %-13s %6d no arrival" $corner $level [llength $pins]]
                continue
            }
            puts -nonewline $out [format "%-6s %-13s %6d %8.1f %8.1f %8.1f" $corner $level [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
            puts $out [expr {$unparsed ? "  $unparsed without an arrival" : ""}]
        }
    }
    close $out
}
