# ===========================================================================
# metal_finish.tcl : final views of the top after the metal change
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   $::env(METAL_BUILD)
set reports $build/reports
file mkdir $reports

set database $build/6_final.odb
set corners  {slow fast}

# port budgets and clocks follow the built tree
set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------
# The change's database is final as it stands. Fill stays as revision B
# placed it, since no cell has moved.
check_placement -verbose
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

write_def     $build/6_final.def
write_verilog $build/6_final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
exec klayout -b -r flow/bvh_refit/stream.py \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd design=$build/6_final.def \
  -rd output=$build/6_final.gds \
  -rd lefs=[concat $lef_files [list [file normalize $::env(SLICE_LEF)]]] \
  -rd cells=$cell_gds_files \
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

# Paths through the spare cells, worst of each mode and corner
set spare_outputs [get_pins -of_objects [get_nets erratum_*] -filter "direction == output"]
set paths [open $reports/6_final_metal_paths.rpt w]
foreach scene [sta::scenes] {
  foreach side {max min} check {setup hold} {
    set worst [get_property [lindex [find_timing_paths -scenes [$scene name] -path_delay $side \
      -through $spare_outputs] 0] slack]
    puts $paths [format "%-6s %-11s worst slack through the spare cells %8.1f ps" $check [$scene name] $worst]
  }
}
close $paths
report_checks -scenes func_slow -path_delay max -through $spare_outputs -fields {slew cap fanout} -digits 1 \
  >> $reports/6_final_metal_paths.rpt
report_checks -scenes func_fast -path_delay min -through $spare_outputs -fields {slew cap fanout} -digits 1 \
  >> $reports/6_final_metal_paths.rpt

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------
set square    [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells     0
set area      0.0
set used      0.0
set spares    0
set in_use    0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + $cell_area}]
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match erratum_* [[$iterm getNet] getName]]} {
        incr in_use
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
set summary [open $reports/6_final_summary.rpt w]
puts $summary [format "cells %d, %.1f um2 (taps and fill aside)" $cells $area]
puts $summary [format "spare cells %d, %d of them in use by the metal change" $spares $in_use]
puts $summary [format "utilization %.1f%% of %.1f um2" [expr {100 * $used / $core_area}] $core_area]
set markers [open $reports/6_final_drc.rpt]
puts $summary [format "router markers %d" [regexp -all -line {^violation type} [read $markers]]]
close $markers
close $summary
