# ===========================================================================
# handoff_sdc.tcl : port slack under the project or hand-off constraints
# ===========================================================================
# One constraints file a session, on the routed level at one corner. The
# worst setup and hold slack of every port is written to a table. Given a
# table of the project's constraints (CHECK_AGAINST), the session fails
# where a port's slack differs from it by more than CHECK_LIMIT ps or a port
# is in one table only, and where the file sources anything or calls the
# sign-off command's procedures.
source flow/platform.tcl
set level    $::env(CHECK_LEVEL)
set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef     $::env(CHECK_SPEF)
set sdc      $::env(CHECK_SDC)
set slacks   $::env(CHECK_SLACKS)
set against  [expr {[info exists ::env(CHECK_AGAINST)] ? $::env(CHECK_AGAINST) : ""}]
set limit    [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 1.0}]
set label    "port slack [file tail $sdc] $corner"

proc stop {reason} {
  puts "FAIL $::label: $reason"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set liberty_files [set ${corner}_liberty_files]
if {$level eq "bvh_refit"} {
  lappend liberty_files $::env(SLICE_VIEWS)_$corner.lib
}
set inputs [concat $liberty_files [list $database $spef $sdc]]
if {$against ne ""} {
  lappend inputs $against
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file cannot be read"
  }
}

# A hand-off file must stand alone: it sources nothing and calls no
# procedure of the sign-off command.
if {$against ne ""} {
  set channel [open $sdc]
  set text    [read $channel]
  close $channel
  foreach line [split $text \n] {
    foreach pattern {{^\s*source\M} {^\s*proc\M} {at_mean_arrival} {mean_clock_arrival} {-reference_pin} {\{\*\}}} {
      if {[regexp -- $pattern $line]} {
        stop "$sdc does not stand alone: [string trim $line]"
      }
    }
  }
}

foreach file $liberty_files {
  read_liberty $file
}
read_db   $database
read_spef $spef
if {$against eq ""} {
  set ::clock_tree_built 1
}
set known [info commands *mean*arrival*]
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc not read: $message"
}
if {$against ne "" && [llength [info commands *mean*arrival*]] != [llength $known]} {
  stop "$sdc defined [info commands *mean*arrival*]"
}

# ---------------------------------------------------------------------------
# Port slack
# ---------------------------------------------------------------------------
# Unconstrained sides are kept as the timer gives them and must agree as
# text.
set ports [concat [all_inputs] [all_outputs]]
if {![llength $ports]} {
  stop "no port found"
}
set table [dict create]
foreach port $ports {
  set name      [get_full_name $port]
  set direction [get_property $port direction]
  set setup     [get_property $port slack_max]
  set hold      [get_property $port slack_min]
  dict set table $name [list $direction $setup $hold]
}
set rows {}
foreach name [lsort -dictionary [dict keys $table]] {
  lappend rows [join [concat [list $name] [dict get $table $name]] \t]
}
file mkdir [file dirname $slacks]
set channel [open $slacks w]
puts $channel [join $rows \n]
close $channel
if {$against eq ""} {
  puts "PASS $label: [llength $ports] ports written to $slacks"
  exit 0
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
set reference [dict create]
set channel [open $against]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    close $channel
    stop "$against has a line that is not port, direction, setup, hold: $line"
  }
  dict set reference [lindex $fields 0] [lrange $fields 1 3]
}
close $channel

set faults {}
set worst  [dict create]
set compared 0
foreach name [lsort -unique -dictionary [concat [dict keys $table] [dict keys $reference]]] {
  if {![dict exists $table $name] || ![dict exists $reference $name]} {
    lappend faults "$name: in one table only"
    continue
  }
  lassign [dict get $table $name] direction setup hold
  lassign [dict get $reference $name] - setup_reference hold_reference
  foreach side {setup hold} value [list $setup $hold] expected [list $setup_reference $hold_reference] {
    set key "$direction $side"
    if {[string is double -strict $value] && [string is double -strict $expected] && abs($value) < 1e6 && abs($expected) < 1e6} {
      set difference [expr {$value - $expected}]
      incr compared
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
        dict set worst $key [list $name $difference $value $expected]
      }
      if {abs($difference) > $limit} {
        lappend faults [format "%s %s: %.3f ps against %.3f ps" $name $side $value $expected]
      }
    } elseif {$value ne $expected} {
      lappend faults "$name $side: $value against $expected"
    }
  }
}

foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] name difference value expected
  puts [format "  %-12s largest difference %+7.3f ps at %s (%.3f against %.3f ps)" $key $difference $name $value $expected]
}
set facts [format "%d ports, %d slacks compared, limit %.1f ps" [llength $ports] $compared $limit]
if {[llength $faults] || !$compared} {
  puts "FAIL $label: $facts, [llength $faults] differ"
  foreach entry [lrange $faults 0 9] {
    puts "  $entry"
  }
  exit 1
}
puts "PASS $label: $facts"
