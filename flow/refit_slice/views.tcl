# ===========================================================================
# views.tcl : slice abstract and timing view for the top
# ===========================================================================
source flow/platform.tcl
set build build/refit_slice$grade_suffix
set view  $::env(VIEW)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The top routes over the slice on M7 alone, so every layer that the slice
# uses is blocked whole and only the pins stay open.
if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/refit_slice.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner and mode
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output. The port drivers are left out, since the model
# would count the clock port's driver into every arc.
foreach file [set ${view}_liberty_files] {
  read_liberty $file
}
read_db $build/6_final.odb

# VIEW_MODE is func, the default, or shift
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "VIEW_MODE $mode: func or shift expected"
}

file mkdir $build/views
set constraints [open $sdc_dir/refit_slice.$mode.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/refit_slice.$mode.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/refit_slice.$mode.sdc
read_spef $build/6_final.spef

# The func view's name carries no mode, since the top's flow reads it.
set model refit_slice_$view
if {$mode ne "func"} {
  set model refit_slice_${mode}_$view
}
write_timing_model -library_name $model -cell_name refit_slice $build/$model.lib
