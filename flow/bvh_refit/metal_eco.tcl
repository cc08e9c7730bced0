# ===========================================================================
# metal_eco.tcl : register block erratum wired from spare cells
# ===========================================================================
# ERROR of the register block is cleared as DONE is, by a CTRL write with
# ACK, but only while the unit is idle and the write starts no pass:
#
#   error_next' = error_next & (done_kept | ~idle | START)
#
# where done_kept = ~(ctrl_write & (ACK | START & idle)) is DONE's own
# clear term. Three spare cells build it, with no cell added, removed,
# moved or resized. Only the wires of the nets whose pins change are laid
# again.
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set base    $::env(METAL_BASE)
set build   $::env(METAL_BUILD)
set reports $build/reports
file mkdir $reports

read_db $base/6_final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
# The one instance whose name starts with PREFIX, compared without the
# escapes that the database keeps before brackets.
proc single_instance {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances start with $prefix, not one"
  }
  lindex $found 0
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net that a chain of repair buffers starts from, and the cell that
# drives it.
proc logic_net {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set net  [lindex [input_nets $inst] 0]
    set inst [driver $net]
  }
  return $net
}

proc logic_driver {net} {
  driver [logic_net $net]
}

proc cell_is {inst pattern} {
  expr {$inst ne "NULL" && [regexp $pattern [[$inst getMaster] getName]]}
}

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------
# Registers keep their RTL names. The request data registers and the
# registers of ERROR and DONE are flip-flops with QN alone, so their QN nets
# carry the data bits inverted.
set error_register [single_instance {u_control.error_q$}]
set done_register  [single_instance {u_control.done_q$}]
set start_n        [logic_net [[[single_instance {u_lite_regs.w_data_q[0]$}] findITerm QN] getNet]]
set ack_n          [logic_net [[[single_instance {u_lite_regs.w_data_q[2]$}] findITerm QN] getNet]]
set error_next     [[$error_register findITerm D] getNet]

# DONE is kept unless a CTRL write clears it: the cell that says so reads
# ~ACK, ~ctrl_write and ~(START & idle), and the inverter of the last leads
# to idle. ERROR's clear starts from that cell's output rather than from
# the ACK register, whose path to ERROR through two spares was 12 ps short
# of hold at the fast corner in a trial on revision B's layout. It reads
# ~(START & idle) rather than the START register, whose QN net is an x1
# output that also runs on a scan chain and went over the slew limit with
# a branch to a spare in a trial on the grade's layout.
set done_gate [logic_driver [[$done_register findITerm D] getNet]]
set done_kept NULL
foreach net [input_nets $done_gate] {
  set inst [logic_driver $net]
  if {[cell_is $inst {^AO21x}] && $ack_n in [lmap input [input_nets $inst] {logic_net $input}]} {
    set done_kept $inst
  }
}
if {$done_kept eq "NULL"} {
  error "no cell of DONE's clear reads ACK ([$ack_n getName])"
}

set start_taken_n NULL
set idle          NULL
foreach net [input_nets $done_kept] {
  set net [logic_net $net]
  if {$net eq $ack_n} continue
  set inverter [driver $net]
  set and_gate NULL
  if {[cell_is $inverter {^INVx}]} {
    set and_gate [logic_driver [lindex [input_nets $inverter] 0]]
  }
  set start NULL
  if {[cell_is $and_gate {^AND2x}]} {
    foreach input [input_nets $and_gate] {
      set input_driver [logic_driver $input]
      if {[cell_is $input_driver {^INVx}] && [logic_net [lindex [input_nets $input_driver] 0]] eq $start_n} {
        set start [logic_net $input]
      }
    }
  }
  if {$start ne "NULL"} {
    set start_taken_n $net
    foreach input [input_nets $and_gate] {
      if {[logic_net $input] ne $start} {
        set idle [logic_net $input]
      }
    }
  }
}
if {$start_taken_n eq "NULL" || $idle eq "NULL"} {
  error "DONE's clear at [$done_kept getName] does not read START & idle"
}
set done_kept_net [[output_term $done_kept] getNet]
set roles [list "done_kept" $done_kept_net "idle" $idle "~(START & idle)" $start_taken_n "error_next" $error_next]
foreach {role net} $roles {
  puts [format "metal change: %-15s %s" $role [$net getName]]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# A spare is free while its output is open. Each is the free one of its
# type nearest to the pins that it joins.
proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc nearest_spare {master_pattern point} {
  lassign $point x y
  set best     NULL
  set distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp $master_pattern [[$inst getMaster] getName]]} continue
    if {[[output_term $inst] getNet] ne "NULL"} continue
    lassign [center [list $inst]] spare_x spare_y
    set here [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$here < $distance} {
      set best     $inst
      set distance $here
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master_pattern"
  }
  return $best
}

set next_gate [nearest_spare {^AND2x} [center [list $error_register [driver $error_next]]]]
set kept_gate [nearest_spare {^OR2x} [center [list $done_kept $next_gate]]]
set busy_gate [nearest_spare {^NAND2x} [center [list [driver $idle] [driver $start_taken_n] $kept_gate]]]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# The incremental global route follows every net whose pins change from
# here on. Those nets keep to M5 and below, so that the masks of M6 and M7
# stay as revision B made them.
set metal_layers M2-M5
set_routing_layers -signal $metal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A spare's inputs leave its cluster's tie nets, whose wires then end on
# pins of other nets and are laid again too. Spares and tie nets are marked
# dont_touch against repair, which also bars a change of their pins, so the
# mark is lifted for the edit and set again after it.
set touched [list $done_kept_net $idle $start_taken_n $error_next]
proc take_spare {inst inputs output_name} {
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties [$iterm getNet]
    }
  }
  set ties [lsort -unique $ties]
  $inst setDoNotTouch 0
  foreach tie $ties {
    $tie setDoNotTouch 0
  }

  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $output_name]
  [output_term $inst] connect $output

  $inst setDoNotTouch 1
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  lappend ::touched {*}$ties $output
  return $output
}

set busy_or_start  [take_spare $busy_gate [list A $idle B $start_taken_n] erratum_busy_or_start]
set error_kept     [take_spare $kept_gate [list A $done_kept_net B $busy_or_start] erratum_error_kept]
set error_next_new [take_spare $next_gate [list A $error_next B $error_kept] erratum_error_next]
[$error_register findITerm D] disconnect
[$error_register findITerm D] connect $error_next_new

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# The router lays the touched nets anew and keeps every other wire, apart
# from what its repair of spacing moves nearby. Such moves show as other
# nets whose wire length changed.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [[$net getWire] getLength]
    }
  }
  return $lengths
}
set lengths_before [wire_lengths]

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# The router takes the layers of revision B's route, or the slices' pins
# above M5 have no access, and follows the global routes below M6.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/6_1_metal_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $build/6_final.odb

set touched_names [lmap net $touched {$net getName}]
set moved {}
dict for {name length} [wire_lengths] {
  if {$name in $touched_names} continue
  if {![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length} {
    lappend moved $name
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# wire length by layer (um) and via count of a net
proc wire_summary {net} {
  set lengths [dict create]
  set vias    0
  if {[$net getWire] eq "NULL"} {
    return [list 0.000 "no wire" 0]
  }
  set shape    [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  set layers [lmap {layer length} [lsort -stride 2 $lengths] {format "%s %s" $layer [microns $length]}]
  list [microns [[$net getWire] getLength]] [join $layers ", "] $vias
}

set report [open $reports/metal_change.rpt w]
puts $report "Generated by flow/bvh_refit/metal_eco.tcl (make metal-top) on $base/6_final.odb."
puts $report ""
puts $report "Nets of the change"
foreach {role net} $roles {
  puts $report [format "%-28s %s" [$net getName] $role]
}
puts $report ""
puts $report "Spare cells used"
puts $report [format "%-28s %-22s %9s %9s  %s" cell master x_um y_um output]
foreach inst [list $busy_gate $kept_gate $next_gate] {
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-22s %9s %9s  %s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [[[output_term $inst] getNet] getName]]
}
puts $report ""
puts $report "Nets laid again"
puts $report [format "%-28s %9s %5s  %s" net length_um vias "length by layer (um)"]
foreach net $touched {
  lassign [wire_summary $net] length layers vias
  puts $report [format "%-28s %9s %5d  %s" [$net getName] $length $vias $layers]
}
puts $report ""
puts $report "Other nets whose wire length changed: [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
close $report
puts "metal change: [llength $touched] nets laid again, [llength $moved] other wires changed length"
puts "metal change: see $reports/metal_change.rpt"
