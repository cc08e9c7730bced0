# ===========================================================================
# spare_clocks.tcl : clocks and scan chains of the spare flops
# ===========================================================================
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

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

# The kit's buffers, delay cells and inverters, the only cells that may
# stand between a clock port and a spare flop.
proc repeater_kind {master_name} {
  if {[regexp {^(BUFx|HB[0-9])} $master_name]} {
    return buffer
  }
  if {[regexp {^(INVx|CKINV)} $master_name]} {
    return inverter
  }
  return ""
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Spare flops by domain
# ---------------------------------------------------------------------------
set roots [dict create core clk lite lite_clk]
set flops {}
set misses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [$inst findITerm SI] eq "NULL"} continue
  if {![regexp {^spare_(core|lite)_} $name -> domain]} {
    lappend misses "$name names no domain (spare_core_ or spare_lite_)"
    continue
  }
  lappend flops [list $inst $domain]
}
set counts [dict create core 0 lite 0]
foreach entry $flops {
  dict incr counts [lindex $entry 1]
}
if {[llength $flops] == 0} {
  lappend misses "no spare flop (spare_core_* or spare_lite_* with a scan input) in $::env(CHECK_DATABASE)"
}
verdict "spare flop names" [format "%d core, %d lite" [dict get $counts core] [dict get $counts lite]] $misses

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# From each spare flop's clock pin back to a port, through buffers and
# inverters alone and in an even number of inversions, to the root of the
# domain that its name gives.
set misses {}
set deepest 0
foreach entry $flops {
  lassign $entry inst domain
  set root  [dict get $roots $domain]
  set iterm [$inst findITerm CLK]
  set net   [$iterm getNet]
  set path  {}
  set inversions 0
  set reached ""
  while {$net ne "NULL" && [llength $path] < 64} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set reached "undriven net [$net getName]"
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set reached $object
      break
    }
    set master_name [[[$object getInst] getMaster] getName]
    set repeater    [repeater_kind $master_name]
    if {$repeater eq ""} {
      set reached "[pin_name $object] ($master_name)"
      break
    }
    if {$repeater eq "inverter"} {
      incr inversions
    }
    lappend path [[$object getInst] getName]
    set net [[first_pin [$object getInst] input] getNet]
  }
  set deepest [expr {max($deepest, [llength $path])}]
  if {$reached ne $root} {
    lappend misses "[$inst getName] ($domain) is clocked from $reached, not from the $root port"
  } elseif {$inversions % 2} {
    lappend misses "[$inst getName] takes $root inverted ($inversions inverters)"
  }
}
verdict "spare clocks" [format "%d flops on free-running leaves of their domain's port, up to %d repeaters deep" \
  [llength $flops] $deepest] $misses

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each spare flop is followed back from SI to a scan_in port and on from QN
# to a scan_out port, through other flops' SI to QN, through buffers and
# inverters, and through a hardened block from its scan_in to its scan_out.
proc chain_end {start direction} {
  set block [ord::get_db_block]
  set iterm $start
  set seen  [dict create]
  while {1} {
    if {[dict exists $seen [pin_name $iterm]]} {
      return "a loop at [pin_name $iterm]"
    }
    dict set seen [pin_name $iterm] 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open at [pin_name $iterm]"
    }

    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        return "undriven at [pin_name $iterm]"
      }
      lassign $driver kind object
      if {$kind eq "port"} {
        return $object
      }
      set inst [$object getInst]
      set pin  [[$object getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_out(\[\d+\])$} $pin -> index]} {
        set iterm [$inst findITerm scan_in$index]
      } elseif {$pin eq "QN" && [$inst findITerm SI] ne "NULL"} {
        set iterm [$inst findITerm SI]
      } elseif {[repeater_kind [[$inst getMaster] getName]] ne ""} {
        set iterm [first_pin $inst input]
      } else {
        return "[pin_name $object] ([[$inst getMaster] getName])"
      }
      continue
    }

    # Forward, the nearest scan input or scan_out port behind the net's
    # repeaters. QN also feeds the flop's own logic, so other loads and
    # repeaters that lead nowhere are passed over.
    set next    ""
    set pending [list $net]
    for {set depth 0} {$depth < 8 && $next eq "" && [llength $pending]} {incr depth} {
      set later {}
      foreach level_net $pending {
        foreach bterm [$level_net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
          }
        }
        foreach load [$level_net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set pin  [[$load getMTerm] getName]
          if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} $pin -> index]} {
            set next [$inst findITerm scan_out$index]
          } elseif {$pin eq "SI"} {
            set next [$inst findITerm QN]
          } elseif {[repeater_kind [[$inst getMaster] getName]] ne ""} {
            set output [[first_pin $inst output] getNet]
            if {$output ne "NULL"} {
              lappend later $output
            }
            continue
          }
          if {$next ne ""} break
        }
        if {$next ne ""} break
      }
      set pending $later
    }
    if {$next eq ""} {
      return "no scan input behind [$net getName]"
    }
    set iterm $next
  }
}

set misses {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set head [chain_end [$inst findITerm SI] back]
  set tail [chain_end [$inst findITerm QN] forward]
  if {![string match scan_in* $head] || ![string match scan_out* $tail]} {
    lappend misses "[$inst getName] runs from $head to $tail"
    continue
  }
  regexp {\[(\d+)\]} $head -> first
  regexp {\[(\d+)\]} $tail -> last
  if {$first ne $last} {
    lappend misses "[$inst getName] runs from $head to $tail, which are different chains"
  }
}
verdict "spare chains" [format "%d flops each between a scan_in and the scan_out of its chain" \
  [llength $flops]] $misses

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
