# ===========================================================================
# pdn.tcl : top power grid on M7 to M9
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build build/bvh_refit$grade_suffix

foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_db $build/2_2_pins.odb
read_sdc $sdc_dir/bvh_refit.func.sdc

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails in the band rows, straps over the whole strip. Every M7 strap in
# the band takes a via stack from the rails that blocks M4 and M6 tracks
# of the band's long wires, so the band's straps stand wide apart. M9
# carries the unit's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_band_pitch -offset [expr {$m7_band_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# pdngen's default cuts break the kit's spacing rules on V6, in the stacks
# from the rails, and between M8 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------
# Denser M7 straps over the slices join their M6 supply pins. The default
# cuts here stand closer than the kit's V6 spacing allows.
define_pdn_grid -name slices -macro -default -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $m7_slice_pitch -offset [expr {$m7_slice_pitch / 4}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
