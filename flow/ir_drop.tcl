# ===========================================================================
# ir_drop.tcl : static drop estimate of the placed grid
# ===========================================================================

source $env(SETUP_TCL)
set out_dir $env(OUT_DIR)

foreach file [concat $::liberty(TT) $::macro_liberty] {
    read_liberty $file
}
read_db $env(PLACE_ODB)
read_sdc $env(SDC_FILE)
source $env(LAYER_RC_TCL)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# Macro powers and the drop limit come from the specification's limits.
set limits [open $env(LIMITS_TOML)]
set text [read $limits]
close $limits
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> powers]} {
    error "ir_drop: no macro_mw in $env(LIMITS_TOML)"
}
set macro_mw [dict create {*}[string map {= " " , " "} $powers]]
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit_pct]} {
    error "ir_drop: no ir_drop_pct in $env(LIMITS_TOML)"
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Logic toggles a tenth of the clock edges, as no workload has run yet. The
# macros draw the specification's power each.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}
report_power > $out_dir/power.txt

# ---------------------------------------------------------------------------
# Drop
# ---------------------------------------------------------------------------

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $out_dir/ir_drop.txt w]
set worst 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/ir_$net.csv
    set voltages [open $out_dir/ir_$net.csv]
    gets $voltages
    set drop 0.0
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ","] end]
        set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set drop [expr {max($drop, $here)}]
    }
    close $voltages
    set pct [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $pct)}]
    puts $report [format "%-4s worst drop %6.2f mV  %5.2f%%" $net [expr {1000 * $drop}] $pct]
}
puts $report [format "limit %.2f%%" $limit_pct]
close $report

if {$worst > $limit_pct} {
    error [format "ir_drop: %.2f%% over the limit of %.2f%%" $worst $limit_pct]
}
