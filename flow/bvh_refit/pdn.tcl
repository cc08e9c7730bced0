# ===========================================================================
# pdn.tcl : top power grid on M7 to M9
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build build/bvh_refit$grade_suffix

foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_db $build/2_2_pins.odb
read_sdc $sdc_dir/bvh_refit.func.sdc

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails in the band rows, straps over the whole strip. Every M7 strap in
# the band takes a via stack from the rails that blocks M4 and M6 tracks
# of the band's long wires, so the band's straps stand wide apart. M9
# carries the unit's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_band_pitch -offset [expr {$m7_band_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# pdngen's default cuts break the kit's spacing rules on V6, in the stacks
# from the rails, and between M8 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------
# Denser M7 straps over the slices join their M6 supply pins. The default
# cuts here stand closer than the kit's V6 spacing allows.
define_pdn_grid -name slices -macro -default -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $m7_slice_pitch -offset [expr {$m7_slice_pitch / 4}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# A grade may keep the via stacks from the band's rails to its M7 straps on
# every Nth rail of a net alone, the rails kept shifting by one from each
# strap to the next, so that every rail still meets a strap every N straps.
# Each stack takes M4 and M6 tracks from the band's long wires where they
# cross a strap. band_stack_zone gives a step of its own to a span of x
# from the middle of the core.
if {[info exists band_stack_step]} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0}]
  set zone   {0 0 0}
  if {[info exists band_stack_zone]} {
    set zone $band_stack_zone
  }
  set bottom [expr {round([ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]] * $dbu)}]
  # columns of the M7 straps, in steps of 0.1 um
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > 10 * $dbu} {
          dict set straps [expr {round(([$box xMin] + [$box xMax]) / 2.0 / (0.1 * $dbu))}] 1
        }
      }
    }
  }
  set stacks {}
  set columns {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] < $bottom} {
          continue
        }
        if {[$box isVia]} {
          set via   [$box getBlockVia]
          set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$box getTechVia] getBottomLayer] getName]}]
          if {$layer ni {M2 M3 M4 M5 M6}} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6} || [$box getDY] > 0.2 * $dbu || [$box getDX] > $dbu} {
          continue
        }
        set column [expr {round(([$box xMin] + [$box xMax]) / 2.0 / (0.1 * $dbu))}]
        if {![dict exists $straps $column]} {
          continue
        }
        set level [expr {[$box isVia] ? "V$layer" : [[$box getTechLayer] getName]}]
        lappend stacks [list $box [$net getName] $column [expr {round(([$box yMin] + [$box yMax]) / 2.0 / (2 * $row_height * $dbu))}] \
          $level]
        dict set columns [$net getName] $column 1
      }
    }
  }
  set orders [dict map {net found} $columns {lsort -integer [dict keys $found]}]
  set removed 0
  set reach   {}
  foreach stack $stacks {
    lassign $stack box net column rail level
    if {[info exists band_rail_strap_width] && $level in {VM2 M3}} {
      set span [expr {[dict exists $reach $net,$column] ? [dict get $reach $net,$column] : [list [$box yMin] [$box yMax]]}]
      dict set reach $net,$column [list [expr {min([lindex $span 0], [$box yMin])}] [expr {max([lindex $span 1], [$box yMax])}] \
        [expr {([$box xMin] + [$box xMax]) / 2}]]
      continue
    }
    set offset [expr {$column * 0.1 * $dbu - $middle}]
    set step   [expr {$offset >= [lindex $zone 0] * $dbu && $offset <= [lindex $zone 1] * $dbu ? [lindex $zone 2] : $band_stack_step}]
    if {([lsearch -exact -integer [dict get $orders $net] $column] + $rail) % $step != 0} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts [format "band stacks: %d of %d shapes removed, one rail in %d kept at each strap, %s near the middle" \
    $removed [llength $stacks] $band_stack_step $zone]

  # A revision may keep the first cut of every stack and join the rails of
  # a net at each strap by an M3 strap under it, so that every rail still
  # meets every strap while the upper stacks stand wide apart. No cell
  # stands under a rail strap, since its pins could escape on M2 alone and
  # detailed routing left shorts there.
  if {[info exists band_rail_strap_width]} {
    set m3    [[ord::get_db_tech] findLayer M3]
    set half  [expr {round($band_rail_strap_width * $dbu / 2)}]
    set site  [expr {round($site_width * $dbu)}]
    set left  [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
    set keep_outs {}
    dict for {key span} $reach {
      lassign [split $key ,] net column
      set swire [lindex [[$block findNet $net] getSWires] 0]
      set x     [lindex $span 2]
      odb::dbSBox_create $swire $m3 [expr {$x - $half}] [lindex $span 0] [expr {$x + $half}] [lindex $span 1] STRIPE
      set x0 [expr {$left + ($x - $half - $left) / $site * $site}]
      set x1 [expr {$left + ($x + $half - $left + $site - 1) / $site * $site}]
      odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]
      lappend keep_outs [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }

    # taps under a strap step east beside it
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tap_cell} continue
      set box [$inst getBBox]
      foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set status [$inst getPlacementStatus]
          $inst setPlacementStatus PLACED
          $inst setLocation $x1 [$box yMin]
          $inst setPlacementStatus $status
          incr moved
          break
        }
      }
    }
    puts [format "band rail straps: %d on M3, %.3f um wide, no cell under them, %d taps moved beside them" \
      [dict size $reach] $band_rail_strap_width $moved]
  }
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
