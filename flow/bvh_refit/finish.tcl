# ===========================================================================
# finish.tcl : top fill, final database, GDS and routed reports
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   build/bvh_refit$grade_suffix
set reports $build/reports
file mkdir $reports

# The routed database: the route stage's, or a grade's slew ECO after it
set database $build/5_2_route.odb
if {[info exists ::env(ROUTED_STAGE)]} {
  set database $build/$::env(ROUTED_STAGE).odb
}
set corners  {slow fast}

# port budgets and clocks follow the built tree
set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# No cell stands under a band rail strap, but fill must, or the n-well of
# each row breaks there and the pieces beside the strap lose their taps.
if {[info exists band_rail_strap_width]} {
  set blockages [$block getBlockages]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "fill: [llength $blockages] placement blockages under rail straps taken off"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
set cell_layouts $cell_gds_files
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef  $build/6_final.spef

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
# Hold cells are those of hold repair. Utilization counts cells, taps and
# slices over the core, fill aside.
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
set markers [open $reports/6_final_drc.rpt]
puts $summary [format "router markers %d" [regexp -all -line {^violation type} [read $markers]]]
close $markers

# ---------------------------------------------------------------------------
# Next stepping: 110 ps slew and 10 ps hold uncertainty
# ---------------------------------------------------------------------------
# Constraints change in this session alone, after everything is written.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition 110 [current_design]
  set_clock_uncertainty -hold 10 [all_clocks]
}
set_mode func
report_check_types -max_slew -violators > $reports/6_final_slew_110.rpt
report_checks -path_delay min -slack_max 0 -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $reports/6_final_hold_10.rpt

# a net counts once, however many of its pins are over
set nets {}
set lines [open $reports/6_final_slew_110.rpt]
foreach line [split [read $lines] \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [lindex $line 0]
  if {[string first / $pin] < 0} {
    lappend nets $pin
  } else {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
}
close $lines
set endpoints {}
set lines [open $reports/6_final_hold_10.rpt]
foreach line [split [read $lines] \n] {
  if {[string match *VIOLATED* $line]} {
    lappend endpoints [lindex $line 0]
  }
}
close $lines
puts $summary [format "nets over 110 ps: %d" [llength [lsort -unique $nets]]]
puts $summary [format "endpoints short at 10 ps of hold uncertainty: %d" [llength [lsort -unique $endpoints]]]
close $summary
