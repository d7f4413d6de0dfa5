# ===========================================================================
# write_netlist.tcl : logical netlist of a layout database
# ===========================================================================

read_db $env(LAYOUT_ODB)

# Taps, fill and decap carry no logic and have no Liberty view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "write_netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $env(NETLIST_FILE)
