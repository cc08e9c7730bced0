.. ===========================================================================
.. top_throughput_account.rst : cycle account of the top workload run
.. ===========================================================================

=====================================
Cycle Account of the Top Workload Run
=====================================

The top bench's workload run measures 1.458 cycles a triangle, and the
specification (section 7, Throughput) bounds the unit at 1.33 by the AXI4
write data channel. The account below books every cycle of that run's
window, from the first to the last beat of the leaf-work stream, once for
the W channel and once for the stream. It ran on commit ac0dd48 with the
uncommitted bench change that adds ``tb/throughput_account.sv``, two guarded
places in ``tb/bvh_refit_tb.sv`` and the make target ``bench-account``. The
command was ``make BUILD=build/account THREADS=4 bench-account``, whose
workload log holds the ``ACCOUNT`` lines. The four-state simulator printed
the same counts.

The monitor probes the write master, the hub's record buffers, the slice
links, the leaf steering and each slice's gather and node update by
hierarchical name. The sign-off design check rejects a bench that reaches
inside the design, and the netlist runs have none of those names, so the
account is built only with ``THROUGHPUT_ACCOUNT`` defined. ``bench-top`` and
the sign-off bench are unchanged by it.

How a cycle is booked
---------------------

A W cycle without a beat is given the first state of the following table
that holds. The order runs from the port inwards, so a cycle is charged to
the record nearest the channel.

==========================  ==================================================
State                       Condition in that cycle
==========================  ==================================================
``pass_start``              before the first W beat of the window
``pass_end``                after the last W beat of the pass
``memory_not_ready``        ``m_axi_wvalid`` high, ``m_axi_wready`` low
``staging_held_by_aw``      a record picked, its staging entry still held
                            for its address
``outstanding_limit``       a record picked, the count of writes awaiting a
                            B response at its limit
``pick_loading``            a record picked and loaded now, its beat follows
``pick_waiting``            a record in a hub buffer, none picked
``link_transit``            a record on a slice link or leaving its slice
``credit_return``           a record queued in a slice that has no credit
``completion_first``        a record queued behind a completion on its link
``no_record``               no record anywhere from the slice queues to the
                            staging entries
``other``                   none of the above
==========================  ==================================================

A B response acts on W only through the outstanding count, so it has no
state of its own. A cycle with ``leaf_ready`` low is booked as discard,
as the head's slice out of leaf credit, or as steering, which is the one
cycle that the registered ready lags behind the skid. A slice out of leaf
credit is split by that slice's state, checked in this order: no record
room in its node update, its gather waiting on reads (request queue full, or
miss queue full with an incomplete head), a gathered triangle not taken by
the node update, and the gather's own pace. The report fails the case when
either account does not sum to the window, when a profile does not match
its counts, or when no leaf beat is recorded at the window's two ends.

Counts of the workload run
--------------------------

The counts of the W channel are listed in the following table.

==========================  ======  =====================
Count                       Cycles  Cycles a triangle
==========================  ======  =====================
Window                      4,478   1.458
W beats in the window       3,997   1.301
``pass_start``              76      0.025
``pick_loading``            124     0.040
``pick_waiting``            104     0.034
``link_transit``            43      0.014
``completion_first``        8       0.003
``no_record``               126     0.041
Every other state           0       0
==========================  ======  =====================

The run wrote 4,095 records for 3,072 triangles, and 98 of them left after
the last leaf beat. The counts of the stream are listed in the following
table.

==================================  ======
Count                               Cycles
==================================  ======
Leaf beats                          3,072
Ready high, no beat offered         0
No leaf credit, no record room      659
No leaf credit, reads               200
No leaf credit, node update         210
No leaf credit, gather pace         176
Steering                            161
Discard and other                   0
==================================  ======

Three subsets lie outside the sums. In 80 of the 228 pick cycles only one
slice had a record in the hub. In 136 of the 405 W idle cycles between the
pass edges some slice held a record without a credit. In 468 of the 659 record-room cycles the head's
slice had records queued and no record credit. The profile over the five
fifths of the window is listed in the following table.

==============================  =====  =====  =====  =====  =====
Cycles in each fifth            1      2      3      4      5
==============================  =====  =====  =====  =====  =====
W idle                          395    10     17     26     33
Stream held, reads and gather   320    15     16     9      16
Stream held, no record room     71     133    154    144    157
==============================  =====  =====  =====  =====  =====

Reading
-------

The window of 4,478 cycles equals the 4,095 records, plus the 481 W idle
cycles inside it, less the 98 records written after it. Its 383 cycles
above the bound are 0.125 cycles a triangle. The first fifth of the window
holds 395 idle cycles, which alone are 0.129 cycles a triangle. In it the
stream is held 320 cycles on the gather side and only 71 for record room,
because the workload scene makes the first 96 lookups of every slice miss. The other four fifths hold 86
idle cycles (0.028 cycles a triangle), so W carries a beat in 97.6% of
their cycles, and the stream there is held mostly for record room, as a
unit bound by its write channel must be. The 98 records after the window
give back 0.032.

The remainder above 1.33 is therefore a start-up cost of the pass, about
400 cycles that do not grow with the number of triangles, and not a
shortfall of the steady state. An RTL attempt at the remainder should
shorten the cold start, which the write master cannot help, because no
record exists yet. More reads in flight for each slice while its cache is
cold would act there. The steady-state bubbles are worth at most 0.028
cycles a triangle. Most of them are pick cycles, which appear when fewer
than three slices have a record in the hub, because one buffer alone loads
only every third cycle. A pick that takes the same buffer's next record at
once, or more record credits for each slice, would act on them. Below 1.33,
only fewer write beats a triangle can help, since the channel already runs
at 97.6% after the start.

Not checked
-----------

A cycle is booked by its own state and a fixed order, not by tracing each
bubble back to its cause. The priority hides credit shortage behind pick
cycles (``credit_return`` is zero while 136 idle cycles had a slice short of
credit). Only the workload run prints the account. The states for a stalled
memory, a held staging entry, the outstanding limit and discard stay at
zero there, and no run was seen to give them a count. The account rests on
internal names of the RTL, so a rename stops its build, and it runs on RTL
only. The fifths are by cycle, not by triangle. The check of the sums was
seen to fail on two scratch copies of the monitor, one that leaves
``pick_waiting`` out of the W sum and one that shifts the cycle record by
one entry. Both ended in ``BENCH FAIL``.
