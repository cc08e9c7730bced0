# ===========================================================================
# eco_views.tcl : next-stepping slice abstract and timing view
# ===========================================================================
source flow/platform.tcl
set build $::env(ECO_BUILD)
set view  $::env(VIEW)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/refit_slice.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner and mode
# ---------------------------------------------------------------------------
# One corner a session, and no port drivers, as for the base views.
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
set constraints [open constraints/eco/refit_slice.$mode.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/refit_slice.$mode.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/refit_slice.$mode.sdc
read_spef $build/6_final.spef

# The func view's name carries no mode, as for the base views.
set model refit_slice_$view
if {$mode ne "func"} {
  set model refit_slice_${mode}_$view
}
write_timing_model -library_name $model -cell_name refit_slice $build/$model.lib
