# ===========================================================================
# picture_routed.tcl : picture of the routed top
# ===========================================================================
source flow/platform.tcl
set build build/bvh_refit$grade_suffix

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(SLICE_LEF)
read_def $build/6_final.def

# cells, slices and signal wires, without the supply grid and fill
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $build/bvh_refit_routed.png
