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
# Spare cells
# ---------------------------------------------------------------------------
# Only a revision with spare_pitch set gets them. The core grid is centred
# on the band's rows, so that every point of the band lies within one pitch
# (Manhattan) of a cluster. At the register block a grid of twice the pitch,
# half a pitch off the core grid, takes its flops on lite_clk. Flops hang
# on the clock ports' nets before the tree is built, and join the chains by
# place, since the stitch follows.
if {[info exists spare_pitch]} {
  source flow/spares.tcl
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) ** 2}]
  set rows   [$block getRows]
  set band   [lmap {pick edge} {min xMin min yMin max xMax max yMax} {
    expr {[tcl::mathfunc::$pick {*}[lmap row $rows {[$row getBBox] $edge}]] / double($dbu)}
  }]
  lassign $band x0 y0 x1 y1
  lassign [lindex [spare_cluster_layout $block $x0 $y0] 1] cluster_x0 cluster_y0 cluster_x1 cluster_y1
  set origin [list [expr {$x0 + fmod($x1 - $x0 - ($cluster_x1 - $cluster_x0), $spare_pitch) / 2}] \
                   [expr {$y0 + fmod($y1 - $y0 - ($cluster_y1 - $cluster_y0), $spare_pitch) / 2}]]
  set core_points [spare_grid $origin [list $spare_pitch $spare_pitch] [list $band] {}]

  set register_box [[lindex [[$block findRegion register_block] getBoundaries] 0] getBox]
  set register_box [lmap edge {xMin yMin xMax yMax} {expr {[$register_box $edge] / double($dbu)}}]
  set lite_points  [spare_grid [lmap value $origin {expr {$value + $spare_pitch / 2}}] \
                      [list [expr {2 * $spare_pitch}] [expr {2 * $spare_pitch}]] [list $register_box] {}]

  # placed cells without spares, taps aside and scan flops as synthesis's flops
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^SDFHx([1234])_ASAP7_75t_([LR])$} [$master getName] -> size flavour]} {
      set master [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $square}]
  }

  spare_clusters $core_points band 0 [[[$block findBTerm clk] getNet] getName] core
  spare_clusters $lite_points reg 0 [[[$block findBTerm lite_clk] getNet] getName] lite
  lassign [spare_pool] spare_count spare_area

  set row_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * [$box getDY] / $square}]
  }
  puts [format "spare cells: %d core and %d lite clusters, %d cells, %.1f um2, %.2f%% of the rows" \
    [llength $core_points] [llength $lite_points] $spare_count $spare_area [expr {100 * $spare_area / $row_area}]]
  puts [format "spare cells: placed utilization %.2f%% without spares, %.2f%% with them" \
    [expr {100 * $used / $row_area}] [expr {100 * ($used + $spare_area) / $row_area}]]
}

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
