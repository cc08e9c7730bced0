# ===========================================================================
# clock_pin_skew.tcl : slack of every path between core_clk and lite_clk
# ===========================================================================
# Times the layout of one whole sign-off run at one corner from that run's
# own inputs: its copy of the layout (layout/final.def), its extraction of
# the corner and the constraints as its timer resolved them
# (timing/func/CORNER/effective.sdc). Reports the worst setup and the worst
# hold path launched by one of the two clocks and captured by the other, in
# both directions, over every path between them and not each endpoint's
# worst path alone.
#
# The session must agree with the run: its worst setup and hold slack over
# every endpoint, and the worst slack at the endpoint of each path reported,
# must equal the run's endpoint table (timing/func/CORNER/sta.tsv) within
# 0.1 ps, and no reported path may have less slack than its endpoint there.
# Any disagreement, a missing input or a missing path fails.
#
# Inputs (environment): SKEW_RUN (the sign-off run's folder), SKEW_CORNER
# (SS, TT or FF), SKEW_SLICE_VIEWS (the slice's abstract and timing views
# without the .lef and _corner.lib suffixes), SKEW_TSV (the table written),
# SKEW_SPEF (optional, in place of the run's extraction), FLOW_GRADE (the
# grade's cells).
# Last line: PASS or FAIL.

proc stop {message} {
  puts "FAIL $::skew_corner: $message"
  exit 1
}

set skew_corner $::env(SKEW_CORNER)
set run    $::env(SKEW_RUN)
set role   [dict get {SS slow TT typical FF fast} $skew_corner]
set spef   $run/parasitics/$skew_corner.spef
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  set spef $::env(SKEW_SPEF)
}
set sdc    $run/timing/func/$skew_corner/effective.sdc
set table  $run/timing/func/$skew_corner/sta.tsv
set def    $run/layout/final.def
set slice  $::env(SKEW_SLICE_VIEWS)_$role.lib

source flow/platform.tcl
# where the run holds its own copy of a kit library, that copy is the one
# it timed with
set libraries {}
foreach file [concat [set ${role}_liberty_files] [list $slice]] {
  set copy $run/liberty/opt/[regsub {^/opt/} $file {}]
  lappend libraries [expr {[file exists $copy] ? $copy : $file}]
}
set lefs      [concat $lef_files [list $::env(SKEW_SLICE_VIEWS).lef]]
foreach file [concat $libraries $lefs [list $def $spef $sdc $table]] {
  if {![file readable $file]} { stop "$file cannot be read" }
}

suppress_message STA 1212
foreach file $libraries {
  if {[catch {read_liberty $file} message]} { stop "$file not read: $message" }
}
foreach file $lefs {
  if {[catch {read_lef $file} message]} { stop "$file not read: $message" }
}
if {[catch {read_def $def} message]} { stop "$def not read: $message" }
if {[catch {read_spef $spef} message]} { stop "$spef not read: $message" }
set ::clock_tree_built 1
# the run's constraints are written in ns and fF, and every figure read
# here is in ns
set_cmd_units -time ns -capacitance fF -resistance kohm
if {[catch {read_sdc $sdc} message]} { stop "$sdc not read: $message" }
# The constraints ask for arrivals (input delays from a reference pin) before
# their port loads and drivers are read, and the timer keeps the nets'
# reduced models from then on; the extraction read again makes new ones.
if {[catch {read_spef $spef} message]} { stop "$spef not read: $message" }

# ---------------------------------------------------------------------------
# The run's endpoint table
# ---------------------------------------------------------------------------
# Rows "slack", max or min, the check, a field, the slack in ns, the
# endpoint and the startpoint. The worst of each check over the design, and
# of each endpoint.
set run_worst [dict create max 1e9 min 1e9]
set run_end   [dict create]
set rows 0
set handle [open $table]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  set kind [lindex $fields 1]
  if {$kind ni {max min}} { stop "unparsed slack row in $table: $line" }
  set value [lindex $fields 4]
  if {![string is double -strict $value]} { stop "unparsed slack row in $table: $line" }
  set end [lindex $fields 5]
  incr rows
  if {$value < [dict get $run_worst $kind]} { dict set run_worst $kind $value }
  set key [list $kind $end]
  if {![dict exists $run_end $key] || $value < [dict get $run_end $key]} { dict set run_end $key $value }
}
close $handle
if {$rows == 0} { stop "no slack rows in $table" }

# ---------------------------------------------------------------------------
# The session's figures
# ---------------------------------------------------------------------------
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return {} }
  return [lindex $paths 0]
}

set failed 0
foreach kind {max min} check {setup hold} {
  set path [worst_path -path_delay $kind]
  if {$path eq ""} { stop "no $check path in the design" }
  set ours [expr {[get_property $path slack] * 1000.0}]
  set theirs [expr {[dict get $run_worst $kind] * 1000.0}]
  puts [format "REPORT %s worst %s slack %.1f ps, run %.1f ps" $skew_corner $check $ours $theirs]
  if {abs($ours - $theirs) > 0.1} {
    puts [format "FAIL %s: worst %s slack %.1f ps does not agree with the run's %.1f ps" $skew_corner $check $ours $theirs]
    set failed 1
  }
}

set out [open $::env(SKEW_TSV) w]
puts $out "# corner\tcheck\tlaunch\tcapture\tslack_ps\tstartpoint\tendpoint"
set slack [dict create]
foreach kind {max min} check {setup hold} {
  foreach {launch capture} {core_clk lite_clk lite_clk core_clk} {
    set path [worst_path -path_delay $kind -from [get_clocks $launch] -to [get_clocks $capture]]
    if {$path eq ""} { stop "no $check path from $launch to $capture" }
    set value [expr {[get_property $path slack] * 1000.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    dict set slack $check,$launch [format %.1f $value]
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $skew_corner $check $launch $capture $value $start $end]
    puts [format "REPORT %s %s %s to %s: %.1f ps, from %s to %s" $skew_corner $check $launch $capture $value $start $end]
    # the endpoint's worst path, in the session and in the run
    set key [list $kind $end]
    if {![dict exists $run_end $key]} {
      puts "FAIL $skew_corner: endpoint $end has no $check row in the run's table"
      set failed 1
      continue
    }
    set theirs [expr {[dict get $run_end $key] * 1000.0}]
    set ours [expr {[get_property [worst_path -path_delay $kind -to [get_property $path endpoint]] slack] * 1000.0}]
    if {abs($ours - $theirs) > 0.1} {
      puts [format "FAIL %s: endpoint %s %s slack %.1f ps does not agree with the run's %.1f ps" \
              $skew_corner $end $check $ours $theirs]
      set failed 1
    }
    if {$value < $theirs - 0.1} {
      puts [format "FAIL %s: path to %s at %.1f ps is worse than the run's endpoint slack %.1f ps" \
              $skew_corner $end $value $theirs]
      set failed 1
    }
  }
}
close $out

# lite_clk early: core to lite setup and lite to core hold; late: the others
set early [expr {min([dict get $slack setup,core_clk], [dict get $slack hold,lite_clk])}]
set late  [expr {min([dict get $slack setup,lite_clk], [dict get $slack hold,core_clk])}]
if {$failed} { stop "the session does not agree with the run" }
puts [format "PASS %s: lite_clk early %.1f ps, late %.1f ps" $skew_corner $early $late]
