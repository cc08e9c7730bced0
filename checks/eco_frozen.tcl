# ===========================================================================
# eco_frozen.tcl : ECO layout against its base, macros and touched share
# ===========================================================================
# Two sessions, since one holds a single database. With CHECK_DUMP the base
# database is written to that table. With CHECK_START the ECO database is
# compared with such a table: every macro and hardened block keeps its cell,
# origin, orientation and status, die and core keep their boxes, and the
# instances added or moved stay within CHECK_LIMIT percent of the base's.
# Fill and taps are left out.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# ---------------------------------------------------------------------------
# Table of the base
# ---------------------------------------------------------------------------
if {[info exists ::env(CHECK_DUMP)]} {
  set table [open $::env(CHECK_DUMP) w]
  puts $table [join [list die {*}[box [$block getDieArea]]] \t]
  puts $table [join [list core {*}[box [$block getCoreArea]]] \t]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    puts $table [join [list [expr {[$master isBlock] ? "macro" : "cell"}] [$inst getName] [$master getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \t]
    incr count
  }
  close $table
  puts "REPORT base table: $count instances written to $::env(CHECK_DUMP)"
  exit
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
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

set start    [dict create]
set macros   [dict create]
set outline  [dict create]
set unparsed 0
set table [open $::env(CHECK_START)]
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    die - core {
      dict set outline [lindex $fields 0] [lrange $fields 1 end]
    }
    macro - cell {
      if {[llength $fields] != 7} {
        incr unparsed
        continue
      }
      lassign $fields kind name master x y orient status
      dict set start $name [list $master $x $y $orient]
      if {$kind eq "macro"} {
        dict set macros $name [list $master $x $y $orient $status]
      }
    }
    "" {}
    default {
      incr unparsed
    }
  }
}
close $table
if {$unparsed || [dict size $start] == 0 || [dict size $outline] != 2} {
  puts "FAIL base table: $::env(CHECK_START) not understood ($unparsed stray lines, [dict size $start] instances)"
  exit 1
}

# macros and blocks as they stood
set misses {}
foreach {name place} $macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misses "$name is gone"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne $place} {
    lappend misses "$name was [join $place { }], is [join $now { }]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $macros [$inst getName]]} {
    lappend misses "[$inst getName] is new"
  }
}
verdict "macros" "[dict size $macros] macros and blocks compared in cell, origin, orientation and status" $misses

# die and core
set misses {}
foreach part {die core} rect [list [$block getDieArea] [$block getCoreArea]] {
  if {[box $rect] ne [dict get $outline $part]} {
    lappend misses "$part was [dict get $outline $part], is [box $rect]"
  }
}
verdict "outline" "die and core compared" $misses

# instances added or moved
set added 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] was_master was_x was_y was_orient
  lassign [$inst getLocation] x y
  if {$x != $was_x || $y != $was_y || [$inst getOrient] ne $was_orient} {
    incr moved
  }
}
set limit $::env(CHECK_LIMIT)
set share [expr {100.0 * ($added + $moved) / [dict size $start]}]
set misses {}
if {$share > $limit} {
  lappend misses [format "%.2f%% of the base's instances added or moved, over %.1f%%" $share $limit]
}
verdict "added or moved" [format "%d added and %d moved of %d, %.2f%% (limit %.1f%%)" \
  $added $moved [dict size $start] $share $limit] $misses

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
