# ===========================================================================
# 8533/bvh_refit.shift.sdc : top constraints, scan shift mode, LPDDR5X-8533 grade
# ===========================================================================
# Times in ps, capacitances in fF.
#
# Follows constraints/bvh_refit.shift.sdc of the base revision line for
# line. The hold uncertainty of every clock (10 ps) and the data transition
# limit (110 ps) are the next stepping's; the shift clock stays at 10 ns (specification,
# section "LPDDR5X-8533 grade").

# ---------------------------------------------------------------------------
# Scan clocks
# ---------------------------------------------------------------------------
create_clock -name scan_clk      -period 10000 [get_ports clk]
create_clock -name scan_lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_lite_clk}]
set_clock_uncertainty -hold  10 [get_clocks {scan_clk scan_lite_clk}]

# chains shift through the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports lite_rst_n]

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
set_max_transition 80  -clock_path [get_clocks {scan_clk scan_lite_clk}]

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
set lite_outside [at_mean_arrival scan_lite_clk]
set shift_budget 4000

# scan chain ends
set_input_delay  {*}$scan_outside -max $shift_budget [get_ports scan_in[*]]
set_input_delay  {*}$scan_outside -min 0             [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max $shift_budget [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0             [get_ports scan_out[*]]

# functional core ports, which still reach the clock gates and macros
set core_inputs  [get_ports {leaf_valid leaf_data[*] m_axi_arready m_axi_rid[*] m_axi_rdata[*]
                             m_axi_rresp[*] m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready
                             m_axi_bresp[*] m_axi_bvalid}]
set core_outputs [get_ports {leaf_ready irq_done m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*]
                             m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready
                             m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
                             m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid
                             m_axi_bready}]
set_input_delay  {*}$scan_outside -max $shift_budget $core_inputs
set_input_delay  {*}$scan_outside -min 0             $core_inputs
set_output_delay {*}$scan_outside -max $shift_budget $core_outputs
set_output_delay {*}$scan_outside -min 0             $core_outputs

# functional register block ports
set lite_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$lite_outside -max $shift_budget $lite_inputs
set_input_delay  {*}$lite_outside -min 0             $lite_inputs
set_output_delay {*}$lite_outside -max $shift_budget $lite_outputs
set_output_delay {*}$lite_outside -min 0             $lite_outputs
