.. ===========================================================================
.. spec.rst : design specification, floorplan and clocking
.. ===========================================================================

=============================
BVH Refit Unit: Specification
=============================

1 Overview
==========

The refit unit (``bvh_refit``) recomputes the boxes of a 4-wide BVH over a
deforming mesh once a frame. Each ray-tracing core has one. The unit is six
identical slices (``refit_slice``) under a top level that joins them to the
leaf-work stream, the memory fabric and the register bus. Ports, registers,
message layouts, memory formats, errors and resets are given in the Interface
Specification and are not repeated here.

A triangle goes to the slice that owns its leaf, which gathers its vertices,
reduces them to a box and folds the box into the union of the leaf. A node
whose children have all arrived sends its box over the update crossbar to the
slice of its parent, and every arrival also gives a record write to memory.
The paths between the units are listed in the following table, in the order
that a triangle takes them.

==========================  ===================  ==========================  ============================
Path                        From                 To                          Carried on
==========================  ===================  ==========================  ============================
Triangle                    stream pins          leaf steering (hub)         ``leaf_*`` ports
Triangle to its slice       leaf steering        leaf queue (slice)          shared 128-bit leaf bus
Vertex read request         vertex gather        AXI4 read master (hub)      ``miss_*`` link
Vertex fill                 AXI4 read master     vertex gather, all slices   shared fill bus
Triangle box                leaf reducer         node update                 inside the slice
Completion                  node update          crossbar, then parent       ``upd_out_*``, ``upd_in_*``
Record write                node update          AXI4 write master (hub)     ``upd_out_*``
Topology and configuration  register block       slices and hub              core-side pipeline
Idle and error status       slices and hub       register block              core-side pipeline
==========================  ===================  ==========================  ============================

Every measured figure in this document names the run that made it. Layout
runs are numbered as in the run table (BVH Refit Unit: Runs), and bench runs
are named by their test and the commit they ran at.

2 Levels and units
==================

The design has two levels, listed in the following table. The slice is a
hardened partition, laid out once and placed six times.

===============  ======  ==================================================
Level            Copies  Units
===============  ======  ==================================================
``refit_slice``  6       leaf queue, vertex gather, leaf reducer, node
                         update, outbound link, inbound queue
``bvh_refit``    1       leaf steering, update hub and crossbar, AXI4 read
                         master, AXI4 write master, register block with
                         its core-side pipeline, done logic
===============  ======  ==================================================

Each slice holds five single-port SRAM macros of the PDK, listed in the
following table, 30 in the unit. A read and a write of one macro cannot
share a cycle.

===================  ================  =====  ===============================================
Macro                Wrapper           Count  Use
===================  ================  =====  ===============================================
``fakeram_256x128``  ``sram_256x128``  1      vertex cache line (x, y, z and tag)
``fakeram_256x64``   ``sram_256x64``   3      partial union, maximum and minimum of one axis
``fakeram7_256x32``  ``sram_256x32``   1      node meta word
===================  ================  =====  ===============================================

The cell counts of both levels are listed in the following table against
the plan. All counts are of standard cells. The slice's SRAMs and the top's
six slice instances are left out, so the synthesis reports' totals of 23,808
and 24,331 instances read 23,803 and 24,325 here.

=============================  ===============  ===============================  =================================
Level                          Plan             Synthesis                        Layout
=============================  ===============  ===============================  =================================
``refit_slice``                24,000           23,803 (run 2)                   30,674 after routing (run 7)
``bvh_refit``, own cells       16,000, with     22,928 (commit 1c6aa1c),         53,884 after routing (run 15),
                               repeaters        24,325 (commit 8041806),         56,107 after routing (run 16)
                                                26,110 (commit 64ca7a6)
=============================  ===============  ===============================  =================================

The slice lands 197 cells under its plan with ``MISS_QUEUE_DEPTH`` at 17
(section 4.2). The routed count adds the scan swap, the clock tree, hold
cells and repair buffers.

The top's plan of 16,000 cells counted its logic together with the band
repeaters, the port buffers and the hold buffers. It did not count the hub
buffers that the credits need. Two credits of each class for each slice take
24 buffer entries of about 225 bits, about 5,460 flip-flops and 8,344 cells.
The crossbar's 6,900 cells were in the plan's estimate. The timing changes of
section 5 added 1,397 cells, and the top's logic alone came to 24,325 cells
at synthesis, 9,675 of them registers. The record path change after the
freeze (section 14) gave each hub record buffer a third place, 30 buffer
entries in all, and brought the top to 26,110 cells and 11,127 registers.
No cell was added to reach these figures and no function was cut to
approach the old one.

The plan and the routed top are compared like with like in the following
table, which counts the routed tops of runs 15 and 16 by the name that each
step gives its cells.

====================================  ==========  ==========  ==========================================
Cells                                 Run 15      Run 16      Step that adds them
====================================  ==========  ==========  ==========================================
Logic of synthesis                    24,402      26,148      synthesis, with the scan swap and remapped
                                                              cells
Band repeaters                        12,651      12,772      band buffering before placement
Timing repair buffers                 6,391       933         repair after the tree and at global route
Slew and capacitance repair           5,743       8,862       repair of the design's limits
Hold cells                            3,189       5,361       hold repair
Port buffers                          816         816         input and output buffering
Clock tree buffers                    692         1,215       clock tree synthesis
Total                                 53,884      56,107      against 16,000 planned
====================================  ==========  ==========  ==========================================

The hub buffers (8,344) and the timing changes (1,397) are the logic that the
plan left out. In run 15 the band repeaters alone (12,651) and the repair
and hold cells (15,323) were the larger part of the overshoot. They follow from about
1.3 m of band wire held to a 110 ps transition, which the plan sized at far
fewer repeaters. At synthesis the unit holds 6 x 23,803 + 26,110 = 168,928
standard cells, against about 160,000 in the requirements.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The clocks of each mode are listed in the following table. The sign-off
limits use these names.

=========  =================  =============================================  ======
Mode       Clock              Source                                         Period
=========  =================  =============================================  ======
``func``   ``core_clk``       port ``clk``                                   1.0 ns
``func``   ``lite_clk``       port ``lite_clk``, ``clk`` divided by 2        2.0 ns
``shift``  ``scan_clk``       port ``clk``                                   10 ns
``shift``  ``scan_lite_clk``  port ``lite_clk``                              10 ns
=========  =================  =============================================  ======

``lite_clk`` is divided outside the unit and arrives rising with ``clk``. It is
declared at its port as generated from ``clk``, and paths between the two
clocks are timed as synchronous single-cycle paths of 1.0 ns in both
directions. Only the AXI4-Lite side of the register block runs on
``lite_clk``. The slices have one clock.

Setup uncertainty is 30 ps and hold uncertainty 5 ps in every mode. Cells and
nets are derated by 5% for on-chip variation, and the SRAMs by 10%, because
their Liberty views are typical only. Timing is signed off at SS (0.63 V, 100
C), and hold also at FF. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both reset pins are held inactive. No shift path joins
``scan_clk`` and ``scan_lite_clk``, because the chains keep the two domains
apart. Clock gates are the ICG of the PDK behind the ``clock_gate`` wrapper,
with ``scan_en`` on the test enable.

3.2 Reset structure
-------------------

Every synchroniser is a ``reset_sync``, which asserts asynchronously and
releases after two edges of its clock. Each slice has one for its core
domain. The synchronisers of the top are listed in the following table.

=====================  ============  ==============  ==================================================
Synchroniser           Clock         Input           Resets or gates
=====================  ============  ==============  ==================================================
``u_core_reset``       ``clk``       ``rst_n``       register block core side, control and status
                                                     stages, the hub through one more register, and
                                                     the AXI4-Lite gate through a ``lite_clk``
                                                     register
``u_port_reset``       ``clk``       ``rst_n``       AXI4 valids and readies, ``leaf_ready``
``u_lite_reset``       ``lite_clk``  ``lite_rst_n``  AXI4-Lite handshake
=====================  ============  ==============  ==================================================

The hub takes the core reset from a register of its own, one cycle after
the register block, so that its reset tree starts among its flip-flops.
``u_port_reset`` has few loads and gates the handshake outputs, which must be
low during a reset, so they fall with the reset pin rather than at the next
edge. It may release a cycle apart from ``u_core_reset`` while the gated
registers still hold their reset values. The control stage in front of each
slice has no reset, so that the core reset need not run along the whole
strip. It takes the cleared hub stage within 2 cycles, well inside the
8-cycle minimum of ``rst_n``.

Control flip-flops reset synchronously, and datapath flip-flops have no reset,
because the scan flip-flops of the PDK have no asynchronous reset. Every valid
bit of a pipeline, queue or link is a control flip-flop, and a reset therefore
empties them all. On the AXI4-Lite side only the read data registers stand
behind a clock gate. The releases in the top and in a slice may differ by a
cycle, which is harmless to the credit counters because no message or credit
moves until the tag sweep has ended.

The AXI4-Lite side keeps running through a core reset, so it must see that
reset at one ``lite_clk`` edge. A ``lite_clk`` register in the register block
takes the output of ``u_core_reset`` and gates the readies, the handshakes
and the issue of requests to the core side. It falls at the first
``lite_clk`` edge after ``rst_n`` falls and rises at the first ``lite_clk``
edge after ``u_core_reset`` releases. A request issued at the edge at which
it falls is not passed, and is held again with its turn kept. The register
takes an asynchronous fall and can go metastable when ``rst_n`` falls inside
its setup and hold window. Its loads are all in the register block, so it has
most of a 2 ns ``lite_clk`` cycle to settle, and it sees one such event per
core reset. An access held on the ``lite_clk`` side waits for the core side,
and one caught while crossing is answered with SLVERR, as section 9.1 of the
Interface Specification gives.

Every other reset output that is used as data is harmless, for the reasons
below.

- ``u_port_reset`` gates ``leaf_ready`` and the AXI4 valids and readies,
  which fall with the reset pin. Inside the unit every handshake is taken
  from the registers ahead of the gate, so all flip-flops see the same
  handshake. The L1 side is reset with ``rst_n``, and a stream beat that the
  traversal unit sees taken at that edge is dropped by the reset like every
  beat inside the unit.
- ``u_lite_reset`` drops the AXI4-Lite readies at once. It is the port's own
  reset, with which the master is reset too, and every ``lite_clk``
  flip-flop is reset from the next edge. A request issued at that edge may
  run and is not answered, as section 9.2 of the Interface Specification
  allows.
- At the first edge after ``rst_n`` falls some core flip-flops may be reset
  and others not, and from the next edge on all of them are. A memory write
  at that first edge comes from registers loaded before the reset, because
  each write's enable, address and data selects come from one valid
  register, and a partial reset can only clear valid bits. The tag sweep
  that follows empties the union it wrote.
- The clock gates of the bases and the root box take ``!rst_n`` in their
  enables, so that their registers can be reset. Every register behind them
  is a core register that the following edges reset, and no logic that keeps
  running reads it.
- ``u_hub_reset`` is a plain register that takes ``core_rst_n``. If it
  misses the fall at the first edge, the hub is reset one cycle later, while
  ``u_port_reset`` already holds its handshakes low.

3.3 Minimum reset lengths
-------------------------

The core reset must reach every synchroniser, open any clock gate in front of
control flip-flops, and clear those flip-flops. An edge that follows the
asynchronous assertion too closely may not clear a flip-flop, so the second
edge is counted. The steps are listed in the following table, in ``clk``
cycles.

====  ================================================================  ======
Step  Action                                                            Cycles
====  ================================================================  ======
1     assertion reaches every synchroniser (bounded by set_max_delay      1
      at 1,000 ps in the top and 500 ps in a slice)
2     a clock gate in front of control flip-flops takes its forced        1
      enable
3     core control flip-flops cleared, second edge counted                2
4     hub reset register and the slice control stages take the            1
      cleared value
5     AXI4-Lite copy seen, second ``lite_clk`` edge counted, after        4
      step 1 and beside steps 2 to 4
Need  the longer of 1 + 1 + 2 + 1 and 1 + 4                               5
====  ================================================================  ======

The minimum of section 9.1 of the Interface Specification leaves 3 cycles of
margin over this. The register reset is counted the same way in ``lite_clk``
cycles. One cycle takes it to the AXI4-Lite side at the west end and two more
to the clearing edge, so 3 are needed, one fewer than the minimum of section
9.2.

4 Slice micro-architecture
==========================

4.1 Leaf queue and vertex gather
--------------------------------

Triangles from the leaf bus enter a four-entry leaf queue, which returns a
``leaf_credit`` pulse when an entry leaves. The gather takes one triangle at a
time from the queue head, gives it an entry of the vertex miss queue whether
or not it will miss, and makes its three lookups on the cache port, one a
cycle.

A cache line holds [31:0] x, [63:32] y, [95:64] z and [127:96] the tag, which
is index bits [31:8] with zeros above. The 256 valid bits are flip-flops
beside the macro and are cleared in one cycle by ``cfg_start``, which the top
gives only while the slice is idle. A hit writes the vertex into its entry. A
miss sends a request with the index and the tag {entry, vertex} through a
four-entry request queue to ``miss_valid``. A fill cannot be held off. It is
registered on arrival and written into the cache line and its entry in the
next cycle, where it takes the port ahead of any lookup. A missing vertex
keeps its index in its entry until the fill. Lookups of later triangles go on
under a miss. Entries leave in stream order once all three vertices are
present, which makes the record slot of a triangle its position among the
triangles of its leaf.

4.2 Miss queue depth
--------------------

Because entries leave in order, a triangle behind a miss keeps its entry until
that miss returns, hit or not. At 85% hits, 1 - 0.85^3 = 39% of triangles
miss at least once, so an outstanding miss is almost always present and the
queue must cover the whole miss time. The miss time of an entry is built up
in the following table from the registers of the RTL and the memory latency
of the workload model.

=================================================  ======
Step                                               Cycles
=================================================  ======
Lookup to miss known (address, SRAM read, tag)        2
Slice request register to hub miss register           1
Registered grant, request register, AR register       2
Memory latency of the workload model                 40
R beat to fill bus register                           1
Fill bus to slice fill register                       1
Entry written and ready to leave                      1
Total                                                48
=================================================  ======

A slice with ``MISS_QUEUE_DEPTH`` = D entries starts at most D triangles in 48
cycles, so its rate is at best the larger of 3.45 and 48 / D cycles a
triangle. The cache-port bound of 3.45 then needs 48 / 3.45 = 13.9, so 14
entries. The plan's figure of about 14 entries proved optimistic. The gather
unit bench recorded with run 2 measured the rates in the following table, at
85% hits and 40-cycle reads.

=====  ==================
Depth  Cycles a triangle
=====  ==================
8      5.62
12     4.03
14     3.58
16     3.46
=====  ==================

The queue needs 16 entries or more to meet the 3.45-cycle port bound, two
more than the budget gives. Synthesis of the slice at the depths around it
gave the standard-cell counts in the following table (run 2).

=====  ======  ==============
Depth  Cells   Against 24,000
=====  ======  ==============
16     23,629  -371
17     23,803  -197
18     24,565  +565
=====  ======  ==============

``MISS_QUEUE_DEPTH`` is 17, the depth nearest the slice's 24,000 cells and
one more than the port bound needs. The slice bench measures 3.422 cycles a
triangle at this depth (section 7).

4.3 Leaf reducer
----------------

The reducer takes the per-axis minimum and maximum of the three vertices in
two stages (v0 with v1, then the result with v2), on the ordered key of the
Interface Specification (section 2.2). It passes on the leaf entry and vertex
index 0 as the child reference.

4.4 Node update pipeline
------------------------

The node update unit performs a read-modify-write of the union and meta word
of a node for every operation. Its stages are listed in the following table.

=====  ===========  ==========================================================
Edge   Register     Action
=====  ===========  ==========================================================
e0     arrival      take an operation (section 4.6 gives the order)
e1                  the four macros take the read, and the arrival's box is
                    compared with the result register
e2     merge        stored union and meta word, the arrival, and the
                    registered bypass match and compare outcomes
e3     result       merge, count, completion and error decision
e4                  the four macros take the write of the new entry
=====  ===========  ==========================================================

An operation enters the arrival register unless the previous cycle loaded
one or the merge stage holds a triangle, a crossbar arrival or a sweep step.
The hold depends on the kind of operation alone, not on the merge outcome. An
arrival with error 1 or 2 writes nothing but holds back the next operation in
the same way, while a replay, which never writes, holds back nothing.
Operations are therefore at least two cycles apart and a read never meets a
write, without a fixed parity of read and write cycles. An assertion in the
RTL checks that no read and write meet. Each union memory holds {max, min} of
one axis. The meta word is laid out as follows.

=======  =====  ========================
Bits     Width  Field
=======  =====  ========================
[10:0]   11     parent ID
[12:11]  2      slot in the parent
[13]     1      root flag
[16:14]  3      child count
[19:17]  3      arrival count
[31:20]  12     pass tag
=======  =====  ========================

A stored pass tag that differs from ``cfg_pass_tag`` reads as an empty union
and a count of zero. Errors 1, 2 and 4 act as section 8 of the Interface
Specification gives. Each accepted arrival gives one record write, whose slot
for a triangle is the arrival count before the increment, taken modulo 4. A
child count of 5 to 7 is therefore accepted and counted, and its node
completes on that many arrivals, but its later arrivals write slots already
written (Interface Specification, section 4.1).

An operation two cycles behind another for the same node reads before the
earlier write lands. The match against the result register is taken in the
read cycle, while that register's write is still pending, and the compares of
the arrival's box against the result register are made in the same cycle.
Both are registered with the read data, so only selects remain in the loop
from the result register back to itself, about 225 ps at SS. The result
register is used only while its own write is pending, so it needs no
invalidation at ``cfg_start``, during the sweep or on topology writes. The
ordered compare is a magnitude compare of bits [30:0] in byte groups, with the
two sign bits joined at its end, which gives the order of the ordered key
without a transform in front.

4.5 Outbound and inbound links
------------------------------

The outbound link has a record-write queue of 4 entries, a completion queue of
2 entries and the link register that drives ``upd_out_*``. A message enters
the link register only while its class holds a credit, so neither class blocks
the other, and a completion goes ahead of a record write. A completion passes
an empty queue straight to the link register when a credit is held. The node
update takes an arrival only when the record-write queue has room for its
write, counting an entry for each arrival in the read and merge stages. The
inbound side has 4 places (``IN_CREDITS``), an input register and a 3-entry
queue, and returns an ``upd_in_credit`` pulse as each arrival leaves it.

A credit loop takes about 4 cycles (message register, hub register, credit
register, counter update), and the record-write loop 5, because the hub
registers a landed record before it answers it (section 5.2). The credits
needed to keep one slice at the gather bound of 3.45 cycles a triangle are
derived in the following table. The counts held after reset (Interface
Specification, section 10.1) are at least these.

=============  ========================================  =====  ========
Credit         Messages a cycle                          Loop   Needed
=============  ========================================  =====  ========
Leaf           1 / 3.45 = 0.29                           4      2
Record write   1.33 / 3.45 = 0.39                        5      2
Completion     0.33 / 3.45 = 0.10                        4      1
Inbound        at most 0.5 (one arrival per 2 cycles)    4      2
=============  ========================================  =====  ========

Until commit 64ca7a6 the record-write loop ran through the write master's
pick and pop and took 8 cycles, so two credits let a slice send one record
every 4 cycles. A stream whose triangles all belonged to one slice then took
4.492 cycles a triangle in the top, above the slice's 4.0, while the slice
bench, whose stand-in for the hub answers at once, measured 3.422. The top
bench's case ``one_slice_stream`` holds this to 4.0 and measures 3.820 since
that commit.

4.6 Pending completions, sweep and status
-----------------------------------------

The arrival register takes a topology write first, then a sweep step, a
replay of a pending completion, a crossbar arrival, and a triangle. A replay
enters only when the completion queue has room, and an arrival only when its
record write has room.

A completion that finds the completion queue full at the result register sets
the pending bit of its node (256 flip-flops), and the pipeline goes on. The
lowest pending entry is replayed later. Its pending bit clears when the replay
enters the arrival register, and is set again if the completion queue is full
when the replay reaches the result register. Clearing the bit only when the
replay queued its completion can send that completion twice, as the pipeline
model showed (Protocol Models, section 5.1). A completed node no longer
changes in the pass, since a further arrival is error 2. Record writes drain
only into the write master, which does not wait on the crossbar, and a
completion does not wait. No slice waits on another in a cycle and the two
classes cannot deadlock.

A replay goes ahead of a crossbar arrival that is already waiting, and each
replay holds the arrival register for two cycles. The room in the completion
queue is its registered fill level, which leaves out the replays still in the
pipeline. A replay queues its completion four cycles after it enters, so two
more replays can enter before the queue shows it. While the slice sends no
completion, at most four replays therefore go ahead of one arrival, three if
the queue holds an entry when the first of them enters, and the replays that
find the queue full set their pending bits again. Replays then add at most 8
cycles to the wait of an arrival. Each completion that the slice sends on
``upd_out_*`` from the cycle in which the first of those replays is in the
arrival register lets one more replay go ahead, so n completions sent allow
8 + 2n cycles. With completion credits returning, the wait can last until no
pending bit is left, which Protocol Models, section 5.4, bounds by reasoning
at about 1,024 cycles in a pass. Topology writes and sweep steps add nothing
to it, because topology writes come only while the unit is idle and a sweep
runs only before a pass starts. On the RTL of release 1.0 (commit ba8172e)
the replay order test (``make replay-order``) measured 6 cycles behind three
replays, 8 behind four with no completion sent, and 10 behind five with three
sent.

The sweep rewrites every meta word with tag 0 and count 0 and keeps the
topology. A slice sweeps by itself after reset, with ``stat_ready`` low from
the reset on, and again on ``cfg_sweep``, which the top sends only at the tag
wrap. A sweep step reads and writes back one meta word every two cycles, so
the sweep takes 512 cycles in the node update and about 520 cycles from the
release of ``rst_n`` to ``stat_ready``, or about 516 from ``cfg_sweep``.
Topology writes (``meta_*``) store the meta word directly. They come only
while the unit is idle, at most one every 4 cycles, which is the register
block's rate. ``stat_idle`` is the registered AND of the idle outputs of all
units, and is high only when the queues, pipeline, link registers and pending
bits are all empty.

5 Top micro-architecture
========================

The arbiters of the top see only registers. Both AXI4 masters register their
grants, and the crossbar arbitrates on target flags kept in its buffers, so
no port ready, pop or credit count reaches an arbiter in the same cycle.
These changes brought the worst setup slack of the placed top from -287 ps to
-23.1 ps at SS with ideal clocks (commit 8041806), at the cost of a cycle in
each AXI4 master.

5.1 Leaf steering
-----------------

``leaf_ready`` comes from a register, so it does not depend on ``leaf_valid``
or ``leaf_data`` in the same cycle. While the pass runs, a taken beat is
loaded into the stream register. A beat that arrives in the cycle after
the head stalls lands in a skid register, and ``leaf_ready`` falls while the
skid is full. A beat may therefore be taken while its slice is full, and waits
in the stream register for a leaf credit of that slice. It then goes out on
the 128-bit leaf bus register with the valid of that slice. The steering holds
the leaf credits of all six slices and checks the leaf ID, dropping a triangle
with error 3. In the DISCARD state it keeps ``leaf_ready`` high and drops
each beat as it is taken, without loading it, while the beats taken during
the run still go to their slices as credits return, in DISCARD and in the
drain after ACK.

5.2 Update hub and crossbar
---------------------------

Each slice link lands in two buffers, one for record writes and one for
completions. The completion buffer has two entries, the room that the
slice's two completion credits stand for. The record buffer has three, a
head and a queue of two behind it, for the slice's two record credits. The
hub registers each landed record and answers it with a credit in the next
cycle while one of the other places is spare, and otherwise when a record
leaves, so the record credit loop does not run through the write master.
Two counters a slice hold the credits owed and the spare places. The head of
the completion buffer is the hub input register of the
completion path. A completion's target (parent slice, root or invalid parent)
is decoded as it lands and kept in the buffer's flags. The 6x6 crossbar has a
round-robin arbiter and an output register for each slice, and its arbiters
and selects see only these registered flags. A grant takes effect only with an
inbound credit, and the taken head leaves its buffer one cycle later, to keep
the pop wires off the arbiters. Inbound sends are counted against the credits
from the output valid, one cycle late, for the same reason.

The hub inserts the source slice number into the child ID of an arrival, and
the write master into the node ID of a record write. A
parent in the same slice as its child also goes through the crossbar. The root
completion borrows output 0, whose valid stays low for it, and its box is
registered for the register block a cycle later. A completion whose parent
names slice 6 or 7 is dropped with error 4, which the slice also detects
before it sends. All writes to one record come from the slice that owns the
node, and the slice, its hub buffer and the write master keep their order.
They leave in arrival order.

5.3 AXI4 masters
----------------

The write master picks a record write from the six hub buffers in round-robin
order, registers the winner and selects from it in the next cycle, and takes
one record a cycle into two staging entries. The taken record leaves its
buffer at the end of the cycle in which it is taken. The held winner asks
again when its buffer holds a second record behind the head, so one buffer
can give a record every cycle, and the request reads only the buffers' flag
registers. Each entry drives AW and W with
independent handshakes, and W may leave up to one cycle ahead of its AW. A
record reaches W two cycles later than in the plan. The master builds the beat
of section 6.2 of the Interface Specification with the current pass tag,
raises error 6 on a BRESP other than OKAY, and counts the B responses still
owed.

The read master holds a miss register for each slice, picks among them in
round-robin order with a registered grant, and issues one AR a cycle with the
ID and address of section 6.1 of the Interface Specification. The grant adds
one cycle between a miss and its AR. Each R beat is registered at the hub and
broadcast on the fill bus with a ``fill_valid`` for the requesting slice, the
shared tag, and the half of the beat named by the ID. A beat with RRESP not
OKAY or RLAST low raises error 5. The master counts outstanding reads for the
idle test.

5.4 Register block
------------------

The AXI4-Lite side (``lite_regs``) handles the handshake only. An accepted
write crosses to the core side as a level held for one ``lite_clk`` cycle
with its address and data, and the write readies stay low for at least one
``lite_clk`` cycle after it, so the level always falls between two writes.
An edge detector on the core side takes each request once and registers its
response in the next core cycle, which the AXI4-Lite side takes at its next
edge. Every decision that reads an AXI4-Lite input is made inside
``lite_regs``. A read passes its address across, and the core side returns
the data through a register.

The core side (``refit_control``) sits beside it on ``core_clk`` and is reset
by ``rst_n`` only. It holds every register, the pass-tag counter and the pass
state machine (idle, wait for the wrap sweep, run, discard, drain), and drives
``irq_done``. Its registered outputs reach the hub and the slices through the
``core_clk`` stages listed in the following table, with the register
positions of the placed top (commit 8041806) as x from the west die edge.

=======  ===============  ===============================================
Stage    x (um)           Feeds
=======  ===============  ===============================================
Block    1.7 to 31.8      middle stage
Middle   276.8 to 316.8   hub stage
Hub      middle of band   hub units, ``irq_done``, the slice stages
Slice    on the way to    one slice each
         each slice
=======  ===============  ===============================================

A stage shared by several slices was placed at the middle of its loads, so
the way to the nearest slice doubled back. Each slice therefore takes its
controls through a stage of its own. The pass start reaches all six together,
and their valid bits are cleared before the first triangle can arrive through
the leaf steering. Status returns the same way. The hub registers the status
outputs of the slices and merges them with its own, and the result passes the
middle stage to the block. The root box registers of the block are placed
midway to the hub and load from the hub's root register in one cycle. The
bases, the topology writes and the pass control travel as parallel buses,
which the band count of section 9.2 includes.

5.5 Done logic
--------------

DONE is set when the root completion has arrived and the AND of every idle
flag has then held for 16 consecutive cycles. The flags are the six
``stat_idle`` outputs, the hub buffers, the leaf steering, the read master
with no read outstanding and the write master with no B response owed. A hub
flag reaches the block two cycles after its register and a slice flag at
least three,
so a message passing from a hub register into a slice can be seen by neither
for a cycle or more. The run of 16 covers that with room for a flag that lags
by ten cycles. DONE is then set about 19 cycles after the last B response,
and ``irq_done`` follows through the control stages. The drain after ACK in
the DISCARD state ends when the same idle run holds, no sweep is running and
every slice is ready, without waiting for the root.

6 Completion latency
====================

Node completion to the slice of the parent takes the registers listed in the
following table, counted in cycles after the edge that registers the
completing result in the slice of the child.

=====  =======================================================  ============
Cycle  Register                                                 Wire
=====  =======================================================  ============
0      result register, child slice (``result_complete_q``)
1      outbound link register, north edge of the slice
2      head of the hub completion buffer, target flags          up to 500 um
3      crossbar output register, after arbitration on the
       flags
4      inbound register of the parent slice                     up to 500 um
5      arrival register, parent slice (``arrival_valid_q``)
=====  =======================================================  ============

The limit is 6 cycles, uncontended, for a parent in any slice including the
same one. It is measured from ``result_complete_q`` in ``u_node_update`` of
the child slice to ``arrival_valid_q`` with the parent entry in
``arrival_node_q`` of the parent slice. Uncontended means that no other
message is for the same crossbar output, that the parent slice holds no
pending completion, and that the arrival's record write has room there. The
completion latency test measured 5 cycles for all 36 pairs of child and
parent slice (``limit=6``, commit 6eccbb9, and the same at commit 8041806). A
completion takes 6 cycles when the parent's arrival slot is busy, and the
sixth cycle covers that. A pending completion in the parent slice is replayed
ahead of the arrival and adds the wait of section 4.6, so that the completion
takes up to 14 cycles while the parent slice sends no completion. Both 500 um
legs take one cycle each (section 8.2). A register added to one leg would be
needed on the other too and give seven cycles, so neither leg may have one.

7 Throughput
============

Leaves hold four triangles and nodes four children. A triangle brings one
arrival at its leaf and 1/4 + 1/16 + ... = 1/3 of a node arrival, 1.33
arrivals in all. The bounds at 85% gather hits are listed in the following
table.

=========================  ===========================  =====================================
Resource                   Demand per triangle          Bound
=========================  ===========================  =====================================
Gather cache port          3 reads and 0.45 fills       3.45 cycles a triangle in a slice
Node memory port           1.33 reads and 1.33 writes   2.67 cycles a triangle in a slice
Record credits of a slice  1.33 records, 2 credits      3.33 cycles a triangle in a slice
                           over a 5-cycle loop
Six slices together        3.45 / 6                     0.58 cycles a triangle in the unit
Leaf-work stream           1 beat                       1.0 cycle a triangle in the unit
AXI4 write data channel    1.33 beats                   1.33 cycles a triangle in the unit
AXI4 read data channel     0.45 beats                   0.45 cycles a triangle in the unit
=========================  ===========================  =====================================

The record credits bind only a stream whose triangles fall in few slices.
Until commit 64ca7a6 their loop took 8 cycles (5.33 cycles a triangle), and
the write master took at most one record every 3 cycles from one hub buffer
(4.0), so a slice that carried the whole stream missed its own goal in the
top (section 4.5).

The workload run of each testbench prints ``FIGURE cycles_per_triangle`` and
``FIGURE gather_hit_pct``. Cycles a triangle are the cycles from the first to
the last beat of the stream over the triangles. Hits are counted as one minus
AXI4 reads over three times the triangles. The memory model answers reads
after 40 cycles and takes one write beat a cycle.

The scene of the top bench's workload run is generated from seed 1. Its parts
are listed in the following table.

===============  ==========================================================
Part             Workload of the top bench
===============  ==========================================================
Tree             1,024 nodes: 768 leaves of four triangles, and 256 inner
                 nodes of four children, except the root (node 0x1A9),
                 which has three
Leaves           128 in each slice, at entries 0 to 127
Inner nodes      in slices drawn at random, 38, 42, 39, 38, 52 and 47 in
                 slices 0 to 5
Stream           3,072 beats with no idle cycle, in 128 groups. Group g
                 carries triangle 0 of the leaf at entry g of slices 0 to
                 5 in turn, then triangles 1, 2 and 3 in the same way, so
                 consecutive beats go to slices 0 to 5 in turn.
Lookups          1,536 in each slice, of which 230 miss: the first 96, and
                 134 spread evenly over the remaining 1,440
Vertices         1,380, each read once by the miss that first uses it, and
                 none shared between slices. Every hit uses a vertex of the
                 same slice whose cache line was filled at least 96 lookups
                 earlier and still holds it.
Memory traffic   1,380 reads and 4,095 record writes
===============  ==========================================================

The results are listed in the following table.

=====================  ==========  ========  ==========================================
Figure                 Goal        Measured  Run
=====================  ==========  ========  ==========================================
Slice, cycles a        at most     3.422     slice bench, ``workload``, commit 64ca7a6
triangle               4.0                   (unchanged since commit 6eccbb9)
Slice in the top,      at most     3.820     top bench, ``passes``, case
one slice's stream     4.0                   ``one_slice_stream``, commit 64ca7a6
Unit, cycles a         about 0.7   1.433     top bench, ``workload``, commit 64ca7a6
triangle                                     (1.458 at the RTL freeze)
Gather hits            84% to 86%  85.03%    both workload runs above
=====================  ==========  ========  ==========================================

The slice meets its goal, also when it carries the whole stream in the top.
The unit misses its goal of about 0.7 cycles a triangle by a factor of two,
and the miss is open. The goal is the six slices taken together, but the
leaf-work stream carries one triangle a beat, so any design behind this
interface takes at least 1.0 cycle a triangle, and that alone puts 0.7 out of
reach. This design's record format adds a second bound: one 256-bit AXI4
write beat for each arrival, 1.33 a triangle, bounds it at 1.33. That bound
follows from the record format and not from the interface, and no format
would take the unit under the stream's 1.0. The clean-checkout runs
20 and 21 measured 1.433 cycles a triangle on the top's workload run, and
3.422 on the slice's.

The top bench can count every cycle of the workload window by the state of
the W channel and of the stream (``make bench-account``, Cycle Account of the
Top Workload Run). At the RTL freeze it showed that 0.125 of the 0.13 cycles
a triangle above the write bound came from the start of the pass. The
workload makes the first 96 lookups of every slice miss, and until records
flow the stream waits on the read channel. After the first fifth of the
window the W channel carried a beat in 97.6% of cycles.

Three changes of the record path were tried against that account and the
bounds above, each judged on both testbenches before any layout (Throughput
Attempts on the Record Path). They are listed in the following table.

=======  ==========================================  ==========  ==========  ========
Attempt  Change                                      Unit        One slice   Kept
=======  ==========================================  ==========  ==========  ========
1        the write master picks the same buffer      1.448       4.207       no
         again when it holds a second record
2        three places in each hub record buffer,     1.442       3.824       no
         credits answered early at the hub
3        attempts 1 and 2 together                   1.433       3.820       yes
=======  ==========================================  ==========  ==========  ========

Attempt 3 removes the record path from the steady state: after the first
fifth of the window the W channel is idle for 18 cycles, against 86 before.
It costs 1,785 standard cells at synthesis, nearly all of them the third
place of the six record buffers. The remaining 0.10 cycles a triangle above
1.33 are the start of the pass, which the read channel holds.

8 Timing budgets
================

8.1 Top ports
-------------

The budgets of the top ports are listed in the following table. They are
external delays against the mean clock arrival at the port registers, with
minimum delays of zero. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 10 fF.

==================  ==================  =============  ======  ==========
Interface           Ports               Clock          Edge    In and out
==================  ==================  =============  ======  ==========
AXI4 master         ``m_axi_*``         ``core_clk``   north   400 ps
Leaf-work stream    ``leaf_*``          ``core_clk``   south   450 ps
Done interrupt      ``irq_done``        ``core_clk``   south   450 ps
AXI4-Lite slave     ``s_axil_*``        ``lite_clk``   west    1.0 ns
Scan, in ``shift``  ``scan_*``          scan clocks    west,   4.0 ns
                                                       east
Resets              ``rst_n``,          asynchronous   north,
                    ``lite_rst_n``                     west
==================  ==================  =============  ======  ==========

The resets are bounded by set_max_delay at 1,000 ps, one core period, to
every synchroniser of the top, because ``rst_n`` runs from the middle of the
north edge to the register block at the west end and to every slice. No
path runs from an input port to an output port without a register, because
the stream budgets alone (450 + 450 ps) leave less than 100 ps of the cycle
for it.

8.2 Link hops
-------------

Every link between a slice and the hub, and every stage of the core-side
pipeline, is a register-to-register hop of up to about 500 um in one cycle.
The wire is repeated every 100 to 150 um on M4 and M6 for the 110 ps
transition of the next stepping (section 12), at 70 to 100 ps a stage at SS.
The hop is budgeted in the following table, estimated from the Liberty tables
of the PDK and the layer resistance and capacitance of the flow.

=====================================================  ======
Element                                                ps
=====================================================  ======
Launch register, clock to output                         110
Route from the register to the slice pin                  20
Band wire, up to 500 um, repeated                        400
Capture register setup                                    30
Uncertainty                                               30
On-chip variation, 5% of the path                         30
Total                                                    620
=====================================================  ======

This leaves about 380 ps for the wire estimate to grow.

8.3 Slice ports
---------------

The slice constraints take the top side of each hop, the hub register and up
to 500 um of wire, as external delay. For an input that is the hub
clock-to-output and the wire, 110 + 400 = 510 ps. For an output it is the
wire and the hub setup, 400 + 30 = 430 ps. Both are rounded up to 600 ps,
which leaves the wire estimate 90 to 170 ps of room. The slice keeps
1,000 - 600 - 30 = 370 ps for its side of the hop, against about 130 ps that
a port register beside its pin needs. The budgets are listed in the following
table.

=========  ====================================================  =========  =====
Direction  Ports                                                 Max delay  Min
=========  ====================================================  =========  =====
Output     ``upd_out_*``, ``miss_valid``, ``miss_index``,        600 ps     0
           ``miss_tag``, ``leaf_credit``, ``upd_in_credit``,
           ``stat_*``
Input      ``leaf_*``, ``fill_*``, ``upd_in_*``,                 600 ps     0
           ``upd_out_credit``, ``miss_ready``, ``meta_*``,
           ``cfg_*``
Both       ``scan_in``, ``scan_out``, in ``shift``               4.0 ns     0
=========  ====================================================  =========  =====

``rst_n`` is asynchronous and bounded by set_max_delay at 500 ps inside the
slice. ``scan_en`` is held at 0 in ``func``. A zero minimum gives no hold
credit for the band wire, and the slice meets hold at its ports by itself.

9 Floorplan
===========

9.1 Strip
---------

The unit is a strip with its long side east to west, between the L1 to the
north and the traversal unit to the south. The six slices stand in a row
along the south core edge, in R0 with their signal pins north, and the band
of the top runs the full width above them. The slices route up to M6, and the
only layer of the top above them is M7, which runs north to south in this
PDK. All east-west wiring of the top is therefore in the band. The hub is in
the middle of the band under the AXI4 pins, and the register block at its
west end. The outline follows from the slice outline of section 9.3, which
is set by a starting utilization of 53%, and from the band of section 9.2
and channels of at most 10 um. It is derived in the following table for the
routed slice of run 7, on which the top of run 15 is built.

===================  ==============================================  ==================
Item                 Derivation                                      Value
===================  ==============================================  ==================
Slice                routed slice, section 9.3                       180.198 x 91.80 um
Slice pitch          slice and at most 10 um, on a 0.144 um grid     190.080 um
Channel              pitch less slice                                9.882 um
Slice row            5 x 190.080 + 180.198 um                        1,130.598 um
Die width            row and 1.728 um at each end                    1,134.054 um
Band bottom          slice, 1.08 um gap, whole rows                  92.88 um
Band height          section 9.2                                     74.25 um
Die height           92.88 + 74.25 + 1.08 um                         168.21 um
Aspect ratio         1,134.054 / 168.21                              6.74 : 1
Die area             1,134.054 x 168.21 um                           0.1908 mm2
===================  ==============================================  ==================

The strip comes to 6.74 : 1 against its target of about 7 : 1. The cause is
the band, which is 74.25 um high where the plan had 59 um. The plan counted
about 1,700 band wires. It left out the 355 wires between the register block
and the hub, which include the 192-bit root box, and the links with their
status came to 513 wires a slice. The plan's 59 um band would give a die of
1,134.054 x 153.09 um (0.1736 mm2) and 7.41 : 1. Carrying the bases and the
root box as 32-bit words over one shared bus would cut the register traffic
and bring the strip near 7 : 1. That change is not made.

9.2 Band
--------

The band is sized at its busiest cut, the west edge of the hub. The wires
that cross that cut are counted in the following table.

=================================================================  ======
Group                                                              Wires
=================================================================  ======
Links and status of slices 0 to 2, 3 x 513                          1,539
Leaf, fill, topology and pass broadcasts                              270
Register block to the hub and back, root box included                 355
Total                                                               2,164
=================================================================  ======

The band uses M4 and M6 alone, which run east to west at pitches of 48 and
64 nm, 20.8 + 15.6 = 36.5 tracks a micron. At 80% use that is 29.2 tracks a
micron, and 2,164 / 29.2 = 74.1 um, rounded up to whole rows, gives 74.25 um.
M2 is left to the cells and local wiring of the hub, because an M2 wire meets
the 160 ps transition for only about 140 um.

The 275 rows hold 2,164.8 wires at 80% use, so the count above leaves less
than one wire spare. It also leaves out at least 8 nets that cross the same
cut: ``clk``, ``lite_clk``, ``rst_n``, the ``scan_en`` tree and the top's
scan chains 12 to 15. With them the band would need 276 rows (74.52 um) at
80% use. The band is kept at 74.25 um, because these nets are few against the
margin that the 80% rule holds back. The global route of run 15 ended 349
tracks over its adjusted capacity, and detailed routing cleared that with no
router marker and no DRC marker at sign-off, so run 15 is the run that covers
this margin.

The leaf-work pins sit on the south edge below the middle channel, which lies
under the hub. Their 130 wires reach the band on M3, M5 and M7, which offer
278 + 208 + 156 = 642 tracks across a 10 um channel.

9.3 Slice outline
-----------------

The slice outline of run 6 is derived in the following table.

=========================================  ==================================
Item                                       Value
=========================================  ==================================
Macros                                     16.72 x 84 + 3 x 16.72 x 42
                                           + 8.36 x 42 = 3,862.3 um2
Standard cells after synthesis             4,595.6 um2
Core height, 332 rows                      89.64 um
Core width, (3,862.3 + 4,595.6) / 0.53     178.04 um
/ 89.64, on the site grid
Die, 1.08 um margin on each side           180.20 x 91.80 um
=========================================  ==================================

The height is set by the 84 um vertex cache and the columns of two 42 um
memories, which stand 0.096 um apart (run 3), with keep-outs of 2.16 um above
and below them. The width follows from the synthesized area at a starting
utilization of 53%. The slice placed at 61.0% (run 2) and routed at 62.5%
(run 6). Its 786 signal pins stand on the north edge on M5, one every fourth
track (0.19 um), which takes 151 um of the 180 um edge.

9.4 Macro placement
-------------------

Every pin of these SRAMs is on M4 on the left edge of the macro, and each
macro blocks M1 to M4 over its area. Each macro is therefore placed with its
pin edge facing the logic that it serves. The placement inside a slice is
listed in the following table, from west to east.

======  ===========================================  ===========  ========================  =========
Column  Macros                                       Orientation  Place                     Pins face
======  ===========================================  ===========  ========================  =========
Cache   ``fakeram_256x128``                          MY           west edge                 east
West    two ``fakeram_256x64``, stacked              MY           west of the node update   east
East    ``fakeram_256x64`` over ``fakeram7_256x32``  R0           flush with the east edge  west
======  ===========================================  ===========  ========================  =========

The gather and reducer logic lies between the cache and the west column, and
the node update logic between the two columns. Data flows west to east. The
upper macro of each column stands two M4 tracks (0.096 um) above the lower
one, because the lowest pin of the upper macro is too close to the blockage
of the lower one on M4 (run 3). The registered output of the reducer crosses
the west column on M6. The scan pins on the west and east edges are on M6,
which passes over the macros. The floorplan check of the slice passes on
macro orientation and pin edges, keep-outs and the grid.

9.5 Pins of the top
-------------------

The pin sides of the top are listed in the following table.

=====  ============================================================================
Edge   Pins
=====  ============================================================================
North  ``m_axi_*`` (688 pins) over the hub, ``clk`` and ``lite_clk`` at the middle,
       ``rst_n``
South  ``leaf_*`` (130 pins) and ``irq_done`` below the middle channel
West   ``s_axil_*``, ``lite_rst_n``, ``scan_en``, ``scan_in``
East   ``scan_out``
=====  ============================================================================

``irq_done`` leaves the hub stage of the control pipeline (section 5.4), two
cycles after the register block sets it.

10 Power grid and IR drop
=========================

The slices route on M1 to M6 and carry their supply pins on M6. M5 straps
cross the macros and drop onto their M4 supply stripes. The top routes on M1
to M7, its grid included. Its M7 straps, 0.544 um wide, stand at 5.4 um for
each net over the whole strip and carry the unit's supply pins. Over the
slices they drop onto the slice supply pins. In the band, a via stack from
the rails blocks M4 and M6 tracks of the band's long wires, so only every
fourth strap of a net keeps its stacks there (21.6 um), together with the
straps in the channels, which reach no slice. The static drop of 3% per
rail is shared between the levels, whose drops add, as listed in the
following table.

=======  =====  ====================================  ===============================
Level    Share  Power                                 Measured drop
=======  =====  ====================================  ===============================
Slice    1.0%   40.6 mW, SRAMs 34.7 mW (run 6)        0.24% VDD, 0.26% VSS (run 6)
Top      2.0%   252.5 mW, slices 243.6 mW (run 69)    0.95% VDD, 0.94% VSS (run 69)
Sum      3.0%                                         1.18% VDD, 1.20% VSS
=======  =====  ====================================  ===============================

Nearly all of the drop at the top stands at the slices' supply pins. With
the M7 straps at the band's 21.6 um over the slices too, the drop reached
3.46% VDD at the middle slices (run 62), because a slice's M6 pins, 0.288 um
wide, then carry its current up to 10.8 um to the next strap of the net.
The grade's configurations keep the middle channel free of straps and give
each slice straps of its own over its supply pins, which the floorplan
estimate of ``make grid-drop-top`` puts at 0.76% VDD and 0.71% VSS at the
grade's slices (``runs/top_m7_grid_run61.rst``). Without straps in the
channel, the grade's band with stacks on every second rail dropped 3.52%
VDD and 2.48% VSS over the hub and the leaf port's registers beside the
middle channel (run 77). The grade therefore takes revision B's band grid,
whose M3 straps join every rail to every strap (section 18.2), and reads
1.64% VDD and 1.72% VSS at the top (run 86).

The slice's power comes from the activity of its bench workload. The SRAM
power rests on the estimates of 6 mW for a 256x128, 4 mW for a 256x64 and
2.5 mW for a 256x32 and on their typical-only views, so the power and the
drop are estimates for the SRAMs.

11 Clock tree and scan
======================

Both clock pins are at the middle of the north edge. The core tree runs along
the band, feeds the registers of the top and the six slice clock pins, and is
balanced with the insertion delay of each slice from its timing model. The
``lite_clk`` tree starts at the same point and is balanced to the core tree at
the register block, where the two clocks meet. The clock transition limit is
80 ps at every corner.

Inside the slice, each SRAM clock pin takes a buffer of its own from the
free-running register tree, because a leaf behind a clock gate clocked its
SRAM only while an unrelated enable was high (run 5). The clock figures of
the routed slice are listed in the following table (run 6).

=====================================================  ==========================
Figure                                                 Value
=====================================================  ==========================
Mean clock latency at SS                               190.7 ps
Skew among registers                                   14.3 ps
Clock slew at any tree pin, SS (own check, limit 80)   68.5 ps
Hold cells                                             2,214, 2.26% of cell area
SRAM inputs with none, one or two hold cells           244, 105 and 53 of 402
=====================================================  ==========================

Hold is repaired with the HB delay cells of the PDK freed for use, with 5 ps
of margin inside a slice for flat timing, and again on the extracted layout
after detailed routing. The router also pads endpoints that meet hold by less
than its allowance for coupling, which is part of the share above.

The top's clock figures of run 15 are listed in the following table, from
the sign-off command unless the table says otherwise.

=====================================================  ==========================
Figure                                                 Value
=====================================================  ==========================
Mean clock arrival at the top's registers, SS          473.6 ps
``lite_clk`` mean arrival at its registers, SS         466.1 ps
Clock skew, port skew                                  45.8 ps, 30.6 ps
Clock slew at any tree pin, SS (own check, limit 80)   75.8 ps
Hold cells (own check)                                 3,189, 2.48% of cell area
=====================================================  ==========================

The top repairs hold to a margin of 10 ps and pads no endpoint that already
meets it, because on the scan shift paths, where consecutive flops of a
chain can sit behind different clock gates, padding every narrow endpoint
took hold cells to 9.6% of the cell area (runs 12 and 13). During repair the
inputs clocked by ``core_clk`` keep 15 ps more, because timed flat with the
slices' registers the mean clock arrival that their budgets count from is
about 13 ps earlier (``runs/top_flat_timing.rst``).

Every flip-flop is on a scan chain except those of the reset synchronisers.
A slice holds 11,015 flip-flops at ``MISS_QUEUE_DEPTH`` 17 (run 2), on 12
chains of about 918, which run west to east from ``scan_in`` on its west edge
to ``scan_out`` on its east edge. The top strings chain k (0 to 11) of the six
slices in series, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge, about 5,500 flip-flops and 55 us a load at 100 MHz. The 9,675
registers of the top (commit 8041806) go on chains 12 to 14 (``core_clk``)
and chain 15 (``lite_clk``), stitched by placement. No chain mixes the two
clock domains, and ``scan_en`` has a buffer tree of its own.

12 Next stepping
================

The next stepping raises hold uncertainty from 5 to 10 ps and lowers the data
transition limit from 160 to 110 ps. It is made by one script on the routed
database of each level (the slice once), proved equivalent, signed off again,
and reported with the instances that it touched. The clock tree, SRAMs, pins
and outlines are frozen. Cells may be added, resized or swapped in Vt, with at
most 4% of the instances of a level added or moved, 1,227 in the routed
slice and 2,244 in the routed top of run 16. Setup, the SLVT cap and the
hold-buffer limit are kept.

The base revision repeats the long wires of the band for 110 ps from the
start (section 2), and closes other nets to the base limits. On the base
databases of runs 16 and 17 the slice has 17 nets over 110 ps (worst
124.8 ps) and the top 388 in the flow's extraction (worst 143.9 ps). Hold at
FF is +11.2 ps in the slice and +5.6 ps in the top at 5 ps of uncertainty.

The constraints of the next stepping are the base constraints with those
two figures changed, one file for each level and mode. The script of each
level (``flow/refit_slice/eco.tcl``, ``flow/bvh_refit/eco.tcl``) works on
parasitics extracted with the same rules and via resistances as sign-off,
because the router's own extraction read a long band wire at 95 ps where
sign-off read 140 ps. In up to three rounds it resizes the drivers of nets
over the limit and buffers their long wires, repairs hold by resizing first
and with delay cells after, only at ends that miss, legalizes with every
unchanged cell locked, and routes again the nets whose pins changed. Port
nets that run through the middle channel, where no row is, are held to M5 to
M7 instead, since no cell can be placed along them. The top's script reads
the slice's next-stepping views, one Liberty view a corner, each written in
a session of its own. The results are listed in the following table, from
the ECO runs 18 and 19, which the clean-checkout runs 22 and 23 repeated
with the same databases.

=================================  =================  =================
Figure                             Slice              Top
=================================  =================  =================
Instances added or moved           136 of 30,689,     856 of 56,113,
                                   0.44%              1.53%
Resized or swapped in Vt in place  485                237
Nets over 110 ps                   0                  0
Hold at FF, 10 ps uncertainty      +6.2 ps            +5.1 ps
Setup at SS                        +53.9 ps           +22.4 ps
Hold cells, share of cell area     2.26%              4.28%
SLVT share of cells                0%                 0%
Worst clock slew at SS             67.8 ps            73.8 ps
=================================  =================  =================

Each ECO netlist is proved equal to its base netlist with registers paired
by name, and ``make eco-checks`` holds the SRAMs' and slices' places and
orientations, the outline and the 4% share, which the sign-off's frozen
check does not name alone. No RTL or test changes in the next stepping, so
no patch is applied to a copy of the RTL.

13 Sign-off names and targets
=============================

The sign-off configurations are ``signoff/refit_slice.toml`` and
``signoff/bvh_refit.toml`` for the base revision, and
``signoff/refit_slice_eco.toml`` and ``signoff/bvh_refit_eco.toml`` for the
next stepping. All use the modes and clock names of section 3.1.

The targets and their measured figures are listed in the following table.
The figures come from the clean-checkout sign-off of release 1.0 at commit
ba8172e, runs 20 and 21 for the base and runs 22 and 23 for the next
stepping, and equal those of runs 16 to 19. Paths through the SRAMs are timed on their
typical-only views, so the slack figures are estimates for those paths.

=================================  ==============================  ============================  ============================
Target                             Limit                           Base                          Next stepping
=================================  ==============================  ============================  ============================
Setup, slice, SS                   0 ps or more                    +53.9 ps                      +53.9 ps
Hold, slice, FF                    0 ps or more (5 ps, next        +11.2 ps                      +6.2 ps
                                   stepping 10 ps uncertainty)
Setup, top, SS                     0 ps or more                    +22.2 ps                      +22.4 ps
Hold, top, FF                      0 ps or more (as above)         +5.6 ps                       +5.1 ps
SLVT cells                         at most 32% of cells            0% both levels                0% both levels
Max transition, data               160 ps (110 ps next stepping)   met                           met, no net over 110 ps
Max transition, clock              80 ps, every corner             68.5 ps slice, 68.1 ps top    67.8 ps slice, 73.8 ps top
Hold buffers                       under 8% of cell area           2.26% slice, 4.30% top        2.26% slice, 4.28% top
Instances added or moved           at most 4% (next stepping)      \-                            0.44% slice, 1.53% top
Node completion latency            at most 6 cycles, uncontended   5 cycles, all 36 pairs        same RTL
Static IR drop                     3% per rail, 1.0% slice,        sum 1.42% VDD, 1.85% VSS      sum 1.42% VDD, 1.85% VSS
                                   2.0% top
Cycles a triangle, slice           at most 4.0                     3.422, 3.820 in the top       same RTL
Cycles a triangle, unit            about 0.7 (stream bound 1.0)    1.433, not met                same RTL, not met
Gather hits in the workload        84% to 86%                      85.03%                        same RTL
Outline, slice                     at most 16,543 um2              16,542.2 um2                  frozen
Outline, top                       at most 190,760 um2             190,759.2 um2                 frozen
Cells, slice                       24,000 planned                  23,803 at synthesis           same netlist, 131 added
Cells, top                         16,000 planned, with repeaters  26,110 at synthesis, 56,107   same netlist, 845 added
                                                                   placed
=================================  ==============================  ============================  ============================

14 RTL freeze
=============

The RTL was frozen at commit 40d927a. Both levels have since been taken to GDS on it and have
had a whole sign-off run each. The slice passed (run 7), and the top passed
every check but the unit's throughput goal, which the leaf-work stream
bounds at 1.0 cycle a triangle and this design's record format at 1.33
(section 7, run 15). A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded with
that reason. The changes after the freeze are listed in the following table.

=========  ===========================  ===============================================
Commit     Change                       Reason
=========  ===========================  ===============================================
64ca7a6    record path of the top:      the top bench's ``one_slice_stream`` measured
           same-buffer pick, three      4.492 cycles a triangle against the slice's 4.0
           places in each hub record    (review finding R3-1), and the unit 1.458; after
           buffer, early credits        it 3.820 and 1.433 (section 7)
=========  ===========================  ===============================================

The change touches the top alone, so the slice's layout and its sign-off
stand. The top was taken to GDS again on it.

The measured size of both levels is listed in the following table, the
slice at the freeze and the top after the record path change. Synthesis
areas are those of the standard cells alone. Layout counts leave out taps
and fill.

=============  ==========================  ==========================  ==========================
Level          Synthesis                   Layout                      Outline
=============  ==========================  ==========================  ==========================
refit_slice    23,803 cells, 11,017        30,674 cells, 6,054.2 um2   180.198 x 91.80 um
               registers, 4,595.6 um2      (runs 7 and 17)             (0.0165 mm2)
bvh_refit      26,110 cells and the six    56,107 cells, 9,228.3 um2   1,134.054 x 168.21 um
               slices, 11,127 registers,   (run 16)                    (0.1908 mm2)
               4,796.9 um2
=============  ==========================  ==========================  ==========================

The slice outline is derived in section 9.3 from a starting utilization of
53%, and the unit's outline in section 9.1 from the slice, the band and
channels of at most 10 um. The unit holds 6 x 30,674 + 56,107 = 240,151
placed cells, taps and fill aside.

15 Release 1.0
==============

Release 1.0 is commit ba8172e. One ``make signoff`` from a clean checkout of
that commit rebuilt both levels in both revisions, with the same databases
as runs 16 to 19, and gave the verdicts listed in the following table (runs
20 to 23). The own checks of both revisions and the hand-off passed in the
same run.

=================  ==================================  ==================================
Level              Base                                Next stepping
=================  ==================================  ==================================
``refit_slice``    SIGNOFF PASS (run 20), signed off   SIGNOFF PASS (run 22), signed off
``bvh_refit``      SIGNOFF OPEN (run 21)               SIGNOFF OPEN (run 23)
=================  ==================================  ==================================

The top is not signed off in either revision, because the unit's
throughput of 1.433 cycles a triangle misses the goal of about 0.7. The
leaf-work stream carries one triangle a beat, so no design behind this
interface reaches under 1.0, and this design's record format, one write
beat for each arrival, bounds it at 1.33 (section 7). The
Release 1.0 Notes list what is delivered and what stays open.

16 LPDDR5X-8533 grade
=====================

Paired with LPDDR5X-8533 memory, the unit runs its core clock at that
grade's command clock, 1,066.7 MHz. The grade is built after the next
stepping, so it takes the next stepping's hold uncertainty and data
transition limit. It is a third configuration of each level beside the base
and the next stepping, built from synthesis with the same RTL as release 1.0,
and every other figure of this specification stands. Every layout and check
target of make builds the grade when given ``FLOW_GRADE=8533``, and its
configurations are ``signoff/refit_slice_8533.toml`` and
``signoff/bvh_refit_8533.toml``. Its figures are listed in the following table.

====================================  ==============================================
Item                                  Grade
====================================  ==============================================
``core_clk``, ``func``                0.9375 ns (1,066.7 MHz)
``lite_clk``, ``func``                1.875 ns, ``core_clk`` divided by 2, synchronous
``scan_clk``, ``scan_lite_clk``       10 ns, as in the base
Uncertainty, every clock and mode     setup 30 ps, hold 10 ps
Corners                               setup at SS (0.63 V, 100 C) with 5% OCV, hold
                                      at SS and FF
Transition                            110 ps on data, 80 ps on clock at every tree
                                      pin, corner and mode
Port budgets                          as section 8.1 in absolute terms
Kept                                  outlines, pin edges, routing layers (slice M6,
                                      top M7), SLVT at most 32% of cells, hold
                                      buffers under 8% of cell area, static drop
                                      (section 10) at the grade's workload power,
                                      completion latency, slice and unit throughput
====================================  ==============================================

16.1 Budgets at 0.9375 ns
-------------------------

A register-to-register path has 937.5 - 30 = 907.5 ps before on-chip
variation, which takes 5% of the data path and of the launch clock's late
arrival. The link hop of section 8.2 keeps its 620 ps estimate, so it leaves
about 317 ps for the wire estimate to grow, against 380 ps at 1.0 ns.

The port budgets of section 8.1 are external delays and stay as they are.
The unit's own share of each port path shrinks by the 62.5 ps of the
shorter cycle, as listed in the following table, before clock skew at the
port registers.

==================  ==============  ================  ================
Interface           External delay  Inside, 1.0 ns    Inside, 0.9375 ns
==================  ==============  ================  ================
AXI4 master         400 ps          570 ps            507.5 ps
Leaf-work stream    450 ps          520 ps            457.5 ps
Done interrupt      450 ps          520 ps            457.5 ps
AXI4-Lite slave     1.0 ns          970 ps            845 ps
Scan, in ``shift``  4.0 ns          5.97 ns           5.97 ns
==================  ==============  ================  ================

The slice's port budgets keep the top's side of each hop at 600 ps, since
the hub register and up to 500 um of band wire do not get faster with the
clock. The slice then keeps 937.5 - 600 - 30 = 307.5 ps for its side of the
hop, against about 130 ps that a port register beside its pin needs. The
resets are bounded at one core period, 937.5 ps, at the top and at 500 ps
inside the slice. The clock transition limit stays 80 ps at every tree pin.

16.2 Layout of the grade
------------------------

The slice is synthesized and laid out anew at the grade's constraints with
the base floorplan. Synthesis gives 24,020 cells against 23,803, so the
starting utilization of 53% would widen the outline, and the grade fixes
the core at the base width instead (180.198 x 91.80 um, 53.1% at the
start). The slice meets the grade without SLVT cells, which its settings
bar.

The top keeps the base outline, band and pins, and changes three things in
its floorplan and grid, each for a class of paths or a congestion that the
routed base layout and the grade's first runs showed (Runs 24 to 42:
LPDDR5X-8533 Grade of Both Levels).

1. The read data capture, its clock gate and the miss flags that
   ``m_axi_arready`` loads are placed by a group in a box of 240 x 8 um under
   the AXI4 pins. A slice's ``miss_valid`` reaches its flag over a band hop
   of section 8.2 instead.
2. The leaf steering's registers and clock gates are placed by a group in a
   box of 64 x 16 um over the mouth of the middle channel, where the south
   pins' wires arrive. The channel has no rows, so those wires run unbuffered
   for about 94 um, and the capture stands at the first row they reach.
3. The band's grid is that of revision B (section 18.2): the rails of a
   net are joined under each band M7 strap by an M3 strap, and the stacks
   above M3 stand on every sixth rail, so that every rail meets every
   strap. Each stack takes M4 and M6 tracks from the band's long wires, and
   nearly every overflowing edge of the global route lay beside a strap.
   Stacks on every fourth rail over the hub cleared nearly all of the
   overflow but raised the static drop there over the top's 2% (run 38),
   and on the grid up to M7 stacks on every second rail, without the M3
   straps, left 3.52% VDD and 2.48% VSS at the hub (run 77).

SLVT cells take part in one pass of setup repair that only swaps threshold
voltages, at global route and on the extracted layout, and are barred from
every other repair. The repair on the extracted layout works on parasitics
extracted as sign-off extracts them, which read a long band wire slower
than the router's own extraction. Hold is repaired by sizing first and with
delay cells after, as in the base.

16.3 Results
------------

The figures of the grade are listed in the following table, from the whole
sign-off of the slice (run 43) and of the top (run 44) in the clean-checkout
run of release 1.1, and the project's own checks in the same run. Paths
through the SRAMs are timed on their typical-only views, so the slack
figures are estimates for those paths.

=================================  ==============================  ==============================
Target                             Slice                           Top
=================================  ==============================  ==============================
Verdict                            SIGNOFF PASS, signed off        SIGNOFF OPEN, the throughput
                                                                   goal alone; not signed off
Setup at SS, 0.9375 ns             +29.4 ps                        +59.7 ps
Hold at FF, 10 ps uncertainty      +9.4 ps                         +10.1 ps
Nets over 110 ps                   none                            none
Clock transition, SS               58.3 ps                         76.4 ps
SLVT share of cells                0%                              8.2%
Hold cells, share of cell area     4.20%                           3.73%
Static drop, VDD and VSS           0.24%, 0.26%                    1.53%, 1.66%, summed 1.77%
                                                                   and 1.92%
Power on the workload              42.4 mW                         264.8 mW
Cells at synthesis                 24,015                          26,669 and the six slices
Outline                            180.198 x 91.80 um              1,134.054 x 168.21 um
Completion latency                 5 cycles, every pair (latency   same RTL
                                   test at 0.9375 ns)
Cycles a triangle                  3.422 (slice bench)             1.433 (top bench), open
=================================  ==============================  ==============================

The slice is signed off in the grade. The top passes every check of its
whole sign-off but the throughput goal that stays open in every
configuration (run 44), and the project's own checks of the grade pass,
among them the clock transition at every tree pin and flat timing of the
whole unit at 0.9375 ns (setup +6.4 ps at SS, hold +6.9 ps at FF). The
top's clock transition passes after a stage that follows routing: the
driver of each net still over a transition limit on the extracted layout
is changed to its SLVT twin, of the same outline and pins, so that no wire
moves. On the grade's layout it changed three drivers: the root buffer of
a gated clock tree at the hub, whose far pin read 81.2 ps at SS, and two
band repeaters whose loads read 113.0 and 110.9 ps in the flow's
extraction (run 42).

The grade's top starts detailed routing with 65 tracks of global-route
overflow, which detailed routing clears with no marker. The grade asks
for none, and the miss stands in ``signoff/pending``: nearly every
overflowing edge lies beside one of the band's M7 straps over the hub, and
the least overflow reached, 14 tracks with the via stacks on every fourth
rail there, failed the top's 2% of static drop (runs 37 and 38). On the
grid up to M7 with revision B's band grid the grade's top starts detailed
routing with 1 track of overflow (run 79).

17 Release 1.1
==============

Release 1.1 is commit c461ffc. One ``make signoff RELEASE=1.1`` from a
clean checkout of that commit built both levels of the grade from synthesis
to GDS with the same files as the working build of runs 28 and 42, judged
them (runs 43 and 44) with the project's own checks and flat timing,
rebuilt the four configurations of release 1.0 with the same files as the
build of ba8172e, and gathered the hand-off of every revision. The verdicts
of the six configurations are listed in the following table.

=================  ========================  ========================  ========================
Level              Base                      Next stepping             LPDDR5X-8533 grade
=================  ========================  ========================  ========================
``refit_slice``    SIGNOFF PASS (run 20),    SIGNOFF PASS (run 22),    SIGNOFF PASS (run 43),
                   signed off                signed off                signed off
``bvh_refit``      SIGNOFF OPEN (run 21)     SIGNOFF OPEN (run 23)     SIGNOFF OPEN (run 44)
=================  ========================  ========================  ========================

The top is not signed off in any configuration, because the unit's
throughput of 1.433 cycles a triangle misses the goal of about 0.7
(section 7). The Release 1.1 Notes list what is delivered and what stays
open.

18 Revision B of the grade
==========================

Revision B is the LPDDR5X-8533 grade rebuilt from the same RTL, constraints
and locked limits with spare cells in the base layers of both levels, so
that later fixes can be made in metal alone. The outlines, pins, macro
places, band and port groups of the grade are kept. Every layout and check
target of make builds revision B when given ``FLOW_GRADE=8533b``, and its
configurations are ``signoff/refit_slice_8533b.toml`` and
``signoff/bvh_refit_8533b.toml``. Revision B also takes the grade top's two
layout weaknesses at their cause (section 16.3): its clock tree meets 80 ps
as built, with no stage after routing, and the grid over the hub is laid
out with the band's long wires in view.

18.1 Spare cells
----------------

Spares stand in clusters of 17 cells (2.0 um2), listed in the following
table. Every spare's name starts with ``spare_``. Gates are named
``spare_<cluster>_<gate>``, and flip-flops ``spare_core_<cluster>_ff0`` and
``_ff1``, or ``spare_lite_`` on ``lite_clk``.

===========================  ======  ==============================================
Cell                         Count   Connection
===========================  ======  ==============================================
NAND2x1, NOR2x1              2, 2    inputs tied, output open
AND2x2, OR2x2, XOR2x2        1 each  inputs tied, output open
AOI21x1, OAI21x1             1 each  inputs tied, output open
INVx1                        2       input tied, output open
BUFx2, BUFx4                 1 each  input tied, output open
SDFHx1 (the design's scan    2       D tied low, SE on ``scan_en``, SI and QN on a
flip-flop)                           local chain, CK on a free-running leaf
TIELOx1, TIEHIx1             1 each  drive the tied inputs of the cluster
===========================  ======  ==============================================

All spares are RVT. The inputs of the NAND2, AND2 and OAI21 are tied high
and the others low. Gates and tie cells are held against repair. The
flip-flops take their clock from the clock port's net before the tree is
built (``clk``, or ``lite_clk`` at the register block), so the tree builder
hangs them on free-running leaves as ordinary sinks, never behind a clock
gate, and counts their load in the tree's slew. They join the chains by
location with the other scan flip-flops, the ``lite_clk`` spares on the
top's ``lite_clk`` chain. Clusters are made after global placement and
before the scan stitch, at grid points snapped to a row, and are legalized
with the other cells.

A metal-only change can resize neither a spare nor the drivers of the nets
that it joins. The pitch is therefore set so that the wire from a fix's
source to a spare and the wire from the spare to its load each keep the
transition at the load within 90 ps at SS under sign-off's extraction,
from the cluster's weakest drive. ``make FLOW_GRADE=8533b spare-reach``
extracts a routed slice as sign-off does, takes the 90% quantile of the
wire per micron of its two-pin nets of 10 um or more, and times a ladder of
that wire from each spare drive to the largest x1 input of a cluster
(OAI21x1 pin B, 1.17 fF), with 90 ps at the drive's inputs. The reach of the
drives is listed in the following table.

======================  ==================  =======================
Drive                   Reach, grade slice  Reach, revision B slice
======================  ==================  =======================
AOI21x1                 16.2 um             16.0 um
OAI21x1                 16.5 um             16.3 um
NAND2x1                 17.5 um             17.2 um
NOR2x1                  18.4 um             18.1 um
INVx1                   19.7 um             19.4 um
SDFHx1                  20.3 um             20.0 um
XOR2x2, AND2x2, OR2x2   51.3 to 53.5 um     50.6 to 52.8 um
BUFx2, BUFx4            53.7, 107.6 um      53.0, 106.1 um
======================  ==================  =======================

A square grid of pitch P puts every point within a Manhattan distance of P
of a grid point, so a fix whose source and load stand together finds a
cluster with each wire at most P long. The cluster's half width and half
height (1.35 and 0.54 um) and one row of snapping (0.27 um) come off the
shortest reach, so P is the whole number of microns below R - 2.16 um. A
first build of revision B at 14 um read R = 15.9 um, which allows 13 um, and
both levels take a pitch of 13 um. The ladder is an estimate from the 90%
quantile of the wire. The 247 two-pin nets of the grade's slice that an x1
gate drives, up to 19 um long, read at most 72 ps at their loads in the same
extraction. A fix whose source and load stand d apart needs P + d within
the reach, which the grid does not promise.

The pool of each level is listed in the following table.

===================================  ==============================  ==============================
Item                                 Slice                           Top
===================================  ==============================  ==============================
Grid                                 13 um over the core, clear of   13 um over the band's rows,
                                     the macros' keep-outs           26 um at the register block
Clusters                             73 on ``clk``                   522 on ``clk``, 3 on ``lite_clk``
Spare cells, area                    1,241 cells, 145.8 um2          8,925 cells, 1,072.5 um2
Spare flip-flops                     146 on the 12 chains            1,044 on the three ``clk``
                                                                     chains, 6 on the ``lite_clk``
                                                                     chain
Starting utilization                 53.1% without spares, 54.0%     5.83% of the band's rows
                                     with them                       without spares, 7.08% with them
Final utilization                    65.73% without spares, 66.64%   58.47% without spares, 59.03%
                                     with them                       with them
===================================  ==============================  ==============================

The slice's starting utilization of 53.1% is the functional cells', and the
spares add 0.91 points of the core to it. The top's starting figure is
taken over the band's rows after global placement, and its final figures
count cells, taps and the six slices over the core. The spare flip-flops
and their cells are 2.17% of the slice's cell area and 8.86% of the top's. The project's own checks count
spares as a class of their own, and give the SLVT share, the hold-cell share
and the utilization with and without them.

18.2 Clock tree and grid of the top
-----------------------------------

The grade's clock miss was the root net of the gated tree under the hub's
completion head gate of link 4, one BUFx12f driving four tree buffers over
209 um of M6 and M7 (81.2 ps at SS). Revision B builds its trees with no two
cells of a tree more than 50 um apart (``-distance_between_buffers``), so
the root nets of the hub's gated trees are buffered on their way, with the
spare flip-flops among the sinks.

The grade's global-route overflow lay beside the band's M7 straps over the
hub, where each via stack from a rail to a strap takes M4 and M6 tracks
from the band's long wires. Revision B keeps the first cut of every stack,
joins the rails of a net under each band strap by an M3 strap 0.496 um wide
with no cell under it, and keeps the stacks above M3 on every sixth rail,
shifting by one rail from strap to strap. Every rail still meets every strap
of its net, where the grade's rails met every second one, and the grade
takes the same band grid on the grid up to M7 (section 16.2). The leaf stream's
port nets run about 95 um up the middle channel with no row for a buffer,
and half of M5's capacity in the channel is withheld from the global router
so that they share M5 and M7 (section 18.3).

18.3 Results
------------

The figures of revision B are listed in the following table, from the
whole sign-off of the slice (run 47) and of the top (run 51), and the
project's own checks on the same layouts. Run 51 failed on one pin over
the data transition limit and on n-wells cut at the band's rail straps.
The layout after it mends the wells with fill under the straps, and its
LVS passed (run 54). The clean-checkout run of release 1.2 judged the
same layouts again with the same figures: the slice passes (run 56), and
the top is open on the throughput goal and the one pin over the limit
(run 57), so revision B is not signed off at the top.

=================================  ==============================  ==============================
Target                             Slice                           Top
=================================  ==============================  ==============================
Verdict                            SIGNOFF PASS, signed off        SIGNOFF OPEN: goal, one slew
                                   (runs 47, 56)                   (run 57); not signed off
Setup at SS, 0.9375 ns             +31.1 ps                        +33.2 ps
Hold at FF, 10 ps uncertainty      +8.4 ps                         +10.1 ps
Nets over 110 ps                   none                            one pin, 111.8 ps at SS
Clock transition, SS, as built     63.5 ps                         68.4 ps
Global-route overflow              1 track                         3 tracks (1 in runs 48, 49)
SLVT share of cells                0%                              4.93%, 5.58% without spares
Hold cells, share of cell area     4.61%, 4.71% without spares     3.91%, 4.29% without spares
Static drop, VDD and VSS           0.24%, 0.25%                    1.24%, 1.67%, summed 1.48% and
                                                                   1.92%
Power on the workload              42.7 mW                         269.8 mW
Flat timing of the unit            \-                              +38.1 ps setup at SS, +8.9 ps
                                                                   hold at FF (run 52)
=================================  ==============================  ==============================

The top's clock tree meets 80 ps at every corner and mode as it is built,
against the grade's 81.2 ps before its stage after routing, with the spare
flip-flops among its loads. Its static drop stays within the top's 2% with
every rail meeting every strap. The global route still ends with 3 tracks
of overflow in single gcells of the band, which detailed routing clears
with no marker, and the miss stands in ``signoff/pending``.

The leaf stream's port nets run about 95 um up the middle channel from
their south pins, with no row for a buffer, to their first load in the
band. The grade's nets ran on M7 there and passed. In revision B two of
them took M5 and read 114.6 and 119.6 ps at SS (run 49). Held to M6 and M7
alone they no longer fitted the channel's M7 tracks and zigzagged (run 50),
and with half of M5's capacity in the channel withheld from the global
router one pin read 111.8 ps (run 51), the load of ``leaf_data[0]``. Its
wire sets the slew, since a smaller load buffer moves it by under 1.4 ps.
On the grid that ends on M7 (section 10) the base's M7 straps in the
channel left one pin at 116.9 ps (run 70), and with the channel free of
straps one pin reads 113.3 ps (run 72), the load of ``leaf_data[111]``.
After these four attempts the miss stands in ``signoff/pending`` with this
figure and cause. The grade's top on revision B's band grid had three such
pins, the loads of ``leaf_data[5]``, ``leaf_data[120]`` and
``leaf_data[7]`` at 111.4, 110.7 and 110.2 ps (run 79). Sign-off's
extraction gives ``leaf_data[5]`` 20.0 fF, 17.0 fF of it coupled to its
neighbours on the bus at the least spacing, behind the BUFx4 that the
constraints give every input port, so the load and not the wire's
resistance sets the slew. The grade's global route therefore keeps the
channel's port nets a track apart on M5 to M7 by a non-default spacing,
which leaves ``leaf_data[5]`` 10.5 fF and no pin over 110 ps (runs 86 and
89). Revision B and its metal change keep their layout of runs 72 and 74
without the spacing, so their pin stands in ``signoff/pending``.

19 Metal change of revision B
=============================

The metal change fixes an erratum of the register block: an ACK written
while the unit is idle also clears STATUS.ERROR, so that a driver can lower
``irq_done`` after an error pass without starting another (Interface
Specification, section 7.4). An ACK taken while the unit is busy leaves
ERROR set, and ERR_CODE and ERR_NODE keep their rules. The RTL, model and
bench changes are patches in ``eco/`` that ``make erratum-copy`` applies to
a copy, and ``make synth-metal`` synthesizes the patched RTL as the
equivalence reference. The slice is not changed.

The netlist already holds the terms. DONE is cleared through one cell whose
output, ``done_kept``, is low for a CTRL write with ACK, or with START while
idle. ERROR's next state becomes
``error_next & (done_kept | ~idle | START)``, built from three spares of
the cluster beside the ERROR register, listed in the following table with
the nets that ``make metal-top`` laid (its report,
``reports/metal_change.rpt``).

========================  ===========  ==========================================
Spare                     Cell         Inputs
========================  ===========  ==========================================
``spare_band89_nand2_1``  NAND2x1      ``idle``, ``~(START & idle)``
``spare_band89_or2``      OR2x2        ``done_kept``, the NAND2's output
``spare_band89_and2``     AND2x2       ``error_next``, the OR2's output
========================  ===========  ==========================================

Nine nets were laid again, 0.9 to 20.5 um each, on M2 to M4: the four
source nets, the three new nets and the cluster's two tie nets. No other
wire changed length, no cell was added, removed, moved or resized, and the
router left no marker. Reading ACK from its own register through two spares
missed hold by 12.0 ps at FF in a first trial, since ``lite_clk`` registers
are clocked about 53 ps before ERROR's, and a branch from the START register
read 117.9 ps, so the change reads the nets behind DONE's clear. Through the
spares setup is +173.4 ps at SS and hold +61.4 ps at FF in the flow's
extraction.

The configuration ``signoff/bvh_refit_8533b_metal.toml`` keeps the grade's
limits. Its frozen table holds the base layers, placement, clock tree,
ports, pins and outline against revision B's final database, and every
shape from V5 up. The change's own checks are listed in the following
table (run 53).

==============================================  ================================================
Check                                           Result
==============================================  ================================================
Sign-off's frozen check                         15 of 15 items, 0 cells changed, 9 nets laid
Sign-off's equivalence, patched RTL             6 of 6 items
``make equivalence-metal``                      proved
``make equivalence-metal-fault``                no proof on revision B's netlist (no answer,
                                                not a counterexample)
``make erratum-test``, on the patched RTL       pass
``make erratum-test-fault``, RTL as it stands   fails on the six ACKs while idle, 12 lines
``make erratum-test-netlist``                   pass on the changed top netlist
``make erratum-test-netlist-fault``             fails on revision B's netlist, 12 lines
``make erratum-bench``                          12 runs of the top bench pass on the patched
                                                copy
==============================================  ================================================

The proof against revision B's netlist ends without an answer, because the
difference reaches a port only after an error pass and two CTRL writes,
deeper than the search goes, so the directed test is the check that sees
revision B fail.

The metal configuration's whole sign-off (run 55) passes 28 checks and is
open on the throughput goal and on the one pin over 110 ps that revision B
holds (section 18.3), which the change keeps. It is therefore not signed
off. The clean-checkout run of release 1.2 judged the same layout again,
with the same verdict and figures (run 58), and its own checks of the
change passed.

20 Release 1.2
==============

Release 1.2 is commit 591e866. One ``make signoff RELEASE=1.2`` from a
clean checkout of that commit built both levels of revision B from
synthesis to GDS with the same files as the working build of runs 47 and
54, judged them (runs 56 and 57) with the project's own checks and flat
timing, made the metal change on revision B's top and judged it (run 58)
with its own checks, rebuilt the six configurations of releases 1.0 and
1.1 with the same files as their builds, and gathered the hand-off of
every revision. The verdicts of the nine configurations are listed in the
following table.

=================  ===================  ===================  ===================  ===================  ===================
Level              Base                 Next stepping        LPDDR5X-8533 grade   Revision B           Revision B, metal
                                                                                                       change
=================  ===================  ===================  ===================  ===================  ===================
``refit_slice``    SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         not changed
                   (run 20), signed     (run 22), signed     (run 43), signed     (run 56), signed
                   off                  off                  off                  off
``bvh_refit``      SIGNOFF OPEN         SIGNOFF OPEN         SIGNOFF OPEN         SIGNOFF OPEN         SIGNOFF OPEN
                   (run 21)             (run 23)             (run 44)             (run 57)             (run 58)
=================  ===================  ===================  ===================  ===================  ===================

The top is not signed off in any configuration, because the unit's
throughput of 1.433 cycles a triangle misses the goal of about 0.7
(section 7). Revision B's top and its metal change also hold one pin at
111.8 ps against the 110 ps transition limit at SS (section 18.3). The
Release 1.2 Notes list what is delivered and what stays open.
