# ===========================================================================
# skew.tcl : clock arrival spread over flops and macro pins
# ===========================================================================

# write_clock_spread CLOCK CORNERS FILE writes, for each corner, the
# earliest and latest arrival at the clock's flops and macro clock pins.
# Each arrival is taken midway between its early and late value, so that
# the derates do not count as skew.
proc write_clock_spread {clock corners file} {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter is_register_clock]
    set macros [get_cells -filter "ref_name =~ fake*"]
    set pins [concat $pins [get_pins -of_objects $macros -filter is_clock]]
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"

    set out [open $file w]
    puts $out [format "%-6s %-6s %8s %8s %8s" corner sinks early late spread]
    foreach corner $corners {
        set spread {flops {} macros {}}
        set unparsed {}
        foreach pin $pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
            if {![regexp $pattern $text -> early late]} {
                lappend unparsed [get_full_name $pin]
                continue
            }
            set kind [expr {[get_property [get_property $pin instance] is_memory] ? "macros" : "flops"}]
            dict lappend spread $kind [expr {($early + $late) / 2.0}]
        }
        # A sink without a readable arrival is written out, so that the skew
        # check fails on this file rather than judging the other sinks alone.
        if {[llength $unparsed]} {
            puts $out [format "%-6s unparsed %d sinks, first %s" $corner [llength $unparsed] [lindex $unparsed 0]]
        }
        set all [concat [dict get $spread flops] [dict get $spread macros]]
        foreach kind {flops macros all} {
            set values [expr {$kind eq "all" ? $all : [dict get $spread $kind]}]
            if {![llength $values]} continue
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-6s %-6s %8.1f %8.1f %8.1f" $corner $kind $low $high [expr {$high - $low}]]
        }
    }
    close $out
}
