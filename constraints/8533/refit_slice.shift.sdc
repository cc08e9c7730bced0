# ===========================================================================
# 8533/refit_slice.shift.sdc : slice constraints, scan shift mode, LPDDR5X-8533 grade
# ===========================================================================
# Times in ps, capacitances in fF.
#
# Follows constraints/refit_slice.shift.sdc of the base revision line for
# line. The hold uncertainty of every clock (10 ps) and the data transition
# limit (110 ps) are the next stepping's; the shift clock stays at 10 ns (specification,
# section "LPDDR5X-8533 grade").

# ---------------------------------------------------------------------------
# Scan clock
# ---------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# chains shift through the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# the reset is held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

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
set_max_transition 80  -clock_path [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set shift_budget 4000

# scan chain ends
set_input_delay  {*}$scan_outside -max $shift_budget [get_ports scan_in[*]]
set_input_delay  {*}$scan_outside -min 0             [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max $shift_budget [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0             [get_ports scan_out[*]]

# functional ports, which still reach the clock gates and macros
set functional_inputs  [get_ports {leaf_valid leaf_data[*] miss_ready fill_* upd_out_credit[*]
                                   upd_in_valid upd_in_data[*] meta_* cfg_*}]
set functional_outputs [get_ports {leaf_credit miss_valid miss_index[*] miss_tag[*] upd_out_valid
                                   upd_out_data[*] upd_in_credit stat_*}]
set_input_delay  {*}$scan_outside -max $shift_budget $functional_inputs
set_input_delay  {*}$scan_outside -min 0             $functional_inputs
set_output_delay {*}$scan_outside -max $shift_budget $functional_outputs
set_output_delay {*}$scan_outside -min 0             $functional_outputs
