# ===========================================================================
# refit_slice_8533b.toml : sign-off configuration of the hardened slice,
# revision B of the LPDDR5X-8533 grade
# ===========================================================================

include = "signoff/refit_slice_8533.limits.toml"
design  = "designs/refit_slice_8533.json"

# Revision B keeps the grade's limits, RTL and constraints; its layout has
# spare cells in the base layers.
[vars]
layout = "refit_slice_8533b"

[files]
synth = "build/$layout/1_synth.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/8533/refit_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/8533/refit_slice.shift.sdc"]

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
# Unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["leaf_data[104]", "leaf_data[105]", "leaf_data[106]", "leaf_data[107]", "leaf_data[108]",
          "leaf_data[109]", "leaf_data[110]", "leaf_data[111]", "leaf_data[112]", "leaf_data[113]",
          "leaf_data[114]", "leaf_data[115]", "leaf_data[116]", "leaf_data[117]", "leaf_data[118]",
          "leaf_data[119]", "leaf_data[120]", "leaf_data[121]", "leaf_data[122]", "leaf_data[123]",
          "leaf_data[124]", "leaf_data[125]", "leaf_data[126]", "leaf_data[127]"]
reason = "of the leaf ID the slice uses only the node entry, bits [103:96]; the top steers by the slice code, bits [106:104], and flags nonzero bits [127:107]"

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
