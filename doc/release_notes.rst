.. ===========================================================================
.. release_notes.rst : release 1.0 of the BVH refit unit
.. ===========================================================================

=================================
BVH Refit Unit: Release 1.0 Notes
=================================

Release 1.0 of the BVH refit unit is commit ba8172e. One ``make signoff``
from a clean checkout of that commit rebuilt both levels in both revisions
and judged them (Runs 20 to 23: Clean-Checkout Sign-off of Release 1.0). The
commits that record the run and mark the release change documents and run
records only.

1 Sign-off status
=================

The verdict of each level and revision is listed in the following table.

======================  ===============================  ===============================
Level                   Base                             Next stepping
======================  ===============================  ===============================
``refit_slice``         signed off, SIGNOFF PASS         signed off, SIGNOFF PASS
                        (run 20)                         (run 22)
``bvh_refit``           not signed off, SIGNOFF OPEN     not signed off, SIGNOFF OPEN
                        (run 21)                         (run 23)
======================  ===============================  ===============================

The top passes every check of the sign-off command but the unit's
throughput goal, in both revisions. The goal of about 0.7 cycles a triangle
is measured at 1.433 (runs 20 and 21). The leaf-work stream carries one
triangle a beat, so any design behind this interface takes at least 1.0
cycle a triangle, and that alone puts 0.7 out of reach. This design's
record format, one AXI4 write beat for each of the 1.33 arrivals of a
triangle, bounds it at 1.33 (Specification, section 7). Three
attempts on the record path are recorded with their figures. The own checks
of both revisions pass, and so does flat timing of the whole unit.

2 Delivered
===========

The release holds one design at full size, with the following parts.

=====================  ===================================================================
Part                   Contents
=====================  ===================================================================
RTL                    ``rtl/``: the slice, the top and the wrappers of SRAMs, clock gates
                       and synchronisers
Testbenches            ``tb/``: the slice and top benches with the sustained workload, the
                       memory and register models and the cycle account; ``tests/``: the
                       completion latency test
Reference model        ``model/refit_model.sv``, and the Murphi models of the update
                       protocol in ``model/murphi``
Constraints            ``constraints/``: ``func`` and ``shift`` of each level, base and
                       next stepping
Layout scripts         ``flow/``: floorplan, pins, power grid, scan, placement, clock tree,
                       routing, GDS merge, views and ECO of each level
Tool adaptation        ``tools/``: the make include, synthesis script and hooks of the
                       installed design tools
Sign-off               ``signoff/``: the locked limits, four configurations and the
                       pending list; ``designs/``: each level's sources and clocks for the
                       sign-off command
Own checks             ``checks/``: targets that the sign-off command does not measure,
                       scan shift, flat timing and four-state reset simulation, each with a
                       planted fault that must fail it
Documents              ``doc/``: specification, interface, integration notes, design
                       review, protocol models and these notes
Run records            ``runs/``: the table of runs, a record of each run that decided
                       something, the touched-instance reports of the ECO
=====================  ===================================================================

``make handoff`` builds the following views of both revisions of both
levels into ``build/handoff/REVISION/LEVEL``: GDS, LEF abstract, Liberty
at SS, TT and FF, netlist, SPEF, standalone SDC for each mode and corner,
and in the next stepping the ECO scripts. The Integration Notes, section
10, say what each view is made from.

3 Open items
============

The items that stay open in release 1.0 are the following:

1. The unit's throughput goal of about 0.7 cycles a triangle, measured at
   1.433 (runs 20 and 21). The leaf-work stream bounds any design behind
   this interface at 1.0, and this design's record format at 1.33. It stands
   in ``signoff/pending`` for both top configurations, and the top is not
   signed off in either revision.
2. ``signoff run --release`` passes on both slice configurations and fails
   on both top configurations, on the throughput goal alone (Runs 20 to 23:
   Clean-Checkout Sign-off of Release 1.0).
3. Every figure on a path through an SRAM, the SRAMs' share of power and
   the static drop rest on the SRAMs' typical-only views and are estimates
   (Integration Notes, section 11).
4. The top has a Liberty view of ``func`` alone. One extraction serves all
   three corners, as in sign-off, whose three corner parasitics are the
   same file.
5. The standalone constraints' output budgets carry credits derived from
   the project's own timing (Integration Notes, section 8.2).
6. One mutant of the slice survives: an extra cycle in a replay of the node
   update pipeline, a cycle that the Interface Specification, section 7.5,
   leaves free.
7. The completion latency bound of 6 cycles holds for an uncontended
   parent slice. A replay in that slice has priority over an arriving
   completion and can lengthen it. The bench has no case that checks the
   order or length of such a wait.

4 Rebuilding
============

``make signoff`` from a clean checkout rebuilds the release, as described
in the README. The flow runs on a pinned thread count of 8, and at that
count it gives the same databases byte for byte (runs 20 to 23). The
merged GDS files carry the time of their writing, and so differ in those
stamps alone.
