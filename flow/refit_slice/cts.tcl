# ===========================================================================
# cts.tcl : slice clock tree, timing and hold repair
# ===========================================================================
source flow/platform.tcl
source flow/refit_slice/settings.tcl
set build   build/refit_slice$grade_suffix
set reports $build/reports
file mkdir $reports

set database $build/3_place.odb
set corners  {slow fast}
source flow/refit_slice/scenes.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {$::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they exchange data with. They are built out
# of the tree and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer, so that it is clocked at the depth
# of the registers around it. Only leaves of the free-running tree qualify:
# one behind a clock gate would gate the SRAM with it.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
set pending      [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![string match clkbuf_* [$inst getName]]} continue
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaf_buffers $inst
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pin $sram_clock_pins {
  lassign [pin_centre $pin] x y
  set chosen   ""
  set distance inf
  foreach leaf $leaf_buffers {
    lassign [pin_centre [$leaf findITerm Y]] leaf_x leaf_y
    set d [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$d < $distance} {
      set chosen   $leaf
      set distance $d
    }
  }
  set sram   [$pin getInst]
  set name   "sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set driver [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net    [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$chosen findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $pin connect $net

  # just outside the keep-out, level with the pin
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set box  [$sram getBBox]
  set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  $driver setLocation [expr {int($edge + $side * ($macro_keepout + 0.5) * $dbu)}] $y
  $driver setPlacementStatus PLACED
  puts [format "sram clock: %s from the input of %s, %.1f um away" [$sram getName] [$chosen getName] $distance]
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -digits 1   >> $reports/4_cts_latency.rpt

# ---------------------------------------------------------------------------
# SRAM input hold
# ---------------------------------------------------------------------------
# Each SRAM input that misses hold gets one delay cell and one buffer, ahead
# of setup repair, which would otherwise pad these pins with plain buffers.
repair_electrical
set sram_pairs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $hold_margin} continue
    lassign [pin_centre $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $sram_hold_buffer -load_pins $pin -location $location \
                  -buffer_name sram_hold_buffer -net_name sram_hold_net]
    insert_buffer -buffer_cell $sram_hold_delay -load_pins [get_pins [get_full_name $buffer]/A] \
      -location $location -buffer_name sram_hold_delay -net_name sram_hold_net
    incr sram_pairs
  }
}
puts "sram hold: $sram_pairs inputs get a delay cell and a buffer"
detailed_placement

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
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
