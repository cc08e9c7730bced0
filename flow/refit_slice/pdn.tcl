# ===========================================================================
# pdn.tcl : slice power grid with supply pins on M6
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2, upright straps on M5 and level straps on M6, which are
# the slice's supply pins. The M5 straps also cross every SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# Each SRAM's supply pins are level M4 bars across the macro; the core's M5
# straps land on them through this grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
