# ===========================================================================
# stage_slack.tcl : endpoint setup slack as a flow stage sees it
# ===========================================================================

source $env(SETUP_TCL)
set stage $env(STAGE)

foreach file [concat $::liberty(SS) $::macro_liberty] {
    read_liberty $file
}
read_db $env(STAGE_ODB)

proc extracted {stage} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::env(OUT_DIR)/$stage.spef
    read_spef $::env(OUT_DIR)/$stage.spef
}

# The ECO reads the SDC after its extraction, as sign-off does, so that the
# port budgets count from the register nearest the extracted clock's mean
# arrival. The stages before it read the SDC first, and so does their
# timing here.
if {$stage eq "eco"} {
    extracted $stage
}

# Clocks are ideal until the tree is built.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
source $env(LAYER_RC_TCL)

# The stages leave scan_en free and its setup untimed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Placement times the registers that the inputs reach, and the macros, with
# its own setup uncertainty.
if {$stage eq "place"} {
    source $env(MARGINS_TCL)
    source flow/port_hold.tcl
    add_input_setup_allowance $::input_setup_uncertainty(place)
    add_macro_setup_allowance $::macro_setup_uncertainty(place)
}

# ---------------------------------------------------------------------------
# Parasitics of the stage
# ---------------------------------------------------------------------------

switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    route {
        extracted $stage
    }
    eco {
    }
    default {
        error "stage_slack: unknown stage $stage"
    }
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

set out [open $env(OUT_DIR)/$stage.tsv.new w]
puts $out "# endpoint setup slack (ps) at $stage"
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.3f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
close $out
file rename -force $env(OUT_DIR)/$stage.tsv.new $env(OUT_DIR)/$stage.tsv
report_worst_slack -max -digits 3
