# ===========================================================================
# flat_timing.tcl : top timed flat or with slice views
# ===========================================================================
# One mode and one corner a session, since a generated clock's latency mixes
# corners when several are loaded. The flat view links each slice copy from
# the slice netlist and reads the slice parasitics under its instance path.
# The top view links the slice's timing view, as the top's own flow does.
source flow/platform.tcl
set view    $::env(CHECK_VIEW)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set reports $::env(CHECK_REPORTS)
set sdc     $::env(CHECK_SDC_DIR)/bvh_refit.$mode.sdc
if {$view eq "flat" && [info exists ::env(CHECK_TOP_SDC)]} {
  set sdc $::env(CHECK_TOP_SDC)
}
set label   "$view $mode $corner"
set row     [format "%-4s %-5s %-7s" $view $mode $corner]
set slice_names {}
for {set index 0} {$index < 6} {incr index} {
  lappend slice_names "g_slice\[$index\].u_slice"
}

# Loaded nets without parasitics that may pass. A driver whose net has no
# load is only counted, since it has no wire delay to annotate.
set unannotated_limit 0

set failures {}
proc stop {reason} {
  puts "FAIL $::label: $reason"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set liberty_files [set ${corner}_liberty_files]
if {$view eq "flat"} {
  set netlists [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
  set slice_spef $::env(SLICE_SPEF)
  set inputs [concat $netlists [list $::env(TOP_SPEF) $slice_spef $sdc] $liberty_files]
} elseif {$view eq "top"} {
  set netlists [list $::env(TOP_NETLIST)]
  lappend liberty_files $::env(SLICE_VIEWS)_$corner.lib
  set inputs [concat $netlists [list $::env(TOP_SPEF) $sdc] $liberty_files]
} else {
  stop "view $view is neither flat nor top"
}
set missing 0
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL $label: $file cannot be read"
    incr missing
  }
}
if {$missing} {
  exit 1
}
file mkdir $reports

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    stop "$file not read: $message"
  }
}
foreach file $netlists {
  if {[catch {read_verilog $file} message]} {
    stop "$file not read: $message"
  }
}
if {[catch {link_design bvh_refit} message] || $message != 1} {
  stop "bvh_refit not linked: $message"
}

# every slice copy linked as the view asks
set slices {}
foreach name $slice_names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_full_name $cell] ne $name || [get_property $cell ref_name] ne "refit_slice"} {
    stop "no refit_slice instance $name"
  }
  set hierarchical [get_property $cell is_hierarchical]
  if {$view eq "flat" && !$hierarchical} {
    stop "$name is a leaf cell, so the slice netlist was not linked"
  }
  if {$view eq "top" && $hierarchical} {
    stop "$name is linked from a netlist, not from the slice timing view"
  }
  lappend slices $cell
}
if {$view eq "flat"} {
  set inside {}
  foreach name $slice_names {
    lappend inside [llength [get_cells -quiet $name/*]]
  }
  if {[lsort -unique $inside] eq "0" || [llength [lsort -unique $inside]] != 1} {
    stop "slice copies hold [join $inside {, }] cells"
  }
  puts "REPORT $row six slice copies of [lindex $inside 0] cells each, fill and taps included"
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# The constraints come after the parasitics, since their port budgets are
# measured on the clock tree. Those budgets count from the mean clock
# arrival of the registers that the view holds, so in the flat view the
# slices' own registers move every port path.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "$::env(TOP_SPEF) not read: $message"
}
if {$view eq "flat"} {
  foreach name $slice_names {
    if {[catch {read_spef -path $name $slice_spef} message]} {
      stop "$slice_spef not read for $name: $message"
    }
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc not read: $message"
}
set_propagated_clock [all_clocks]
if {$view eq "top" && [info exists ::env(CHECK_TOP_SDC)]} {
  write_sdc $::env(CHECK_TOP_SDC)
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# The report lists the drivers without parasitics, then those with them in
# part. Any other line fails the run.
set annotation $reports/annotation_$view.rpt
report_parasitic_annotation -report_unannotated > $annotation
set lines [open $annotation]
set counts   {}
set drivers  {}
set unparsed {}
foreach line [split [read $lines] \n] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    lappend drivers $pin
  } elseif {$line ne ""} {
    lappend unparsed $line
  }
}
close $lines
if {[llength $unparsed] || [dict size $counts] != 2 ||
    [tcl::mathop::+ {*}[dict values $counts]] != [llength $drivers]} {
  stop "$annotation not understood ([llength $unparsed] stray lines, [llength $drivers] drivers listed)"
}

set loaded   {}
set unloaded 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1} {
    lappend loaded "$name (not found)"
  } elseif {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts [format "REPORT %s %d loaded nets without parasitics (limit %d), %d drivers without load" \
  $row [llength $loaded] $unannotated_limit $unloaded]
if {[llength $loaded] > $unannotated_limit} {
  lappend failures [list "[llength $loaded] loaded nets without parasitics" [lrange $loaded 0 4]]
}

# ---------------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------------
# Setup stands for every late check and hold for every early one. The
# timer's worst slack must agree with the worst path that it lists, or the
# run fails as unread. Only the flat view is judged on slack.
set scene [lindex [sta::scenes] 0]
foreach side {max min} check {setup hold} {
  set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  set listed 1e30
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    if {[get_property $end slack] < $listed} {
      set listed [get_property $end slack]
      set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$worst >= 1e29 || abs($worst - $listed) > 0.01} {
    stop [format "%s slack not understood: timer %.3g ps, worst path %.3g ps" $check $worst $listed]
  }
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                          -endpoint_path_count 1]]
  puts [format "REPORT %s %-5s %+9.1f ps  TNS %10.1f ps  %6d endpoints failing" \
    $row $check $worst $total $failing]
  puts "  $path"
  set slack_$check $worst
  if {$view eq "flat" && $worst < 0} {
    lappend failures [list [format "%s slack %+.1f ps, %d endpoints failing, TNS %.1f ps" \
      $check $worst $failing $total] {}]
  }
}

# ---------------------------------------------------------------------------
# Paths across the slice boundary
# ---------------------------------------------------------------------------
set boundary [get_pins -of_objects $slices]
foreach side {max min} check {setup hold} {
  set ends {}
  foreach end [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
                 -group_path_count 10 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  if {![llength $ends]} {
    stop "no $check path crosses a slice boundary"
  }
  set ends [lsort -real -index 0 $ends]
  puts [format "REPORT %s %-5s %+9.1f ps  worst across a slice boundary" $row $check [lindex $ends 0 0]]
  foreach end [lrange $ends 0 2] {
    puts [format "  %+9.1f ps  %s -> %s" {*}$end]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew} -digits 2 > $reports/boundary_${view}_$check.rpt
}

# ---------------------------------------------------------------------------
# Slack at the slice pins
# ---------------------------------------------------------------------------
# Worst setup and hold slack of the paths through each pin, INF where none
# is timed. A slice pin that nothing inside the slice reads has no slack in
# the flat view and counts as INF too. Clock pins are left out, since in
# the flat view every path clocked through them passes them. The top view's
# table is compared with the flat one.
set table $reports/pins_$view.tsv
set pins [open $table w]
set clock_pins 0
foreach pin [get_pins -of_objects $slices] {
  if {[llength [get_property $pin clocks]]} {
    incr clock_pins
    continue
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq ""} {
      set slack INF
    }
    lappend slacks $slack
  }
  puts $pins [join [list [get_full_name $pin] {*}$slacks] \t]
}
close $pins

proc read_pins {file_name} {
  set found    {}
  set unparsed 0
  set lines    [open $file_name]
  foreach line [split [read $lines] \n] {
    set value {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF)}
    if {[regexp "^(\\S+)\\t$value\\t$value\$" $line -> pin setup hold]} {
      dict set found $pin [list $setup $hold]
    } elseif {$line ne ""} {
      incr unparsed
    }
  }
  close $lines
  if {$unparsed || ![dict size $found]} {
    stop "$file_name not understood ($unparsed stray lines, [dict size $found] pins)"
  }
  return $found
}

# pins where the top view is more optimistic than this are counted
set apart_margin 5.0

if {$view eq "flat"} {
  if {![file readable $::env(CHECK_TOP_PINS)]} {
    stop "$::env(CHECK_TOP_PINS) cannot be read, so the slice pins are not compared"
  }
  set flat [read_pins $table]
  set top  [read_pins $::env(CHECK_TOP_PINS)]
  set one_view 0
  foreach pin [lsort -unique [concat [dict keys $flat] [dict keys $top]]] {
    if {![dict exists $flat $pin] || ![dict exists $top $pin]} {
      incr one_view
    }
  }
  foreach check {setup hold} column {0 1} {
    set compared   0
    set untimed    0
    set apart_pins 0
    set worst      {flat {1e30 -} top {1e30 -}}
    set apart      {below {0.0 -} above {0.0 -}}
    dict for {pin slacks} $flat {
      if {![dict exists $top $pin]} continue
      set flat_slack [lindex $slacks $column]
      set top_slack  [lindex [dict get $top $pin] $column]
      if {$flat_slack eq "INF" || $top_slack eq "INF"} {
        if {$flat_slack ne $top_slack} {
          incr untimed
        }
        continue
      }
      incr compared
      foreach which {flat top} slack [list $flat_slack $top_slack] {
        if {$slack < [lindex [dict get $worst $which] 0]} {
          dict set worst $which [list $slack $pin]
        }
      }
      set difference [expr {$flat_slack - $top_slack}]
      if {-$difference > $apart_margin} {
        incr apart_pins
      }
      if {-$difference > [lindex [dict get $apart below] 0]} {
        dict set apart below [list [expr {-$difference}] $pin]
      }
      if {$difference > [lindex [dict get $apart above] 0]} {
        dict set apart above [list $difference $pin]
      }
    }
    if {!$compared} {
      stop "no slice pin has $check slack in both views"
    }
    puts [format "REPORT %s %-5s slice pins: %d compared, %d timed in one view only, %d in one table only, %d clock pins left out" \
      $row $check $compared $untimed $one_view $clock_pins]
    puts [format "  worst %+9.1f ps flat, at %s" {*}[dict get $worst flat]]
    puts [format "  worst %+9.1f ps top view, at %s" {*}[dict get $worst top]]
    puts [format "  flat up to %.1f ps below the top view, at %s, and more than %.0f ps below at %d pins" \
      {*}[dict get $apart below] $apart_margin $apart_pins]
    puts [format "  flat up to %.1f ps above the top view, at %s" {*}[dict get $apart above]]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $label: [lindex $failure 0]"
    foreach detail [lindex $failure 1] {
      puts "  $detail"
    }
  }
  exit 1
}
puts [format "PASS %s: setup %+.1f ps, hold %+.1f ps" $label $slack_setup $slack_hold]
