.. ===========================================================================
.. release_notes_1_2.rst : release 1.2 of the BVH refit unit
.. ===========================================================================

=================================
BVH Refit Unit: Release 1.2 Notes
=================================

Release 1.2 of the BVH refit unit is commit 591e866. It adds revision B of
the LPDDR5X-8533 grade, which has spare cells in the base layers of both
levels, and the first metal-only change, made on revision B's top, which
fixes an erratum of the register block: an ACK written while the unit is
idle also clears STATUS.ERROR. One ``make signoff RELEASE=1.2`` from a
clean checkout of that commit built both levels of revision B from
synthesis to GDS, judged them, made the metal change and judged it, ran
the project's own checks of both, rebuilt the six configurations of
releases 1.0 and 1.1 and compared them with their builds, and gathered the
hand-off of every revision (Runs 56 to 60: Clean-Checkout Sign-off of
Release 1.2). The commits that record the run and mark the release change
documents, run records and the pending list only. Releases 1.0 (ba8172e)
and 1.1 (c461ffc) stay as released, and their own notes hold for them.

1 Sign-off status
=================

The verdict of each level in the two new configurations is listed in the
following table.

======================  ==============================  ==============================
Level                   Revision B of the grade         Revision B with the metal
                                                        change
======================  ==============================  ==============================
``refit_slice``         signed off, SIGNOFF PASS        not changed by it
                        (run 56)
``bvh_refit``           not signed off, SIGNOFF OPEN    not signed off, SIGNOFF OPEN
                        (run 57): the throughput goal   (run 58): the same two items
                        and one slew
======================  ==============================  ==============================

Revision B's slice passes its whole sign-off. Revision B's top passes every
check of its whole sign-off but two, which stand open in
``signoff/pending``:

- The unit's throughput goal of about 0.7 cycles a triangle, measured at
  1.433, as in every configuration. The leaf-work stream carries one
  triangle a beat, so any design behind this interface takes at least 1.0
  cycle a triangle; this design's record format bounds it at 1.33
  (Specification, section 7).
- One pin over the 110 ps data transition limit at SS: ``hold370898/A``,
  the load of the port net ``leaf_data[0]``, at 111.8 ps. The net runs
  about 95 um up the middle channel from its south pin, with no row for a
  buffer, and its wire sets the slew. Three attempts (runs 49 to 51) left
  it at this figure (Specification, section 18.3).

The metal change keeps every cell of revision B's top and lays nine nets
on M2 to M4. Its whole sign-off judges the frozen base layers, equivalence
with the patched RTL and the patched bench on the changed netlist, and
stands open on the same two items. The project's own checks of both pass.

The six configurations of releases 1.0 and 1.1 rebuilt from commit 591e866
with the same files as their builds (70 and 53 files compared), so runs 20
to 23, 43 and 44 stand for them.

2 Delivered
===========

Release 1.2 adds the following to release 1.1.

=====================  ===================================================================
Part                   Contents
=====================  ===================================================================
Revision B sign-off    ``signoff/refit_slice_8533b.toml``,
                       ``signoff/bvh_refit_8533b.toml`` and
                       ``signoff/bvh_refit_8533b_metal.toml`` with the grade's locked
                       limits, the last with a [frozen] table against revision B's
                       routed top; ``designs/`` descriptions
Spare cells            ``flow/spares.tcl``: clusters of 17 cells on a 13 um grid over
                       each level's cell area (1,241 in the slice, 8,925 in the top),
                       spare flip-flops on free-running leaves and on the chains of
                       their domain; ``make spare-reach`` derives the pitch
Revision B layout      ``flow/*/settings_8533b.tcl`` (``FLOW_GRADE=8533b``): the top's
                       clock tree with buffers at most 50 um apart, which meets 80 ps
                       as built; M3 straps under the band's rail straps and stacks on
                       every sixth rail; M5 partly withheld in the middle channel; a
                       second repair round on extracted wires
Metal change           ``eco/``: patches of the RTL, the reference model and the bench;
                       ``flow/bvh_refit/metal_eco.tcl`` and ``metal_finish.tcl``;
                       ``make erratum-copy synth-metal metal-top``
Own checks             the spare clock, chain and name check with planted faults
                       (``make spare-clocks-*``), the spare maps, the directed test of
                       the change (``tests/erratum/``) on the patched RTL and both
                       netlists, the change's equivalence proof, and the slice bench's
                       check of the replay wait bound with a planted fault
Flat timing            the flat session reads the top view's resolved constraints
                       (Integration Notes, section 14.3)
Hand-off               two more revisions, ``8533b`` and ``8533b_metal``, with the
                       spare maps and the change's script and report
Build selection        ``make signoff RELEASE=1.2``, which rebuilds and compares
                       releases 1.0 and 1.1 beside revision B's steps
Documents              the Specification's sections 18 to 20, the Integration Notes'
                       section 14, the Interface Specification's behaviour of both
                       revisions, the review table's rows DR-15 to DR-19 and R6-1 to
                       R6-4, ``doc/spares``
Run records            runs 45 to 60 in ``runs/``
=====================  ===================================================================

3 Findings of the review of release 1.1
=======================================

1. The grade top's two layout weaknesses are taken at their cause in
   revision B. Its clock tree meets 80 ps at SS as built (68.4 ps), with no
   stage after routing; release 1.1's stage stays for the grade alone. Its
   global route ends with 3 tracks of overflow, against the grade's 65,
   with the static drop within the top's 2% (1.24% VDD, 1.67% VSS); the 3
   tracks stand in ``signoff/pending``. The flat timing gap of the grade
   (+6.4 ps flat against +29.4 ps) came from the flat session's port
   budget reference moving into a slice; the check now reads the top
   view's resolved constraints (+33.6 ps on the grade, +38.1 ps on
   revision B).
2. The slice bench checks the replay wait bound of the Interface
   Specification (8 cycles and 2 for each completion sent), and ``make
   bench-slice-replay-fault`` sees it fail at a bound of 3. The mutant of
   an extra cycle in a replay still survives, since it delays only an
   operation whose timing the interface leaves free.
3. The slew stage's script opens with a paragraph that summarizes its
   steps, and the section banners of every file that this release touched
   have ten words or fewer.
4. The review table has rows DR-15 to DR-19 and R6-1 to R6-4, each with
   the test or run that covers it (Design Review, section 3).

4 Open items
============

The items that stay open in release 1.2 are the following:

1. The unit's throughput goal of about 0.7 cycles a triangle, measured at
   1.433 in every configuration. It stands in ``signoff/pending`` for the
   five top configurations, and the top is not signed off in any of them.
2. One pin of revision B's top over the 110 ps transition limit at SS
   (111.8 ps), in both revision B and its metal change, after three
   attempts. It stands in ``signoff/pending``.
3. Revision B's top starts detailed routing with 3 tracks of global-route
   overflow, not with none; detailed routing clears them with no marker.
   It stands in ``signoff/pending``.
4. ``signoff run --release`` passes on revision B's slice and fails on the
   metal configuration on the throughput goal and the one slew, the items
   that its whole sign-off lists as open; the release run of revision B's
   top was not run (Runs 56 to 60: Clean-Checkout Sign-off of Release
   1.2).
5. The equivalence proof of the metal change's planted fault (revision
   B's netlist against the patched RTL) ends without an answer, and is
   counted as a failing check, not as a proof of difference; the directed
   test is the check that sees revision B's netlist fail.
6. Carried over from release 1.1: the SRAMs' typical-only views; the
   ``shift`` Liberty views that barely differ from ``func``; one
   extraction for all three corners; the standalone constraints' output
   credits; the surviving slice mutant (finding 2 above).

5 Rebuilding
============

``make signoff RELEASE=1.2 RELEASE_1_0_BUILD=<build of ba8172e>
RELEASE_1_1_BUILD=<build of c461ffc>`` from a clean checkout rebuilds
revision B, its metal change and the six earlier configurations, as
described in the README. The flow runs on a pinned thread count of 8, and
at that count it gives the same files byte for byte. The clean-checkout run took 3 hours and 20 minutes on 15
cores, and its largest process used 26.3 GB.
