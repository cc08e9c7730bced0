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
# Timing view of one corner
# ---------------------------------------------------------------------------
# One corner a session, with the next-stepping slice's view of that corner,
# and no port drivers, as for the base views.
foreach file [concat [set ${view}_liberty_files] [list $::env(SLICE_VIEWS)_$view.lib]] {
  read_liberty $file
}
read_db $build/6_final.odb

file mkdir $build/views
set constraints [open constraints/eco/bvh_refit.func.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/bvh_refit.func.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/bvh_refit.func.sdc
read_spef $build/6_final.spef
write_timing_model -library_name bvh_refit_$view -cell_name bvh_refit $build/bvh_refit_$view.lib
