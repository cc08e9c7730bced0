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
# Timing view of one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output. The port drivers are left out, since the model
# would count the clock port's driver into every arc.
foreach file [set ${view}_liberty_files] {
  read_liberty $file
}
read_db $build/6_final.odb

file mkdir $build/views
set constraints [open $sdc_dir/refit_slice.func.sdc]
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
