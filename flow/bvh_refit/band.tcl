# ===========================================================================
# band.tcl : repeaters on the band's long wires
# ===========================================================================
# Every signal net that reaches further than the repeater spacing gets a
# chain of evenly spaced repeaters from its driver towards its far loads,
# one chain on each side of the driver. Only the band holds such wires, and
# only the band has rows, so a repeater on a wire that starts in a channel
# or beside a slice is lifted into the band.

proc pin_point {pin} {
  if {[string match *dbBTerm $pin]} {
    set box [$pin getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$pin getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc repeat_net {net spacing cell floor} {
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
    set stages [expr {int(ceil($reach / $spacing))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
      set distance [expr {$reach * $stage / $stages}]
      set beyond   [lmap link $chain {expr {[lindex $link 1] > $distance ? [lindex $link 0] : [continue]}}]
      set fraction [expr {$distance / $reach}]
      lappend ::band_repeaters [insert_buffer -buffer_cell $cell -load_pins $beyond \
        -location [list [expr {$x0 + ($far_x - $x0) * $fraction}] \
                        [expr {max($floor, $y0 + ($far_y - $y0) * $fraction)}]] \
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
set band_floor     [expr {double($row_bottom) / [$block getDbUnitsPerMicron] + 1.0}]
set band_repeaters {}
set repeated       0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
  if {[repeat_net $net $repeater_spacing $repeater_cell $band_floor]} {
    incr repeated
  }
}
puts "band buffering: [llength $band_repeaters] repeaters on $repeated nets"

# Later repair would size the repeaters down to the base limit, so they
# are held. Their wires stay free, so that repair can still split a large
# group of loads at the end of a chain.
set_dont_touch $band_repeaters
