# ===========================================================================
# spares.tcl : spare cell clusters on a grid
# ===========================================================================

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Each entry is the cell's role in the cluster, its master and the tie cell
# that holds its inputs. Flops are the design's scan flop and carry the
# domain in their names. Gates are the smallest RVT drives that the flow
# allows, and a metal change cannot resize them, so the grid pitch follows
# from the reach of the weakest.
set spare_cluster_cells {
  nand2_0  NAND2x1_ASAP7_75t_R   high
  nand2_1  NAND2x1_ASAP7_75t_R   high
  nor2_0   NOR2x1_ASAP7_75t_R    low
  nor2_1   NOR2x1_ASAP7_75t_R    low
  and2     AND2x2_ASAP7_75t_R    high
  or2      OR2x2_ASAP7_75t_R     low
  aoi21    AOI21x1_ASAP7_75t_R   low
  oai21    OAI21x1_ASAP7_75t_R   high
  xor2     XOR2x2_ASAP7_75t_R    low
  inv_0    INVx1_ASAP7_75t_R     low
  inv_1    INVx1_ASAP7_75t_R     low
  buf_0    BUFx2_ASAP7_75t_R     low
  buf_1    BUFx4_ASAP7_75t_R     low
  ff0      SDFHx1_ASAP7_75t_R    low
  ff1      SDFHx1_ASAP7_75t_R    low
}
set spare_tie_cells {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

# A cluster stands in rows of at most this width (um) from its grid point.
set spare_cluster_width 2.7

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
# Boxes are {x0 y0 x1 y1} in um.
proc spare_box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc spare_box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# every macro of the block, grown by the halo (um)
proc spare_macro_boxes {halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
  return $boxes
}

# the core as one box
proc spare_core_box {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
       [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]
}

# The row under a point (dbu), or NULL.
proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Cells of a cluster as {role master x y} in dbu, laid in rows from the
# point's row and site upwards, and the box that they take in um.
proc spare_cluster_layout {block x y} {
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set row   [spare_row_at $block $x_dbu $y_dbu]
  if {$row eq "NULL"} {
    return {}
  }
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set row_box    [$row getBBox]
  set left       [expr {[$row_box xMin] + ($x_dbu - [$row_box xMin]) / $site_width * $site_width}]
  set bottom     [$row_box yMin]
  set limit      [expr {round($::spare_cluster_width * $dbu)}]

  set cells {}
  foreach {role master tie} $::spare_cluster_cells {
    lappend cells $role $master
  }
  foreach {tie master} $::spare_tie_cells {
    lappend cells tie_$tie $master
  }

  set layout {}
  set cursor $left
  set level  $bottom
  set right  $left
  foreach {role master_name} $cells {
    set width [[$db findMaster $master_name] getWidth]
    if {$cursor > $left && $cursor + $width - $left > $limit} {
      set cursor $left
      incr level $row_height
    }
    lappend layout [list $role $master_name $cursor $level]
    incr cursor $width
    set right [expr {max($right, $cursor)}]
  }
  set box [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
                [expr {$right / double($dbu)}] [expr {($level + $row_height) / double($dbu)}]]
  list $layout $box
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Grid points {x y} (um) from origin {x y} at pitch {x y}, kept where the
# whole cluster lies in one of the areas and clear of every avoid box.
proc spare_grid {origin pitch areas avoid} {
  set block [ord::get_db_block]
  lassign $origin x0 y0
  lassign $pitch pitch_x pitch_y
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    set x_min [expr {min($x_min, $ax0)}]
    set y_min [expr {min($y_min, $ay0)}]
    set x_max [expr {max($x_max, $ax1)}]
    set y_max [expr {max($y_max, $ay1)}]
  }

  set points {}
  set first_i [expr {int(ceil(($x_min - $x0) / $pitch_x))}]
  set first_j [expr {int(ceil(($y_min - $y0) / $pitch_y))}]
  for {set j $first_j} {$y0 + $j * $pitch_y <= $y_max} {incr j} {
    for {set i $first_i} {$x0 + $i * $pitch_x <= $x_max} {incr i} {
      set x [expr {$x0 + $i * $pitch_x}]
      set y [expr {$y0 + $j * $pitch_y}]
      set layout [spare_cluster_layout $block $x $y]
      if {$layout eq ""} continue
      set box [lindex $layout 1]
      set inside 0
      foreach area $areas {
        if {[spare_box_inside $box $area]} {
          set inside 1
          break
        }
      }
      if {!$inside} continue
      set clear 1
      foreach keep_out $avoid {
        if {[spare_box_overlaps $box $keep_out]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# One cluster named NAME at point {x y} (um). Its flops take CK from
# clock_net, which must be the free-running root of the domain (core or
# lite) before the tree is built, so that the tree builder hangs them on a
# free-running leaf. SE is on scan_enable and SI is left to the stitch.
# Gates and ties are dont_touch so that repair leaves them. The flops are
# not, since the tree builder must move their clock pins.
proc spare_cluster {name x y clock_net domain {scan_enable scan_en}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set clock [$block findNet $clock_net]
  set scan  [[$block findBTerm $scan_enable] getNet]
  if {$clock eq "NULL"} {
    error "spare cluster $name: no clock net $clock_net"
  }
  if {$domain ni {core lite}} {
    error "spare cluster $name: domain $domain is neither core nor lite"
  }
  if {[$block findInst spare_${name}_tie_low] ne "NULL"} {
    error "spare cluster $name exists already"
  }
  set layout [lindex [spare_cluster_layout $block $x $y] 0]
  if {$layout eq ""} {
    error "spare cluster $name: no row at $x $y"
  }

  # ties
  set ties {}
  foreach entry $layout {
    lassign $entry role master_name cell_x cell_y
    if {![regexp {^tie_(.*)$} $role -> level]} continue
    set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$role]
    set net [odb::dbNet_create $block spare_${name}_$level]
    [lindex [spare_signal_pins $tie OUTPUT] 0] connect $net
    dict set ties $level $net
  }

  # gates and flops
  set instances {}
  set tie_of    [dict create]
  foreach {role master_name tie} $::spare_cluster_cells {
    dict set tie_of $role $tie
  }
  foreach entry $layout {
    lassign $entry role master_name cell_x cell_y
    set master [$db findMaster $master_name]
    if {[string match tie_* $role]} {
      set inst [$block findInst spare_${name}_$role]
    } elseif {[string match ff* $role]} {
      set inst [odb::dbInst_create $block $master spare_${domain}_${name}_$role]
      [$inst findITerm D] connect [dict get $ties [dict get $tie_of $role]]
      [$inst findITerm SE] connect $scan
      [$inst findITerm [spare_clock_pin $master]] connect $clock
    } else {
      set inst [odb::dbInst_create $block $master spare_${name}_$role]
      foreach iterm [spare_signal_pins $inst INPUT] {
        $iterm connect [dict get $ties [dict get $tie_of $role]]
      }
    }

    set row [spare_row_at $block $cell_x $cell_y]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    if {![string match ff* $role]} {
      $inst setDoNotTouch 1
    }
    lappend instances $inst
  }
  foreach net [dict values $ties] {
    $net setDoNotTouch 1
  }
  return $instances
}

proc spare_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc spare_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CK}} {
      return [$mterm getName]
    }
  }
  error "spare flop [$master getName] has no clock pin"
}

# A cluster at each point, named PREFIX and a running number from FIRST.
# All take one clock net and domain. Returns the number of clusters.
proc spare_clusters {points prefix first clock_net domain {scan_enable scan_en}} {
  set index $first
  foreach point $points {
    lassign $point x y
    spare_cluster $prefix$index $x $y $clock_net $domain $scan_enable
    incr index
  }
  return [llength $points]
}

# ---------------------------------------------------------------------------
# Pool
# ---------------------------------------------------------------------------
# Count and area (um2) of the cells named spare_*.
proc spare_pool {} {
  set block  [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set count  0
  set area   0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  }
  list $count $area
}
