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

The findings are listed in the following table. Bench cases are named as they
are run, ``bvh_refit_tb +test=NAME``. The protocol models are the message
model (two slices and the hub, both classes, finite queues) and the node
update pipeline model. The names are those of the planned runs, and their
results are recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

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
     - ``+test=frames``: two passes over the same indices with moved
       vertices.
   * - DR-02
     - Two arrivals for one parent in consecutive slots. The second reads the
       meta word before the first writes it, sees the old pass tag, and both
       store a count of 1. The parent does not complete and ``irq_done`` does
       not rise. Only the union was forwarded.
     - serious
     - The whole entry (union, arrival count, pass tag) is forwarded from the
       result register to any later arrival for the same node
       (Specification, section 4.4).
     - Pipeline model. ``+test=forwarding``: two completions for one parent
       in one cycle, and triangles of one leaf back to back.
   * - DR-03
     - The first triangle of a leaf misses while the next three hit and take
       slots 0 to 2. The record order follows memory timing, changes from
       frame to frame, and cannot be predicted by the reference model.
     - serious
     - Every triangle takes a miss queue entry and entries leave in stream
       order, so the slot is the position of the triangle in its leaf. About
       14 entries cover a 40-cycle latency (Specification, section 4.2).
     - ``+test=ordering``: misses on the first triangle of leaves, record
       image compared with the reference model.
   * - DR-04
     - The last record write of a leaf waits behind other writes of its
       slice while the root completes and its own write is answered first.
       ``irq_done`` rises with a stale slot in memory.
     - serious
     - DONE waits for the root completion and for every pipeline, queue and
       hub buffer to drain with no B response owed (Specification,
       section 5.5).
     - ``+test=ordering``: slowed write channel, memory checked at
       ``irq_done``.
   * - DR-05
     - A ``lite_clk`` launch at 0 ns must reach slice 5, about 900 um from
       the register block, by the ``core_clk`` edge at 1 ns. It cannot meet
       timing at SS, and a multicycle path there would be false.
     - serious
     - Registers on ``core_clk`` beside the block, then stages no more than
       500 um apart both ways. A write crosses as a level held for one
       ``lite_clk`` cycle and is taken by an edge detector (Specification,
       section 5.4).
     - Placed timing of the top in ``func`` at SS. ``+test=registers``:
       configuration written in each phase of ``lite_clk``.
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
     - ``+test=reset_core``: reads and a split AW and W outstanding, memory
       model reset with ``rst_n``.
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
     - ``+test=reset_core`` (topology kept), ``+test=reset_lite``,
       ``+test=wrap``, ``+test=errors`` (arrival at an unloaded node).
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
     - Message model (deadlock, exactly-once completion).
       ``+test=random``: alternating parents across two slices with AWREADY
       held low.
   * - DR-09
     - A 500 um band wire repeated for 160 ps needs about one more repeater
       for 110 ps. The two broadcasts alone need about 1,080 added cells,
       against the 640 that 4% of the top allows.
     - serious
     - The long band wires are repeated for 110 ps in the base revision, and
       every routed base run reports the nets over 110 ps and the endpoints
       short at 10 ps (Specification, section 12).
     - Nets-over-110-ps count on every routed base run, and the
       touched-instance report of the next stepping.
   * - DR-10
     - Four-triangle queues for each slice in the hub (2,500 flip-flops),
       crossbar registers (2,440) and selects (5,500), port buffers, band
       repeaters and hold buffers come to 17,000 to 19,000 cells against
       16,000.
     - serious
     - The leaf queues moved into the slices, and the hub sends triangles
       from one register over a shared bus with a valid and a credit for each
       slice. Repeaters, port and hold buffers are counted in the estimate.
     - Cell counts at the first synthesis and after routing of each level.
   * - DR-11
     - The band was sized at 35 tracks a micron, which needs M2, where a
       wire meets 160 ps for only about 140 um. On M4 and M6 at 80%, 1,700
       wires need about 59 um rather than 48, and the die falls to 6.6 : 1.
     - serious
     - The band is sized on M4 and M6 alone, the strip is widened to about
       1,080 um, and the slice outline is derived again at about 170 x 88 um
       (Specification, section 9).
     - Global route of the top without overflow. Floorplan check of aspect
       ratio and channel width.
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
     - Hold-buffer share of cell area on every routed run of each level.
   * - DR-13
     - Every SRAM pin is on M4 on the left edge of the macro. With both
       node-memory columns at the east edge, the pins of the outer column
       faced the blockage of the inner one or the core edge.
     - serious
     - The two columns stand on either side of the node update logic with
       their pins facing it, and the cache at the west edge is mirrored to
       face east (Specification, section 9.4).
     - Floorplan check of macro orientation and pin-edge facing. Global
       route of the slice without overflow.
   * - DR-14
     - The spare sixth cycle of the completion latency cannot take a
       register on one 500 um leg, because the other leg would need one too,
       giving seven cycles.
     - minor
     - Both legs take one cycle on M4 and M6, and the sixth cycle is kept as
       margin (Specification, section 6).
     - Completion latency test, slice 0 to slice 5 and within one slice.
       Placed timing of the links.
   * - R2-1
     - Software loads topology at the full rate, and writes are accepted in
       two consecutive ``lite_clk`` cycles. Their one-cycle levels join into
       one, the core side takes only the first, and both get OKAY. The
       second node keeps its old topology. Held for the plan.
     - serious
     - The write readies stay low for at least one ``lite_clk`` cycle after
       each accepted write, and every accepted write takes effect once, in
       order (Interface Specification, section 4.3).
     - ``+test=registers``: writes at the full rate.
   * - R2-2
     - The bases sat in the ``lite_clk`` register block under
       ``lite_rst_n``. A lite reset alone during a pass clears them, and the
       pass goes on reading from address 0 and overwriting up to 192 KiB of
       records there. Held for the plan.
     - serious
     - Every register is in the core domain and reset by ``rst_n`` only.
       ``lite_rst_n`` resets only the AXI4-Lite handshake (Interface
       Specification, section 9.2).
     - ``+test=reset_lite``: lite reset alone in mid-pass, records checked
       at their base.
   * - R2-3
     - An error ends a pass while the traversal unit still offers triangles
       of it. If the unit stalls, they enter the next pass and break its
       child counts. If it discards, neither side knows where discarding
       ends. Held for the plan.
     - serious
     - After an error the unit takes and drops beats until software has
       stopped the stream and written ACK, and accepts START only once all
       earlier work has drained (Interface Specification, section 8).
     - ``+test=errors``: error in mid-stream with the stream still running,
       then ACK and a clean pass.

2 Changes not yet reviewed
==========================

Two points arose while the specification was written and have not had this
review. The band count of the plan left out the traffic between the register
block and the hub (about 360 wires), which raises the band from 59 to 73 um
and brings the strip to 6.6 : 1 (Specification, section 9.2). Carrying the
bases and the root box as 32-bit words would recover about 7 : 1, and is
open. An AXI4-Lite transfer accepted before a core reset alone is answered
with SLVERR, because the AXI4-Lite master is not reset with ``rst_n``
(Specification, section 3.2).
