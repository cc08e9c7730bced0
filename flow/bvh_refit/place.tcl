# ===========================================================================
# place.tcl : top placement around the fixed slices
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build build/bvh_refit$grade_suffix
file mkdir $build/reports

foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_db $build/2_3_pdn.odb
read_sdc $sdc_dir/bvh_refit.func.sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers $estimate_layers

set_dont_use $dont_use_cells

# Settings of the tools beyond OpenROAD's commands stand with the tools.
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The netlist stays as synthesis left it here: ports and long wires are
# buffered below, on the placed cells.
global_placement -timing_driven {*}$place_options -density $place_density -keep_resize_below_overflow 0

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source flow/bvh_refit/scan_stitch.tcl

# The groups guide global placement alone. The legalizer would keep every
# other cell out of their boxes, the hub's own logic included, so they go
# before it runs.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Port and band buffering
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
source flow/bvh_refit/band.tcl

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $build/3_place.odb
write_def $build/3_place.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area                                                  > $build/reports/3_place_area.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded                                       > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5                  > $build/reports/3_place_hold.rpt
report_worst_slack -max                                             > $build/reports/3_place_slack.rpt
report_worst_slack -min                                            >> $build/reports/3_place_slack.rpt
report_tns                                                         >> $build/reports/3_place_slack.rpt
check_setup -verbose                                                > $build/reports/3_place_constraints.rpt
if {$::env(SLICE_LIB) eq ""} {
  set report [open $build/reports/3_place_constraints.rpt a]
  puts $report "No timing view of refit_slice: paths into and out of the slices are not timed."
  close $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt

# nets over the next stepping's data limit
set_max_transition $band_slew_target [current_design]
report_check_types -max_slew -violators                            > $build/reports/3_place_slew_next.rpt
