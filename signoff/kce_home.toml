# ------------------------------------------------------------------
# kce_home.toml
# Sign-off configuration of kce_home
# ------------------------------------------------------------------

include = "signoff/kce_home.limits.toml"
design  = "designs/kce_home.json"

[files]
synth = "build/kce_home/synth.v"
odb   = "build/kce_home/final.odb"
gds   = "build/kce_home/final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kce_home.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kce_home.shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# The top writes these budgets; each port's own delay is in the budget constraints.
[[timing.port]]
name      = "*"
input_ns  = [0.06, 0.08]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

# ==================================================================
# Memories
# ==================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement of the power grid"
