# ===========================================================================
# cut_gate_clock.tcl : layout copy with one gate's branch cut off
# ===========================================================================

read_db $env(LAYOUT_ODB)
set block [ord::get_db_block]

# First clock gate of the block
set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    error "cut_gate_clock: no clock gate in $env(LAYOUT_ODB)"
}

# Gated clock output off its net
foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm disconnect
    }
}
write_db $env(BAD_ODB)
puts "cut_gate_clock: [string map {\\ {}} [$gate getName]] drives nothing"
