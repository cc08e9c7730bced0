# ===========================================================================
# bvh_refit_8533b_metal.toml : sign-off configuration of revision B's top
# after the metal change of the register block
# ===========================================================================

include  = "signoff/bvh_refit_8533.limits.toml"
design   = "designs/bvh_refit_8533b_metal.json"

# the top's bench takes about 35 s a pass, which gatesim and mutants repeat
patience = 2

# The RTL, model and bench are revision B's with the patches of eco/ applied
# (make erratum-copy). The equivalence reference is that RTL synthesized
# again, and the layout is revision B's routed top with three spare cells
# wired in metal.
[vars]
layout       = "bvh_refit_8533b_metal"
base         = "bvh_refit_8533b"
slice        = "refit_slice_8533b"
slice_report = "build/signoff-slice-8533b/report.json"

[files]
synth = "build/$layout/1_synth.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Metal change
# ---------------------------------------------------------------------------
# Cells, their places and fill, pins, outline and the clock tree stay as
# revision B built them. The change lays its wires on M1 to M5 and the vias
# between them, so the layers listed, from V5 up, keep every shape.
[frozen]
start  = "build/$base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change: spare cells of revision B joined to the register block by new wires and vias"

# no cell added, removed, resized or moved
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/8533/bvh_refit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/8533/bvh_refit.shift.sdc"]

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
name   = "refit_slice"
lef    = "build/$slice/refit_slice.lef"
gds    = "build/$slice/6_final.gds"
lib    = { slow = "build/$slice/refit_slice_slow.lib", typical = "build/$slice/refit_slice_typical.lib", fast = "build/$slice/refit_slice_fast.lib" }
model  = ["rtl/slice/*.sv"]
report = "$slice_report"

# ---------------------------------------------------------------------------
# Constant outputs and unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst",
          "m_axi_wstrb", "m_axi_wlast"]
reason = "every AXI4 transfer is one full 32-byte beat of an INCR burst (Interface Specification, section 3)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "a vertex read fetches the aligned 32-byte pair that holds the vertex (Interface Specification, section 6.1)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_wdata[236]", "m_axi_wdata[237]", "m_axi_wdata[238]", "m_axi_wdata[239]", "m_axi_wdata[240]",
          "m_axi_wdata[241]", "m_axi_wdata[242]", "m_axi_wdata[243]", "m_axi_wdata[244]", "m_axi_wdata[245]",
          "m_axi_wdata[246]", "m_axi_wdata[247]", "m_axi_wdata[248]", "m_axi_wdata[249]", "m_axi_wdata[250]",
          "m_axi_wdata[251]", "m_axi_wdata[252]", "m_axi_wdata[253]", "m_axi_wdata[254]"]
reason = "bits [254:236] of a node record beat are 0 (Interface Specification, section 6.2)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY or SLVERR alone, whose low bits are both 0 (Interface Specification, section 4.4)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rdata[96]", "m_axi_rdata[97]", "m_axi_rdata[98]", "m_axi_rdata[99]", "m_axi_rdata[100]",
          "m_axi_rdata[101]", "m_axi_rdata[102]", "m_axi_rdata[103]", "m_axi_rdata[104]", "m_axi_rdata[105]",
          "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]",
          "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]",
          "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]",
          "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]",
          "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[224]", "m_axi_rdata[225]", "m_axi_rdata[226]",
          "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]",
          "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]",
          "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]",
          "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]",
          "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]",
          "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "the last 32 bits of each 16-byte vertex are not used (Interface Specification, section 6.1)"

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# The slices are hardened, so the check sees their reset pins and not the
# synchroniser behind each, whose crossing the slice's own sign-off checks.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["g_slice[0].u_slice.rst_n", "g_slice[1].u_slice.rst_n", "g_slice[2].u_slice.rst_n",
          "g_slice[3].u_slice.rst_n", "g_slice[4].u_slice.rst_n", "g_slice[5].u_slice.rst_n"]
modes  = ["func"]
reason = "each slice takes rst_n into its own reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "each reset is asynchronous and reaches only its own domain's reset synchroniser"
