`verilator_config
// ===========================================================================
// scan_shift_top.vlt : build options of the top scan shift bench
// ===========================================================================

// Each slice is built once as a block of its own, because verilating the
// six flattened copies takes several times longer.
hier_block -module "refit_slice"
