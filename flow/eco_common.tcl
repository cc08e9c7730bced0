# ===========================================================================
# eco_common.tcl : steps shared by both levels' ECO scripts
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Instances and nets from the clock ports to the register, SRAM and slice
# clock pins, through buffers, inverters and clock gates. The instances
# include the registers and blocks that end it, since a resized register
# would move and take its clock wire with it.
proc clock_network {block ports} {
  set insts {}
  set nets  {}
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        dict set insts [$inst getName] $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict set insts [$inst getName] $inst
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        dict set insts [$inst getName] $inst
      }
    }
  }
  list [dict values $insts] [dict values $nets]
}

# ---------------------------------------------------------------------------
# Snapshots
# ---------------------------------------------------------------------------
# Every instance but fill and taps: name, cell, origin, orientation.
proc instance_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Every net's pins with the origins of their instances.
proc net_pins {block} {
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

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The DEF extracted by flow/eco_extract.tcl in a session of its own, with
# the router's thread count, into SPEF; its log goes to LOG.
proc extract_as_signoff {def spef log block_lefs} {
  set ::env(EXTRACT_DEF)        $def
  set ::env(EXTRACT_SPEF)       $spef
  set ::env(EXTRACT_BLOCK_LEFS) $block_lefs
  exec openroad -no_init -no_splash -threads [thread_count] -exit flow/eco_extract.tcl > $log 2>@1
  if {![file readable $spef]} {
    error "no parasitics in $spef, see $log"
  }
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
# Pins over their slew limit in any scene, one report a scene, named from
# LABEL in the folder REPORTS. Returns the pins, each once.
proc slew_violations {reports label} {
  set pins [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_check_types -scenes $name -max_slew -violators > $reports/${label}_$name.rpt
    set lines [open $reports/${label}_$name.rpt]
    foreach line [split [read $lines] \n] {
      if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
        dict set pins $pin 1
      }
    }
    close $lines
  }
  return [dict keys $pins]
}

# A port's net that is over its limit runs between its pin and its port
# buffer with no row on the way, as the nets of the leaf stream and the done
# interrupt do along the middle channel, so repair has nothing to add there.
# Such nets are held to LAYERS, by the command that the router's hooks give
# in ::net_layers_command, or else given a rule of twice the width and
# spacing. Returns the nets, whose wires are to be laid anew.
proc raise_port_nets {block pins layers} {
  set raised [dict create]
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_ports $pin]]]]
    } else {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    }
    if {$net eq "NULL" || [dict exists $raised [$net getName]] || ![llength [$net getBTerms]]} continue
    if {[info exists ::net_layers_command] && [llength $::net_layers_command]} {
      {*}$::net_layers_command $layers [$net getName]
    } else {
      if {[$block findNonDefaultRule eco_port_wire] eq "NULL"} {
        create_ndr -name eco_port_wire -width *2 -spacing *2
      }
      assign_ndr -ndr eco_port_wire -net [$net getName]
    }
    dict set raised [$net getName] $net
  }
  return [dict values $raised]
}

# ---------------------------------------------------------------------------
# Hold in place
# ---------------------------------------------------------------------------
# The slower cell of the same width and pins: an LVT cell's RVT twin, and
# for a plain buffer the delay cell of its width.
proc slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  if {[regexp {^BUFx([234])_ASAP7_75t_R$} $master -> size]} {
    return HB${size}xp67_ASAP7_75t_R
  }
  return ""
}

# Cells on the short paths are changed to their slower twins, one at a
# time, until each end meets the margin. A change that takes the cell's own
# setup slack under the setup margin is taken back. The launching register
# and the end are left alone. Returns the cells changed.
proc resize_hold_in_place {hold_margin setup_margin} {
  set changed {}
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
              -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    foreach point [lrange [get_property $end points] 1 end-1] {
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst   [get_property $pin instance]
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      set twin   [slower_twin $master]
      if {$twin eq "" || [dict exists $changed $name] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
      replace_cell $name $twin
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $name $master
        continue
      }
      dict set changed $name $twin
    }
  }
  return $changed
}

# ---------------------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------------------
# Cells that the ECO left as they were are locked, so that only new and
# resized cells move, and get their own status back afterwards.
proc legalise_changed {block start} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# ---------------------------------------------------------------------------
# Touched instances
# ---------------------------------------------------------------------------
# Each instance that was added, removed, resized, swapped in Vt or moved,
# against the start snapshot. Returns the share of the start's instances
# that were added or moved, in percent.
proc write_touched {block start file_name header limit} {
  set dbu   [$block getDbUnitsPerMicron]
  set now   [instance_places $block]
  set rows  {}
  set count [dict create added 0 removed 0 resized 0 {swapped in Vt} 0 moved 0]
  dict for {name place} $now {
    lassign $place master x y orient
    if {![dict exists $start $name]} {
      lappend rows [list $name added - $master -]
      dict incr count added
      continue
    }
    lassign [dict get $start $name] was_master was_x was_y was_orient
    set kinds {}
    if {$master ne $was_master} {
      set flavour {_ASAP7_75t_(R|L|SL)$}
      if {[regsub $flavour $master {}] eq [regsub $flavour $was_master {}]} {
        set kind {swapped in Vt}
      } else {
        set kind resized
      }
      lappend kinds $kind
      dict incr count $kind
    }
    set distance -
    if {$x != $was_x || $y != $was_y || $orient ne $was_orient} {
      lappend kinds moved
      dict incr count moved
      set distance [format %.3f [expr {(abs($x - $was_x) + abs($y - $was_y)) / double($dbu)}]]
    }
    if {[llength $kinds]} {
      lappend rows [list $name [join $kinds {, }] $was_master $master $distance]
    }
  }
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      lappend rows [list $name removed [lindex $place 0] - -]
      dict incr count removed
    }
  }

  set total [dict size $start]
  set share [expr {100.0 * ([dict get $count added] + [dict get $count moved]) / $total}]
  set report [open $file_name w]
  foreach line $header {
    puts $report "# $line"
  }
  puts $report ""
  puts $report [format "%-24s %8d" "instances at the start" $total]
  dict for {kind number} $count {
    puts $report [format "%-24s %8d" $kind $number]
  }
  puts $report [format "%-24s %8d  %.2f%% of the start (limit %.1f%%)" "added or moved" \
    [expr {[dict get $count added] + [dict get $count moved]}] $share $limit]
  puts $report ""
  puts $report [format "%-60s %-22s %-22s %-22s %s" instance kind "base cell" "ECO cell" "moved (um)"]
  foreach row [lsort -index 1 [lsort -index 0 $rows]] {
    puts $report [format "%-60s %-22s %-22s %-22s %s" {*}$row]
  }
  close $report
  return $share
}

# ---------------------------------------------------------------------------
# Rerouting
# ---------------------------------------------------------------------------
# Wires of nets whose pins changed or moved are taken away, so that the
# incremental global route and the detailed route lay them anew, and so are
# those of the nets given in OTHERS. A frozen net among them is an error.
# Returns the count of such nets.
proc clear_changed_wires {block before others} {
  set cleared [dict create]
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set cleared $name [$block findNet $name]
    }
  }
  foreach net $others {
    dict set cleared [$net getName] $net
  }
  dict for {name net} $cleared {
    if {[$net isDoNotTouch]} {
      error "frozen net $name has changed pins"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $cleared]
}
