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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# Structure
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "an AHB-Lite slave that answers single word transfers needs neither burst, protection nor lock, and tells NONSEQ from SEQ by nothing"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
modes  = ["func"]
reason = "the fabric reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_fabric.req", "u_bridge_core.ack", "u_bridge_core.core_ready", "u_bridge_fabric.u_core_ready_sync.second_stage"]
reason = "request, acknowledge, core_ready and the fabric side's copy of it each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_fabric.hold_address", "u_bridge_fabric.hold_write", "u_bridge_fabric.hold_write_data"]
reason = "held stable from before the request rises until the acknowledge has been seen, and taken by the core side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.read_data_hold", "u_bridge_core.error_hold"]
reason = "held stable while the acknowledge is high, and taken by the fabric side only after its synchronized acknowledge"

# Hand-off views
[[rebuilt]]
committed = "views/windlass_tc.lef"
built     = "build/views/windlass_tc.lef"

[[rebuilt]]
committed = "views/windlass_tc_*.lib"
built     = "build/views/windlass_tc_*.lib"

[[rebuilt]]
committed = "views/windlass_tc_*.sdc"
built     = "build/views/windlass_tc_*.sdc"

[[rebuilt]]
committed = "views/windlass_tc_pins.csv"
built     = "build/views/windlass_tc_pins.csv"

[[rebuilt]]
committed = "views/windlass_tc_spares.csv"
built     = "build/views/windlass_tc_spares.csv"
