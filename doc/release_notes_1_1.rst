.. ===========================================================================
.. release_notes_1_1.rst : release 1.1 of the BVH refit unit
.. ===========================================================================

=================================
BVH Refit Unit: Release 1.1 Notes
=================================

Release 1.1 of the BVH refit unit is commit c461ffc. It adds the
LPDDR5X-8533 grade, a third configuration of each level that runs the core
clock at 0.9375 ns with the next stepping's limits and the RTL of release
1.0, and it settles five findings of the review of release 1.0. One ``make
signoff RELEASE=1.1`` from a clean checkout of that commit built both grade
levels from synthesis to GDS, judged them, rebuilt the four configurations
of release 1.0 and compared them with a build of ba8172e, and gathered the
hand-off of every revision (Runs 43 and 44: Clean-Checkout Sign-off of
Release 1.1). The commits that record the run and mark the release change
documents, run records and the pending list only. Release 1.0 stays at
ba8172e, and its own notes (BVH Refit Unit: Release 1.0 Notes) hold for it.

1 Sign-off status
=================

The verdict of each level in each configuration is listed in the following
table.

======================  ==========================  ==========================  ==========================
Level                   Base (1.0)                  Next stepping (1.0)         LPDDR5X-8533 grade (1.1)
======================  ==========================  ==========================  ==========================
``refit_slice``         signed off, SIGNOFF PASS    signed off, SIGNOFF PASS    signed off, SIGNOFF PASS
                        (run 20)                    (run 22)                    (run 43)
``bvh_refit``           not signed off, SIGNOFF     not signed off, SIGNOFF     not signed off, SIGNOFF
                        OPEN (run 21)               OPEN (run 23)               OPEN (run 44)
======================  ==========================  ==========================  ==========================

The grade's slice passes its whole sign-off. The grade's top passes every
check of its whole sign-off but the unit's throughput goal, as the top does
in release 1.0, and the project's own checks of the grade pass, flat timing
of the whole unit at 0.9375 ns among them. The throughput goal of about 0.7
cycles a triangle is measured at 1.433. The leaf-work stream carries one
triangle a beat, so any design behind this interface takes at least 1.0
cycle a triangle, and that alone puts 0.7 out of reach; this design's record
format, one AXI4 write beat for each of the 1.33 arrivals of a triangle,
bounds it at 1.33 (Specification, section 7).

The four configurations of release 1.0 rebuilt from commit c461ffc through
their ECOs and views with the same files as the build of ba8172e, so runs
20 to 23 stand for them.

2 Delivered
===========

Release 1.1 adds the following to release 1.0.

=====================  ===================================================================
Part                   Contents
=====================  ===================================================================
Grade constraints      ``constraints/8533``: ``func`` and ``shift`` of each level at
                       0.9375 ns, with 10 ps of hold uncertainty and 110 ps of data
                       transition
Grade sign-off         ``signoff/refit_slice_8533.toml`` and
                       ``signoff/bvh_refit_8533.toml`` with their locked limits, and
                       ``designs/`` descriptions with the grade's clocks
Grade layout           ``flow/*/settings_8533.tcl``: the slice's fixed core width, the
                       top's port groups under the AXI4 pins and over the middle
                       channel, the band grid's via stacks on every second rail, the
                       port nets held to M5 to M7, SLVT in a Vt-swap pass alone, repair
                       on parasitics extracted as sign-off extracts them, and the top's
                       slew ECO stage after routing (``make slew-top``)
Build selection        ``FLOW_GRADE=8533`` on every layout and check target, and
                       ``make signoff RELEASE=1.0|1.1|all``
Hand-off               ``make handoff`` gathers a third revision, ``8533``, and the
                       ``shift`` Liberty views of both levels in every revision
Reproduction           the merged GDS with fixed stamps and the ECO SPEF with an empty
                       date, and ``make compare-release`` with planted faults
Tests                  ``tests/replay/``: the order and length of a replay's wait ahead
                       of an inbound arrival, with three planted faults
Documents              the Specification's sections 16 and 17, the Integration Notes'
                       section 13, the review table's rows for the five findings
Run records            runs 24 to 44 in ``runs/``
=====================  ===================================================================

3 Findings of the review of release 1.0
=======================================

The five findings are settled as the review table lists (Design Review,
rows R5-1 to R5-5).

1. Each level has Liberty views of ``shift`` as well as ``func``, at SS, TT
   and FF, in all three revisions, and the Integration Notes, section 10.3,
   say which view serves which mode.
2. The merged GDS is written with fixed stamps, and the ECO's SPEF with an
   empty date line, so a rebuild gives the same files byte for byte. ``make
   compare-release`` compares the GDS with the rest.
3. The README, the Release 1.0 Notes, the Specification, the Integration
   Notes and the pending rows state that the leaf-work stream bounds any
   design behind this interface at 1.0 cycle a triangle, and the record
   format this design at 1.33, with the figures of runs 20 and 21.
4. The Specification defines an uncontended completion to exclude a pending
   completion in the parent slice, and gives the wait that replays add ahead
   of an inbound arrival as 8 cycles while the slice sends no completion and
   2 more for each completion that it sends. ``make replay-order`` checks the
   order and the wait, and ``make replay-order-fault`` sees it fail on each
   of three planted faults.
5. The Specification, section 4.4, states that an operation waits behind
   every merge stage but a replay, an erroneous arrival's included, as the
   RTL does.

4 Open items
============

The items that stay open in release 1.1 are the following:

1. The unit's throughput goal of about 0.7 cycles a triangle, measured at
   1.433 in every configuration. It stands in ``signoff/pending`` for the
   three top configurations, and the top is not signed off in any of them.
2. ``signoff run --release`` passes on the grade's slice and fails on the
   grade's top, on the throughput goal alone (Runs 43 and 44: Clean-Checkout
   Sign-off of Release 1.1).
3. The grade's top starts detailed routing with 65 tracks of global-route
   overflow, not with none. Nearly every overflowing edge lies beside one of
   the band's M7 straps over the hub, whose via stacks take M4 and M6
   tracks; the least overflow reached, 14 tracks, failed the static drop
   (runs 37 and 38). Detailed routing clears it with no marker. The row
   stands in ``signoff/pending``.
4. Every figure on a path through an SRAM, the SRAMs' share of power and
   the static drop rest on the SRAMs' typical-only views and are estimates
   (Integration Notes, section 11).
5. The ``shift`` Liberty views barely differ from the ``func`` views, since
   the timing model writer leaves the scan muxes' ``scan_en`` case aside
   (Integration Notes, section 12).
6. One extraction serves all three corners, as in sign-off, and the
   standalone constraints' output budgets carry credits derived from the
   project's own timing (Integration Notes, section 8.2).
7. One mutant of the slice survives: an extra cycle in a replay of the node
   update pipeline, a cycle that the Interface Specification, section 7.5,
   leaves free.
8. Flat timing of the grade's unit passes with setup +6.4 ps at SS, the
   tightest timing figure of the grade, against +49.2 ps when the same
   check times the top with the slices' timing views.

5 Rebuilding
============

``make signoff RELEASE=1.1 RELEASE_1_0_BUILD=<build of ba8172e>`` from a
clean checkout rebuilds the grade and the four 1.0 configurations, as
described in the README. The flow runs on a pinned thread count of 8, and
at that count it gives the same files byte for byte: the grade's databases,
DEF, netlists, SPEF and GDS of the clean run equal those of the working
build on which runs 28 and 42 were made.
