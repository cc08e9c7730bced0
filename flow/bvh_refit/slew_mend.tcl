# ===========================================================================
# slew_mend.tcl : post-route ECO of a grade's top for the last slew misses
# ===========================================================================
# Runs on the routed and repaired database. Parasitics are extracted as the
# final stage extracts them, the final constraints are read, and the driver
# of each net with a pin over its transition limit (data or clock) in any
# scene is changed to its SLVT twin: the same cell with the same outline and
# pins, so that no wire moves and the layout needs no routing again. This
# repeats until no pin is over, or no driver of an offending net has a
# twin left. Band repeaters keep their dont-touch mark; it is lifted for the
# change alone. Every change and every pin left over goes into the report.
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build   build/bvh_refit$grade_suffix
set reports $build/reports
file mkdir $reports

set database $build/5_2_route.odb
set corners  {slow fast}

set ::clock_tree_built 1
source flow/bvh_refit/scenes.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_slew.spef
read_spef  $build/5_3_slew.spef
read_constraints 0
report_scene_slacks $reports/5_3_before_slack.rpt

# ---------------------------------------------------------------------------
# Pins over their limit
# ---------------------------------------------------------------------------
# One report a scene; returns each offending pin once with its worst slew.
proc slew_misses {label} {
  set pins [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set file $::reports/5_3_${label}_$name.rpt
    report_check_types -scenes $name -max_slew -violators -digits 1 > $file
    set lines [open $file]
    foreach line [split [read $lines] \n] {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
          dict set pins $pin $slew
        }
      } elseif {[string match *VIOLATED* $line]} {
        error "slew report line not understood: $line"
      }
    }
    close $lines
  }
  return $pins
}

# The SLVT twin of an LVT or RVT cell, if the kit has it with the same size.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
    return NULL
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
set report [open $reports/5_3_slew.rpt w]
set misses [slew_misses before]
puts $report "pins over the limit before: [dict size $misses]"
dict for {pin slew} $misses { puts $report "  $pin $slew ps" }

set changed {}
set left    {}
for {set round 1} {$round <= 3 && [dict size $misses]} {incr round} {
  set drivers [dict create]
  set left    {}
  dict for {pin slew} $misses {
    set net    [get_nets -of_objects [get_pins $pin]]
    set dbnet  [$block findNet [get_full_name $net]]
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [slvt_twin [$driver getMaster]] eq "NULL"} {
      lappend left "$pin $slew ps (driver has no SLVT twin)"
      continue
    }
    dict set drivers [$driver getName] $driver
  }
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set twin   [slvt_twin $master]
    set held   [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    lappend changed "$name [$master getName] -> [$twin getName]"
  }
  if {![dict size $drivers]} break
  set misses [slew_misses round$round]
}

puts $report "drivers changed: [llength $changed]"
foreach line $changed { puts $report "  $line" }
dict for {pin slew} $misses {
  if {[lsearch -glob $left "$pin *"] < 0} {
    lappend left "$pin $slew ps"
  }
}
puts $report "pins over the limit after: [llength $left]"
foreach line $left { puts $report "  $line" }
close $report
report_scene_slacks $reports/5_3_after_slack.rpt
puts [format "slew mend: %d drivers changed to SLVT, %d pins over the limit left" [llength $changed] [llength $left]]

write_db $build/5_3_slew.odb
