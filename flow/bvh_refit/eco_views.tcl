# ===========================================================================
# eco_views.tcl : next-stepping top abstract and timing views
# ===========================================================================
source flow/platform.tcl
set build $::env(ECO_BUILD)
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

# One corner a session, with the next-stepping slice's view of that corner,
# and no port drivers, as for the base views.
foreach file [concat [set ${view}_liberty_files] [list $slice_view]] {
  read_liberty $file
}
read_db $build/6_final.odb

file mkdir $build/views
set constraints [open constraints/eco/bvh_refit.$mode.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/bvh_refit.$mode.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/bvh_refit.$mode.sdc
read_spef $build/6_final.spef

# The func view's name carries no mode, as for the base views.
set model bvh_refit_$view
if {$mode ne "func"} {
  set model bvh_refit_${mode}_$view
}
write_timing_model -library_name $model -cell_name bvh_refit $build/$model.lib
