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
