# ===========================================================================
# route.tcl : top detailed route and repair on extracted wires
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   build/bvh_refit$grade_suffix
set reports $build/reports
file mkdir $reports

set database $build/5_1_grt.odb
set corners  {slow fast}

# port budgets and clocks follow the built tree
set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl
set_dont_use $dont_use_cells
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $build/5_1_grt.guide
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/5_2_route_first_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Limits and hold are repaired once more on the extracted layout, and the
# nets that this touches are routed again. A grade may repair on parasitics
# extracted as sign-off extracts them, which reads a long band wire slower
# than the router's own extraction.
if {[info exists repair_extraction] && $repair_extraction eq "signoff"} {
  source flow/eco_common.tcl
  write_def $build/5_2_route_first.def
  extract_as_signoff $build/5_2_route_first.def $build/5_2_route.spef $build/logs/5_2_extract.log \
    [list [file normalize $::env(SLICE_LEF)]]
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_route.spef
}
read_spef  $build/5_2_route.spef
read_constraints
report_scene_slacks $reports/5_2_before_repair.rpt

proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]

global_route -start_incremental
repair_electrical
swap_threshold_voltages
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement

# wires of nets whose pins changed or moved are routed anew
proc unroute_changed {block before} {
  set rerouted 0
  dict for {name pins} [net_shapes $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return $rerouted
}
puts "repair on extracted wires: [unroute_changed $block $before] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
global_connect

# A revision may extract and repair the routed layout again, since the
# wires of the repair's own buffers are routed after it and can detour
# round the hub.
if {[info exists repair_rounds]} {
  for {set round 2} {$round <= $repair_rounds} {incr round} {
    write_def $build/5_2_route_round$round.def
    extract_as_signoff $build/5_2_route_round$round.def $build/5_2_route_round$round.spef \
      $build/logs/5_2_extract_round$round.log [list [file normalize $::env(SLICE_LEF)]]
    read_spef $build/5_2_route_round$round.spef
    read_constraints
    set before [net_shapes $block]
    global_route -start_incremental
    repair_electrical
    detailed_placement
    puts "repair round $round: [unroute_changed $block $before] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_2_route_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    global_connect
  }
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF states no antenna rule and no diode cell, so the check runs
# for the record and repair has nothing to work on.
check_antennas -report_file $reports/5_2_antenna.rpt

write_db $build/5_2_route.odb
