# ===========================================================================
# endpoint_classes.tcl : failing setup paths of a layout by class
# ===========================================================================
# CHECK_LEVEL (slice or top), CHECK_DATABASE, CHECK_SPEF and CHECK_SDC (the
# functional constraints to judge by); the top also takes SLICE_VIEW (the
# slice's slow Liberty view). Timed at the slow corner, as sign-off does.
source flow/platform.tcl
foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(CHECK_LEVEL) eq "top"} {
  read_liberty $::env(SLICE_VIEW)
}
read_db $::env(CHECK_DATABASE)
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# A class is the unit or port of the start and of the end, with bus
# indices dropped.
proc unit_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set classes [dict create]
set count   0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set start [unit_of [get_full_name [$path startpoint]]]
  set end   [unit_of [get_full_name [$path endpoint]]]
  set slack [expr {1e12 * [$path slack]}]
  set key   "$start -> $end"
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] number worst
    dict set classes $key [list [incr number] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
  incr count
}
puts [format "failing endpoints %d" $count]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::classes $a] 1] < [lindex [dict get $::classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
  lassign [dict get $classes $key] number worst
  puts [format "class %8.1f ps %5d  %s" $worst $number $key]
}
