# ===========================================================================
# next_stepping.tcl : slew and hold figures at next-stepping limits
# ===========================================================================
# Both modes at the slow and fast corners, on the final database and its
# extracted parasitics. The figures are printed for the ECO plan and judge
# nothing, but a run that cannot read its inputs or its reports fails.
source flow/platform.tcl
set design   [dict get {slice refit_slice top bvh_refit} $::env(CHECK_LEVEL)]
set database $::env(CHECK_DATABASE)
set corners  {slow fast}
foreach file [list $database $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}

# The top's extra hold margin at its inputs belongs to repair alone, so the
# figures here are those of the constraints as written.
set ::clock_tree_built 1
set ::input_hold_margin 0
source flow/$design/scenes.tcl
read_spef $::env(CHECK_SPEF)
read_constraints

# ---------------------------------------------------------------------------
# Next-stepping limits
# ---------------------------------------------------------------------------
set slew_limit 110
set hold_limit 10
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $slew_limit [current_design]
  set_clock_uncertainty -hold $hold_limit [all_clocks]
}

# ---------------------------------------------------------------------------
# Reports, one a scene
# ---------------------------------------------------------------------------
# Only a table row may carry figures. Any other line of either report must
# be one of its fixed lines, or the run fails.
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set row   {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \(VIOLATED\))?$}
set fixed {^(|max slew|No paths found\.|-+|Pin\s+Limit\s+Slew\s+Slack|Endpoint\s+Required\s+Arrival\s+Slack)$}
set nets       {}
set endpoints  {}
set worst_slew 0.0
set worst_hold 1e30
set unparsed   {}
foreach scene [sta::scenes] {
  set name [$scene name]
  set worst_hold [expr {min($worst_hold, 1e12 * [sta::worst_slack_scene $scene min])}]
  report_check_types -scenes $name -max_slew -violators -digits 3 > $reports/slew_$name.rpt
  report_checks -scenes $name -path_delay min -slack_max 0 -format end -group_path_count 100000 \
    -endpoint_path_count 1 > $reports/hold_$name.rpt

  # slew rows: pin, limit, slew, slack; clock pins over their own 80 ps limit
  # but not over 110 ps are not counted
  set lines [open $reports/slew_$name.rpt]
  foreach line [split [read $lines] \n] {
    set line [string trim $line]
    if {[regexp $row $line -> pin limit slew slack violated]} {
      if {$slew <= $slew_limit && !($limit == $slew_limit && $violated ne "")} continue
      if {[string first / $pin] < 0} {
        dict set nets $pin 1
      } else {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
    } elseif {![regexp $fixed $line]} {
      lappend unparsed "slew_$name.rpt: $line"
    }
  }
  close $lines

  # hold rows: endpoint, required, arrival, slack
  set lines [open $reports/hold_$name.rpt]
  foreach line [split [read $lines] \n] {
    set line [string trim $line]
    if {[regexp $row $line -> pin required arrival slack]} {
      dict set endpoints $pin 1
    } elseif {![regexp $fixed $line]} {
      lappend unparsed "hold_$name.rpt: $line"
    }
  }
  close $lines
}

# the hold rows must agree with the timer's worst slack
if {($worst_hold < 0) != ([dict size $endpoints] > 0)} {
  lappend unparsed [format "worst hold slack %.1f ps against %d endpoints read" $worst_hold [dict size $endpoints]]
}
if {[llength $unparsed]} {
  puts "FAIL next stepping: [llength $unparsed] report lines not understood"
  foreach line [lrange $unparsed 0 9] {
    puts "  $line"
  }
  exit 1
}
puts [format "REPORT nets over %d ps: %d, worst %.1f ps" $slew_limit [dict size $nets] $worst_slew]
puts [format "REPORT endpoints short at %d ps of hold uncertainty: %d, worst slack %+.1f ps" \
  $hold_limit [dict size $endpoints] $worst_hold]
