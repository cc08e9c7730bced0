# ===========================================================================
# settings.tcl : slice layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# As in synthesis, fractional sizes crowd the pins. The HB delay cells among
# them stay barred until hold repair, or buffering would take them for the
# smallest buffers.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization  0.53
set core_margin       1.08
set macro_keepout     2.16
set top_layer         M6

# M1 holds only the cells' own pins, so routing starts on M2
set signal_layers     M2-M6
set clock_layers      M4-M6

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so macros stand
# on that step in y and their M4 pins sit on tracks.
set macro_step_y      2.16

# The lowest pin of a stacked macro lies 0.048 um above its bottom edge, and
# the wide-metal spacing to the macro below is 0.072 um, so stacked macros
# stand two M4 tracks apart.
set macro_stack_gap   0.096

# macros by data flow, west to east
set cache_orient      MY
set west_orient       MY
set east_orient       R0
set west_units        {u_leaf_queue.* u_vertex_gather.* u_leaf_reducer.*}
set east_units        {u_inbound_queue.* u_node_update.* u_outbound_link.*}

# pins
set north_pin_layer   M5
set side_pin_layer    M6
set pin_group_gap     16
set north_interfaces {
  leaf      {leaf_valid leaf_data leaf_credit}
  vertex    {miss_valid miss_ready miss_index miss_tag fill_valid fill_tag fill_data}
  control   {meta_valid meta_entry meta_data cfg_pass_tag cfg_start cfg_sweep
             stat_idle stat_ready stat_error_valid stat_error_code stat_error_node}
  global    {clk rst_n scan_en}
  arrivals  {upd_in_valid upd_in_data upd_in_credit}
  outbound  {upd_out_valid upd_out_data upd_out_credit}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_pitch        0.54
set m5_strap_pitch    2.7
set m6_strap_pitch    5.4
set m5_strap_width    0.12
set m5_strap_spacing  0.072
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set tap_distance      25

# drop estimate at the slow corner, SRAMs at their estimated powers (W)
set supply_voltage    0.63
set sram_power        {fakeram_256x128 0.006 fakeram_256x64 0.004 fakeram7_256x32 0.0025}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set placement_density 0.60
set slew_margin       10
set cap_margin        10
set scan_chains       12
set scan_chain_limit  1000
set scan_fanout       24
set scan_buffer       BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers keep the insertion delay, and with it the 5% derate, short.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer  M5
set clock_skew_limit  25

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set setup_margin      10
set hold_margin       5
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# each SRAM input that misses hold gets this pair, not a chain of buffers
set sram_hold_delay   HB4xp67_ASAP7_75t_R
set sram_hold_buffer  BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
if {$grade ne ""} {
  source flow/refit_slice/settings_$grade.tcl
}
