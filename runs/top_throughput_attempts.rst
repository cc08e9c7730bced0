.. ===========================================================================
.. top_throughput_attempts.rst : record path changes for the unit's throughput
.. ===========================================================================

======================================
Throughput Attempts on the Record Path
======================================

Every arrival in a slice sends a record write over the slice's link to the
hub. There it lands in a record buffer of two places, one for each of the
slice's two record credits (``REC_CREDITS``), and the write master picks
from the six buffers with a registered grant and writes one W beat a record.
At commit ac0dd48 the top workload run measures 1.458 cycles a triangle,
against the 1.33 of the AXI4 write data channel (Specification, section 7).

Two limits of the record path were measured on that commit. The record
credit loop takes 8 cycles, from ``send_record`` in the slice through the
link register, the hub tail and head, the registered grant, the popped mask,
the hub credit register and the slice's return and counter registers. Two
credits therefore let a slice send one record every 4 cycles. The write
master takes at most one record every 3 cycles from one buffer, because a
buffer stays out of the pick until its popped head has been replaced. In the
workload each slice had no record credit while a record was queued for 2,645
to 2,960 of the 4,478 cycles of the window. With all 256 triangles of a
stream in one slice the top measured 4.492 cycles a triangle, above the
slice's goal of 4.0.

Three changes of the top were tried, each on a copy of commit ac0dd48. No
slice file was changed, so the slice bench ran the same RTL in every
attempt. Each attempt was run through ``make lint``, ``bench-top``,
``bench-slice``, ``latency``, ``latency-bad-limit``, ``bench-top-fourstate``
and ``synth-top``, through the cycle account (Cycle Account of the Top
Workload Run) built on its RTL, and through a scratch copy of the top
testbench that adds one-slice stream cases. That scratch bench is not part
of the repository.

Attempt 1: same-buffer pick
---------------------------

The write master pops the granted record in the cycle that it loads it, and
the held winner may be granted again when its buffer holds a second record.
The second-entry flag (``second``) is the AND of the buffer's head flag and
tail valid, both registers. The arbiter therefore still sees only registers,
and the pop is decoded from the grant and the staging and count registers
behind ``load``. One buffer can now give a record every cycle, and the credit
returns one cycle earlier, so the loop is 7 cycles. The popped mask
(``popped_q``) is removed.

The workload improved by 0.010 cycles a triangle. A one-slice stream stayed
above 4.0 (4.207), because the credit loop still allowed only 2 records in 7
cycles.

Attempt 2: early record credits
-------------------------------

The hub's record buffer grows to three places, a head and a queue of two
behind it. The hub answers a landed record with a credit in the next cycle
while the third place is spare, and otherwise when a record leaves. It keeps
two small counters for each slice, the credits owed and the spare places. A
landing is registered first (``landed_q``), so the link still ends in
flip-flops. The loop is then 5 cycles and does not pass through the write
master. The slice, its credit count and its bench are unchanged, and the
completion buffers keep their two places.

A variant that answered the credit from the link wire in the same cycle (a
4-cycle loop) gave 1.442 at three places, the same figure, so the registered
landing was kept. A variant with four places and the direct credit gave
1.440 for 4,662 more cells than ac0dd48. With the pick of ac0dd48, a
one-slice stream with its triangles leaf by leaf stayed at 4.027.

Attempt 3: both changes
-----------------------

Attempt 3 holds attempts 1 and 2 together. After the first fifth of the
window the W channel is idle for only 18 cycles, against 86 at ac0dd48, so
the record path no longer limits the steady state. The remaining 0.10 cycles
a triangle above 1.33 come from the start of the pass. The workload makes
the first 96 lookups of every slice miss, and in the first 600 cycles of the
window the read data channel carried 151, 200 and 200 beats in each 200
cycles, one vertex a beat. The start is therefore held by the read channel,
and no change of the record path acts on it. A variant of attempt 3 with
four places and the direct credit gave 1.432 for 3,034 more cells.

Results
-------

The figures of the three attempts are listed in the following table. Cells
are the standard cells of the synthesized top without the six slice
instances. Slack is the synthesis estimate at SS with ideal clocks, before
any repair.

=======================================  =========  =========  =========  =========
Figure                                   ac0dd48    Attempt 1  Attempt 2  Attempt 3
=======================================  =========  =========  =========  =========
Top workload, cycles a triangle          1.458      1.448      1.442      1.433
Slice workload, cycles a triangle        3.422      3.422      3.422      3.422
Gather hits, both workloads              85.03%     85.03%     85.03%     85.03%
One slice, slice 0                       4.492      4.207      3.824      3.820
One slice, slice 5                       4.523      4.227      3.871      3.820
One slice, slice 0, leaf by leaf         4.793      4.496      4.027      3.844
One slice, slice 0, 87.5% hits           4.551      4.238      3.773      3.750
Record credit loop, cycles               8          7          5          5
W idle cycles in the window              481        453        434        413
W idle after the first fifth             86         58         39         18
Completion latency, all 36 pairs         5          5          5          5
Top bench runs passing                   12 of 12   12 of 12   12 of 12   12 of 12
Top bench runs, four-state simulator     12 of 12   12 of 12   12 of 12   12 of 12
Slice bench runs passing                 9 of 9     9 of 9     9 of 9     9 of 9
Lint warnings                            0          0          0          0
Top cells at synthesis                   24,325     24,294     26,033     26,110
Top registers at synthesis               9,675      9,669      11,133     11,127
Top area at synthesis, um2               4,203.1    4,199.6    4,796.9    4,796.9
Worst slack estimate, ps                 +35.8      -12.8      +5.2       +16.9
=======================================  =========  =========  =========  =========

``latency-bad-limit`` ended in ``LATENCY FAIL`` in every attempt, as it
must. The sign-off command's design, bench, coverage and mutants groups
(``--only design,bench,coverage,mutants``) passed on the copy of each
attempt. Each caught 29 of 30 mutants and 19 of 20 in control logic, with
the same two survivors in unchanged code as the top sign-off of run 15, and
line coverage stayed at 99.08% to 99.09%.

The worst slack estimate moves between runs on logic that no attempt
changes. In attempt 1 it lies on the path from the register block's request
register into ``pass_tag_q[0]`` of the pass control, an end that had
+137.2 ps at ac0dd48. In a three-place variant of attempt 3 it lay on the
completion buffer's head flags (-32.4 ps). The estimate therefore cannot
rank the attempts. Its figures for the changed logic in attempt 3 are
+176.0 ps into the record queue's count, +328.7 ps into ``credit_q`` and
+354.7 ps into a record head's clock gate enable, and the write master's
worst end stays at +42.3 ps.

The credit checks were seen to fail on bad inputs in scratch copies of
attempt 3. A hub that answers every landing with a credit at once failed 10
of the 12 top runs on the record queue's overflow assertion. A pick that
requests the held winner without a second record failed all 12 on the
buffer's underflow assertion.

Decision
--------

Attempt 3 is kept, and commit 64ca7a6 holds it. It is the only one that
brings every one-slice stream under the slice's 4.0 cycles a triangle, and
it leaves the slice and its sign-off untouched. Attempts 1 and 2 are dropped
as separate changes, because attempt 3 holds both and each alone leaves a
one-slice stream above 4.0. Attempt 3 costs 1,785 standard cells (7.3%) and
594 um2 of synthesized area, nearly all of it the third place of the six
record buffers (1,416 flip-flops) at the hub. At commit 3d3681a, with the
change in place, every top and slice bench run passed, the workload gave
1.433 cycles a triangle and the bench's own one-slice case in ``passes``
gave 3.820. The unit's goal of about 0.7 cycles a triangle stays missed,
with the write channel's 1.33 and the read channel's start as its causes.

Not checked
-----------

The attempts were judged on RTL and at synthesis only. No attempt was
placed or routed, so the pop and credit paths at the hub, the link hop into
the deeper record queue and the congestion of the added flip-flops at the
middle of the band are unmeasured. Global route of the top at run 15
already ended 349 tracks over capacity. Equivalence, the netlist
simulations and the scan chains were not run on any attempt. The one-slice
figures of the table come from a scratch bench outside the repository, and
only the case of slice 0 with triangles taken in turn is in the project's
bench.
