# ===========================================================================
# band.tcl : repeaters on the band's long wires
# ===========================================================================
# Every signal net that reaches further than the repeater spacing gets a
# chain of repeaters towards its far loads on each side of its driver. The
# first repeater stands by the driver, so that no weak driver meets a long
# wire, and the others are evenly spaced along the chain's way. Each chain
# runs at a height of its own, spread over the band by the golden ratio,
# because chains kept at the height of their ends crowd the band's lower
# edge beside the slices' pins. Only the band has rows, so every repeater
# stands in it.

proc pin_point {pin} {
  if {[string match *dbBTerm $pin]} {
    set box [$pin getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$pin getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc repeat_net {net spacing lead cell floor ceiling} {
  set driver {}
  set loads  {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [pin_point $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      # a driver without inputs is a constant
      if {![llength [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]} {
        return 0
      }
      set driver [pin_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [sta::db_to_sta_pin $iterm] {*}[pin_point $iterm]]
    }
  }
  if {$driver eq {}} { return 0 }
  lassign $driver x0 y0

  set added 0
  foreach side {west east} {
    set chain {}
    foreach load $loads {
      lassign $load pin x y
      if {($side eq "east") == ($x >= $x0)} {
        lappend chain [list $pin [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    if {![llength $chain]} continue
    lassign [lindex [lsort -real -index 1 $chain] end] far_pin reach far_x far_y
    if {$reach <= $spacing} continue

    # way of the chain: up or down to its lane, along it, to the far load
    set lane [expr {$floor + ($ceiling - $floor) * fmod([incr ::band_lanes] * 0.618034, 1.0)}]
    set rise [expr {$lane - $y0}]
    set run  [expr {$far_x - $x0}]
    set fall [expr {$far_y - $lane}]
    set way  [expr {abs($rise) + abs($run) + abs($fall)}]

    # the first repeater stands by the driver, the others evenly beyond it
    set legs      [expr {int(ceil(($way - $lead) / $spacing))}]
    set distances [list $lead]
    for {set leg 1} {$leg < $legs} {incr leg} {
      lappend distances [expr {$lead + ($way - $lead) * $leg / $legs}]
    }
    foreach distance $distances {
      if {$distance <= abs($rise)} {
        set point [list $x0 [expr {$y0 + ($rise < 0 ? -$distance : $distance)}]]
      } elseif {$distance <= abs($rise) + abs($run)} {
        set along [expr {$distance - abs($rise)}]
        set point [list [expr {$x0 + ($run < 0 ? -$along : $along)}] $lane]
      } else {
        set along [expr {$distance - abs($rise) - abs($run)}]
        set point [list $far_x [expr {$lane + ($fall < 0 ? -$along : $along)}]]
      }
      lassign $point x y
      set y [expr {min($ceiling, max($floor, $y))}]

      # loads further along the way than this repeater, bar those by the driver
      set beyond {}
      foreach link $chain {
        lassign $link pin near load_x load_y
        if {$near > $lead && abs($rise) + abs($load_x - $x0) + abs($load_y - $lane) > $distance} {
          lappend beyond $pin
        }
      }
      if {![llength $beyond]} break
      lappend ::band_repeaters [insert_buffer -buffer_cell $cell -load_pins $beyond -location [list $x $y] \
        -buffer_name band_repeater -net_name band_wire]
      incr added
    }
  }
  return $added
}

# ---------------------------------------------------------------------------
# Repeaters
# ---------------------------------------------------------------------------
# Clock nets are left to the clock tree.
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_full_name [get_nets -of_objects $source]] 1
  }
}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}

set block          [ord::get_db_block]
set row_bottom     [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_top        [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set band_floor     [expr {double($row_bottom) / [$block getDbUnitsPerMicron] + 1.0}]
set band_ceiling   [expr {double($row_top) / [$block getDbUnitsPerMicron] - 1.0}]
set band_lanes     0
set band_repeaters {}
set repeated       0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
  if {[repeat_net $net $repeater_spacing $repeater_lead $repeater_cell $band_floor $band_ceiling]} {
    incr repeated
  }
}
puts "band buffering: [llength $band_repeaters] repeaters on $repeated nets"

# Later repair would size the repeaters down to the base limit, so they
# are held. Their wires stay free, so that repair can still split a large
# group of loads at the end of a chain.
set_dont_touch $band_repeaters
