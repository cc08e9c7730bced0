.. ===========================================================================
.. top_lite_scan_chain.rst : top scan chains and the lite_clk chain's output
.. ===========================================================================

=========================================
Run 9: Top Scan Chains at Placement
=========================================

Run 9 places the top with its own flops swapped for scan flops after the
floorplan (9,667 flops) and stitched after global placement into chains 12
to 14 (``core_clk``, 3,186 to 3,187 flops each) and chain 15 (``lite_clk``,
107 flops). Chains 0 to 11 run through the six slices in the RTL. Floorplan,
pins, grid and placement took 43 s on 8 threads.

With every scan output on the east edge, the worst functional path at SS
(ideal clocks) ran from the register block at the west end to
``scan_out[15]``, through ten band repeaters along the strip::

   Startpoint: u_lite_regs.w_data_q[31]$_DFFE_PP_ (clocked by lite_clk)
   Endpoint:   scan_out[15] (output port clocked by core_clk)
        784.70 v band_repeater199797/Y (BUFx6f_ASAP7_75t_L)
        859.76 v scan_out[15] (out)
       -450.00  520.00   output external delay
       -339.76   slack (VIOLATED)

The ``lite_clk`` chain holds only the register block's flops, which sit at
the west end, and every port keeps the specification's 450 ps functional
budget, so no repeater spacing brings 1,100 um of wire within it. The
output of chain 15 was therefore placed on the west edge beside its input,
and the outputs of the other chains stay on the east edge. This departs
from the pin plan's east edge for scan outputs in that one pin.

The figures before and after the move are listed in the following table.

===========================  ===================  ===================
Figure (SS, ideal clocks)    Chain 15 out east    Chain 15 out west
===========================  ===================  ===================
Worst setup slack            -339.8 ps            -83.1 ps
Total negative slack         -1,465 ps            -1,904 ps
Worst hold slack             +17.3 ps             +20.9 ps
Band repeaters               12,678 on 3,181      12,651 on 3,182
===========================  ===================  ===================

The worst path after the move runs from the write master's beat pointer to
``m_axi_wdata`` through the select of 256 data bits, 83 ps short before any
timing repair. The same RTL placed without scan flops had missed by 23 ps,
so the scan flops' slower clock-to-output costs about 60 ps here. Timing
repair after the clock tree closes it (run 11). No shift simulation of the
top's chains was run.
