# ===========================================================================
# windlass_tc.toml : sign-off configuration of the block
# ===========================================================================

include = "signoff/windlass_tc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/windlass_tc.v"
def   = "build/final/windlass_tc.def"
gds   = "build/final/windlass_tc.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
