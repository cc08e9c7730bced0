# ===========================================================================
# eco.tcl : top next-stepping ECO on the routed database
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
source flow/eco_common.tcl
set base    build/bvh_refit
set build   $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

set database $base/6_final.odb
set corners  {slow fast}

# port budgets and clocks follow the built tree; the slices are timed by
# their next-stepping views
set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl

# Every later read, repair's included, takes the next stepping's constraints.
# For repair the inputs keep the extra hold margin of the settings, as in
# the base flow.
proc read_constraints {{repair 1}} {
  foreach mode {func shift} clock {core_clk scan_clk} {
    read_sdc -mode $mode constraints/eco/bvh_refit.$mode.sdc
    if {!$repair} {
      continue
    }
    set_mode $mode
    set inputs [get_ports {leaf_valid leaf_data[*] m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*]
                           m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid
                           scan_in[*]}]
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::input_hold_margin}] $inputs
  }
  set_mode func
}

# Repair reads the wires as sign-off extracts them, from the first round on.
set block_lefs [list [file normalize $::env(SLICE_LEF)]]
file mkdir $build/logs
extract_as_signoff $base/6_final.def $build/eco_round_0.spef $build/logs/extract_0.log $block_lefs
read_spef $build/eco_round_0.spef
read_constraints
set_dont_use $dont_use_cells
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
report_scene_slacks $reports/eco_before.rpt

# ---------------------------------------------------------------------------
# Frozen parts
# ---------------------------------------------------------------------------
# Both clock trees keep their cells and wires, and so do the registers and
# slices at their ends. Slices, pins and the outline are fixed in the
# database already, and the unchanged cells are locked around legalisation
# below.
lassign [clock_network $block {clk lite_clk}] clock_insts clock_nets
foreach inst $clock_insts {
  $inst setDoNotTouch 1
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
puts "frozen clock network: [llength $clock_insts] cells, [llength $clock_nets] nets"

remove_fillers
set start         [instance_places $block]
set touched_limit $::env(ECO_TOUCHED_LIMIT)
lassign [split $signal_layers -] bottom_layer top_layer

# The base flow repaired hold to 10 ps of margin over 5 ps of uncertainty.
# The ECO keeps the same 15 ps in all, so 5 ps of margin.
set hold_margin 5

# ---------------------------------------------------------------------------
# Rounds of repair and routing
# ---------------------------------------------------------------------------
# The first round repairs on the base's extracted wires. Where the wires it
# lays leave a pin over its slew limit, the next round repairs on those.
# Port nets over their limit are held to the upper vertical layers, since
# the south edge's nets run north along the middle channel to the band.
set rounds          3
set port_wire_layers M5-M7
for {set round 1} {$round <= $rounds} {incr round} {
  set placed [instance_places $block]
  set before [net_pins $block]
  global_route -start_incremental
  set raised [raise_port_nets $block [slew_violations $reports eco_round_${round}_start] $port_wire_layers]

  # Drivers are resized and long wires get repeaters, against 110 ps less
  # the flow's slew margin, since wires laid again come out a little slower
  # than their estimates.
  repair_electrical

  # Setup is repaired only if the repeaters took it under the flow's margin,
  # with sizes and buffers alone, so that logic and the clock tree stay.
  set worst_setup 1e30
  foreach scene [sta::scenes] {
    set worst_setup [expr {min($worst_setup, 1e12 * [sta::worst_slack_scene $scene max])}]
  }
  if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer vt_swap}
  }

  # Short ends are mended first by slower cells of the same width, which
  # adds and moves nothing, and only then by delay cells.
  set changed [resize_hold_in_place $hold_margin $setup_margin]
  puts "eco round $round: [dict size $changed] cells changed to slower twins for hold"
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_repair_options
  set_dont_use $hold_cells

  # only new and resized cells move
  set locked [legalise_changed $block $placed]
  set share [write_touched $block $start $reports/eco_touched.txt [list \
    "Generated by flow/bvh_refit/eco.tcl (make eco-top); not edited by hand." \
    "Instances of bvh_refit touched by the next-stepping ECO on $database," \
    "fill and taps aside."] $touched_limit]
  if {$share > $touched_limit} {
    error [format "%.2f%% of the instances added or moved, over the limit of %.1f%%" $share $touched_limit]
  }
  puts [format "eco round %d: %d cells locked, %.2f%% of the instances added or moved (limit %.1f%%)" \
    $round $locked $share $touched_limit]

  set cleared [clear_changed_wires $block $before $raised]
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_${round}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  write_def $build/eco_round_$round.def
  extract_as_signoff $build/eco_round_$round.def $build/eco_round_$round.spef $build/logs/extract_$round.log \
    $block_lefs
  read_spef $build/eco_round_$round.spef
  read_constraints
  set over [slew_violations $reports eco_round_${round}_slew]
  puts [format "eco round %d: %d port nets raised, %d nets routed again, %d pins over their slew limit" \
    $round [llength $raised] $cleared [llength $over]]
  if {![llength $over]} break
}

# ---------------------------------------------------------------------------
# Fill and final database
# ---------------------------------------------------------------------------
# the frozen marks are the ECO's own and are not kept
foreach inst $clock_insts {
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# the top's own cells and wires, the six next-stepping slices and the kit's cells
set cell_layouts [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
exec klayout -b -r flow/bvh_refit/stream.py \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd design=$build/6_final.def \
  -rd output=$build/6_final.gds \
  -rd lefs=[concat $lef_files [list [file normalize $::env(SLICE_LEF)]]] \
  -rd cells=$cell_layouts \
  -rd blocks=$::env(SLICE_GDS) >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# As sign-off extracts them, which repair has worked to. The router's own
# extraction reads some nets a few ps slower and some long wires far faster.
# The kit has one set of extraction rules, so one file serves both corners.
extract_as_signoff $build/6_final.def $build/6_final.spef $build/logs/extract_final.log $block_lefs
read_spef $build/6_final.spef

# reference pins chosen again on the extracted clock tree, no repair margins
read_constraints 0

# ---------------------------------------------------------------------------
# Timing, all modes and corners
# ---------------------------------------------------------------------------
report_scene_slacks $reports/6_final_slack.rpt
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_setup_$name.rpt
  report_checks -scenes $name -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1    > $reports/6_final_clock.rpt
report_clock_latency -digits 1 >> $reports/6_final_clock.rpt

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------
set square    [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells     0
set area      0.0
set used      0.0
set hold      0
set hold_area 0.0
set slvt      0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + $cell_area}]
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "cells %d, %.1f um2 (taps and fill aside)" $cells $area]
puts $summary [format "hold cells %d, %.1f um2, %.2f%% of cell area" $hold $hold_area [expr {100 * $hold_area / $area}]]
puts $summary [format "SLVT cells %d, %.2f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.1f%% of %.1f um2" [expr {100 * $used / $core_area}] $core_area]
puts $summary [format "added or moved %.2f%% of the instances" $share]
set markers [open $reports/6_final_drc.rpt]
puts $summary [format "router markers %d" [regexp -all -line {^violation type} [read $markers]]]
close $markers
close $summary
