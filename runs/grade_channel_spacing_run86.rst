.. ===========================================================================
.. grade_channel_spacing_run86.rst : runs 86 to 89, the grade's channel port
.. nets spaced apart
.. ===========================================================================

==================================================================
Runs 86 to 89: The Grade's Channel Port Nets Spaced Apart
==================================================================

The grade's top failed sign-off's electrical check on three pins at SS,
the loads of the port nets ``leaf_data[5]``, ``leaf_data[120]`` and
``leaf_data[7]`` at 111.4, 110.7 and 110.2 ps against 110 ps (run 82).
These nets run about 94 um up the middle channel from their south pins,
where no row stands for a buffer. Runs are listed in the following table.

===  =====================  ===================================  ======  =====  =======
Run  Configuration          Verdict or checks                    Setup   Hold   Minutes
===  =====================  ===================================  ======  =====  =======
86   bvh_refit_8533         SIGNOFF FAIL, on the pending slew    +61.8   +10.1  114
                            row that nothing fails under; open:
                            goals
87   bvh_refit_8533b        laid out again from the settings     \-      \-     12
                            with the spacing: equal byte for
                            byte to runs 72 and 74
88   bvh_refit              global route again from the new      \-      \-     2
                            script: equal byte for byte to run
                            76
89   bvh_refit_8533         slack and electrical with that row   +61.8   +10.1  28
                            removed: both pass
===  =====================  ===================================  ======  =====  =======

Slack is in ps, setup at SS and hold at FF, at 0.9375 ns and 10 ps of hold
uncertainty. Minutes are those of the sign-off command alone on 8 threads
(run 89 on 4), beside the layout runs, and of each layout run from the
stage that changed.

Cause
=====

Sign-off's extraction of run 82 gives ``leaf_data[5]`` 20.0 fF, of which
17.0 fF couple to its neighbours on the bus, which the router laid at the
least spacing along the channel, and one resistor of 1,097 Ohm, its 94 um
run up the channel. Its driver is the BUFx4 that the constraints give every
input port. That net was timed again in the open timer that sign-off runs,
from run 82's own inputs, with its parasitics scaled and those of
``leaf_data[120]`` and ``leaf_data[7]`` with it (a probe, its scripts not
kept), as listed in the following table.

=======================================  ========================
Parasitics of the three nets             Slew at ``hold370101/A``
=======================================  ========================
as extracted                             111.4 ps
resistance over 200 Ohm halved,          109.7 ps
capacitance 15% more (a wider wire)
capacitance a quarter less               86.2 ps
=======================================  ========================

The load that the driving cell sees sets the slew, and the wire's
resistance hardly does, so a wider wire, the attempt left open in run 82's
record, would not serve. A wider spacing takes the coupling away.

Spacing
=======

The grade's global route gives the 131 channel port nets (``leaf_*`` and
``irq_done``, held to M5 to M7 as before) a non-default rule of spacing
0.072 um on M5 and 0.096 um on M6 and M7, one track more than the least,
so that no two of them run on neighbouring tracks (commit c1c151a). The
grade's top was laid out again from its floorplan, since the setting lives
in the grade's settings file, in 11 minutes on 8 threads. Global routing
ends with 3 tracks of overflow in three gcells at the south end of the
middle channel, where the nets turn in from their pins (1 track before),
and detailed routing with no marker.

Timed in the open timer on the new layout's own extraction in sign-off's
manner (``flow/eco_extract.tcl``), ``leaf_data[5]`` has 10.5 fF, 7.1 fF of
it coupled, and the worst load of any channel port net reads 95.0 ps at
SS, that of ``leaf_data[97]``, where the worst three read 111.4, 110.7 and
110.2 ps before.

Run 86 judged that layout whole. Every check passes but two: the goal,
which ``signoff/pending`` lists, and the electrical check, whose only
failure is the pending row of the three pins, under which nothing fails
any more::

    FAIL  electrical   13 of 14 items passed, 2474 s
            fail pending/slew/*/SS: nothing fails under the pending row bvh_refit_8533:electrical:slew/*/SS: remove the row
    PASS  slack        39 of 39 items passed, 2484 s
    PASS  ir           2 of 2 items passed, 4655 s
    PASS  routing      6 of 6 items passed, 5942 s
    SIGNOFF FAIL bvh_refit_8533 (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed, and run 89 judged slack and the electrical check on
the same layout: every slew and capacitance item passes at every corner
and mode, the worst slew at SS being the output port ``leaf_ready`` at
103.8 ps::

    PASS  electrical   13 of 13 items passed, 1652 s
    PASS  slack        39 of 39 items passed, 1653 s

Setup slack is +61.8 ps at SS, against +19.6 ps on run 82's layout, and
hold slack +10.1 ps at FF. The static drop is 1.64% VDD and 1.72% VSS at the top. The
grade's layout was built twice, from the setting alone and from the
committed settings with their comments, and the two are equal byte for
byte at every stage. The flow's own final report, on the router's
extraction, reads one net over 110 ps (111.5 ps, a load buffer's input in
the band), which sign-off's extraction does not. Its own checks pass on
it, as listed in the following table.

===============================  =================================================
Check                            Result
===============================  =================================================
Targets                          SLVT 8.44% of cells, hold buffers 4.66% of cell
                                 area, channels 9.88 um, aspect 6.74 : 1, drop
                                 1.88% VDD and 1.98% VSS summed with the slice's
Flat timing                      +33.6 ps setup at SS, +6.1 ps hold at FF, every
                                 mode and corner
Scan shift of the top's chains   two-state and four-state pass
Clock slew                       68.4 ps at SS, both modes
Skew between the clock pins      80.3 / 74.2 ps at SS, 52.4 / 39.0 at TT,
                                 32.6 / 21.8 at FF (``make clock-pin-skew``)
===============================  =================================================

Revision B and the base
=======================

Revision B's settings take the grade's file, so they unset the spacing:
revision B and its metal change keep the layout of runs 72 and 74, which
their own layout run will replace. Laid out again from the new settings
(run 87), revision B's top is equal byte for byte to that of runs 72 and
74 at every stage from the floorplan to the GDS. The base's top reran its
global route from the changed script (run 88), which gives the same
database, so its routed and final databases are unchanged as well.

Not run
=======

The spacing on revision B's and the metal change's tops, whose pin on
``leaf_data[111]`` stays at 113.3 ps (pending), and their whole sign-off
after it.
