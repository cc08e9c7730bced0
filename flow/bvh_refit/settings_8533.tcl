# ===========================================================================
# settings_8533.tcl : top layout settings of the LPDDR5X-8533 grade
# ===========================================================================
# Sourced at the end of settings.tcl when the grade is built, so a value set
# here replaces the base revision's.

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# SLVT cells take part in one pass of setup repair that only swaps threshold
# voltages, at global route and on the extracted layout.
set vt_swap_cells {*_ASAP7_75t_SL}
lappend dont_use_cells {*}$vt_swap_cells

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Port registers stand at their pins: the read data capture and the miss
# flags that m_axi_arready loads under the AXI4 pins on the north edge, and
# the leaf stream's registers and clock gates
# over the middle channel, up which the south pins' wires run. Name
# patterns, edge, the box's offset from the channel, its width and its
# depth (um).
set port_groups {
  axi_read  {u_read_master.fill_* u_read_master.rready_q* u_read_master.returned_q*
             u_read_master.error_valid_q* u_read_master.u_fill_gate.* u_read_master.full_q*
             u_read_master.ready_q*}
            north 0.0 240.0 8.0
  leaf_port {u_leaf_steer.*}
            south 0.0 64.0 16.0
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Global routes overflowed beside the band's M7 straps over the hub, where
# each via stack from a rail takes M4 and M6 tracks from the band's long
# wires. Every rail keeps its first cut at each strap, the rails of a net
# are joined under the strap by an M3 strap as wide as the stacks, and the
# stacks above M3 stand on every sixth rail. Each rail then meets every
# strap. With stacks on every second rail and no M3 strap, the hub's rails
# met every second strap and the top's static drop at the hub reached
# 3.52% VDD and 2.48% VSS (run 77).
set band_rail_strap_width 0.496
set band_stack_step       6

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The leaf stream's and the interrupt's nets run about 94 um up the middle
# channel, where no row stands for a buffer, and three of them reached
# 116 ps at SS in sign-off's extraction (run 39). They are held
# to M5 to M7 from the first global route on.
set channel_ports       {leaf_* irq_done}
set channel_port_layers M5-M7

# Of the 20 fF of such a net, 17 fF coupled to its neighbours on the bus,
# which lay at the least spacing, and the port's BUFx4 driving cell set the
# slew into that load: halving the wire's resistance moved its load's slew
# from 111.4 to 109.7 ps, a quarter less capacitance to 86.2 ps (run 82's
# extraction, timed again). The nets are kept a track apart on M5 to M7 by
# a non-default spacing (um), which left leaf_data[5] 10.5 fF, 7.1 of it
# coupled, and every channel port load under 110 ps at SS (run 86).
set channel_port_spacing {M5 0.072 M6 0.096 M7 0.096}

# M7 straps in the middle channel take tracks from those nets, and join
# no slice, so the grade's straps stand over the slices alone. A slice's
# supply pins start this far in from its edges (um).
set m7_slices_only  1
set slice_pin_inset 1.08

# The repair on extracted wires works on sign-off's extraction, since the
# router's own left three repeater inputs over 110 ps at SS that sign-off
# found (run 38).
set repair_extraction signoff

# The wires of the repair's own buffers are routed after it and can detour
# round the hub. Two of them read 115 and 123 ps at SS in sign-off's
# electrical check on revision B's first routed top, and a hold buffer and
# a repeater 111.4 and 110.7 ps on the grade's with the band's M3 straps
# (run 79). The routed layout is extracted and repaired once more.
set repair_rounds 2

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
# SLVT cells stand on their own implant, which only their own fill continues.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
