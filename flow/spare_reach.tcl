# ===========================================================================
# spare_reach.tcl : reach of spare drives and the grid pitch
# ===========================================================================
# REACH_SPEF holds the parasitics of REACH_DATABASE as sign-off extracts
# them (flow/eco_extract.tcl).
source flow/platform.tcl
source flow/spares.tcl
foreach file $slow_liberty_files {
  read_liberty $file
}
read_db $::env(REACH_DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set target_slew   90.0
set input_slew    90.0
set shortest_wire 10.0
set quantile      0.9
set longest_wire  120

# ---------------------------------------------------------------------------
# Wire per micron of the routed level
# ---------------------------------------------------------------------------
# Nets with one driver, one load and no port, whose pins lie at least
# shortest_wire apart. Capacitance is the net's total in the file, coupling
# taken to ground as the timer reads it, and resistance the sum of its
# segments. Both are divided by the Manhattan distance between the pins, so
# that detours and vias are counted.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_iterm {block name} {
  set name [string map {\\ {}} $name]
  set split [string last : $name]
  set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $name [expr {$split + 1}] end]
}

set spef  [open $::env(REACH_SPEF)]
set names [dict create]
set section ""
set capacitance_unit 1.0
set per_micron_c {}
set per_micron_r {}
set lengths      {}
while {[gets $spef line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set capacitance_unit [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
  } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $section eq ""} {
    dict set names *$index $name
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
    set section  conn
    set net_cap  [expr {$total * $capacitance_unit}]
    set pins     {}
    set ports    0
    set resistance 0.0
  } elseif {$line eq "*CONN" || $line eq "*CAP"} {
    set section [string tolower [string range $line 1 end]]
  } elseif {$line eq "*RES"} {
    set section res
  } elseif {$line eq "*END" && $section ne ""} {
    set section done
    if {$ports || [llength $pins] != 2} continue
    set ends {}
    foreach pin $pins {
      regexp {^(\*\d+)(:.*)$} $pin -> index rest
      lappend ends [find_iterm $block [dict get $names $index]$rest]
    }
    if {"NULL" in $ends} continue
    lassign [pin_centre [lindex $ends 0]] x0 y0
    lassign [pin_centre [lindex $ends 1]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length < $shortest_wire} continue
    lappend lengths      $length
    lappend per_micron_c [expr {$net_cap / $length}]
    lappend per_micron_r [expr {$resistance / $length}]
  } elseif {$section eq "conn"} {
    if {[string match {\*P *} $line]} {
      incr ports
    } elseif {[string match {\*I *} $line]} {
      lappend pins [lindex $line 1]
    }
  } elseif {$section eq "res" && [llength $line] == 4} {
    set resistance [expr {$resistance + [lindex $line 3]}]
  }
}
close $spef
if {[llength $lengths] < 100} {
  error "only [llength $lengths] two-pin nets of $shortest_wire um or more in $::env(REACH_SPEF)"
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

set wire_c [quantile $per_micron_c $quantile]
set wire_r [quantile $per_micron_r $quantile]
puts [format "wires: %d two-pin nets of %.0f um or more, median length %.1f um" \
  [llength $lengths] $shortest_wire [quantile $lengths 0.5]]
puts [format "wires: capacitance %.3f fF/um median, %.3f fF/um at the %.0f%% quantile" \
  [quantile $per_micron_c 0.5] $wire_c [expr {100 * $quantile}]]
puts [format "wires: resistance  %.1f ohm/um median, %.1f ohm/um at the %.0f%% quantile" \
  [quantile $per_micron_r 0.5] $wire_r [expr {100 * $quantile}]]

# ---------------------------------------------------------------------------
# Ladders from each spare drive
# ---------------------------------------------------------------------------
# Every drive of the cluster gets one ladder for each whole micron of wire,
# one segment a micron, ending on the cluster's largest x1 input. All inputs
# of a gate take the input slew, and a flop drives from its clock.
set load_master ""
set load_pin    ""
set load_cap    0.0
set drives      {}
foreach {role master_name tie} $spare_cluster_cells {
  if {$master_name ni $drives} {
    lappend drives $master_name
  }
  if {[string match ff* $role]} continue
  foreach pin [get_lib_pins */$master_name/*] {
    if {[get_property $pin direction] ne "input"} continue
    set cap [get_property $pin capacitance]
    if {$cap > $load_cap} {
      set load_master $master_name
      set load_pin    [get_property $pin name]
      set load_cap    $cap
    }
  }
}
puts [format "load: %s/%s, %.3f fF" $load_master $load_pin $load_cap]

set source [odb::dbNet_create $block reach_source]
[odb::dbBTerm_create $source reach_source] setIoType INPUT
set ladders {}
foreach master_name $drives {
  set master [$db findMaster $master_name]
  for {set length 1} {$length <= $longest_wire} {incr length} {
    set name  reach_${master_name}_$length
    set drive [odb::dbInst_create $block $master ${name}_drive]
    set load  [odb::dbInst_create $block [$db findMaster $load_master] ${name}_load]
    set wire  [odb::dbNet_create $block $name]
    foreach iterm [spare_signal_pins $drive INPUT] {
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin ne [spare_clock_pin $master]} continue
      $iterm connect $source
    }
    [lindex [spare_signal_pins $drive OUTPUT] 0] connect $wire
    [$load findITerm $load_pin] connect $wire
    lappend ladders [list $master_name $length $name \
      [[lindex [spare_signal_pins $drive OUTPUT] 0] getMTerm] getName]
  }
}

# the ladders' parasitics, in pF and ohm
set file_name [file rootname $::env(REACH_SPEF)]_ladders.spef
set spef [open $file_name w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\""
puts $spef "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
puts $spef "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach ladder $ladders {
  lassign $ladder master_name length name output
  set segment_c [expr {$wire_c / 1000.0}]
  puts $spef "*D_NET $name [expr {$length * $segment_c}]\n*CONN"
  puts $spef "*I ${name}_drive:$output O\n*I ${name}_load:$load_pin I\n*CAP"
  for {set node 1} {$node <= $length} {incr node} {
    set at [expr {$node == $length ? "${name}_load:$load_pin" : "$name:$node"}]
    puts $spef "$node $at $segment_c"
  }
  puts $spef "*RES"
  set from ${name}_drive:$output
  for {set node 1} {$node <= $length} {incr node} {
    set to [expr {$node == $length ? "${name}_load:$load_pin" : "$name:$node"}]
    puts $spef "$node $from $to $wire_r"
    set from $to
  }
  puts $spef "*END\n"
}
close $spef
read_spef $file_name
set_input_transition $input_slew [get_ports reach_source]

# ---------------------------------------------------------------------------
# Reach of each drive
# ---------------------------------------------------------------------------
# The reach is the wire at which the slower edge at the load reaches the
# target, found between whole microns.
set reaches {}
foreach master_name $drives {
  set previous_length 0
  set previous_slew   0.0
  set reach           ""
  foreach ladder $ladders {
    lassign $ladder ladder_master length name
    if {$ladder_master ne $master_name} continue
    set slew [get_property [get_pins ${name}_load/$load_pin] slew_max]
    if {$slew > $target_slew} {
      if {$previous_length == 0} {
        set reach 0.0
      } else {
        set reach [expr {$previous_length + ($target_slew - $previous_slew) / ($slew - $previous_slew)}]
      }
      break
    }
    set previous_length $length
    set previous_slew   $slew
  }
  set at_ten [get_property [get_pins reach_${master_name}_10_load/$load_pin] slew_max]
  if {$reach eq ""} {
    puts [format "reach: %-22s over %d um (%.1f ps at 10 um)" $master_name $longest_wire $at_ten]
    continue
  }
  dict set reaches $master_name $reach
  puts [format "reach: %-22s %5.1f um (%.1f ps at 10 um)" $master_name $reach $at_ten]
}

# ---------------------------------------------------------------------------
# Pitch
# ---------------------------------------------------------------------------
# A square grid of pitch P puts every point within a Manhattan distance P
# of a grid point, at most P/2 in x and P/2 in y. A fix at a point whose
# source and load stand there then finds a cluster within P, and each of
# its two wires must stay within the shortest reach. The cluster's own
# half-width and half-height, and one row of snapping, come off the reach.
set shortest [tcl::mathfunc::min {*}[dict values $reaches]]
set weakest  [lindex [lsort -stride 2 -index 1 -real $reaches] 0]
set core     [$block getCoreArea]
lassign [lindex [spare_cluster_layout $block [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}]] 1] x0 y0 x1 y1
set extent   [expr {($x1 - $x0) / 2 + ($y1 - $y0) / 2}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set pitch [expr {floor($shortest - $extent - $row_height)}]
puts [format "pitch: shortest reach %.1f um (%s), less %.2f um of cluster and %.2f um of row, gives %.0f um" \
  $shortest $weakest $extent $row_height $pitch]
