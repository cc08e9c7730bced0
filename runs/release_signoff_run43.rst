.. ===========================================================================
.. release_signoff_run43.rst : clean-checkout sign-off of release 1.1
.. ===========================================================================

======================================================
Runs 43 and 44: Clean-Checkout Sign-off of Release 1.1
======================================================

Release 1.1 was judged by one ``make signoff RELEASE=1.1
RELEASE_1_0_BUILD=<build of ba8172e>`` on a fresh clone of commit c461ffc,
with an empty ``build/`` folder and an empty home folder, on 15 cores with
the flow pinned to 8 threads. The reference build was the complete build of
release 1.0's clean-checkout run (runs 20 to 23). The run built both levels
of the LPDDR5X-8533 grade from synthesis to GDS, ran their whole sign-off
with ``--record`` (runs 43 and 44) and the project's clock slew check,
ran the grade's own checks, rebuilt the four configurations of release 1.0
through their ECOs and views, compared them with the reference build, and
gathered the hand-off of all three revisions. No step was left out or run
by hand, and ``make`` ended with status 0. The sign-off command found no
reference copy of the locked limits for the clone, so its lock check
counted as not applicable there; ``signoff lock`` in the project's working
checkout passed at the same commit. The clone's working tree was unchanged
after the run but for ``runs/signoff.csv``, which ``--record`` writes.

Verdicts
--------

The verdicts of the two grade configurations are listed in the following
table.

===  =====================  =================================================  ===========
Run  Configuration          Verdict                                            Sign-off time
===  =====================  =================================================  ===========
43   ``refit_slice_8533``   SIGNOFF PASS, 27 passed                            11 min
44   ``bvh_refit_8533``     SIGNOFF OPEN, 27 passed, open: goals               78 min
===  =====================  =================================================  ===========

.. code-block:: text

   SIGNOFF PASS refit_slice_8533: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_cycles_per_triangle: 1.433 (at most 0.7) [open: 1.433
           against 0.7, the same RTL as the base and a cycle count at the
           grade's period; ...]
   SIGNOFF OPEN bvh_refit_8533 (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

The record check wrote the runs' figures to ``runs/signoff.csv`` and so
compared nothing; it passed in the ``--release`` runs below, which compare
the figures with the file. The slice gave setup +29.4 ps at SS and hold
+9.4 ps at FF, a static drop of 0.24% VDD and 0.26% VSS, 42.4 mW on the
workload, and no router or DRC marker. The top gave setup +59.7 ps at SS,
hold +10.1 ps at FF, no pin over 110 ps, a static drop of 1.53% VDD and
1.66% VSS (at most 2%), 264.8 mW on the workload, and no router or DRC
marker. The slice's figures equal those that run 28 recorded in
``runs/signoff.csv``, and the top's those that run 41 recorded but the
setup slack, +59.6 ps there, which run 42 had read at +59.7 ps.

The project's clock slew check passed on both levels in both modes at every
corner: 58.3 ps worst in the slice and 76.4 ps in the top, at SS, against
80 ps::

   PASS clock slew func slow: 13327 pins, worst 76.4 ps at clkbuf_2_0__f__12965_/A, limit 80 ps

Own checks and hand-off
-----------------------

``make own-checks-8533`` passed every check on the grade's layouts::

   targets-slice            PASS    12 s
   targets-top              PASS    25 s
   flat-timing              PASS    72 s
   scan-shift-slice         PASS   114 s
   scan-shift-top           PASS   301 s
   reset-fourstate          PASS     0 s
   latency                  PASS    13 s
   replay-order             PASS     0 s

The slice had no SLVT cell, hold buffers at 4.20% of cell area and a
starting utilisation of 53.1%; the top SLVT at 8.22% of cells, hold buffers
at 3.73%, channels of 9.88 um and an aspect of 6.74 : 1; the static drop of
slice and top summed to 1.77% VDD and 1.92% VSS against 3%; neither level
had a net over 110 ps or an end short of hold at 10 ps of uncertainty. Flat
timing of the grade's unit passed in both modes at every corner, with setup
+6.4 ps at SS and hold +6.9 ps at FF flat, against +49.2 ps and +6.9 ps
with the slices' timing views. All 12 slice chains and all 16 top chains
shifted through the routed netlists in two- and four-state simulation.

``make handoff`` then gathered the views of all three revisions of both
levels. Each standalone SDC of the grade reproduced the project's port
slacks within 1 ps at every port, in both modes and at every corner, and
the log holds no failing line.

Reproduction
------------

The grade's databases, DEF, netlists, SPEF and GDS of both levels, the
slice's Liberty views and both LEF abstracts came out byte for byte the same
as those of the working build on which runs 28 and 42 were made. The top's
Liberty views of the working build had been written from run 41's layout,
before run 42 changed three drivers, and were not compared.

``make compare-release`` compared the four 1.0 configurations with the
build of ba8172e: 70 of 70 files passed. The databases, DEF, netlists,
Liberty views, LEF abstracts and the base SPEF files are equal; the four
merged GDS files differ only in the time stamps of their structures (178
records in the slice, 214 in the top), and the seven SPEF files of the ECO
stages only in their date line, since release 1.0 wrote both with the time
of writing. Run again on the clone after the hand-off, it gave the same 70
passes and listed the 12 ``shift`` Liberty views, which release 1.0 did not
write, as new. The figures of runs 20 to 23 therefore stand for the four
1.0 configurations.

The hand-off's make built the base top once more from its floorplan, since
its stage stamps had been computed in the rebuild's make before the
slice's timing view existed. The files came out the same, and the second
comparison above covers them. ``make rebuild-1.0`` now builds the slice in
a make of its own (commit 4ba4b00).

Time and memory
---------------

The whole ``make signoff RELEASE=1.1`` took 2 hours and 18 minutes, and its
largest process used 22.8 GB. Memory in use, sampled every 30 seconds,
peaked at 25.4 GB while the slice's ``--release`` run ran beside the top's
layout. The steps took the times listed in the following table.

=============================================  =========
Step                                           Time
=============================================  =========
Grade slice, synthesis to GDS and views        2 min
Sign-off of the grade slice (run 43)           11 min
Grade top, synthesis to GDS                    8 min
Sign-off of the grade top (run 44)             78 min
Own checks of the grade                        9 min
Rebuild of the four 1.0 configurations         17 min
Comparison with the build of ba8172e           1 min
Hand-off of the three revisions                10 min
=============================================  =========

Release runs
------------

``signoff run --release`` runs every check and counts an item on the
pending list as failed. It gave the verdicts listed in the following table
on the same clone, each in a folder of its own.

=====================  =======================================  ===============
Configuration          Verdict                                  Time, largest
                                                                process
=====================  =======================================  ===============
``refit_slice_8533``   SIGNOFF PASS, 28 passed                  16 min, 5.7 GB
``bvh_refit_8533``     SIGNOFF FAIL, 28 passed, failed: goals   74 min, 22.5 GB
=====================  =======================================  ===============

The slice's run ran on 4 threads beside the top's layout and sign-off, the
top's on 8 threads beside the own checks, the 1.0 rebuild and the
hand-off. The top's run failed on the throughput goal alone, the item that
the whole sign-off lists as open::

   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL bvh_refit_8533 (not signed off): 28 passed; failed: goals;
   not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.1 is therefore released with the grade's slice signed off and the
grade's top not signed off, as the top of release 1.0 is not.
