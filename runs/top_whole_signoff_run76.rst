.. ===========================================================================
.. top_whole_signoff_run76.rst : runs 76 to 82, whole sign-off of the tops
.. ===========================================================================

==================================================================
Runs 76 to 82: Whole Sign-off of the Mended Tops
==================================================================

The tops laid out on the grid up to M7 (runs 61 to 75) were judged whole,
one run at a time with ``--record``, on the same machine and builds. The
grade's whole run failed its static drop, so the grade's top was laid out
again on revision B's band grid and judged again. Runs are listed in the
following table.

===  =====================  ===================================  ======  =====  =======
Run  Configuration          Verdict or checks                    Setup   Hold   Minutes
===  =====================  ===================================  ======  =====  =======
76   bvh_refit              SIGNOFF OPEN, 28 passed; open:       +38.1   +7.7   75
                            goals
77   bvh_refit_8533         SIGNOFF FAIL, 27 passed; failed:     +17.1   +10.1  99
                            ir; open: goals (layout of run 73)
78   bvh_refit_eco          stopped after 25 minutes, its first  \-      \-     \-
                            12 checks passed, for the grade's
                            runs
79   bvh_refit_8533         power, ir, slack and electrical on   +19.6   +10.0  61
                            the layout with the band's M3
                            straps: 3 pass, 1 slew fails
80   bvh_refit_8533         stopped after 27 minutes, once run   \-      \-     \-
                            79 read the slew misses
81   bvh_refit_8533b        layout rebuilt twice from the moved  \-      \-     15, 10
                            settings: equal byte for byte
82   bvh_refit_8533         SIGNOFF OPEN, 27 passed; open:       +19.6   +10.0  83
                            electrical (3 pins), goals
===  =====================  ===================================  ======  =====  =======

Slack is in ps, setup at SS and hold at FF, at 0.9375 ns and 10 ps of hold
uncertainty for the grade. Minutes are those of the run, on 8 threads but for run 79 on 4, beside the layout runs.

Base
====

Run 76 gave the figures of run 69 to the last digit, with the record
renewed by run 75, and is open on the throughput goal alone. Its static drop
is 0.95% VDD and 0.94% VSS over the M7 pins, and the clock slew check after
it read 70.1 ps at SS::

    PASS  ir           2 of 2 items passed, 3920 s
    PASS  routing      6 of 6 items passed, 4500 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN bvh_refit (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Grade's static drop
===================

Run 77 judged the grade's top of run 73, on the grid with M7 straps over
the slices alone and the band's via stacks on every second rail. Every
check passed but the static drop::

    FAIL  ir           0 of 2 items passed, 4920 s
            fail drop/VDD: 3.5227 % (at most 2), 24.7 mV at _36703_ (548.073, 103.41)
            fail drop/VSS: 2.4756 % (at most 2), 17.3 mV at _28202_ (553.608, 157.68)

The worst drop of each 20 um column of the band, read from sign-off's node
voltages, is listed in the following table. It stays under 10 mV along the
strip but for the hub and the leaf port's registers around the middle
channel (x 535 to 599 um), and a smaller peak at x 820 um.

==============  =======  =======
Columns (um)    VDD mV   VSS mV
==============  =======  =======
500 to 520      7.9      8.8
520 to 540      19.6     12.2
540 to 560      24.7     17.3
560 to 580      19.6     16.1
580 to 600      10.4     12.9
820 to 840      15.1     9.8
==============  =======  =======

Where the band's stacks stand on every second rail of a net, each rail
meets every second strap, and the middle channel holds no strap of its own
in the grade's family. Revision B's band grid joins the rails of a net
under each M7 strap by an M3 strap and keeps the stacks above M3 on every
sixth rail, so that every rail meets every strap. On the same floorplan it
read 1.17% VDD and 1.47% VSS (run 74). That setting moved from revision B's
settings to the grade's (commit 0e38f3d), which leaves revision B's values
unchanged, and the grade's top was laid out again from its floorplan
(11 minutes on 8 threads). Global routing now ends with 1 track of
overflow, against 38 on the layout of run 73, and detailed routing with no
marker.

Run 79 judged that layout's power, static drop, slack and slew alone. Its
static drop passed at 1.66% VDD and 1.71% VSS against the top's 2%, where
run 77 read 3.52% and 2.48%::

    drop/VDD 1.6581 % (at most 2), 11.6 mV at clkbuf_leaf_18_clk (560.682, 104.49)
    drop/VSS 1.713 % (at most 2), 12 mV at clkbuf_6_0__f_clk (179.874, 93.42)

Its slack passed, at +19.6 ps setup and +10.0 ps hold, and its electrical
check failed on three pins at SS in both modes::

    fail slew/func/SS: 3 pins over; worst hold370101/A 0.1114 ns (at most 0.11), rebuffer371171/A 0.1107 ns (at most 0.11)

The third is ``rebuffer371190/A`` at 110.2 ps. The three are the loads of
the port nets ``leaf_data[5]``, ``leaf_data[120]`` and ``leaf_data[7]``,
which run about 94 um up the middle channel from their south pins with no
row for a buffer, the cause of revision B's pin (section 18.3 of the
specification). On the layout of run 73 the grade's worst pin at SS read
105.0 ps. The flow's timer, given sign-off's parasitics of run 79 or the flow's own
extraction in sign-off's manner, reads the same three pins at 111.6, 111.0
and 110.4 ps, while the router's extraction of the final stage reads them
at 92.1, 90.4 and 86.9 ps, so the flow's final report does not show them.
Revision B's second round of extraction and repair on the routed layout
moved to the grade's settings as well (commit 85ca48b), and on the grade
it changed no net::

    repair round 2: 0 nets routed again

The layout is therefore that of run 79, whose DEF the new one equals byte
for byte, and run 80, started on it before the second round, was stopped.
The three pins stand in ``signoff/pending`` with their figures and cause.

Run 82 judged that layout whole. It passes every check but the goal and the
three pins, which ``signoff/pending`` lists, with the static drop of run
79, and its clock slew check after it read 67.7 ps at SS::

    OPEN  electrical   11 of 13 items passed, 3660 s
    PASS  routing      6 of 6 items passed, 4955 s
    SIGNOFF OPEN bvh_refit_8533 (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its own checks on the same layout pass, as listed in the following table.

===============================  =================================================
Check                            Result
===============================  =================================================
Targets                          SLVT 9.78% of cells, hold buffers 4.79% of cell
                                 area, channels 9.88 um, aspect 6.74 : 1, drop
                                 1.90% VDD and 1.97% VSS summed with the slice's
Flat timing                      +13.2 ps setup at SS, +4.8 ps hold at FF, every
                                 mode and corner
Scan shift of the top's chains   two-state and four-state pass
===============================  =================================================

Revision B
==========

Revision B's settings file no longer holds the band grid or the second
repair round, which it now takes from the grade's. Its top was laid out
again from the floorplan after each of the two moves (run 81), and each
time the routed database, the final database and the DEF were equal to
those of runs 72 and 74 byte for byte, so its layout, its metal change and
their sign-off figures stand.

Views and the mutant
====================

The slices' Liberty views, which sign-off's slack check of each top reads
in place of flat timing, were checked again for corner order, since
several corners loaded in one session give the fast view the slow corner's
clock-to-output. Every one of the 305 clock-to-output arcs of each slice
configuration grows from fast to typical (ratio 0.75 to 0.80) and from
typical to slow (0.69 to 0.74), and each view is written in a session of
its own corner from constraints without a driving cell.

Each top's mutation check leaves the mutant 97 of the node update standing
(a replay in the merge stage holding back the slot). The top bench cannot
see it at the ports, since the cycle that it costs is free under the
Interface Specification, section 7.5. The replay order test now has a case
that catches it (commit dd67826), and ``make replay-order-fault`` plants it
as its fourth fault. Sign-off's control group still counts it a survivor,
at 95% against a bar of 70%.

Not run
=======

The whole sign-off of the next stepping's top (run 78 was stopped after 25
minutes so that the grade's runs could follow within the session) and of
revision B's top, whose layout is unchanged, and ``make signoff`` from a
clean checkout of these commits. No attempt was made at the channel's port
nets with a wider or more widely spaced wire. In the flow's sign-off-style
extraction ``leaf_data[5]`` has about 1.4 kOhm of wire and 20 fF, behind
the BUFx4 that the constraints give every input port.
