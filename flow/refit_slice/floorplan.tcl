# ===========================================================================
# floorplan.tcl : slice outline, macros, taps, grid, pins and scan flops
# ===========================================================================
source flow/platform.tcl
source flow/refit_slice/settings.tcl
set build build/refit_slice$grade_suffix

foreach file $lef_files {
  read_lef $file
}
foreach file $slow_liberty_files {
  read_liberty $file
}
read_verilog $build/1_synth.v
link_design refit_slice
read_sdc $sdc_dir/refit_slice.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# instances of one macro master, by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core is as tall as a column of two node memories with its keep-outs,
# and as wide as the synthesized cells and the macros need at the starting
# utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set cache     [lindex [macros_of fakeram_256x128] 0]
set unions    [macros_of fakeram_256x64]
set meta      [lindex [macros_of fakeram7_256x32] 0]
set cache_w   [microns [[$cache getMaster] getWidth]]
set cache_h   [microns [[$cache getMaster] getHeight]]
set union_w   [microns [[[lindex $unions 0] getMaster] getWidth]]
set union_h   [microns [[[lindex $unions 0] getMaster] getHeight]]
set meta_w    [microns [[$meta getMaster] getWidth]]
set meta_h    [microns [[$meta getMaster] getHeight]]
set column_h  [expr {max($cache_h, 2 * $union_h + $macro_stack_gap, $union_h + $macro_stack_gap + $meta_h)}]

set row_h     0.27
set site_w    0.054
set core_x0   $core_margin
set core_y0   $core_margin
set macro_y   [expr {ceil(($core_y0 + $macro_keepout) / $macro_step_y - 1e-6) * $macro_step_y}]
set rows      [expr {int(ceil(($macro_y + $column_h + $macro_keepout - $core_y0) / $row_h - 1e-6))}]
set core_h    [expr {$rows * $row_h}]
set core_w    [expr {($cell_area + $macro_area) / $core_utilization / $core_h}]
set core_w    [expr {ceil($core_w / $site_w) * $site_w}]
if {[info exists core_width]} {
  set core_w $core_width
}
set core_x1   [expr {$core_x0 + $core_w}]
set core_y1   [expr {$core_y0 + $core_h}]
set die_x1    [expr {$core_x1 + $core_margin}]
set die_y1    [expr {$core_y1 + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Gather units stand west of the west node column and node update units east
# of it, so the column goes where the two shares of cell area put it.
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  foreach pattern $west_units {
    if {[string match $pattern [$inst getName]]} {
      set west_area [expr {$west_area + $area}]
    }
  }
  foreach pattern $east_units {
    if {[string match $pattern [$inst getName]]} {
      set east_area [expr {$east_area + $area}]
    }
  }
}
set west_share [expr {$west_area + $east_area > 0 ? $west_area / ($west_area + $east_area) : 0.5}]

set east_x        [expr {$core_x1 - $union_w}]
set meta_x        [expr {$core_x1 - $meta_w}]
set logic_start   [expr {$core_x0 + $cache_w + $macro_keepout}]
set logic_end     [expr {$east_x - $macro_keepout}]
set logic_width   [expr {$logic_end - $logic_start - $union_w - 2 * $macro_keepout}]
set pocket_area   [expr {($meta_x - $east_x) * $meta_h}]
set west_width    [expr {$west_share * ($logic_width * $core_h + $pocket_area) / $core_h}]
set west_x        [expr {$logic_start + $west_width + $macro_keepout}]
set west_x        [expr {$core_x0 + round(($west_x - $core_x0) / $site_w) * $site_w}]
set east_x        [expr {$core_x0 + floor(($east_x - $core_x0) / $site_w + 1e-6) * $site_w}]
set meta_x        [expr {$core_x0 + floor(($meta_x - $core_x0) / $site_w + 1e-6) * $site_w}]
set upper_y       [expr {$macro_y + $union_h + $macro_stack_gap}]
puts [format "floorplan: west share %.3f, west column at %.3f um" $west_share $west_x]

# gather cache at the west edge, pins facing east
place_macro -macro_name [$cache getName] -location [list $core_x0 $macro_y] -orientation $cache_orient

# west node column, pins facing the node update logic to its east
place_macro -macro_name [[lindex $unions 0] getName] -location [list $west_x $macro_y] -orientation $west_orient
place_macro -macro_name [[lindex $unions 1] getName] -location [list $west_x $upper_y] -orientation $west_orient

# east node column flush with the core edge, pins facing west
place_macro -macro_name [[lindex $unions 2] getName] -location [list $east_x $macro_y] -orientation $east_orient
place_macro -macro_name [$meta getName]              -location [list $meta_x $upper_y] -orientation $east_orient

foreach inst [concat $cache $unions $meta] {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs and taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_keepout \
  -halo_width_y   $macro_keepout

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source flow/refit_slice/pdn.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Supply straps on the pin layers, as {low high} spans across their direction
proc strap_spans {layer_name direction} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$direction eq "x"} {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        } else {
          lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
        }
      }
    }
  }
  return $spans
}

proc clear_of {position spans clearance} {
  foreach span $spans {
    if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
      return 0
    }
  }
  return 1
}

# ports of one bus or scalar, lowest bit first
proc ports_named {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list 0 $port]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> bit]} {
      lappend found [list $bit $port]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# signal pins on the north edge, grouped by interface in data-flow order
set north_ports {}
foreach {interface names} $north_interfaces {
  if {[llength $north_ports]} {
    lappend north_ports {*}[lrepeat $pin_group_gap {}]
  }
  foreach name $names {
    lappend north_ports {*}[ports_named $name]
  }
}
set m5_spans  [strap_spans M5 x]
set m5_tracks {}
for {set x 0.012} {$x < $die_x1 - 2.0} {set x [expr {$x + 0.048}]} {
  if {$x > 2.0 && [clear_of $x $m5_spans 0.1]} {
    lappend m5_tracks $x
  }
}
set step [expr {double([llength $m5_tracks]) / [llength $north_ports]}]
set next 0
for {set i 0} {$i < [llength $north_ports]} {incr i} {
  set port [lindex $north_ports $i]
  if {$port eq ""} continue
  set track [expr {max($next, int(($i + 0.5) * $step))}]
  place_pin -pin_name $port -layer $north_pin_layer -location [list [lindex $m5_tracks $track] [expr {$die_y1 - 0.096}]] \
    -pin_size {0.024 0.192}
  set next [expr {$track + 2}]
}

# scan chain ends on the short edges, one per band of the core
set m6_spans [strap_spans M6 y]
for {set k 0} {$k < $scan_chains} {incr k} {
  set y [expr {$core_y0 + ($k + 0.5) * $core_h / $scan_chains}]
  set y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
  while {![clear_of $y $m6_spans 0.1]} {
    set y [expr {$y + 0.064}]
  }
  place_pin -pin_name "scan_in\[$k\]"  -layer $side_pin_layer -location [list 0.096 $y] \
    -pin_size {0.192 0.032}
  place_pin -pin_name "scan_out\[$k\]" -layer $side_pin_layer -location [list [expr {$die_x1 - 0.096}] $y] \
    -pin_size {0.192 0.032}
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/refit_slice/scan_swap.tcl
global_connect

write_db      $build/2_floorplan.odb
write_def     $build/2_floorplan.def
write_verilog $build/2_floorplan.v
