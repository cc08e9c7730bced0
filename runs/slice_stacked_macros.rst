.. ===========================================================================
.. slice_stacked_macros.rst : router markers between stacked SRAMs
.. ===========================================================================

============================================
Run 3: Router Markers Between Stacked SRAMs
============================================

The first routed slice, from the placed database of run 2 through the clock
tree, global route and detailed route, ended with two markers that the router
could not clear. Both are metal spacing on M4, where an SRAM of the upper row
sits on the one below it in the same column.

.. code-block:: text

   Violations left: 2 Metal Spacing on M4.
     1 at ( 120.65 46.32 ) - ( 120.67 46.37 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 170.69 46.32 ) - ( 170.77 46.37 ): pins or wires hemmed in by obstructions or supply wires

The floorplan stacked each column with no gap, so the upper macro stood on
the lower one at 46.32 um. The lowest pin of a ``fakeram_256x64`` or
``fakeram7_256x32`` lies 0.048 um above its bottom edge, on M4, and the lower
macro blocks M4 up to its top edge. The wide-metal spacing of M4 is 0.072 um,
so the pin shape itself is too close to the obstruction below, in both
columns, and no wiring can mend it.

The upper macro of each column now stands two M4 tracks (0.096 um) above the
lower one. The offset keeps every macro pin on an M4 track, and the column
still fits in the same 332 rows, so the outline, the pins and the top's view
of the slice are unchanged. The floorplan check passes as before.

The results before and after the change are listed in the following table.
Slack is not given for this run, because its global-route stage timed the
paths with ideal clocks (run 4).

=================  =============  =============
Figure             Run 3          Run 4
=================  =============  =============
Stack gap          0 um           0.096 um
Global overflow    0              0
Router markers     2 (M4)         0
Utilization        62.9%          62.2%
=================  =============  =============
