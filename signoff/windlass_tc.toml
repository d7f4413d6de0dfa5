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

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
