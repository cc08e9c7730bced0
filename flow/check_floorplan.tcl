# ===========================================================================
# check_floorplan.tcl : slice floorplan and scan targets
# ===========================================================================
source flow/platform.tcl
source flow/refit_slice/settings.tcl

foreach file $slow_liberty_files {
  read_liberty $file
}
# database, and stage: floorplan or place
read_db $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  0.054

set passed 0
set failed 0
proc verdict {name misses} {
  global passed failed
  if {[llength $misses]} {
    incr failed
    puts "FAIL $name: [join [lrange $misses 0 9] {; }][expr {[llength $misses] > 10 ? " (and [expr {[llength $misses] - 10}] more)" : ""}]"
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { microns $value }
}

set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die  die_x0  die_y0  die_x1  die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------
# Synthesized cells and macros over the core: taps are left out, and each scan
# flop counts as the plain flop that synthesis gave.
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {^SDFHx([123])_ASAP7_75t_([LR])$} [$master getName] -> size flavour]} {
      set master [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  set misses {}
  if {abs($utilization - $core_utilization) > 0.005} {
    lappend misses [format "%.1f%% against %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  }
  verdict "starting utilization [format %.1f%% [expr {100 * $utilization}]]" $misses
}

# ---------------------------------------------------------------------------
# Macro keep-outs
# ---------------------------------------------------------------------------
set misses {}
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $macro_keepout + 0.001}] [expr {$y0 - $macro_keepout + 0.001}] \
                    [expr {$x1 + $macro_keepout - 0.001}] [expr {$y1 + $macro_keepout - 0.001}]]
  foreach row [$block getRows] {
    if {[overlap $keepout [box_of [$row getBBox]]]} {
      lappend misses "row [$row getName] inside the keep-out of [$macro getName]"
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [overlap $keepout [box_of [$cell getBBox]]]} {
      lappend misses "[$cell getName] inside the keep-out of [$macro getName]"
    }
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box_of [$macro getBBox]] [box_of [$other getBBox]]]} {
      lappend misses "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "macro keep-outs of $macro_keepout um" $misses

# ---------------------------------------------------------------------------
# Macro orientation and pin edges
# ---------------------------------------------------------------------------
# The cache stands at the west edge and the node memories in two columns,
# the eastern one flush with the core edge. Every macro's pins face logic:
# the strip in front of its pin edge lies in the core and holds no macro.
set misses {}
set unions  [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
              [lmap macro $macros { if {[[$macro getMaster] getName] eq "fakeram_256x64"} { set macro } else continue }]]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  switch -- $master {
    fakeram_256x128 { set role cache; set want $cache_orient }
    fakeram7_256x32 { set role east;  set want $east_orient }
    fakeram_256x64  {
      set role [expr {$macro eq [lindex $unions end] ? "east" : "west"}]
      set want [set ${role}_orient]
    }
    default         { lappend misses "[$macro getName] is no SRAM of the plan"; continue }
  }
  if {[$macro getOrient] ne $want} {
    lappend misses "[$macro getName] ($role) is [$macro getOrient], not $want"
  }

  # pin edge from the signal pins' shapes
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pin_x [expr {([microns [[$iterm getBBox] xMin]] + [microns [[$iterm getBBox] xMax]]) / 2}]
  }
  set mean  [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set faces [expr {$mean > ($x0 + $x1) / 2 ? "east" : "west"}]
  set face_want [expr {$role eq "east" ? "west" : "east"}]
  if {$faces ne $face_want} {
    lappend misses "[$macro getName] ($role) has its pins on the $faces edge, not the $face_want"
  }
  set depth [expr {2 * $macro_keepout + 1.0}]
  set front [expr {$faces eq "east" ? [list $x1 $y0 [expr {$x1 + $depth}] $y1] : [list [expr {$x0 - $depth}] $y0 $x0 $y1]}]
  if {[lindex $front 0] < $core_x0 || [lindex $front 2] > $core_x1} {
    lappend misses "[$macro getName] has its pins against the core edge"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap $front [box_of [$other getBBox]]]} {
      lappend misses "[$macro getName] has its pins facing [$other getName]"
    }
  }

  # placement at the edges
  if {$role eq "cache" && $x0 - $core_x0 > $site} {
    lappend misses "[$macro getName] is [format %.3f [expr {$x0 - $core_x0}]] um from the west core edge"
  }
  if {$role eq "east" && $core_x1 - $x1 > $site} {
    lappend misses "[$macro getName] is [format %.3f [expr {$core_x1 - $x1}]] um from the east core edge"
  }
}
verdict "macro orientation and pin edges" $misses

# ---------------------------------------------------------------------------
# SRAM supply
# ---------------------------------------------------------------------------
# Each SRAM's supply bars on M4 take vias from the M5 straps.
set misses {}
foreach macro $macros {
  set box [box_of [$macro getBBox]]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4" && [overlap $box [box_of $shape]]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend misses "[$macro getName] has no via on its $net_name bars"
    }
  }
}
verdict "grid reaches every SRAM" $misses

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set interface_of {}
set order 0
foreach {interface names} $north_interfaces {
  foreach name $names {
    dict set interface_of $name [list $order $interface]
  }
  incr order
}
set misses {}
set north  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $port ""]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misses "$port has [llength $pins] pins"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_of $shape] x0 y0 x1 y1
  set layer [[$shape getTechLayer] getName]
  set edge  [expr {abs($y1 - $die_y1) < 0.01 ? "north" : abs($x0 - $die_x0) < 0.01 ? "west" :
                   abs($x1 - $die_x1) < 0.01 ? "east" : abs($y0 - $die_y0) < 0.01 ? "south" : "inside"}]
  switch -- $base {
    scan_in  { set want west;  set want_layer $side_pin_layer }
    scan_out { set want east;  set want_layer $side_pin_layer }
    default  { set want north; set want_layer $north_pin_layer }
  }
  if {$edge ne $want} {
    lappend misses "$port on the $edge edge, not the $want"
  }
  if {$layer ne $want_layer} {
    lappend misses "$port on $layer, not $want_layer"
  }
  if {$want eq "north"} {
    if {![dict exists $interface_of $base]} {
      lappend misses "$port belongs to no interface"
    } else {
      lappend north [list [expr {($x0 + $x1) / 2}] $port {*}[dict get $interface_of $base]]
    }
  }
}

# interfaces in data-flow order, each in one run
set last -1
foreach pin [lsort -real -index 0 $north] {
  lassign $pin x port order interface
  if {$order < $last} {
    lappend misses "$port ($interface) at x [format %.3f $x] breaks the interface order"
  }
  set last [expr {max($last, $order)}]
}
verdict "pin edges, layers and interface groups" $misses

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set misses {}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  if {[lindex [split $range -] end] ne $top_layer} {
    lappend misses "routing range $range does not end at $top_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend misses "[$net getName] has a wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend misses "[$bterm getName] has a pin on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        lappend misses "supply pin [$bterm getName] on [$layer getName], not $top_layer"
      }
    }
  }
}
verdict "routing layers up to $top_layer" $misses

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Chains are traced from each scan_in through buffers and inverters, from
# QN to the next SI, to a scan_out.
proc passes_through {master_name} {
  regexp {^(BUF|INV|HB|CKINV)} $master_name
}

# sink pins and ports reached from a net through buffers and inverters
proc reached {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes_through [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  return $sinks
}

# the clock port that drives a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

if {$stage eq "place"} {
  set misses  {}
  set chained {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set roots  {}
    set end    ""
    while {$net ne "NULL" && $length <= 2 * $scan_chain_limit} {
      set next NULL
      foreach sink [reached $net] {
        lassign $sink kind object
        if {$kind eq "port"} {
          if {[string match scan_out* $object]} {
            set end $object
          }
        } elseif {[[$object getMTerm] getName] eq "SI"} {
          if {$next ne "NULL"} {
            lappend misses "chain $k forks at [[$object getInst] getName]"
          }
          set next [$object getInst]
        }
      }
      if {$next eq "NULL" || $end ne ""} break
      if {[dict exists $chained [$next getName]]} {
        lappend misses "[$next getName] is on chains [dict get $chained [$next getName]] and $k"
        break
      }
      dict set chained [$next getName] $k
      dict set roots [clock_root [$next findITerm CLK]] 1
      if {[string match *reset_sync* [$next getName]]} {
        lappend misses "reset synchroniser [$next getName] is on chain $k"
      }
      incr length
      set last $next
      set net  [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$k\]"} {
      lappend misses "chain $k ends at '$end', not scan_out\[$k\]"
    }
    if {$length > $scan_chain_limit} {
      lappend misses "chain $k holds $length flops, over $scan_chain_limit"
    }
    if {[dict size $roots] != 1} {
      lappend misses "chain $k mixes clocks [dict keys $roots]"
    }
    if {$length && [string match *reset_sync* [$last getName]]} {
      lappend misses "chain $k ends on reset synchroniser [$last getName]"
    }
    puts "chain $k: $length flops, clock [dict keys $roots], ends at $end"
  }
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $chained [$cell getName]]} {
      lappend misses "[$cell getName] is on no chain"
    }
  }
  verdict "scan chains: $scan_chains of at most $scan_chain_limit flops, one clock each" $misses

  # scan enable tree: buffers only, fanout bounded, every scan flop reached
  set misses  {}
  set reached {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] > $scan_fanout} {
      lappend misses "[$net getName] drives [llength $loads] pins, over $scan_fanout"
    }
    foreach iterm $loads {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        lappend misses "[$inst getName] inverts the scan enable"
      } else {
        dict set reached [$inst getName] 1
      }
    }
  }
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $reached [$cell getName]]} {
      lappend misses "[$cell getName] takes no scan enable from the tree"
    }
  }
  verdict "scan enable tree of fanout $scan_fanout at most" $misses
}

# any miss fails the run
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
