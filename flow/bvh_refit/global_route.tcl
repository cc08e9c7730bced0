# ===========================================================================
# global_route.tcl : top global route and repair on its wires
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   build/bvh_refit$grade_suffix
set reports $build/reports
file mkdir $reports

set database $build/4_cts.odb
set corners  {slow fast}

# port budgets and clocks follow the built tree
set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# A grade may hold the nets of ports in the middle channel to upper layers,
# since no row stands along them for a buffer.
if {[info exists channel_port_layers]} {
  source flow/eco_common.tcl
  set held [raise_port_nets [ord::get_db_block] [lmap port [get_ports $channel_ports] {get_full_name $port}] \
    $channel_port_layers]
  puts "channel ports: [llength $held] nets held to $channel_port_layers"
}
if {[info exists channel_port_spacing]} {
  create_ndr -name channel_port_ndr -spacing $channel_port_spacing
  set spaced 0
  foreach port [get_ports $channel_ports] {
    assign_ndr -ndr channel_port_ndr -net [get_full_name $port]
    incr spaced
  }
  puts "channel ports: $spaced nets spaced at $channel_port_spacing"
}
if {[info exists channel_m5_adjustment]} {
  set_global_routing_region_adjustment $channel_box -layer M5 -adjustment $channel_m5_adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints
report_scene_slacks $reports/5_1_before_repair.rpt

global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
swap_threshold_voltages
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports, all modes and corners
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_hold.rpt
report_scene_slacks $reports/5_1_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
report_design_area > $reports/5_1_area.rpt

write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
