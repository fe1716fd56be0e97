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
# Port drive and load
# ==================================================================

# The specification gives no driver or load, so the packet engines are taken as a 4x buffer with 4 fF of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The specification's port budgets are for the functional mode; in scan shift the same delays are kept.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ==================================================================
# Hardened partitions
# ==================================================================

[[macro]]
name = "kce_pipe"
lef  = "build/kce_top/views/kce_pipe.lef"
gds  = "build/kce_pipe/final.gds"
lib  = { slow = "build/kce_top/views/kce_pipe_SS.lib", typical = "build/kce_top/views/kce_pipe_TT.lib", fast = "build/kce_top/views/kce_pipe_FF.lib" }

[[macro]]
name = "kce_home"
lef  = "build/kce_top/views/kce_home.lef"
gds  = "build/kce_home/final.gds"
lib  = { slow = "build/kce_top/views/kce_home_SS.lib", typical = "build/kce_top/views/kce_home_TT.lib", fast = "build/kce_top/views/kce_home_FF.lib" }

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
