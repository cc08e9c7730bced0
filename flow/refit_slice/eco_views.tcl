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
# Timing view of one corner
# ---------------------------------------------------------------------------
# One corner a session, and no port drivers, as for the base views.
foreach file [set ${view}_liberty_files] {
  read_liberty $file
}
read_db $build/6_final.odb

file mkdir $build/views
set constraints [open constraints/eco/refit_slice.func.sdc]
set text        [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/refit_slice.func.sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/views/refit_slice.func.sdc
read_spef $build/6_final.spef
write_timing_model -library_name refit_slice_$view -cell_name refit_slice $build/refit_slice_$view.lib
