.. ===========================================================================
.. slice_signoff.rst : whole sign-off of the routed slice
.. ===========================================================================

=====================================
Run 6: Whole Sign-off of the Slice
=====================================

Run 6 takes the slice of run 2 from its floorplan, with the stacked SRAMs
apart (run 3), through placement, the clock tree, global and detailed route,
fill, GDS and the views for the top. Its clock tree reaches the SRAMs from the free-running register
tree (run 5), its constraints follow the built tree at every stage, and hold
and limits are repaired once more on the extracted layout (run 4). The stages
from the clock tree to the views took 2 min 19 s on 8 threads, and the whole
sign-off 8 min 15 s, with 4.9 GB in its largest process.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  drc          3 of 3 items passed, 293 s
   PASS  clocks       10 of 10 items passed, 489 s
   figures: ... setup_slack_ns=0.053948 hold_slack_ns=0.011192 ...
   SIGNOFF FAIL refit_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals

Every check of the layout passed. The seven that failed all run the slice
bench, which does not build yet because the bench's file list lacks the
model and scene packages that it imports. Power, static drop and the
throughput goals were therefore not measured, and stand as open items with
that cause. The placement stage's own drop estimate, at the timer's default
activity, is 0.53% on VDD and 0.52% on VSS against the 1.0% share of the
slice.

The slack of each mode and corner, from the sign-off command's extraction, is
listed in the following table. No endpoint fails, so every total is zero.

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +53.9        +28.3
func     TT      +154.6       +20.0
func     FF      +205.8       +11.2
shift    SS      +5654.8      +28.3
shift    TT      +5754.6      +20.0
shift    FF      +5805.8      +11.2
=======  ======  ===========  ==========

The other figures of the run are listed in the following table. Those
marked as the flow's come from its own extraction in the final stage.

=========================================================  ============================
Figure                                                     Value
=========================================================  ============================
Clock latency, mean at SS, TT, FF                          190.7, 139.1, 111.2 ps
Clock skew among registers (sign-off)                      14.3 ps
Port registers from the mean arrival, worst                6.8 ps (limit 50)
Clock slew at register pins, TT (sign-off)                 44.0 ps (limit 60)
Clock slew at any tree pin, SS, TT, FF (own check)         68.5, 51.0, 46.7 ps (limit 80)
SRAM clock arrival at SS, against the register mean        152 to 223 ps, mean 210 ps
Hold cells                                                 2,214 cells, 2.26% of area
SRAM inputs with none, one or two hold cells               244, 105, 53 of 402
SLVT cells                                                 0%
Cells, taps and fill aside                                 30,674 (6,054 um2)
Utilisation                                                62.5%
Global route overflow                                      0
Router markers, DRC markers outside the stock rules        0, 0
Nets over 110 ps (flow's)                                  17, worst 124.8 ps
Endpoints short at 10 ps of hold uncertainty (flow's)      0
=========================================================  ============================

The hold cells include those that the router's repair adds where hold is met
by less than its allowance for coupling, at global route and after detailed
route. With them every endpoint still meets hold at 10 ps of uncertainty (the
worst, at FF, would keep 6.2 ps), so the next stepping needs no hold cells in
the slice, while its 17 nets between 110 and 125 ps need larger drivers.

Two SRAMs of the node columns are clocked 57 ps before the register mean at
SS (late arrivals by the flow's timer), because the nearest leaves of the
free-running tree take their clock from shallower branches. Timing passes with this, and it eases hold into those
SRAMs, but the tree does not balance them. The DRC deck ran on 38 of the
die's 190 windows, as the sign-off command draws them, and 24,654 markers in
ten rules that stock blocks break too were not judged. The kit has no
antenna rules, and the slice bench did not run, so gate-level simulation,
coverage and mutants are not covered by this run.
