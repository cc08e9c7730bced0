# ===========================================================================
# 8533/bvh_refit.func.sdc : top constraints, functional mode, LPDDR5X-8533 grade
# ===========================================================================
# Times in ps, capacitances in fF.
#
# Follows constraints/bvh_refit.func.sdc of the base revision line for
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

# ---------------------------------------------------------------------------
# Register clock
# ---------------------------------------------------------------------------
# lite_clk is divided by two outside the unit and arrives on its own port,
# rising with clk, so it is declared as generated from clk and every crossing
# between the two is timed as a synchronous path.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold  10 [get_clocks lite_clk]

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
set_max_transition 80  -clock_path [get_clocks {core_clk lite_clk}]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# AXI4 masters, north edge
set axi_inputs  [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast
                            m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*]
                            m_axi_arburst[*] m_axi_arvalid m_axi_rready m_axi_awaddr[*]
                            m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awvalid
                            m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay  {*}$core_outside -max 400 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# leaf work and done interrupt, south edge
set_input_delay  {*}$core_outside -max 450 [get_ports {leaf_valid leaf_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {leaf_valid leaf_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {leaf_ready irq_done}]
set_output_delay {*}$core_outside -min 0   [get_ports {leaf_ready irq_done}]

# AXI4-Lite slave, west edge
set lite_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$lite_outside -max 1000 $lite_inputs
set_input_delay  {*}$lite_outside -min 0    $lite_inputs
set_output_delay {*}$lite_outside -max 1000 $lite_outputs
set_output_delay {*}$lite_outside -min 0    $lite_outputs

# scan chain ends
set_input_delay  {*}$core_outside -max 450 [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Each reset reaches only its own domain's reset synchroniser, which takes it
# at any time, so its path is bounded rather than timed to a clock edge, and
# it has no hold check. One core period is the bound: rst_n runs from the
# middle of the north edge to the register block's synchroniser at the west
# end and to every slice, and all of them must assert within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] 937.5
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
