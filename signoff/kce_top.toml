# ------------------------------------------------------------------
# kce_top.toml
# Sign-off configuration of kce_top
# ------------------------------------------------------------------

include = "signoff/kce_top.limits.toml"
design  = "designs/kce_top.json"

[files]
synth = "build/kce_top/synth.v"
odb   = "build/kce_top/final.odb"
gds   = "build/kce_top/final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kce_top.shift.sdc"]

# ==================================================================
# Memories
# ==================================================================

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement of the power grid"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset pin is asynchronous and enters the two-flop synchronizer"
