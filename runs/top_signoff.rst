.. ===========================================================================
.. top_signoff.rst : first routed top and its whole sign-off
.. ===========================================================================

=========================================
Run 11: First Whole Sign-off of the Top
=========================================

Run 11 takes the top from its floorplan to GDS with the scan chains of run
9 and the ``lite_clk`` root delay of run 10, and signs it off whole. The
core tree reaches the six slice clock pins 274 to 293 ps after the clock
port at SS on the extracted layout, and each slice adds about 191 ps inside,
so the slices' registers are clocked 6 to 25 ps before the top's (mean
490 ps). The register block's ``lite_clk`` registers (mean 445 ps) came out
23 ps before the core registers beside them (mean 468 ps), although the
estimate at the tree had balanced them within 11 ps of the core mean. The
stages from the floorplan to the GDS took about 8 minutes on 8 threads, of
which detailed routing took under one, and the whole sign-off took 77
minutes with about 24 GB in use at its peak.

The slack of each mode and corner, from the sign-off command's extraction,
is listed in the following table. No endpoint fails, so every total is zero.

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +74.7        +31.6
func     TT      +188.9       +20.2
func     FF      +254.5       +13.1
shift    SS      +5502.6      +31.6
shift    TT      +5638.9      +20.2
shift    FF      +5704.5      +13.1
=======  ======  ===========  ==========

The other figures of the run are listed in the following table. Those
marked as the flow's come from its own extraction in the final stage.

=========================================================  ============================
Figure                                                     Value
=========================================================  ============================
Cells of the top, taps and fill aside                      59,035 (8,629 um2)
Band repeaters, repair buffers, clock cells                12,651, 13,682, 642
Hold cells                                                 6,930, 4.85% of cell area
SLVT cells                                                 0%
Global route overflow, router markers                      68, 0
Clock skew, port skew (sign-off)                           41.9 ps, 18.3 ps
Clock slew at any tree pin, SS, TT, FF (own check)         65.2, 60.7, 59.4 ps (limit 80)
Power of the workload, of which slices                     252.4 mW, 243.6 mW
Nets over 110 ps (flow's)                                  183, 166 of them band repeater inputs
Endpoints short at 10 ps of hold uncertainty (flow's)      0
=========================================================  ============================

The sign-off ends as follows::

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    2 of 3 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V6.S.1-2-3: 36289 of 'Min. spacing between V6 : 45nm'
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.7821 % (at most 2), 33.5 mV at g_slice[3].u_slice
           fail drop/VSS: 3.7903 % (at most 2), 26.5 mV at g_slice[4].u_slice
   FAIL  goals        2 of 3 items passed
           fail bench_cycles_per_triangle: 1.458 (at most 0.7)
   ERROR record       runs/signoff.csv has no row for bvh_refit
   SIGNOFF FAIL bvh_refit (not signed off): 24 passed; failed: structure,
   crossings, ir, drc, goals, record

Structure failed on 85 constant outputs and 64 unread inputs that the
interface fixes (single 32-byte INCR beats, aligned vertex reads, the zero
bits of a record beat, the unused fourth word of a vertex). They are now
listed with their reasons, and a run of the structure check alone then
passed 7 of 7 items. Crossings failed because the reset check sees the six
slices' ``rst_n`` pins and not the synchroniser inside each; they now have
an entry of their own, which has not been run. The V6 markers lie in the
band's via stacks from the M2 rails to the M7 straps, whose cuts pdngen put
34 nm apart; those stacks now take the 78 nm cut pitch of the slice grid.
The static drop, the throughput goal and the record stand open in the
pending list with their causes.

The 183 nets over 110 ps are mostly band wires between repeaters about
90 um apart, which routing took onto slower layers than the placement
estimate, so the next stepping needs more than resizing there. Of 1,938
DRC windows the deck ran on 388, and 288,123 markers in 17 rules that
stock blocks also break were not judged.

Runs 12 and 13 rebuilt the top with the wider cut pitch in the band's via
stacks. Run 12 also balanced the ``lite_clk`` root to the core registers
beside the register block and trimmed it again on the extracted layout,
and run 13 went back to the balance of run 11. Both put five cells at the
root, and both came out with 14,250 to 14,279 hold cells, 9.6% of the cell
area against the 8% limit, where run 11 had 4.85%. Most of them came from
hold repair at global route (8,755 cells in run 12, 3,584 in run 11). Their
nets over 110 ps doubled to 389 and 390. The cause was not found, and
neither layout was signed off. The flow's figures of run 13 are listed in
the following table.

==========================================  ============================
Figure (flow's extraction)                  Run 13
==========================================  ============================
Setup at SS, hold at FF                     +51.3 ps, +12.1 ps
Cells, taps and fill aside                  65,200 (9,029 um2)
Hold cells                                  14,250, 9.62% of cell area
Global route overflow, router markers       69, 0
Nets over 110 ps                            390
Endpoints short at 10 ps of hold            0
==========================================  ============================
