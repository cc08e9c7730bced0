# ===========================================================================
# hooks.tcl : router settings that the OpenROAD commands lack
# ===========================================================================

# Repair also buffers against crosstalk, which no limit of the unit asks for;
# at the top it added about 7,000 cells to the band.
set_signoff_parts -noise_cures 0
