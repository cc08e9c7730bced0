# ===========================================================================
# ir_drop.tcl : static drop of the levels summed per rail
# ===========================================================================
# tclsh checks/ir_drop.tcl LEVEL REPORT LAYOUT ?LEVEL REPORT LAYOUT ...?
# Each level's drop is read from the report of its sign-off run, which must
# have been made on the layout given.
package require json

set limit    3.0
set sums     {}
set parts    {}
set problems {}
foreach {level report layout} $argv {
  if {![file readable $report]} {
    lappend problems "$level: no sign-off report at $report"
    continue
  }
  set channel [open $report]
  set data    [json::json2dict [read $channel]]
  close $channel

  # report of this layout
  set digest [lindex [exec sha256sum $layout] 0]
  if {![dict exists $data inputs $layout] || [dict get $data inputs $layout] ne $digest} {
    lappend problems "$level: $report was not made on the present $layout"
    continue
  }

  # drop of each rail
  if {![dict exists $data checks ir status] || [dict get $data checks ir status] ni {pass fail}} {
    lappend problems "$level: the static drop was not measured in $report"
    continue
  }
  set worst 0.0
  foreach item [dict get $data checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail] ||
        ![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> drop]} {
      lappend problems "$level: item not understood: [dict get $item name] [dict get $item text]"
      continue
    }
    dict set parts $rail $level $drop
    dict set sums $rail [expr {[expr {[dict exists $sums $rail] ? [dict get $sums $rail] : 0.0}] + $drop}]
    set worst [expr {max($worst, $drop)}]
  }

  # the rails read must give the report's own figure
  set figure [dict get $data figures ir_drop_pct]
  if {abs($figure - $worst) > 0.001} {
    lappend problems [format "%s: worst rail %.4f%% against the figure ir_drop_pct %.4f%%" $level $worst $figure]
  }
}

# ---------------------------------------------------------------------------
# Sum per rail
# ---------------------------------------------------------------------------
set levels [lmap {level report layout} $argv { set level }]
if {[dict size $sums] == 0} {
  lappend problems "no rail was read"
}
dict for {rail sum} $sums {
  set terms {}
  foreach level $levels {
    if {![dict exists $parts $rail $level]} {
      lappend problems "$rail has no drop from the $level"
      continue
    }
    lappend terms [format "%s %.3f%%" $level [dict get $parts $rail $level]]
  }
  set line [format "%-4s %s = %.3f%% (limit %.1f%%)" $rail [join $terms " + "] $sum $limit]
  if {$sum > $limit} {
    lappend problems "$rail over the limit: $line"
  }
  puts "  $line"
}

if {[llength $problems]} {
  puts "FAIL static drop of [join $levels { and }]"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "PASS static drop of [join $levels { and }]"
