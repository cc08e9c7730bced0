# ===========================================================================
# scenes.tcl : slice database, modes and corners for timing
# ===========================================================================
# Sourced with $database and $corners set. The SRAM views serve every corner
# and are read once.
set read_files {}
foreach corner $corners {
  foreach file [set ${corner}_liberty_files] {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}
read_db $database
source $platform/setRC.tcl

# both modes, each at every corner
foreach mode {func shift} {
  set_mode $mode
}
foreach mode {func shift} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_liberty_files]
  }
}

# The scenes must stand before the constraints are read, since the port
# budgets are measured on them once the tree is built. They are read again
# whenever the wires change much, to measure the budgets anew.
proc read_constraints {} {
  foreach mode {func shift} {
    read_sdc -mode $mode $::sdc_dir/refit_slice.$mode.sdc
  }
  set_mode func
}
read_constraints

# scan_en is a constant in both modes, so repair would pass over its buffer
# tree. The tree is repaired with the constant lifted for the call.
proc repair_electrical {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  read_constraints
}

# worst and total slack of every scene, in ps, one line each
proc report_scene_slacks {file_name} {
  set report [open $file_name w]
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $report [format "%-6s %-11s WNS %8.1f ps  TNS %10.1f ps" $check [$scene name] $worst $total]
    }
  }
  close $report
}

# A speed grade may let setup repair change cells to the threshold voltages
# that vt_swap_cells names, which stay barred otherwise, and change nothing
# else in that pass.
proc swap_threshold_voltages {} {
  if {![info exists ::vt_swap_cells]} {
    return
  }
  unset_dont_use $::vt_swap_cells
  repair_timing -setup -setup_margin $::setup_margin -sequence vt_swap
  set_dont_use $::vt_swap_cells
}
