# ===========================================================================
# pins.tcl : top pins by interface and edge
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build build/bvh_refit$grade_suffix

foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_db $build/2_1_floorplan.odb
read_sdc $sdc_dir/bvh_refit.func.sdc

# ---------------------------------------------------------------------------
# Edges
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set band_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]]
set band_top    [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# The middle channel lies between the two middle slices.
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_edges [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set slice_edges    [lsort -real -index 0 $slice_edges]
set middle_slice   [expr {[llength $slice_edges] / 2}]
set channel_west   [lindex $slice_edges [expr {$middle_slice - 1}] 1]
set channel_east   [lindex $slice_edges $middle_slice 0]
set channel_middle [expr {($channel_west + $channel_east) / 2}]

set band_span  [format "%.3f-%.3f" [expr {$band_bottom + $pin_corner_clearance}] [expr {$band_top - $pin_corner_clearance}]]
set axi_span   [format "%.3f-%.3f" [expr {$channel_middle - $axi_pin_span / 2}] [expr {$channel_middle + $axi_pin_span / 2}]]
set clock_span [format "%.3f-%.3f" [expr {$channel_middle - $clock_pin_span / 2}] [expr {$channel_middle + $clock_pin_span / 2}]]
set leaf_span  [format "%.3f-%.3f" [expr {$channel_west + $pin_corner_clearance / 2}] [expr {$channel_east - $pin_corner_clearance / 2}]]

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------
# AXI4 master over the hub, clocks and core reset in the middle
set_io_pin_constraint -pin_names [get_ports {clk lite_clk rst_n}] -region top:$clock_span
set_io_pin_constraint -pin_names [get_ports m_axi_*]              -region top:$axi_span

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# leaf stream and done interrupt below the middle channel
set_io_pin_constraint -pin_names [get_ports {leaf_* irq_done}] -region bottom:$leaf_span

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------
# AXI4-Lite, its reset and the scan inputs beside the register block, scan
# outputs at the east end, all level with the band. The lite_clk chain
# holds the register block's flops alone, so its output stays on the west
# edge: from there to the east edge takes about 860 ps of repeated wire,
# against the 450 ps functional budget of every port.
set lite_scan_out  "scan_out\[[expr {$first_top_chain + $core_scan_chains}]\]"
set east_scan_outs [lmap port [get_ports scan_out*] {
  expr {[get_full_name $port] eq $lite_scan_out ? [continue] : $port}
}]
set_io_pin_constraint -pin_names [get_ports {s_axil_* lite_rst_n scan_en scan_in*}] -region left:$band_span
set_io_pin_constraint -pin_names [get_ports $lite_scan_out]                         -region left:$band_span
set_io_pin_constraint -pin_names $east_scan_outs                                    -region right:$band_span

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_clearance -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $build/2_2_pins.odb
write_def $build/2_2_pins.def
