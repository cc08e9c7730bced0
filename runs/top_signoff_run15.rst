.. ===========================================================================
.. top_signoff_run15.rst : whole sign-off of the top, run 15
.. ===========================================================================

=========================================
Run 15: Whole Sign-off of the Top
=========================================

Run 15 builds the top at commit e631e0a from its floorplan to the merged GDS
on the slice of run 7, with the denser grid of ``runs/top_power_grid.rst``
and the hold repair of ``runs/top_hold_repair.rst``. The stages took about
20 minutes on 8 threads. The whole sign-off was run twice on the same
layout, each time with ``--record``: run 15a with the pending list of run 11,
and run 15b with that list brought up to date.

Run 15a ended as follows. The four failed checks failed only on pending
rows under which nothing failed any more (the reset crossing entry, the V6
spacing of the grid's via stacks, the static drop on both rails and the
record), and the sign-off command fails a check on such a row until it is
removed::

   FAIL  crossings    4 of 5 items passed, 1234 s
           fail pending/reset/rst_n: nothing fails under the pending row ...
   FAIL  drc          3 of 4 items passed, 2639 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...
   FAIL  ir           2 of 4 items passed, 4248 s
           fail pending/drop/VDD: nothing fails under the pending row ...
           fail pending/drop/VSS: nothing fails under the pending row ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_cycles_per_triangle: 1.458 (at most 0.7) [open: ...]
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bvh_refit (not signed off): 25 passed; failed: crossings,
   ir, drc, record; open: goals

Run 15b, with the stale rows removed and the throughput goal as the only
pending row, took 96 minutes and ended as follows::

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_cycles_per_triangle: 1.458 (at most 0.7) [open: 1.458
           against 0.7; the stream and the write master bound the unit at
           1.33 (specification, throughput)]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bvh_refit (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of run 15a. The slack of each mode and corner, from
the sign-off command's extraction, is listed in the following table. No
endpoint fails.

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +63.6        +11.3
func     TT      +192.6       +9.6
func     FF      +265.6       +8.9
shift    SS      +5490.3      +11.3
shift    TT      +5639.5      +9.6
shift    FF      +5715.6      +8.9
=======  ======  ===========  ==========

The other figures of run 15 are listed in the following table against run
11. Those marked as own come from ``make own-checks`` or ``make
clock-slew-top``.

=========================================================  ====================  ====================
Figure                                                     Run 11                Run 15
=========================================================  ====================  ====================
Cells of the top, taps and fill aside                      59,035 (8,629 um2)    53,884 (8,358 um2)
Hold cells (own)                                           6,930, 4.85%          3,189, 2.48%
SLVT cells (own)                                           0%                    0%
Static drop VDD, VSS                                       4.78%, 3.79%          1.18%, 1.59%
Sum with the slice's drop, VDD, VSS (own)                  5.0%, 4.0%            1.42%, 1.85%
DRC markers judged                                         36,289 (V6.S.1-2-3)   0
Router markers                                             0                     0
Clock skew, port skew                                      41.9 ps, 18.3 ps      45.8 ps, 30.6 ps
Clock slew at any tree pin, SS, TT, FF (own, limit 80)     65.2, 60.7, 59.4 ps   75.8, 69.2, 68.3 ps
Power of the workload, of which slices                     252.4 mW, 243.6 mW    252.2 mW, 243.6 mW
Wire length                                                \-                    1.807 m
Nets over 110 ps, flow's extraction (own)                  183                   333
Endpoints short at 10 ps of hold uncertainty (own)         0                     0
=========================================================  ====================  ====================

The grid's via stacks now stand 78 nm apart, and the deck found no V6
marker in the 388 of 1,938 windows that it ran on. It also found 300,179
markers in 17 rules that stock blocks break too, which it does not judge.
The static drop stands at the slices' supply pins, as before, and is now
within the top's share on both rails. The port skew rose to 30.6 ps and the
clock slew to 75.8 ps, both within their limits. The ``lite_clk`` registers
are clocked on average 7.5 ps before the core registers at SS (466.1
against 473.6 ps).

The checks that passed with a note worth keeping are the following. LVS
traced the GDS's metal and vias to the cells' pins, since the kit has no
LVS deck, and did not look inside the slices. Slack was timed with the
slice's Liberty views, and ``make flat-timing`` timed the same layout flat
(``runs/top_flat_timing.rst``). The power comes from a run without cell
delays, so glitch power is left out, and each slice counts with the 40.6 mW
of its own run. Routing held nets with a non-default rule to the LEF's
spacing, not to that rule's. Two mutants survive, as in run 11: the
crossbar's round-robin order on one output and a replay's extra cycle,
neither of which the interface contract bounds.

A ``make signoff`` from a clean checkout of commit a51b205, on 8 threads and
with an empty home folder, rebuilt both levels from synthesis to GDS in
about 25 minutes. The final netlists and DEFs of both levels came out byte
for byte equal to those of slice run 7 and top run 15, and the slice's whole
sign-off in that run gave SIGNOFF PASS. Its top sign-off was stopped after
16 minutes, because two whole sign-offs of the top at once would not have
fitted in the machine's memory beside run 15b, and its own checks and
hand-off did not run.
