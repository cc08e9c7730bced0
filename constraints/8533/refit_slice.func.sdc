# ===========================================================================
# 8533/refit_slice.func.sdc : slice constraints, functional mode, LPDDR5X-8533 grade
# ===========================================================================
# Times in ps, capacitances in fF.
#
# Follows constraints/refit_slice.func.sdc of the base revision line for
# line. The hold uncertainty of every clock (10 ps) and the data transition
# limit (110 ps) are the next stepping's, and the functional clocks run at
# 0.9375 ns (core) and 1.875 ns (register clock) (specification,
# section "LPDDR5X-8533 grade").

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates and limits
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_max_transition 110             [current_design]
set_max_transition 80  -clock_path [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top's side of every link gets 600 ps for its register and up to 500 um
# of repeated wire, and the slice keeps the rest of the cycle.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_budget  600

# leaf work
set_input_delay  {*}$core_outside -max $link_budget [get_ports {leaf_valid leaf_data[*]}]
set_input_delay  {*}$core_outside -min 0            [get_ports {leaf_valid leaf_data[*]}]
set_output_delay {*}$core_outside -max $link_budget [get_ports leaf_credit]
set_output_delay {*}$core_outside -min 0            [get_ports leaf_credit]

# vertex reads and fills
set_input_delay  {*}$core_outside -max $link_budget [get_ports {miss_ready fill_*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {miss_ready fill_*}]
set_output_delay {*}$core_outside -max $link_budget [get_ports {miss_valid miss_index[*] miss_tag[*]}]
set_output_delay {*}$core_outside -min 0            [get_ports {miss_valid miss_index[*] miss_tag[*]}]

# update links
set_input_delay  {*}$core_outside -max $link_budget [get_ports {upd_out_credit[*] upd_in_valid upd_in_data[*]}]
set_input_delay  {*}$core_outside -min 0            [get_ports {upd_out_credit[*] upd_in_valid upd_in_data[*]}]
set_output_delay {*}$core_outside -max $link_budget [get_ports {upd_out_valid upd_out_data[*] upd_in_credit}]
set_output_delay {*}$core_outside -min 0            [get_ports {upd_out_valid upd_out_data[*] upd_in_credit}]

# topology, configuration and status
set_input_delay  {*}$core_outside -max $link_budget [get_ports {meta_* cfg_*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {meta_* cfg_*}]
set_output_delay {*}$core_outside -max $link_budget [get_ports stat_*]
set_output_delay {*}$core_outside -min 0            [get_ports stat_*]

# scan chain ends
set_input_delay  {*}$core_outside -max $link_budget [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max $link_budget [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out[*]]

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------
# rst_n reaches only the reset synchroniser, which takes it at any time, so
# its path is bounded rather than timed to a clock edge, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
set_false_path -hold -from [get_ports rst_n]
