# ===========================================================================
# place.tcl : slice scan enable tree, repair and detailed placement
# ===========================================================================
source flow/platform.tcl
source flow/refit_slice/settings.tcl
set build   build/refit_slice$grade_suffix
set reports $build/reports
file mkdir $reports

foreach file $slow_liberty_files {
  read_liberty $file
}
read_db $build/3_1_global.odb
read_sdc $sdc_dir/refit_slice.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# scan_en is a constant in both modes, so repair never sees its load. It gets
# a tree of buffers instead, each driving a run of neighbouring pins along
# bands of the core.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $scan_buffer]
set root   [[$block findBTerm scan_en] getNet]

# buffers and inverter pairs that timing-driven placement put on the net
# come out first
set loads   {}
set spent   {}
set pending [list $root 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      lappend spent $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}]
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $spent {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan enable: [llength $loads] pins, [llength $spent] earlier buffers removed"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# one level of buffers per pass, on serpentine bands 5 um high that double
# at each level
set level 0
while {[llength $loads] > $scan_fanout} {
  set band_height [expr {5 * [[$block getTech] getDbUnitsPerMicron] * (1 << $level)}]
  set ordered {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set band [expr {$y / $band_height}]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_fanout} {
    set name  "scan_enable_${level}_[llength $next]"
    set net   [odb::dbNet_create $block $name]
    set drive [odb::dbInst_create $block $buffer ${name}_buffer]
    [$drive findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    set group [lrange $ordered $first [expr {$first + $scan_fanout - 1}]]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $drive setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $drive setPlacementStatus PLACED
    lappend next [$drive findITerm A]
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm connect $root
}
puts "scan enable tree: $level levels"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring

# legalizing lengthens some wires, so repair once more on the legal places
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Placed timing, slow corner, functional mode
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/3_place_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1             >> $reports/3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area > $reports/3_place_area.rpt

# ---------------------------------------------------------------------------
# Grid drop estimate
# ---------------------------------------------------------------------------
# Cells take the timer's default activity, and the grid is fed from the M6
# straps that are the slice's supply pins.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v
