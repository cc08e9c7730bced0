# ===========================================================================
# handoff_sdc.tcl : standalone hand-off constraints, one mode and corner
# ===========================================================================
# The project's constraints take their port budgets against the mean clock
# arrival at the level's registers, through procedures of the sign-off
# command that name the register nearest that mean as reference pin. Here the
# routed level is timed at one corner with those constraints, the arrivals
# are measured, and the constraints are written again with every budget as a
# number against the ideal clock edge.
source flow/platform.tcl
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DATABASE)
set spef     $::env(HANDOFF_SPEF)
set source   $::env(HANDOFF_SDC)
set output   $::env(HANDOFF_OUTPUT)
set label    "hand-off constraints $level $mode $corner"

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
foreach file [concat $liberty_files [list $database $spef $source]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file cannot be read"
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_db   $database
read_spef $spef
set ::clock_tree_built 1
read_sdc  $source
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Commands of the project's constraints
# ---------------------------------------------------------------------------
# Lines are joined into whole commands. A budget must have the form that the
# project writes: a clock reference from at_mean_arrival, then -max or -min
# with a number or a variable set to one, then the ports. Any other use of
# those procedures stops the run, since its meaning would be lost.
set channel [open $source]
set text    [read $channel]
close $channel

set commands {}
set pending  ""
foreach line [split $text \n] {
  append pending $line
  if {[info complete $pending]} {
    lappend commands $pending
    set pending ""
  } else {
    append pending \n
  }
}
if {$pending ne ""} {
  stop "$source ends inside a command"
}

set references {}
set numbers    {}
foreach command $commands {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    dict set references $name $clock
  } elseif {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $command -> name value]} {
    dict set numbers $name $value
  }
}
if {![dict size $references]} {
  stop "$source takes no budget against a mean clock arrival"
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Each tree is traced from its clock source through buffers, inverters and
# clock gates. Every pin on it keeps the pin before it and whether the
# clock is inverted there.
proc trace_tree {source} {
  set name [get_full_name $source]
  set tree [dict create $name [list "" 0 $source]]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set driver_name [get_full_name $driver]
    set inverted    [lindex [dict get $tree $driver_name] 1]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] != 1} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $tree $load_name]} continue
      dict set tree $load_name [list $driver_name $inverted $load]
      set cell   [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set pin    [get_property $load lib_pin_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set next [get_pins -of_objects $cell -filter "lib_pin_name == Y"]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      } else {
        continue
      }
      set flip [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      dict set tree [get_full_name $next] [list $load_name $flip $next]
      lappend pending $next
    }
  }
  return $tree
}

# the pins from a sink back to the clock source
proc tree_path {tree name} {
  set path {}
  while {$name ne ""} {
    lappend path $name
    set name [lindex [dict get $tree $name] 0]
  }
  return $path
}

# ---------------------------------------------------------------------------
# Mean clock arrival and reference register
# ---------------------------------------------------------------------------
# Every edge-triggered register that the clock reaches on its rising edge
# counts, except macros and the cells that pass the clock on (clock gates and
# dividers). Each register's arrival is taken midway between its early and
# late arrival, less the clock's rising edge. The reference is the register
# nearest the mean, the first by name among equals.
proc measure_clock {clock} {
  set edge      [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set passes 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set passes 1
      }
    }
    if {$passes} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      stop "[get_full_name $pin] has no arrival of [get_name $clock]"
    }
    lappend registers [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  if {![llength $registers]} {
    stop "clock [get_name $clock] reaches no register"
  }
  set total 0.0
  foreach register $registers {
    lassign $register name early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  set mean [expr {$total / [llength $registers]}]
  set ranked {}
  foreach register $registers {
    lassign $register name early late
    lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] $name $early $late]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - name early late
  return [dict create registers [llength $registers] mean $mean reference $name early $early late $late]
}

set arrivals {}
set trees    {}
dict for {name clock} $references {
  if {[dict exists $arrivals $clock]} continue
  set found [get_clocks -quiet $clock]
  if {[llength $found] != 1} {
    stop "clock $clock is not defined in $source"
  }
  set measured [measure_clock $found]
  set tree     [trace_tree [lindex [get_property $found sources] 0]]
  if {![dict exists $tree [dict get $measured reference]]} {
    stop "reference register [dict get $measured reference] is not on the traced tree of $clock"
  }
  dict set measured path [tree_path $tree [dict get $measured reference]]
  dict set arrivals $clock $measured
  dict set trees $clock $tree
  puts [format "arrival %-13s %-5s %-7s %6d registers, mean %8.3f ps, reference %s early %8.3f late %8.3f" \
    $clock $mode $corner [dict get $measured registers] [dict get $measured mean] \
    [dict get $measured reference] [dict get $measured early] [dict get $measured late]]
}

# ---------------------------------------------------------------------------
# Output credit
# ---------------------------------------------------------------------------
# With a reference pin, the timer removes from an output path the early and
# late spread of the clock path that the launching register shares with the
# reference register (reconvergence pessimism), read at the last pin that
# both clock paths pass. A launch from another clock's tree, or from a port,
# shares nothing.
proc launch_credit {start clock} {
  set tree [dict get $::trees $clock]
  set name [get_full_name $start]
  if {![dict exists $tree $name]} {
    return 0.0
  }
  set shared [dict create]
  foreach pin_name [dict get $::arrivals $clock path] {
    dict set shared $pin_name 1
  }
  set sink_inverted [lindex [dict get $tree $name] 1]
  foreach pin_name [tree_path $tree $name] {
    if {![dict exists $shared $pin_name]} continue
    lassign [dict get $tree $pin_name] - inverted pin
    set edge [expr {$inverted == $sink_inverted ? "rise" : "fall"}]
    return [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
  }
  return 0.0
}

# A number carries one credit for the whole port, where the timer gives each
# launching register its own. The port takes the credit that gives its worst
# path the slack of the project's constraints: its worst slack there, less
# the worst slack of any of its launching registers with that register's own
# credit taken off. Credits are rounded down to 0.1 ps, so that ports group.
proc output_credit {port clock side} {
  set worst ""
  set bare  ""
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set path [lindex [find_timing_paths -from $start -to $port -path_delay $side] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    set plain [expr {$slack - [launch_credit $start $clock]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$bare eq "" || $plain < $bare} {
      set bare $plain
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst - $bare}]
}

# ---------------------------------------------------------------------------
# Standalone text
# ---------------------------------------------------------------------------
# The procedures stand outside the design, so the line that sources them gives
# way to the propagated clocks that they would have set. Each budget takes the
# reference register's arrival as the timer adds it: the late arrival for a
# latest input and the early one for an earliest input. An output takes the
# capture arrival, early for setup and late for hold, with its credit. Ports
# of one command that differ in credit are written in groups.
proc port_list {prefix names} {
  set indent [string repeat " " [expr {[string length $prefix] + 12}]]
  set lines  {}
  set line   ""
  foreach name $names {
    if {$line ne "" && [string length "$indent$line $name"] > 120} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines $line
  return "$prefix\[get_ports {[join $lines "\n$indent"]}\]"
}

proc budget_lines {kind side value clock objects} {
  set arrival [dict get $::arrivals $clock]
  set early   [dict get $arrival early]
  set late    [dict get $arrival late]
  if {$kind eq "set_input_delay"} {
    set number [expr {$side eq "max" ? $value + $late : $value + $early}]
    return [list [format "%-16s -clock %s -%s %9.3f %s" $kind $clock $side $number $objects]]
  }
  set groups [dict create]
  foreach port [uplevel #0 [list subst $objects]] {
    set credit [format %.1f [expr {floor(10 * [output_credit $port $clock $side]) / 10}]]
    dict lappend groups $credit [get_full_name $port]
  }
  if {![dict size $groups]} {
    stop "$objects names no port"
  }
  set lines {}
  foreach credit [lsort -real [dict keys $groups]] {
    set number [expr {$side eq "max" ? $value - $early - $credit : $value - $late + $credit}]
    set prefix [format "%-16s -clock %s -%s %9.3f " $kind $clock $side $number]
    if {[dict size $groups] == 1} {
      lappend lines $prefix$objects
    } else {
      lappend lines [port_list $prefix [lsort -dictionary [dict get $groups $credit]]]
    }
  }
  return $lines
}

set budget_pattern {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$}
set body    {}
set written 0
foreach command $commands {
  if {[regexp {^\s*source\s+(\S+)} $command -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      stop "$source sources $file, which does not go with the hand-off"
    }
    lappend body "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $command]} {
    continue
  }
  if {[regexp $budget_pattern $command -> kind name side value objects]} {
    if {![dict exists $references $name]} {
      stop "\$$name in \"$command\" is no clock reference"
    }
    if {[regexp {^\$(\w+)$} $value -> variable]} {
      if {![dict exists $numbers $variable]} {
        stop "\$$variable in \"$command\" is not set to a number"
      }
      set value [dict get $numbers $variable]
    }
    if {![string is double -strict $value]} {
      stop "budget $value in \"$command\" is not a number"
    }
    set lines [budget_lines $kind $side $value [dict get $references $name] $objects]
    lappend body {*}$lines
    incr written [llength $lines]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|-reference_pin} $command]} {
    stop "\"$command\" cannot be written as plain constraints"
  }
  lappend body $command
}

# numeric settings that only the budgets used go with them
set kept {}
set used [join $body \n]
foreach command $body {
  if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $command -> name] && ![regexp "\\\$${name}\\M" $used]} {
    continue
  }
  lappend kept $command
}

# the source's banner gives way to the generated one
if {[regexp {^# =+$} [lindex $kept 0]] && [regexp {^# =+$} [lindex $kept 2]]} {
  set kept [lrange $kept 3 end]
}

# ---------------------------------------------------------------------------
# Hand-off file
# ---------------------------------------------------------------------------
# The numbers are in the session's units, which the file states, so that a
# timer with libraries in other units refuses them.
proc unit_prefix {quantity} {
  set power [expr {round(-log10([sta::unit_scale $quantity]))}]
  return [dict get {9 n 12 p 15 f} $power]
}

file mkdir [file dirname $output]
set rule [string repeat = 75]
set file [open $output w]
puts $file "# $rule"
puts $file "# [file tail $output] : $level constraints, $mode mode, $corner corner"
puts $file "# $rule"
puts $file "# Generated by flow/handoff_sdc.tcl from $source"
puts $file "# on $database and $spef,"
puts $file "# timed with the $corner Liberty views. Do not edit."
puts $file "#"
puts $file "# The source counts each port budget from the mean clock arrival at the"
puts $file "# registers of this level, through the register nearest that mean. Here"
puts $file "# each budget is a number against the ideal clock edge. A latest input"
puts $file "# adds that register's late arrival and an earliest input its early"
puts $file "# arrival. A latest output takes off the early arrival and an earliest"
puts $file "# output the late arrival, each with a credit for the clock path that"
puts $file "# the port's launching registers share with the reference register,"
puts $file "# which the timer removes as reconvergence pessimism. The credit keeps"
puts $file "# each port's worst slack as the source gives it, to 0.1 ps. The numbers"
puts $file "# hold for this layout and corner alone."
puts $file "#"
puts $file [format "# %-14s %9s %11s %11s %11s  %s" clock registers "mean (ps)" "early (ps)" "late (ps)" "reference register"]
dict for {clock arrival} $arrivals {
  puts $file [format "# %-14s %9d %11.3f %11.3f %11.3f  %s" $clock [dict get $arrival registers] \
    [dict get $arrival mean] [dict get $arrival early] [dict get $arrival late] [dict get $arrival reference]]
}
puts $file ""
puts $file [format "set_units -time %ss -capacitance %sF" [unit_prefix time] [unit_prefix capacitance]]
puts $file [join $kept \n]
close $file
puts "PASS $label: $written budget lines written to $output"
