# ===========================================================================
# scenes.tcl : top database, modes and corners for timing
# ===========================================================================
# Sourced with $database and $corners set. Each corner takes the slice's
# own timing view of that corner.
set read_files {}
foreach corner $corners {
  set ${corner}_top_files [concat [set ${corner}_liberty_files] [list $::env(SLICE_VIEWS)_$corner.lib]]
  foreach file [set ${corner}_top_files] {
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
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_top_files]
  }
}

# The scenes must stand before the constraints are read, since the port
# budgets are measured on them once the tree is built. They are read again
# whenever the wires change much, to measure the budgets anew. For repair
# the inputs keep the extra hold margin of the settings; reports of the
# final layout read the constraints as they are.
proc read_constraints {{repair 1}} {
  foreach mode {func shift} clock {core_clk scan_clk} {
    read_sdc -mode $mode $::sdc_dir/bvh_refit.$mode.sdc
    if {!$repair} {
      continue
    }
    set_mode $mode
    set inputs [get_ports {leaf_valid leaf_data[*] m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*]
                           m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid
                           scan_in[*]}]
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::input_hold_margin}] $inputs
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

# The tree builder does not wait for the core tree with the lite_clk tree,
# whose clock is generated outside the unit. Delay cells are put in at the
# lite_clk root, one at a time, until the lite_clk registers are clocked
# with the mean of the core_clk registers at the slow corner. Crossings
# between the two then need few hold cells. The script given renews the
# parasitics after each cell.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc balance_lite_clock {refresh} {
  set block     [ord::get_db_block]
  set lite_pins [all_registers -clock_pins -clock lite_clk]
  set core_pins {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend core_pins $pin
    }
  }

  set box      [[$block findBTerm lite_clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}]]
  set added    {}
  set gap      [expr {[mean_arrival $core_pins] - [mean_arrival $lite_pins]}]
  while {$gap > $::lite_delay_step / 2 && [llength $added] < $::lite_delay_limit} {
    set root [get_full_name [get_nets -of_objects [get_ports lite_clk]]]
    lappend added [insert_buffer -buffer_cell $::lite_delay_cell -net $root -location $location \
                     -buffer_name lite_clock_delay -net_name lite_clock_delay]
    eval $refresh
    set gap [expr {[mean_arrival $core_pins] - [mean_arrival $lite_pins]}]
  }
  puts [format "lite_clk balance: %d cells added at the root, core registers %.1f ps later" \
    [llength $added] $gap]
  set_dont_touch $added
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
