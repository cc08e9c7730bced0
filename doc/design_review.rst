.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=============================
BVH Refit Unit: Design Review
=============================

1 Result
========

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan, recomputed its budgets, and
reported fourteen faults, each with a failing case. Thirteen are serious and
one is minor. The plan was fixed for all fourteen, and no requirement was
eased. A second review of the plan raised three more cases (R2-1 to R2-3),
which also held and are fixed in the Interface Specification.

The findings are listed in the following table. The last column names the
bench run (``+test=NAME`` of the top bench ``bvh_refit_tb`` or of the slice
bench ``refit_slice_tb``) and the case that the bench prints, or the layout
run that gives the figure. Every bench case named passed at commit 6eccbb9,
and the top bench and the completion latency test passed again at commit
8041806. The protocol models are the message model (two slices and the hub,
both classes, finite queues) and the node update pipeline model (Protocol
Models, sections 2 and 3). A check that does not exist yet is marked as not
yet covered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A line filled in one pass still reads as valid with a matching tag in
       the next, after the mesh has moved, so the leaf box is built from the
       previous frame. Only a reset cleared the valid bits.
     - serious
     - The 256 valid bits are flip-flops beside the cache, cleared in one
       cycle at each START (Specification, section 4.1).
     - Top bench ``passes``, case ``DR-01 two_passes_moved_vertices``.
   * - DR-02
     - Two arrivals for one parent in consecutive slots. The second reads the
       meta word before the first writes it, sees the old pass tag, and both
       store a count of 1. The parent does not complete and ``irq_done`` does
       not rise. Only the union was forwarded.
     - serious
     - The whole entry (union, arrival count, pass tag) is forwarded from the
       result register to any later arrival for the same node
       (Specification, section 4.4).
     - Pipeline model. Top bench ``passes``, case
       ``DR-02 sibling_completions``. Slice bench ``forwarding``, case
       ``back_to_back_arrivals``.
   * - DR-03
     - The first triangle of a leaf misses while the next three hit and take
       slots 0 to 2. The record order follows memory timing, changes from
       frame to frame, and cannot be predicted by the reference model.
     - serious
     - Every triangle takes a miss queue entry and entries leave in stream
       order, so the slot is the position of the triangle in its leaf. About
       14 entries cover a 40-cycle latency. The RTL has 17 (Specification,
       section 4.2).
     - Top bench ``passes``, case ``DR-03 first_triangle_misses``, record
       image compared with the reference model.
   * - DR-04
     - The last record write of a leaf waits behind other writes of its
       slice while the root completes and its own write is answered first.
       ``irq_done`` rises with a stale slot in memory.
     - serious
     - DONE waits for the root completion and for every pipeline, queue and
       hub buffer to drain with no B response owed (Specification,
       section 5.5).
     - Top bench ``writes``, case ``DR-04 slow_write_channel``, memory
       checked at ``irq_done``.
   * - DR-05
     - A ``lite_clk`` launch at 0 ns must reach slice 5, about 900 um from
       the register block, by the ``core_clk`` edge at 1 ns. It cannot meet
       timing at SS, and a multicycle path there would be false.
     - serious
     - Registers on ``core_clk`` beside the block, then stages no more than
       500 um apart both ways. A write crosses as a level held for one
       ``lite_clk`` cycle and is taken by an edge detector (Specification,
       section 5.4).
     - Top bench ``registers``, cases
       ``DR-05 configuration_lite_phase_0`` and
       ``DR-05 configuration_lite_phase_1``. Placed timing of the
       top in ``func`` at SS, -23.1 ps with ideal clocks (commit 8041806).
       Routed top signed off for timing in both modes at every corner,
       +63.6 ps setup at SS (run 15), and timed flat with the slices'
       netlists (``make flat-timing``, run 15).
   * - DR-06
     - A core reset alone while an AW is accepted and its W beat still
       waits. WVALID drops and the L1 pairs the next W with the old AW. R
       beats of old reads return after the sweep under reused IDs.
     - serious
     - The L1 side of the AXI4 port is reset with ``rst_n``, and software
       quiesces the unit before a core reset of its own (Interface
       Specification, section 9.1). Draining during reset was rejected,
       because the port would then accept transfers while the logic behind
       it is in reset.
     - Top bench ``resets``, case
       ``DR-06 core_reset_reads_and_split_write_outstanding``, memory model
       reset with ``rst_n``.
   * - DR-07
     - The meta macro has no write mask, and a whole-word sweep erased the
       topology. A lite reset returned a software pass tag to its reset
       value, equal to the swept tag, so random unions read as current.
     - serious
     - The pass tag is a core counter that skips the empty value. Topology
       writes store the empty tag. A read-modify-write sweep after a core
       reset and before the tag wraps keeps the topology. An arrival at a
       node with child count 0, or beyond it, is an error (Interface
       Specification, sections 7 and 8).
     - Top bench ``resets``, cases
       ``DR-07 core_reset_between_passes_topology_kept`` and
       ``DR-07 lite_reset_alone_mid_pass``. Top bench ``tag_wrap``, case
       ``DR-07 pass_tag_wrap``. Top bench ``errors``, case
       ``DR-07 error_1_unloaded_node``.
   * - DR-08
     - With AWREADY low, the outbound queues of two slices fill, each head a
       completion for the other slice, the hub registers between them are
       full, and each node update holds an arrival that needs two outbound
       entries. Neither slice moves.
     - serious
     - Record writes and completions are two classes with separate queues
       and hub credits. Record writes drain only into the write master. A
       completion that finds its queue full sets a pending bit and is sent
       later (Specification, sections 4.5 and 4.6).
     - Message model (deadlock, exactly-once completion). Top bench
       ``writes``, case ``DR-08 alternating_parents_awready_low``. Slice
       bench ``pending``, cases ``pending_completions_*``.
   * - DR-09
     - A 500 um band wire repeated for 160 ps needs about one more repeater
       for 110 ps. The two broadcasts alone need about 1,080 added cells,
       against the 640 that 4% of the top allows.
     - serious
     - The long band wires are repeated for 110 ps in the base revision, and
       every routed base run reports the nets over 110 ps and the endpoints
       short at 10 ps (Specification, section 12).
     - Nets over 110 ps counted on every routed run, 17 in the slice
       (worst 124.8 ps, run 6) and 333 in the top (run 15). The
       touched-instance report of the next stepping does not exist yet.
   * - DR-10
     - Four-triangle queues for each slice in the hub (2,500 flip-flops),
       crossbar registers (2,440) and selects (5,500), port buffers, band
       repeaters and hold buffers come to 17,000 to 19,000 cells against
       16,000.
     - serious
     - The leaf queues moved into the slices, and the hub sends triangles
       from one register over a shared bus with a valid and a credit for each
       slice. Repeaters, port and hold buffers are counted in the estimate.
     - Cell counts. Slice 23,808 at synthesis (run 2) and 30,674 after
       routing (run 6). Top 22,934 at synthesis (commit 1c6aa1c) and 24,331
       (commit 8041806), over the 16,000 of the fix, because the hub
       buffers behind the credits were not counted (Specification, section
       2), and 53,884 after routing (run 15).
   * - DR-11
     - The band was sized at 35 tracks a micron, which needs M2, where a
       wire meets 160 ps for only about 140 um. On M4 and M6 at 80%, 1,700
       wires need about 59 um rather than 48, and the die falls to 6.6 : 1.
     - serious
     - The band is sized on M4 and M6 alone, the strip is widened to about
       1,080 um, and the slice outline is derived again at about 170 x 88 um
       (Specification, section 9).
     - Top floorplan: band 74.25 um from 2,164 wires, 6.74 : 1, channels
       9.88 um on the routed slice views, checked by ``make own-checks``
       (run 15). Global route of the top ends with 349 tracks over the
       adjusted capacity, every one within the free tracks, and detailed
       routing clears them with no router marker (run 15).
   * - DR-12
     - Each SRAM input needs 50 ps of hold. Five buffers on each of the 402
       inputs of a slice, plus the scan-path repair, take 7% to 9% of the
       cell area, and an endpoint repaired to zero margin needs another
       instance at 10 ps.
     - serious
     - The HB delay cells are freed, each SRAM input gets one delay cell and
       one buffer, hold inside a slice keeps 5 ps of margin, and the next
       stepping resizes hold buffers in place (Specification, sections 11
       and 12).
     - Hold-cell share of cell area on every routed run, checked by
       ``make own-checks``: 2.26% in the slice (run 6) and 2.48% in the top
       (run 15). Runs 12 and 13 of the top reached 9.6% by padding scan
       shift endpoints that already met hold (``runs/top_hold_repair.rst``).
   * - DR-13
     - Every SRAM pin is on M4 on the left edge of the macro. With both
       node-memory columns at the east edge, the pins of the outer column
       faced the blockage of the inner one or the core edge.
     - serious
     - The two columns stand on either side of the node update logic with
       their pins facing it, and the cache at the west edge is mirrored to
       face east (Specification, section 9.4).
     - Floorplan check of the slice (macro orientation and pin edges),
       which passes. Global route of the slice with no overflow (run 6).
   * - DR-14
     - The spare sixth cycle of the completion latency cannot take a
       register on one 500 um leg, because the other leg would need one too,
       giving seven cycles.
     - minor
     - Both legs take one cycle on M4 and M6, and the sixth cycle is kept as
       margin (Specification, section 6).
     - Completion latency test (``limit=6``), 5 cycles for all 36 slice
       pairs (commit 6eccbb9). Routed timing of the links in the top's
       sign-off (run 15) and flat across the slices' netlists
       (``make flat-timing``, run 15).
   * - R2-1
     - Software loads topology at the full rate, and writes are accepted in
       two consecutive ``lite_clk`` cycles. Their one-cycle levels join into
       one, the core side takes only the first, and both get OKAY. The
       second node keeps its old topology. Held for the plan.
     - serious
     - The write readies stay low for at least one ``lite_clk`` cycle after
       each accepted write, and every accepted write takes effect once, in
       order (Interface Specification, section 4.3).
     - Top bench ``registers``, case ``full_rate_writes``.
   * - R2-2
     - The bases sat in the ``lite_clk`` register block under
       ``lite_rst_n``. A lite reset alone during a pass clears them, and the
       pass goes on reading from address 0 and overwriting up to 192 KiB of
       records there. Held for the plan.
     - serious
     - Every register is in the core domain and reset by ``rst_n`` only.
       ``lite_rst_n`` resets only the AXI4-Lite handshake (Interface
       Specification, section 9.2).
     - Top bench ``resets``, case ``DR-07 lite_reset_alone_mid_pass``,
       records checked at their base.
   * - R2-3
     - An error ends a pass while the traversal unit still offers triangles
       of it. If the unit stalls, they enter the next pass and break its
       child counts. If it discards, neither side knows where discarding
       ends. Held for the plan.
     - serious
     - After an error the unit takes and drops beats until software has
       stopped the stream and written ACK, and accepts START only once all
       earlier work has drained (Interface Specification, section 8).
     - Top bench ``errors``, cases ``DR-07 error_1_unloaded_node``,
       ``error_2_*`` to ``error_6_*`` and ``error_7_stop``, each an error in
       mid-stream followed by ACK and a pass checked to contain only its own
       triangles.

2 Review of later changes
=========================

The changes that arose while the design was built were reviewed in the same
way, by a reviewer who had no part in them and was given the requirements,
the specification, the Interface Specification and the changes. The review
covered the band of 74.25 um and the strip at 6.74 : 1, the top's cell count
against its plan, an AXI4-Lite access at a core reset alone, ``TOPO`` child
counts of 5 to 7 and the unit's throughput. It reported six faults, listed
in the following table with the same columns as above. No fault was found
for child counts of 5 to 7, whose bench case is named in the last row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - All 256 triangles of a stream (64 leaves, 85% hits) belong to slice
       0. The top takes 4.492 cycles a triangle, above the slice's 4.0,
       because the record credit loop takes 8 cycles, not about 4, and the
       write master takes one record every 3 cycles from one buffer. The
       slice bench, whose hub stand-in answers at once, does not show it.
     - serious
     - Early record credits at the hub and a same-buffer pick (commit
       64ca7a6, Specification, sections 4.5, 5.2, 5.3 and 7).
     - Top bench ``passes``, case ``one_slice_stream``, 3.820 cycles a
       triangle (commit 64ca7a6).
   * - R3-2
     - A STOP write is accepted on the ``lite_clk`` side and ``rst_n`` falls
       while it crosses. It runs during the reset sweep, enters DISCARD with
       error 7, and ``leaf_ready`` is high in 512 of the 522 sweep cycles,
       against the Interface Specification, which kept ``leaf_ready`` low
       while sweeping.
     - medium
     - The outcome is specified (Interface Specification, sections 4.2, 5
       and 9.1). The RTL is unchanged, because software stops the stream
       before a core reset (Integration Notes, section 2.3).
     - Top bench ``resets``, case ``stop_held_across_core_reset`` with
       8- and 9-cycle resets.
   * - R3-3
     - A held START, TOPO or VBASE write lands in the sweep 9 cycles after
       the reset. TOPO and VBASE are answered SLVERR and START starts no
       pass, where the document said only that the access runs after the
       reset.
     - minor
     - Specified with a table of each held write (Interface Specification,
       section 9.1).
     - Top bench ``resets``, cases ``start_held_across_core_reset``,
       ``topo_write_held_across_core_reset`` and
       ``vbase_write_held_across_core_reset``.
   * - R3-4
     - The plan's 16,000 top cells included the band repeaters, port and
       hold buffers, which alone come to 17,389 in the routed top. The hub
       buffers explain only 22% of the overshoot, so the stated reason did
       not explain the figure.
     - medium
     - The routed top is split by the step that adds its cells and compared
       with the plan like with like (Specification, section 2).
     - Routed netlist of run 15, counted by cell name.
   * - R3-5
     - The synthesis counts 23,808 and 24,331 include five SRAMs and six
       slice instances, while sign-off's 23,803 and 24,325 do not, and one
       limit was compared with the other.
     - minor
     - Standard-cell counts throughout (Specification, sections 2, 4.2, 13
       and 14).
     - Synthesis reports and ``runs/signoff.csv``.
   * - R3-6
     - The band's 275 rows hold 2,164.8 wires at 80% use against the 2,164
       counted, and the count leaves out ``clk``, ``lite_clk``, ``rst_n``,
       the ``scan_en`` tree and top chains 12 to 15. With them the band
       needs 74.52 um.
     - minor
     - The margin and the nets left out are stated, and the band is kept
       (Specification, section 9.2).
     - Routing of run 15 without a router or DRC marker, and of each later
       top run.
   * - R3-7
     - No finding. A root of 3 children over leaves of 5 and 7 triangles
       and a node of 6 children ends DONE with 27 record writes, none
       outside the loaded records.
     - none
     - The behaviour of child counts 5 to 7 is specified exactly
       (Interface Specification, section 4.1).
     - Top bench ``errors``, cases ``topo_child_counts_5_to_7`` and
       ``error_2_eighth_triangle_at_seven_children``.

The node update pipeline's protocol model now takes the RTL's order, a
pending replay ahead of an inbound arrival, and found no error, deadlock or
starvation at its sizes (Protocol Models, section 3). The message model still
serves an inbound arrival first, which the Protocol Models document states.

The record path change of commit 64ca7a6 was reviewed on its own, and its
findings are listed below.


.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - The message model still answers a record credit only when the write
       master takes a record, with two places in the hub. In the RTL the hub
       holds three records while the slice holds one credit and one is
       returning, so the model's sum of record credits is broken in normal
       running and the early credit was never model-checked.
     - medium
     - The message model takes the hub's spare place, the owed and spare
       counts and the early credit, with the two sums that hold in the RTL
       as invariants (Protocol Models, section 2). ``make model`` checks
       one credit and two places, within its time-out; one run at the RTL's
       two credits and three places found no error either.
     - ``make model``, message model; the run at the RTL's sizes is
       recorded in Protocol Models, section 4.
   * - R4-2
     - The specification's section 2, the README and the banner of the
       buffer module still gave the top of the freeze (24,325 cells, two
       places, 1.458 cycles a triangle).
     - minor
     - Brought to the change (Specification, sections 2 and 14).
     - Synthesis of commit 64ca7a6: 26,110 standard cells, 11,127
       registers.
   * - R4-3
     - The specification said that the top was taken to GDS on the change
       before any run record named that run.
     - minor
     - Run 16 is recorded (runs index).
     - Top layout run 16 and its sign-off.
   * - R4-4
     - The attempts' run record said that the bench had no one-slice case,
       while ``one_slice_stream`` had been added.
     - minor
     - Reworded: the bench holds slice 0 at 85% hits, and the other
       one-slice figures come from a scratch bench.
     - Top bench ``passes``, case ``one_slice_stream``.

The review found no functional fault in the change. It checked, in a bench
of its own with the six slice links, the hub and the write master over 525
random seeds, that the slice's credits, the credits returning, the record on
the link and the hub's owed count always sum to the two record credits, and
that the hub's records and spare places with the same terms always sum to
its three places. No record was popped twice, skipped or written out of
order, a pop never met an empty head, and a waiting buffer was passed by at
most five loads. The longest chain through the new logic is 13 gates at
synthesis, from the registered grant to the record queue's count.

Release 1.0 was reviewed in the same way, and its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - An integrator times scan shift at the chip level and finds only
       ``func`` Liberty views of the top, so the top's shift paths cannot be
       timed against the chip's scan clock.
     - medium
     - Both levels get Liberty views of ``shift`` at every corner in every
       revision, written from the ``shift`` constraints one corner a
       session, and the integration notes say which view serves which mode.
     - ``make handoff`` gathers the ``shift`` views of every revision and
       checks their corner order (clock-to-output grows from fast to
       typical to slow). The ``func`` views of both 1.0 revisions came out
       byte for byte as in release 1.0.
   * - R5-2
     - A rebuild of release 1.0 gives a GDS that differs from the released
       one in the time stamps of its library and cell records, so a
       byte-for-byte comparison of the hand-off fails without a fault.
     - minor
     - The GDS is written with fixed time stamps, and the next stepping's
       parasitics without a date line. ``make compare-release`` compares a
       rebuild with an earlier build file by file, and masks the stamps
       and the date line only against a build made before the fix.
     - ``make compare-release`` against the build of release 1.0: 70 of 70
       files of the four 1.0 configurations passed, 4 GDS differing in
       their stamps alone and 7 SPEF files in their date line alone.
       ``make compare-release-fault`` fails on a changed byte, a changed
       stamp where stamps must match, and a file missing in the reference.
   * - R5-3
     - The documents gave the AXI4 write data channel's 1.33 cycles a
       triangle as the unit's bound whatever its internals. That bound
       follows from this design's record format. The leaf-work stream
       carries one triangle a beat, so any design behind the interface
       takes at least 1.0 cycle a triangle, which alone puts the goal of
       0.7 out of reach.
     - minor
     - The specification (section 7), the README, the release notes, the
       integration notes and the pending rows give both bounds and their
       causes, with the figures of runs 20 and 21.
     - Document review, no test.
   * - R5-4
     - A node of the parent slice completes while its completion queue is
       full and sets its pending bit. When a completion credit returns, the
       replay takes the arrival register ahead of a crossbar arrival that is
       already waiting, and up to three more follow while the slice sends no
       completion. The completion then reaches the parent's arrival register
       after up to 14 cycles against the 6 of the target, and the
       specification's "uncontended" did not exclude this case.
     - medium
     - The RTL is unchanged. Uncontended now also requires no pending
       completion in the parent slice and record-write room there, and the
       wait that replays add is given as 8 cycles while the slice sends no
       completion and 2 more for each completion sent (Specification,
       sections 4.6 and 6).
     - ``make replay-order`` on the RTL of release 1.0 (commit ba8172e), a slice test in
       which a replay entered ahead of a waiting crossbar arrival in each of
       four rounds. It measured waits of 6 cycles behind three replays, 8
       behind four with no completion sent and with one, and 10 behind five
       with three sent, each within 8 cycles and 2 for each completion sent.
       ``make replay-order-fault`` fails the test on a copy of the node
       update with the priority swapped (no replay ahead in any round) and
       with the limit held to 7 cycles (8 cycles in round 2).
   * - R5-5
     - An arrival with error 1 or 2 writes nothing, yet an operation ready
       to enter three cycles after it still waits a cycle. The specification
       said that an operation waits only for a merge stage that will write.
     - minor
     - The RTL is unchanged. The specification now gives its condition, a
       hold behind every operation in the merge stage but a replay, whatever
       the merge outcome (Specification, section 4.4).
     - ``make replay-order`` on the RTL of release 1.0 (commit ba8172e), in which an
       arrival at the head three cycles after an arrival with error 2
       entered waited 1 cycle, as it did behind an accepted arrival, and no
       operation entered three cycles behind a held merge stage.
       ``make replay-order-fault`` fails the test on a copy of the node
       update without that hold (waited 0 cycles).

3 Review of release 1.2
=======================

Release 1.2 adds spare cells to both levels of the LPDDR5X-8533 grade
(revision B) and a metal-only change of the register block on revision B's
top. The plan for both was reviewed before the work began, and its findings
are listed in the following table with the same columns as above. The runs
named are listed in the runs index.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-15
     - With ERROR cleared after the drain, every error test's shared check
       (ERROR and ``irq_done`` high after the drain) and the held STOP
       across a core reset (STATUS 0x704, ``irq_done`` high until START)
       would fail on the changed netlist, and the Interface
       Specification's done interrupt and core reset sections and three
       integration sequences gave the old rule.
     - serious
     - The bench's and the model's changed expectations are patches in
       ``eco/``, applied with the RTL patch to a copy. After each error's
       drain the bench writes ACK again and expects ERROR clear with
       ERR_CODE and ERR_NODE kept, and after the held STOP a further ACK
       gives 0x700 with ``irq_done`` low. The Interface Specification
       (sections 4.2, 7.4, 8 and 9.1) and the Integration Notes (sections
       2.3, 4 and 5) give the behaviour of revision B as built and with the
       change, and the released text stays true for releases 1.0 and 1.1.
     - ``make erratum-bench``: the twelve runs of the top bench on the
       patched copy pass, and the same bench fails on the unpatched RTL on
       the new checks alone. The bench on the changed netlist in the metal
       configuration's gate simulation (runs 53, 55 and 58). ``make erratum-test``
       and its netlist targets (DR-16).
   * - DR-16
     - STOP with ACK in one write after the stream has been quiet gives
       DISCARD, DRAIN and idle in three cycles, so clearing ERROR at the end
       of the drain would make ``irq_done`` a one-cycle pulse that no read
       sees, and an error taken in the cycle of an ACK during RUN would be
       cleared with no software read.
     - serious
     - An ACK clears ERROR only when the unit is idle at the ACK (BUSY 0
       before the write, and no START in it). An ACK while busy leaves
       ERROR set, so ERROR never falls without a software write and never
       pulses. The change is made in metal from the nets that clear DONE.
     - ``make erratum-test`` on the patched RTL: an error pass with ACK in
       DISCARD and again when idle, STOP with ACK while idle and during a
       pass, START with STOP and ACK from ERROR clear and set, an error
       placed from two cycles before to nine after an ACK of a running
       pass, and the held STOP across a core reset, with STATUS after each
       step and ``irq_done`` falling within two cycles of the ACK's
       response and never elsewhere. ``make erratum-test-fault`` fails it
       on the unpatched RTL on the six ACKs while idle (12 error lines).
       ``make erratum-test-netlist`` passes on the changed netlist and
       ``make erratum-test-netlist-fault`` fails it on revision B's
       netlist (runs 53, 55 and 58).
   * - DR-17
     - Spare flip-flops on the nearest leaf can sit behind one of the four
       ``core_clk`` gates of the register block or on ``lite_clk``. A spare
       behind the TOPO gate is clocked only during TOPO writes, and extra
       leaf load hits the gated tree that read 81.2 ps at SS.
     - serious
     - Spare flip-flops hang on the clock ports' nets before the tree is
       built, so they are ordinary sinks of free-running leaves, and a few
       at the register block hang on ``lite_clk``. Their names give the
       domain, an own check proves both rules, and spare loads count in
       the tree's slew.
     - ``make FLOW_GRADE=8533b spare-clocks-slice spare-clocks-top`` and
       their fault targets, which plant a spare behind a clock gate, one
       cut from its chain and one without a domain in its name (on the layouts of runs 47 and 51,
       and again in the clean-checkout run of runs 56 and 57).
       The clock slew check on both levels of revision B (runs 47, 51, 56 and 57).
   * - DR-18
     - A pitch set by an x1 cell's full reach at 110 ps leaves no margin.
       The branch to a spare adds to a loaded net, sign-off's extraction
       reads long wires slower (116 ps where the flow read under 110), and
       a metal change can resize nothing.
     - serious
     - The pitch is derived so that the wire to the spare and the wire
       from it each keep 90 ps at SS under sign-off's extraction from the
       weakest x1 drive of a cluster. The grid sets the pool (Specification,
       section 18.1).
     - ``make FLOW_GRADE=8533b spare-reach`` (AOI21x1, 15.9 to 16.2 um, a
       pitch of 13 um). Slack and electrical of the metal configuration,
       which judge the changed nets (runs 53, 55 and 58).
   * - DR-19
     - Spare flip-flops on no chain contradict full scan. The chain check
       fails on scan flip-flops on no chain, and a plain spare that a fix
       uses becomes a functional register that no metal change can put on
       a chain.
     - serious
     - Spare flip-flops are the design's scan flip-flop with D tied,
       stitched into the local chains.
     - The chain rule of ``make FLOW_GRADE=8533b spare-clocks-slice
       spare-clocks-top``, and ``make FLOW_GRADE=8533b scan-shift-slice
       scan-shift-top``, which flush every chain with the spares on it
       (on the layouts of runs 47 and 51, and in the clean-checkout run of runs 56 and 57).
   * - R6-1
     - START does not clear ERR_NODE, while the plan said that START
       cleared both ERR_CODE and ERR_NODE.
     - minor
     - The plan keeps both registers' present rules. ERR_CODE is cleared
       by START only, and ERR_NODE only by the next error or a core reset
       (Interface Specification, section 7.4).
     - ``make erratum-test``: ERR_NODE read after each ACK while idle
       equals the error's node, and the patched bench's shared error check
       reads ERR_NODE after the ACK.
   * - R6-2
     - The plan named revision B's netlist as the equivalence reference of
       the metal configuration, which would prove the change away.
     - minor
     - The reference is the patched RTL synthesized again (``make
       synth-metal``).
     - ``make equivalence-metal`` and sign-off's equiv of the metal
       configuration (runs 53, 55 and 58).
   * - R6-3
     - Spares raise the slice's starting utilization by about half a point,
       which the plan did not state.
     - minor
     - Utilization is stated with and without spares (Specification,
       section 18.1).
     - The targets check's utilization lines with and without spares
       (``make FLOW_GRADE=8533b targets-slice targets-top``, on the layouts of runs 47 and 51, and in the
       clean-checkout run of runs 56 and 57).
   * - R6-4
     - ``irq_done`` follows STATUS two core cycles later, so a test that
       reads it at the write's response could judge the old value.
     - minor
     - The Interface Specification (section 7.4) states the two-cycle
       latency, and the tests allow for it.
     - ``make erratum-test`` checks that ``irq_done`` falls after the ACK is
       taken and no later than two cycles after its response.

4 Faults found after release 1.2
================================

Three faults of the top were found in the released design after release
1.2, two in its RTL and one in its grid. The slice is not changed by any of
them. They are listed in the following table with the same columns as
above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - A VBASE_LO write is presented with the unit idle and ``rst_n``
       falls 100 to 700 ps before the next ``lite_clk`` edge. The master,
       which sees the readies through the west edge's 1.0 ns budget,
       completes AW and W at that edge, but the register block took the
       core reset from a synchroniser that clears at once and used it as
       data, so its own flops saw the readies low. No write response ever
       came. At the issue gate the same edge could reach its six flops at
       different times, so that a write was dropped, answered twice or
       run at the previous address.
     - serious
     - The register block takes ``u_core_reset``'s output and moves its
       fall to a ``lite_clk`` edge in one register, which alone gates the
       readies, the takes and the issue of requests. A request issued at
       the edge where it falls is withheld and put back with its turn
       kept (Specification, section 3.2; Interface Specification,
       sections 4.3 and 9.1).
     - ``+test=reset_handshake``, also run by ``+test=reset_timing``: the
       master samples the readies 800 ps before each edge, and a write
       and a read with ``rst_n`` falling at six offsets each get exactly
       one response. ``make bench-top-held-fault`` sees it fail on the
       RTL without the mend.
   * - R7-2
     - A root in slice 4 with four leaves in slice 3, ARREADY held low and
       16 triangles: slice 3 fills and the input holds two beats taken
       during the run. A STOP, or an R beat with SLVERR, then ended the
       run, and the steering dropped both beats, so their records were
       never written and their leaves' arrival counts missed them.
     - serious
     - A beat is held only where the run opened the input for it. A beat
       taken in DISCARD is dropped as it is taken, so it never queues
       behind a held one, and held beats go to their slices in any pass
       state. The drain after ACK waits for them (Interface
       Specification, sections 5 and 8; Specification, section 5.1).
     - ``+test=held_beats``, also run by ``+test=errors``: both endings,
       with every beat taken before the error read and written once and
       none taken in DISCARD. ``make bench-top-held-fault`` sees it fail
       on the RTL without the mend.
   * - R7-3
     - The requirements route the top to M7, but its grid had straps on
       M8 and M9 and its supply pins on M9, so its abstract blocked both
       layers over the whole strip.
     - minor
     - The grid is built to M7 and the supply pins are the M7 straps
       (Specification, section 10; Integration Notes, section 7).
     - Sign-off's routing check, which holds every wire and pin, supply
       ones included, to M7, on the tops of all five configurations: the
       base, the next stepping, the grade, revision B and its metal change
       (runs 76, 83, 86, 84 and 74, ``runs/top_m7_grid_run61.rst``,
       ``runs/top_whole_signoff_run76.rst``,
       ``runs/top_whole_signoff_run83.rst`` and
       ``runs/grade_channel_spacing_run86.rst``).
