# ===========================================================================
# settings_8533b.tcl : top layout settings of revision B of the grade
# ===========================================================================
# Revision B is the LPDDR5X-8533 grade with spare cells in its base layers.
# Sourced at the end of settings.tcl, it takes the grade's settings first,
# so a value set here replaces the grade's.
source flow/bvh_refit/settings_8533.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The slice's pitch, from the reach of the weakest x1 spare drive at SS
# under sign-off's extraction (flow/spare_reach.tcl). The top takes the
# same grid over its band.
set spare_pitch 13.0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The root nets of the gated trees under the hub's completion gates ran up
# to 209 um of M6 and M7 from one BUFx12f, and the one under link 4 read
# 81.2 ps at SS on the grade's routed top. No two cells of a tree stand
# further apart than this (um), so such a net gets a buffer on its way.
set clock_buffer_distance 50

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The leaf stream's port nets run about 95 um up the middle channel with no
# row for a buffer. Two of them took M5 for most of that run, where the
# grade's took M7, and read 115 and 120 ps at SS in sign-off's electrical
# check. Held to M6 and M7 alone, they no longer fitted the channel's M7
# tracks and zigzagged (111 nets over 110 ps). Half of M5's capacity in the
# channel is taken from the global router instead, so that the nets share
# M5 and M7. The box is the channel between slices 2 and 3 (um).
set channel_box            {562.086 0.0 571.968 93.15}
set channel_m5_adjustment  0.5

# Revision B and its metal change keep the layout of runs 72 and 74, laid
# out before the grade's channel port nets were spaced apart.
unset channel_port_spacing
