# ===========================================================================
# settings_8533b.tcl : slice layout settings of revision B of the grade
# ===========================================================================
# Revision B is the LPDDR5X-8533 grade with spare cells in its base layers.
# Sourced at the end of settings.tcl, it takes the grade's settings first,
# so a value set here replaces the grade's.
source flow/refit_slice/settings_8533.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Clusters stand on a square grid over the rows, clear of the macros'
# keep-outs. flow/spare_reach.tcl gives the weakest x1 spare drive (AOI21x1)
# 16.2 um of wire to one x1 input at 90 ps at SS under sign-off's
# extraction on the grade's routed slice, and 15.9 um on revision B's own
# at a pitch of 14 um. The smaller reach sets the pitch at 13 um. The grid
# starts half a pitch inside the core's lower left corner.
set spare_pitch       13.0
set spare_origin      {7.58 7.58}
set spare_halo        $macro_keepout
