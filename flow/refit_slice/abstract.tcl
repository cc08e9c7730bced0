# ===========================================================================
# abstract.tcl : slice LEF abstract for the top
# ===========================================================================
# The top routes over the slice on M7 alone, so every layer that the slice
# uses is blocked whole and only the pins stay open.
set build build/refit_slice

read_db $build/3_place.odb
write_abstract_lef -bloat_occupied_layers $build/refit_slice.lef
