# ===========================================================================
# settings_8533.tcl : top layout settings of the LPDDR5X-8533 grade
# ===========================================================================
# Sourced at the end of settings.tcl when the grade is built, so a value set
# here replaces the base revision's.
