# ===========================================================================
# estimate_lengths.tcl : estimated wire lengths of every net
# ===========================================================================

source $env(SETUP_TCL)
foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(LAYOUT_ODB)
source $env(LAYER_RC_TCL)
set out_dir $env(OUT_DIR)

# ---------------------------------------------------------------------------
# Placement estimate
# ---------------------------------------------------------------------------

# With 1 per um for horizontal resistance and capacitance and for vertical
# resistance, each net's capacitance is its horizontal Steiner length and
# its resistance the whole length.
set_wire_rc -signal -clock -h_resistance 1 -h_capacitance 1 -v_resistance 1 -v_capacitance 0
estimate_parasitics -placement -spef_file $out_dir/steiner.spef

# ---------------------------------------------------------------------------
# Global-route estimate
# ---------------------------------------------------------------------------

set tech [ord::get_db_tech]
set layers {}
set lowest  [[$tech findLayer $::signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $::signal_layer_max] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
}

# One layer at 1 per um and the others at almost nothing gives each net's
# guide length on that layer. The vias keep their values, and a last pass
# with no layer left gives their resistance alone. Zero is avoided, since
# an estimate refuses a layer without capacitance.
set nothing 1e-12
foreach layer [concat $layers vias] {
    foreach other $layers {
        set value [expr {$other eq $layer ? 1.0 : $nothing}]
        set_layer_rc -layer $other -resistance $value -capacitance $value
    }
    estimate_parasitics -global_routing -spef_file $out_dir/guide_$layer.spef
}
