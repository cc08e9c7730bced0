# ===========================================================================
# targets.tcl : cell and floorplan targets of a final layout
# ===========================================================================
# level (slice or top) and its final database
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DATABASE)
set block  [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set passed 0
set failed 0
proc verdict {name facts misses} {
  global passed failed
  if {[llength $misses]} {
    incr failed
    puts "FAIL $name: $facts"
    foreach miss [lrange $misses 0 9] {
      puts "  $miss"
    }
  } else {
    incr passed
    puts "PASS $name: $facts"
  }
}

# ---------------------------------------------------------------------------
# Cells of the level
# ---------------------------------------------------------------------------
# Standard cells alone: macros, hardened slices, fill and taps are left out.
# Hold buffers are found by name. The resizer names every buffer that its
# hold repair inserts hold<N>, and the slice's clock tree stage names each
# SRAM input pair sram_hold_buffer<N> and sram_hold_delay<N>. Spare cells
# (spare_*) are a class of their own, and each share is judged with and
# without them.
set cells      0
set area       0.0
set slvt       0
set hold       0
set hold_area  0.0
set spares     0
set spare_area 0.0
set spare_slvt 0
set unknown    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  set spare     [string match spare_* [$inst getName]]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$spare} {
    incr spares
    set spare_area [expr {$spare_area + $cell_area}]
  }

  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName] ([$master getName]) has no threshold voltage of the PDK"
  } elseif {$flavour eq "SL"} {
    incr slvt
    incr spare_slvt $spare
  }
  if {[regexp {^(hold[0-9]+|sram_hold_(buffer|delay)[0-9]*)$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "FAIL cells: no standard cell in $::env(CHECK_DATABASE)"
  exit 1
}

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
set share [expr {100.0 * $slvt / $cells}]
set misses $unknown
if {$share > 32.0} {
  lappend misses [format "%.2f%% of cells are SLVT, over 32%%" $share]
}
set facts [format "%d of %d, %.2f%% (limit 32%%)" $slvt $cells $share]
if {$spares} {
  set others [expr {$cells - $spares}]
  set bare   [expr {100.0 * ($slvt - $spare_slvt) / max($others, 1)}]
  if {$bare > 32.0} {
    lappend misses [format "%.2f%% of cells other than spares are SLVT, over 32%%" $bare]
  }
  append facts [format ", without spares %d of %d, %.2f%%" [expr {$slvt - $spare_slvt}] $others $bare]
}
verdict "SLVT cells" $facts $misses

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $area}]
set misses {}
if {$share >= 8.0} {
  lappend misses [format "hold buffers take %.2f%% of cell area, not under 8%%" $share]
}
set facts [format "%d cells, %.1f of %.1f um2, %.2f%% (limit under 8%%)" $hold $hold_area $area $share]
if {$spares} {
  set bare [expr {100.0 * $hold_area / ($area - $spare_area)}]
  if {$bare >= 8.0} {
    lappend misses [format "hold buffers take %.2f%% of the cell area other than spares, not under 8%%" $bare]
  }
  append facts [format ", without spares %.1f of %.1f um2, %.2f%%" $hold_area [expr {$area - $spare_area}] $bare]
}
verdict "hold buffers" $facts $misses

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, fill aside. The
# pool has no limit of its own, so its figures stand under the line above.
if {$spares} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / $square}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  puts [format "  spare cells %d, %.1f um2, %.2f%% of cell area" $spares $spare_area \
    [expr {100 * $spare_area / $area}]]
  puts [format "  utilization %.2f%% with spares, %.2f%% without, of %.1f um2 of core" \
    [expr {100 * $used / $core_area}] [expr {100 * ($used - $spare_area) / $core_area}] $core_area]
}

# ---------------------------------------------------------------------------
# Strip of the top
# ---------------------------------------------------------------------------
if {$level eq "top"} {
  set dbu    [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "refit_slice"} {
      lappend slices [list [expr {[[$inst getBBox] xMin] / double($dbu)}] \
                           [expr {[[$inst getBBox] xMax] / double($dbu)}] [$inst getName]]
    }
  }
  set slices [lsort -real -index 0 $slices]

  # channels between neighbouring slices
  set widths {}
  set misses {}
  if {[llength $slices] != 6} {
    lappend misses "[llength $slices] slices, not 6"
  }
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set width [expr {[lindex $east 0] - [lindex $west 1]}]
    lappend widths [format %.2f $width]
    if {$width > 10.0 || $width <= 0.0} {
      lappend misses [format "channel between %s and %s is %.3f um" [lindex $west 2] [lindex $east 2] $width]
    }
  }
  verdict "channels" "[join $widths {, }] um (limit 10 um)" $misses

  # The specification asks for a strip about seven times as long as it is
  # high and states no tolerance, so about is taken as within 10%.
  set die    [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set misses {}
  if {abs($aspect - 7.0) > 0.7} {
    lappend misses [format "aspect %.2f : 1 lies outside 6.3 to 7.7" $aspect]
  }
  verdict "aspect" [format "%.1f x %.1f um, %.2f : 1 (about 7 : 1, taken as 6.3 to 7.7)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect] $misses
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
