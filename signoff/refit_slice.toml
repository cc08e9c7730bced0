# ===========================================================================
# refit_slice.toml : sign-off configuration of the hardened slice
# ===========================================================================

include = "signoff/refit_slice.limits.toml"
design  = "designs/refit_slice.json"

[files]
synth = "build/refit_slice/1_synth.v"
def   = "build/refit_slice/6_final.def"
gds   = "build/refit_slice/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/refit_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/refit_slice.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top's side of each link takes 600 ps of the core cycle for its register
# and up to 500 um of repeated wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asynchronous and reaches only the slice's reset synchroniser"
