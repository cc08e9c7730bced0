# ===========================================================================
# cts.tcl : top clock trees, timing and hold repair
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   build/bvh_refit$grade_suffix
set reports $build/reports
file mkdir $reports

set database $build/3_place.odb
set corners  {slow fast}
source flow/bvh_refit/scenes.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The slices' clock pins are sinks with the insertion delay of their timing
# views, so the core tree reaches each slice that much before the top's
# registers.
estimate_parasitics -placement
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit {*}$tree_options

# lite_clk root delay
set ::clock_tree_built 1
estimate_parasitics -placement
balance_lite_clock {estimate_parasitics -placement}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
read_constraints
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -digits 1   >> $reports/4_cts_latency.rpt

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
repair_electrical
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports, all modes and corners
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_scene_slacks $reports/4_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_design_area > $reports/4_cts_area.rpt

write_db      $build/4_cts.odb
write_def     $build/4_cts.def
write_verilog $build/4_cts.v
