# ===========================================================================
# views.tcl : top abstract and timing views for hand-off
# ===========================================================================
source flow/platform.tcl
set build build/bvh_refit$grade_suffix
if {[info exists ::env(VIEW_BUILD)]} {
  set build $::env(VIEW_BUILD)
}
set view  $::env(VIEW)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/bvh_refit.lef
  exit
}

# ---------------------------------------------------------------------------
# Corner order of written views
# ---------------------------------------------------------------------------
# CHECK_VIEWS lists Liberty files from the fastest corner to the slowest.
# Every clock-to-output arc must grow from each file to the next. A view
# written with several corners loaded takes the slow corner's arcs, which
# hides hold misses at the level above. Each arc is read as its largest
# first table entry: the late arc at the least input slew and load.
proc clock_to_output {file_name} {
  set arcs    {}
  set pin     ""
  set related ""
  set edge    0
  set table   0
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set edge    0
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line]} {
      set edge 1
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      set table 0
      set key [list $pin $related]
      if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
        dict set arcs $key $value
      }
    }
  }
  close $channel
  return $arcs
}

if {$view eq "check"} {
  set files  $::env(CHECK_VIEWS)
  set faults [expr {[llength $files] < 2}]
  if {$faults} {
    puts "FAIL corner order: [llength $files] views given, two or more needed"
  }
  foreach faster [lrange $files 0 end-1] slower [lrange $files 1 end] {
    set fast_arcs [clock_to_output $faster]
    set slow_arcs [clock_to_output $slower]
    set label     [format "corner order %s < %s" [file tail $faster] [file tail $slower]]
    set wrong     {}
    set ratios    {}
    dict for {key fast} $fast_arcs {
      if {![dict exists $slow_arcs $key]} {
        lappend wrong [format "%s from %s: only in %s" {*}$key [file tail $faster]]
        continue
      }
      set slow [dict get $slow_arcs $key]
      lappend ratios [expr {double($fast) / $slow}]
      if {$fast >= $slow} {
        lappend wrong [format "%s from %s: %.1f ps against %.1f ps" {*}$key $fast $slow]
      }
    }
    dict for {key slow} $slow_arcs {
      if {![dict exists $fast_arcs $key]} {
        lappend wrong [format "%s from %s: only in %s" {*}$key [file tail $slower]]
      }
    }

    set facts [format "%d clock-to-output arcs" [dict size $fast_arcs]]
    if {[llength $ratios]} {
      set ratios [lsort -real $ratios]
      append facts [format ", ratio from %.2f to %.2f" [lindex $ratios 0] [lindex $ratios end]]
    }
    if {[llength $wrong] || ![dict size $fast_arcs]} {
      puts "FAIL $label: $facts, [llength $wrong] out of order"
      foreach entry [lrange $wrong 0 9] { puts "  $entry" }
      incr faults
      continue
    }
    puts "PASS $label: $facts"
    foreach key [lrange [lsort [dict keys $fast_arcs]] 0 4] {
      puts [format "  %-24s from %-8s %7.1f ps against %7.1f ps" {*}$key \
        [dict get $fast_arcs $key] [dict get $slow_arcs $key]]
    }
  }
  exit [expr {$faults > 0}]
}

# ---------------------------------------------------------------------------
# Timing view of one corner and mode
# ---------------------------------------------------------------------------
# VIEW_MODE is func, the default, or shift. The slices are timed by their
# view of the same mode, whose ports held constant carry no arcs.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "VIEW_MODE $mode: func or shift expected"
}
set slice_view $::env(SLICE_VIEWS)_$view.lib
if {$mode ne "func"} {
  set slice_view $::env(SLICE_VIEWS)_${mode}_$view.lib
}

# One corner a session, with the slice's own view of that corner: with
# several corners loaded, every view takes the slow corner's clock-to-output.
# The port drivers are left out, since the model would count the clock
# port's driver into every arc.
foreach file [concat [set ${view}_liberty_files] [list $slice_view]] {
  read_liberty $file
}
read_db $build/6_final.odb

file mkdir $build/views
set constraints [open $sdc_dir/bvh_refit.$mode.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/bvh_refit.$mode.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/bvh_refit.$mode.sdc
read_spef $build/6_final.spef

# The func view's name carries no mode, as the slice's does.
set model bvh_refit_$view
if {$mode ne "func"} {
  set model bvh_refit_${mode}_$view
}
write_timing_model -library_name $model -cell_name bvh_refit $build/$model.lib
