.. ===========================================================================
.. release_signoff_run20.rst : clean-checkout sign-off of release 1.0
.. ===========================================================================

=====================================================
Runs 20 to 23: Clean-Checkout Sign-off of Release 1.0
=====================================================

Release 1.0 was judged by one ``make signoff`` on a fresh clone of commit
ba8172e, with an empty ``build/`` folder and an empty home folder, on 15
cores with the flow pinned to 8 threads. The run rebuilt both levels from
synthesis to GDS, ran the next-stepping ECO of each level on the routed base
database, ran the whole sign-off of all four configurations (runs 20 to
23), the own checks of both revisions and the hand-off. No step was left
out or run by hand. The sign-off command found no reference copy of the locked
limits for the clone, so its lock check counted as not applicable there.
``signoff lock`` in the project's working checkout passed at the same
commit.

Verdicts
--------

The verdicts of the four configurations are listed in the following table.

===  =====================  =================================================  ===========
Run  Configuration          Verdict                                            Sign-off time
===  =====================  =================================================  ===========
20   ``refit_slice``        SIGNOFF PASS, 28 passed                            7 min
21   ``bvh_refit``          SIGNOFF OPEN, 28 passed, open: goals               68 min
22   ``refit_slice_eco``    SIGNOFF PASS, 29 passed                            8 min
23   ``bvh_refit_eco``      SIGNOFF OPEN, 29 passed, open: goals               69 min
===  =====================  =================================================  ===========

The top's open item in both revisions is the throughput goal, as listed in
``signoff/pending``::

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN bvh_refit (not signed off): 28 passed; open: goals; not
   applicable: lock, frozen, antenna, rebuilt, faults

The next stepping's top gave the same, now under its own pending row::

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_triangle: 1.433 (at most 0.7) [open: 1.433
           against 0.7, the same RTL as the base; ...]
   SIGNOFF OPEN bvh_refit_eco (not signed off): 29 passed; open: goals; not
   applicable: lock, antenna, rebuilt, faults

This replaces the verdict of run 19, which counted the goal as failed
because its pending row came after the run had started. The frozen check
passed in both next-stepping runs, and the instances added or moved were
0.44% of the slice's and 1.50% of the top's by the sign-off command's
count.

Own checks and hand-off
-----------------------

``make own-checks`` passed every check on the rebuilt base layouts::

   targets-slice            PASS     9 s
   targets-top              PASS    19 s
   flat-timing              PASS    55 s
   scan-shift-top           PASS   221 s
   scan-shift-slice         PASS    73 s
   reset-fourstate          PASS     0 s
   latency                  PASS    10 s

The slice's next-stepping checks passed (SLVT 0%, hold buffers 2.26%, no
net over 110 ps, no end short of hold at 10 ps, SRAM places and outline,
131 added and 5 moved of 30,689 instances, clock slew 67.8 ps at SS), and
its netlist was proved equal to the base netlist. The top's next-stepping checks passed as well (SLVT 0%, hold
buffers 4.28%, no net over 110 ps, no end short of hold at 10 ps, slice
places and outline, 845 added and 11 moved of 56,113 instances, 1.53%, clock
slew 73.8 ps at SS), its netlist was proved equal to the base netlist, flat
timing of the next-stepping unit at 10 ps of hold uncertainty passed in
every mode and corner (setup +29.8 ps at SS, hold +5.1 ps at FF), and all 16
top chains shifted through both next-stepping netlists in two- and
four-state simulation. Flat timing of the base unit gave setup +23.6 ps at
SS and hold +10.1 ps at FF.

``make handoff`` then built the views of both revisions of both levels.
The corner-order check of every level's Liberty views passed (clock-to-output
ratios of 0.69 to 0.82 between neighbouring corners), and each standalone
SDC reproduced the project's port slacks within 1 ps at every port, in both
modes and at every corner. The log holds no failing line.

Reproduction
------------

Every database, DEF, netlist, Liberty view and LEF abstract of the four
build folders came out byte for byte the same as those of the working build
on which runs 16 to 19 were made, and so did the base SPEF files. The ECO
stages' SPEF files differ only in their date line. The merged GDS files
differ only in the time stamps of their structures (178 records in the
slice, 214 in the top, no other record, compared record by record). The touched-instance reports
written by both ECO stages equal the committed ones, and the clone's
working tree was unchanged after the run. The figures of runs 20 to 22
equal those of runs 16 to 18 in every digit that the reports print, and
each run's record check held them within 2% of ``runs/signoff.csv``.

Time and memory
---------------

The whole ``make signoff`` took 3 hours and 2 minutes, and its largest
process used 23.8 GB. Memory in use, sampled every 30 seconds, stayed at or
below 23.0 GB while the run had the machine to itself. The steps took the
times listed in the following table.

=============================================  =========
Step                                           Time
=============================================  =========
Slice, synthesis to GDS and views              2 min
Sign-off of the slice (run 20)                 7 min
Top, synthesis to GDS                          5 min
Sign-off of the top (run 21)                   68 min
Own checks                                     7 min
Slice ECO, views and sign-off (run 22)         9 min
Top ECO                                        6 min
Sign-off of the next-stepping top (run 23)     69 min
Next-stepping checks, flat timing, scan shift  7 min
Hand-off of both revisions                     2 min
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
``refit_slice``        SIGNOFF PASS, 28 passed                  14 min, 4.9 GB
``refit_slice_eco``    SIGNOFF PASS, 29 passed                  14 min, 6.4 GB
``bvh_refit``          SIGNOFF FAIL, 28 passed, failed: goals   69 min, 20.5 GB
``bvh_refit_eco``      SIGNOFF FAIL, 29 passed, failed: goals   70 min, 25.4 GB
=====================  =======================================  ===============

The two slice runs ran on 4 threads beside run 23, and the two top runs
on 8 threads one after the other once ``make signoff`` had ended. Each top
run failed on the throughput goal alone, the item that the whole sign-off
lists as open::

   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL bvh_refit_eco (not signed off): 29 passed; failed: goals;
   not applicable: lock, antenna, rebuilt, faults

Release 1.0 is therefore released with both slice configurations signed off
and the top not signed off in either revision.
