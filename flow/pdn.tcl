# ===========================================================================
# pdn.tcl : power grid of windlass_tc
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Mesh. M5 reaches the rails and the macros' M4 pins, and M6 and M7 carry it
# up to the main straps.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4   -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 4.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6  -offset 6.0

# Main straps
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 17.28 -offset 7.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6  -offset 9.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 the deck's wire rules, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# M5 straps cross each macro's M4 supply pins and meet the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x64 fakeregfile_32x46} \
    -orient {R0 MY} -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
