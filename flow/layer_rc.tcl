# ===========================================================================
# layer_rc.tcl : wire resistance and capacitance for pre-route estimates
# ===========================================================================

# Units are those of the first Liberty: kilohm and fF per um. The values
# start from the ASAP7 platform's correlation and are refitted to extraction
# of this block once it routes.

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------

# M1 carries pin access only, so its capacitance is a token positive value.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.0e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01

# ---------------------------------------------------------------------------
# Supply layers
# ---------------------------------------------------------------------------

# The technology LEF gives M8 and M9 no resistance, which stops drop
# analysis. These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# ---------------------------------------------------------------------------
# Vias
# ---------------------------------------------------------------------------

set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
set_layer_rc -via V7 -resistance 8.20e-03
set_layer_rc -via V8 -resistance 6.30e-03

# ---------------------------------------------------------------------------
# Estimates
# ---------------------------------------------------------------------------

set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock  -resistance 5.13971e-02 -capacitance 1.44549e-01
