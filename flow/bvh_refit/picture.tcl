# ===========================================================================
# picture.tcl : picture of the placed top
# ===========================================================================
source flow/platform.tcl
set build build/bvh_refit$grade_suffix

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(SLICE_LEF)
read_def $build/3_place.def

# cells and slices, without the supply grid and rails
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 4800 {*}$options $build/bvh_refit_placed.png
