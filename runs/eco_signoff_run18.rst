.. ===========================================================================
.. eco_signoff_run18.rst : next-stepping ECO of both levels and its sign-off
.. ===========================================================================

================================================
Runs 18 and 19: Next-Stepping ECO of Both Levels
================================================

The next stepping raises hold uncertainty to 10 ps and lowers the data
transition limit to 110 ps. ``make eco-slice`` ran the slice's ECO script on
the routed slice of runs 7 and 17 (run 18), and ``make eco-top`` the top's
on the routed top of run 16, with the slice's next-stepping views (run 19).
Both scripts and configurations are those of commit 0e62176, and the whole
sign-offs ran with ``--record`` at commit 0f82c80 with those files in the
working tree, the slice on 4 threads and the top on 8.

Cause and fix
-------------

The first ECO of each level repaired on the router's own extraction and
passed it, but the sign-off command's electrical check then found 7 pins of
the top up to 140 ps, one of them a band repeater's input that the router's
extraction read at 95 ps. The ECO now extracts the parasitics with the same
rules and via resistances as sign-off before each round and repairs on
them, and its final SPEF is written the same way. Two port nets
(``leaf_data[13]`` and ``irq_done``) run about 94 um through the middle
channel, where no row is, so no buffer can be added along them, and a
double-width rule left ``irq_done`` at 110.5 ps. The ECO holds such nets to
M5 to M7 instead. Hold repair padded 1,029 ends of the slice that already met
the margin (3.4% of its instances) until it was limited to ends that miss.

Results
-------

The figures of both levels are listed in the following table, from the
whole sign-off runs and the touched-instance reports
(``runs/refit_slice_eco_touched.txt``, ``runs/bvh_refit_eco_touched.txt``).

=================================  =====================  =====================
Figure                             Slice, run 18          Top, run 19
=================================  =====================  =====================
Verdict                            SIGNOFF PASS,          SIGNOFF FAIL,
                                   29 passed              29 passed, goals
Setup, SS, both modes              +53.9 ps               +22.4 ps
Hold, FF, 10 ps uncertainty        +6.2 ps                +5.1 ps
Added, moved                       131, 5 (0.44%)         845, 11 (1.53%)
Resized, swapped in Vt             102, 383               104, 133
Nets over 110 ps                   0                      0
Hold cells, share of cell area     2.26%                  4.28%
Static drop, VDD and VSS           0.24%, 0.26%           1.18%, 1.59%
Power on the workload              40.6 mW                252.8 mW
Run time, largest process          17 minutes, 5.3 GB     75 minutes, 23 GB
=================================  =====================  =====================

Each ECO netlist was proved equal to its base netlist (``make
eco-equivalence-slice``, ``make eco-equivalence-top``) besides the sign-off
command's own equivalence check. ``make eco-checks`` passed on both levels
(SLVT 0%, hold buffers, no net over 110 ps, clock slew 67.8 ps in the slice
and 73.8 ps in the top at SS, the 4% share, SRAM and slice places,
orientations and the outline), and each of its checks failed on a planted
fault (``make eco-checks-fault``). ``make flat-timing-eco`` timed the
next-stepping unit flat at 10 ps of hold uncertainty in every mode and
corner: setup +29.8 ps at SS and hold +5.1 ps at FF. ``make
scan-shift-top-eco`` shifted all 16 top chains through both ECO netlists in
two- and four-state simulation.

Not run or not judged
---------------------

The top's run failed only its goals check, on the throughput goal. The
pending row for the next stepping's configuration, whose name differs from
the base's, was added after the run had read the pending list, so the goal
counted as failed rather than open::

   FAIL  goals        4 of 5 items passed, 0 s
           fail bench_cycles_per_triangle: 1.433 (at most 0.7)
   SIGNOFF FAIL bvh_refit_eco (not signed off): 29 passed; failed: goals

A run with ``--only bench,goals`` at commit 0c56fff, which holds the row,
shows the goal open under it (``[open: 1.433 against 0.7, the same RTL as
the base ...]``), while the goals on the die area and the touched share
have no figure in such a run. Run 19's recorded verdict is therefore SIGNOFF FAIL with
every other check passed. The clean-checkout run 23 repeated the whole
sign-off on the same database with the row in place and gave SIGNOFF OPEN
(Runs 20 to 23: Clean-Checkout Sign-off of Release 1.0). The slice's
next stepping also gave SIGNOFF PASS with ``--release`` (30 passed).

The data transition limit of 110 ps cannot be set a second time in a
sign-off configuration that includes the locked limits, so the ECO
constraints set it and the electrical check holds every pin to them. The
instances added or moved are a goal computed from the frozen check's
figures, which a run with ``--only`` does not judge. No RTL or test changes
in the next stepping, so no patch under ``eco/`` is applied.
