# ===========================================================================
# bvh_refit.toml : sign-off configuration of the top
# ===========================================================================

include = "signoff/bvh_refit.limits.toml"
design  = "designs/bvh_refit.json"

[files]
synth = "build/bvh_refit/1_synth.v"
def   = "build/bvh_refit/6_final.def"
gds   = "build/bvh_refit/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bvh_refit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bvh_refit.shift.sdc"]

# ---------------------------------------------------------------------------
# SRAMs and the hardened slice
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "refit_slice"
lef  = "build/refit_slice/refit_slice.lef"
gds  = "build/refit_slice/6_final.gds"
lib  = { slow = "build/refit_slice/refit_slice_slow.lib", typical = "build/refit_slice/refit_slice_typical.lib", fast = "build/refit_slice/refit_slice_fast.lib" }
model = ["rtl/slice/*.sv"]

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
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "each reset is asynchronous and reaches only its own domain's reset synchroniser"
