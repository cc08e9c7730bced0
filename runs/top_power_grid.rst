.. ===========================================================================
.. top_power_grid.rst : top grid density against the static drop
.. ===========================================================================

==================================
Top Power Grid and Static Drop
==================================

The whole sign-off of run 11 read a static drop of 4.78% on VDD and 3.79% on
VSS at the slices, against the top's share of 2.0%. The six slices draw
243.6 mW of the unit's 252.4 mW, and the drop stands at their supply pins.
Each slice joins the top's grid through its M6 pins, which M7 straps cross
at 10.8 um, and the current then climbs to M8 straps at 21.6 um and to the
M9 straps at 43.2 um that carry the unit's supply pins.

The grid was varied on the floorplan of the top alone, with each slice at
its own sign-off power of 40.6 mW (run 7) and no top cell, by the estimate
of ``make grid-drop-top`` (``flow/bvh_refit/grid_drop.tcl``). That estimate
runs in OpenROAD, because the router's own drop analysis spread a slice's
current over its pins far more evenly and read 7.9 mV where OpenROAD read
28.9 mV on the grid of runs 12 and 13 (the grid of run 11 with the
wider cut pitch of its via stacks). The results are listed in the following
table. The VSS figures were read for the last two grids only.

======  ==================  ===============  ===============  ==========  ==========
Grid    M7 over the slices  M8               M9               VDD drop    VSS drop
======  ==================  ===============  ===============  ==========  ==========
Before  10.8 um             1.6 um, 21.6 um  1.6 um, 43.2 um  4.14%       \-
A       10.8 um             1.6 um, 10.8 um  1.6 um, 43.2 um  3.19%       \-
B       10.8 um             1.6 um, 21.6 um  1.6 um, 21.6 um  3.13%       \-
C       5.4 um              1.6 um, 21.6 um  1.6 um, 43.2 um  2.81%       \-
D       10.8 um             2.0 um, 10.8 um  2.0 um, 21.6 um  2.30%       \-
E       5.4 um              2.0 um, 10.8 um  2.0 um, 21.6 um  1.10%       1.55%
F       5.4 um              2.0 um, 5.4 um   2.0 um, 21.6 um  0.84%       1.23%
======  ==================  ===============  ===============  ==========  ==========

No single change reaches the share, since the drop is spread over the three
spans. Grid E is taken: M7 over the slices at twice the density, and M8 and
M9 at their widest of 2.0 um and at twice the density. The top routes no
signal above M7, so M8 and M9 cost no routing, and the M7 straps over the
slices take 20% of a layer that carries only a few wires there. Grid F
leaves more margin on VSS but fills 74% of M8, which was not tried for
spacing. The estimate leaves out the top's own cells (8.8 mW), which added
about a sixth to the drop of run 11, so grid E is expected near 1.3% on VDD
and 1.8% on VSS. The sign-off of the first layout on grid E (run 15) gives
the figure that counts.

The estimate fails as it should against a limit of 1.0%
(``make grid-drop-top GRID_DROP_LIMIT=1.0``: ``FAIL grid drop VSS: 10.85 mV,
1.55% at the slices``).
