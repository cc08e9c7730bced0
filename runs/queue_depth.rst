.. ===========================================================================
.. queue_depth.rst : choice of the vertex miss queue depth
.. ===========================================================================

==================================
Run 2: Vertex Miss Queue Depth
==================================

The specification sizes the slice at 24,000 cells and lets the vertex miss
queue depth (``MISS_QUEUE_DEPTH``) move between 8 and 24 to reach it, with at
least the depth that the in-order release needs. The gather's unit bench
measured 3.58 cycles a triangle at depth 14, 3.46 at depth 16 and 4.03 at
depth 12, at 85% hits and a 40-cycle read latency, so 14 is the least depth
that stays inside the slice's 4 cycles a triangle with margin, and 16 or more
meets the 3.45-cycle port bound.

The slice was synthesized at three depths from the same RTL, with the
project's synthesis script at the SS corner. The cell counts are listed in the
following table.

=====  ======  ==================  ==============================
Depth  Cells   Against 24,000      Estimate before repair (ps)
=====  ======  ==================  ==============================
16     23,634  -366                -103.6 worst, -4,230 total
17     23,808  -192                -130.9 worst, -206,506 total
18     24,570  +570                -174.5 worst, -195,822 total
=====  ======  ==================  ==============================

Depth 17 comes nearest to 24,000 cells. Its synthesis estimate of negative
slack is larger than at 16, because the head select of 17 entries needs one
more mux level. The placed slice was therefore rebuilt at depth 17 before
the change was kept. It placed at 61% utilisation with a worst slack of
+79.9 ps and no negative slack at SS in ``func``, against +64.8 ps at depth
16, so the estimate's figures did not carry into placement.

Depth 17 is the default of ``refit_slice``. The scan chains then hold 11,015
flip-flops, about 918 in each of the twelve chains.
