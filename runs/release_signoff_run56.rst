.. ===========================================================================
.. release_signoff_run56.rst : clean-checkout sign-off of release 1.2
.. ===========================================================================

======================================================
Runs 56 to 60: Clean-Checkout Sign-off of Release 1.2
======================================================

Release 1.2 was judged by one ``make signoff RELEASE=1.2
RELEASE_1_0_BUILD=<build of ba8172e> RELEASE_1_1_BUILD=<build of c461ffc>``
on a fresh clone of commit 591e866, with an empty ``build/`` folder and an
empty home folder, on 15 cores with the flow pinned to 8 threads. The
reference builds were the complete builds of the clean-checkout runs of
release 1.0 (runs 20 to 23) and release 1.1 (runs 43 and 44). The run built
both levels of revision B from synthesis to GDS, ran their whole sign-off
with ``--record`` (runs 56 and 57) and the project's clock slew check, ran
revision B's own checks, made the metal change on revision B's routed top,
ran its whole sign-off with ``--record`` (run 58) and its own checks,
rebuilt releases 1.0 and 1.1 and compared them with their reference builds
in a make of its own beside those steps, and gathered the hand-off of all
five revisions. No step was left out or run by hand. ``make`` ended with status 0. The
sign-off command found no reference copy of the locked limits for the
clone, so its lock check counted as not applicable there; ``signoff lock``
in the project's working checkout passed at the same commit. The clone's working tree was unchanged after the run: ``--record`` wrote to
``runs/signoff.csv`` the same figures that it held.

Verdicts
--------

The verdicts of the three new configurations are listed in the following
table.

===  ==========================  ===============================================  ===========
Run  Configuration               Verdict                                          Sign-off time
===  ==========================  ===============================================  ===========
56   ``refit_slice_8533b``       SIGNOFF PASS, 27 passed                          8 min
57   ``bvh_refit_8533b``         SIGNOFF OPEN, 26 passed, open: electrical,       71 min
                                 goals
58   ``bvh_refit_8533b_metal``   SIGNOFF OPEN, 27 passed, open: electrical,       84 min
                                 goals
===  ==========================  ===============================================  ===========

.. code-block:: text

   SIGNOFF PASS refit_slice_8533b: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

   OPEN  electrical   11 of 13 items passed, 2416 s
           fail slew/func/SS: 1 pins over; worst hold370898/A 0.1118 ns (at
           most 0.11) [open: 1 pin over 110 ps at SS in func and shift, ...]
           fail slew/shift/SS: 1 pins over; worst hold370898/A 0.1118 ns
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN bvh_refit_8533b (not signed off): 26 passed; open:
   electrical, goals; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 501 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  gatesim      24 of 24 items passed, 552 s
   OPEN  electrical   11 of 13 items passed, 3426 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN bvh_refit_8533b_metal (not signed off): 27 passed; open:
   electrical, goals; not applicable: lock, antenna, rebuilt, faults,
   record

The record check wrote the runs' figures to ``runs/signoff.csv`` and so
compared nothing; it passed in the ``--release`` run of the slice below,
which compares the figures with the file. The figures that the three runs
wrote equal those that runs 47, 51 and 55 had recorded, so the file did not
change. The slice gave setup +31.1 ps at SS and hold +8.4 ps at FF, a
static drop of 0.24% VDD and 0.25% VSS, 42.7 mW on the workload, and no
router or DRC marker. The top gave setup +33.2 ps at SS and hold +10.1 ps
at FF, one pin over 110 ps (``hold370898/A``, the load of ``leaf_data[0]``,
111.8 ps at SS), a static drop of 1.24% VDD and 1.67% VSS (at most 2%),
269.8 mW on the workload, and no router or DRC marker. Its LVS, which run 51
had failed on n-wells cut at the band's rail straps, passed with fill under
the straps. The metal configuration's frozen check found no cell added,
removed, resized or moved and 9 nets laid again against revision B's
routed top; equivalence with the patched RTL and gate simulation of the
patched bench on the changed netlist passed, and its timing, drop and power
figures equal revision B's: setup +33.2 ps, hold +10.1 ps, 1.67% of drop,
269.8 mW. It synthesized the patched RTL to 26,621 cells, against revision
B's 26,669. Its electrical check is open on the same pin as revision B's,
and its goals on the throughput goal alone.

The project's clock slew check passed on both levels in both modes at every
corner, with no stage after routing: 63.5 ps worst in the slice and 68.4 ps
in the top, at SS, against 80 ps::

   PASS clock slew func slow: 13576 pins, worst 63.5 ps at u_vertex_gather.line_valid_q\[19\]$_SDFFE_PP0P_/CLK, limit 80 ps
   PASS clock slew func slow: 14721 pins, worst 68.4 ps at clkbuf_leaf_0__12964_/A, limit 80 ps

Own checks
----------

``make own-checks-8533b`` passed every check on revision B's layouts::

   targets-slice            PASS    11 s
   targets-top              PASS    23 s
   flat-timing              PASS    49 s
   scan-shift-slice         PASS   102 s
   scan-shift-top           PASS   278 s
   reset-fourstate          PASS     0 s
   latency                  PASS    12 s
   replay-order             PASS     0 s
   bench-slice-replay-fault PASS    34 s
   spare-clocks-slice       PASS     1 s
   spare-clocks-top         PASS     8 s
   spare-clocks-slice-fault PASS     1 s
   spare-clocks-top-fault   PASS     9 s
   spare-map-slice          PASS     0 s
   spare-map-top            PASS     2 s

The slice had no SLVT cell, hold buffers at 4.61% of cell area (4.71%
without spares) and a starting utilization of 53.1%, with 1,241 spare cells
(145.8 um2, 2.17% of cell area). The top had SLVT at 4.93% of cells (5.58%
without spares), hold buffers at 3.91% (4.29%), channels of 9.88 um, an
aspect of 6.74 : 1 and 8,925 spare cells (1,072.5 um2, 8.86% of cell area).
The static drop of slice and top summed to 1.48% VDD and 1.92% VSS against
3%. The project's own extraction found one net over 110 ps in the top, at
110.8 ps, the same pin that sign-off reads at 111.8 ps, and no end short of
hold at 10 ps of uncertainty. Flat timing of the unit passed in both modes
at every corner, with setup +38.1 ps at SS and hold +8.9 ps at FF. All 12
slice chains and all 16 top chains, with 146 and 1,050 spare flip-flops on
them, shifted through the routed netlists in two- and four-state
simulation. The spare clock check passed on both levels and failed on each
level's planted spare behind a clock gate, as it must.

``make own-checks-metal`` passed every check of the change::

   erratum-test                PASS     3 s
   erratum-test-fault          PASS     1 s
   erratum-bench               PASS    42 s
   erratum-test-netlist        PASS    16 s
   erratum-test-netlist-fault  PASS    14 s
   equivalence-metal           PASS     1 s
   equivalence-metal-fault     PASS    82 s

The directed test passed on the patched RTL and on the changed top
netlist (6 ACK writes while idle, 0 failures, 2,428 cycles) and failed, as
it must, on the RTL as it stands and on revision B's netlist. The
equivalence proof of the changed netlist against the patched RTL had run
in ``make signoff-metal`` and passed (``equivalence: proved``), so the own
check read its result. Its planted fault, revision B's netlist against the
patched RTL, ended without an answer, which the check counts as the failure
that it must see; the directed test is the check that sees revision B
fail. The project's clock slew check read 68.4 ps at SS on the changed top,
as on revision B.

Reproduction
------------

The revision B and metal files of the clean build that the working build
also held, 66 in all, came out byte for byte the same as those of the
working build on which runs 47, 54 and 55 were made: every stage's
database, DEF, netlist and SPEF of both levels, their GDS and spare maps,
the slice's LEF abstract and Liberty views of both modes at every corner,
and the metal change's netlists, databases, SPEF, GDS, LEF abstract and
Liberty views. Revision B's top views, which the working build did not
hold, were not compared. Those runs' figures therefore stand
for the released layouts, and runs 56 to 58 read the same figures.

The make of the rebuilds compared the four configurations of release 1.0
with the build of ba8172e (70 of 70 files passed) and the two of release
1.1 with the build of c461ffc (53 of 53 passed), with no file new or left
out. The merged GDS files of release 1.0 differ from that build only in the
time stamps of their structures and its ECO SPEF files only in their date
line, which the comparison allows for release 1.0 alone; release 1.1's
files are equal byte for byte. Runs 20 to 23, 43 and 44 therefore stand for
the six configurations.

Time and memory
---------------

The whole ``make signoff RELEASE=1.2`` took 3 hours and 20 minutes, and
its largest process used 26.3 GB. Memory in use, sampled every 30 seconds,
peaked at 28.1 GB during the metal configuration's sign-off. The steps
took the times listed in the following table; the rebuild of releases 1.0
and 1.1 ran beside revision B's first steps.

=============================================  =========
Step                                           Time
=============================================  =========
Revision B slice, synthesis to GDS and views   2 min
Sign-off of revision B's slice (run 56)        8 min
Revision B top, synthesis to GDS               10 min
Sign-off of revision B's top (run 57)          71 min
Clock slew and own checks of revision B        9 min
Metal change: patched copy, GDS and views      3 min
Sign-off of the metal change (run 58)          84 min
Own checks of the metal change                 5 min
Hand-off of the five revisions                 7 min
Rebuild and comparison of 1.0 and 1.1          29 min, beside the rest
=============================================  =========

Release runs
------------

``signoff run --release`` runs every check and counts an item on the
pending list as failed. It gave the verdicts listed in the following table
on the same clone, each in a folder of its own.

===  ==========================  ==========================================  ===============
Run  Configuration               Verdict                                     Time, largest
                                                                             process
===  ==========================  ==========================================  ===============
59   ``refit_slice_8533b``       SIGNOFF PASS, 28 passed                     14 min, 5.7 GB
60   ``bvh_refit_8533b_metal``   SIGNOFF FAIL, 28 passed, failed:            90 min, 23.5 GB
                                 electrical, goals
===  ==========================  ==========================================  ===============

The slice's run ran on 4 threads beside the top's sign-off after the
rebuilds had ended; its record check compared its 17 figures with
``runs/signoff.csv`` and passed. The metal configuration's run ran on 8
threads beside the own checks of the change and the hand-off, and after
them alone. It failed on the two items that the whole sign-off lists as
open, the same pin over 110 ps and the throughput goal, and its record
check passed on 18 figures::

   FAIL  electrical   11 of 13 items passed, 2693 s
           fail slew/func/SS: 1 pins over; worst hold370898/A 0.1118 ns (at
           most 0.11)
   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL bvh_refit_8533b_metal (not signed off): 28 passed; failed:
   electrical, goals; not applicable: lock, antenna, rebuilt, faults

``signoff run --release`` of revision B's top was not run. Sign-off runs
one whole top run at a time for its memory (28.1 GB at the peak of this
run), and a third top run of about 75 minutes after the metal
configuration's did not fit the time left for this record. Its whole
sign-off (run 57) holds the same two open items as the metal
configuration's.

Release 1.2 is therefore released with revision B's slice signed off and
revision B's top and its metal change not signed off, as the tops of
releases 1.0 and 1.1 are not.
