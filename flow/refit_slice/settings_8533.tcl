# ===========================================================================
# settings_8533.tcl : slice layout settings of the LPDDR5X-8533 grade
# ===========================================================================
# Sourced at the end of settings.tcl when the grade is built, so a value set
# here replaces the base revision's.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is the base revision's (180.198 x 91.80 um), whatever the
# grade's synthesis gives.
set core_width        178.038

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# The slice meets the grade without SLVT cells.
lappend dont_use_cells *_ASAP7_75t_SL
