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
``fakeram_256x64``   ``sram_256x64``   3      partial union, minimum and maximum of one axis
``fakeram7_256x32``  ``sram_256x32``   1      node meta word
===================  ================  =====  ===============================================

The planned size is 24,000 cells a slice and 16,000 cells for the top's own
logic, band repeaters, port buffers and hold buffers included. These are
estimates until the first synthesis.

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

Each level and clock domain has its own ``reset_sync``, which asserts
asynchronously and releases after two edges of its clock. The top and each
slice have one for the core domain, and the AXI4-Lite side has two. There,
the copy of ``lite_rst_n`` resets the handshake, and the copy of ``rst_n``
holds the ready outputs low and answers a transfer accepted before the core
reset with SLVERR (read data 0). The AXI4-Lite master is not reset
with ``rst_n`` and must still get its response. Whether a ``TOPO`` write in
flight at that moment took effect is undefined.

Control flip-flops reset synchronously, and datapath flip-flops have no reset,
because the scan flip-flops of the PDK have no asynchronous reset. Every valid
bit of a pipeline, queue or link is a control flip-flop, and a reset therefore
empties them all. The handshake outputs that must be low during a reset
(``leaf_ready``, the AXI4 valids and readies, the AXI4-Lite readies) are gated
by their synchroniser output and fall with the reset pin rather than at the
next edge. The AXI4-Lite side has no clock gate. The releases in the top and
in a slice may differ by a cycle, which is harmless to the credit counters
because no message or credit moves until the tag sweep has ended. The sweep
reads and writes back the 256 meta words of a slice on one port, hence its 512
cycles.

3.3 Minimum reset lengths
-------------------------

The core reset must reach every synchroniser, open any clock gate in front of
control flip-flops, and clear those flip-flops. An edge that follows the
asynchronous assertion too closely may not clear a flip-flop, so the second
edge is counted. The steps are listed in the following table, in
``clk`` cycles.

====  ================================================================  ======
Step  Action                                                            Cycles
====  ================================================================  ======
1     assertion reaches every core synchroniser and the AXI4-Lite         1
      copy along the strip (bounded by set_max_delay at 500 ps)
2     a clock gate in front of control flip-flops takes its forced        1
      enable
3     core control flip-flops cleared, second edge counted                2
4     AXI4-Lite copy seen, second ``lite_clk`` edge counted, after        4
      step 1 and beside steps 2 and 3
Need  the longer of 1 + 1 + 2 and 1 + 4                                   5
====  ================================================================  ======

The minimum of section 9.1 of the Interface Specification leaves 3 cycles of
margin over this. The register reset is counted the same way in ``lite_clk``
cycles. One cycle takes it to the AXI4-Lite side at the west end and two more
to the clearing edge, so 3 are needed, one fewer than the minimum of section
9.2. What a reset of one domain alone does is given in section 9 of the
Interface Specification.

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
short request FIFO to ``miss_valid``. A fill cannot be held off. It is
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
in the following table. The figures other than the memory latency are
estimates.

=================================================  ======
Step                                               Cycles
=================================================  ======
Lookup to miss known (address, SRAM read, tag)        2
Slice request register to hub input register          1
Read master arbitration to AR register                1
Memory latency of the workload model                 40
R beat to fill bus register                           1
Fill bus to slice fill register                       1
Entry written and ready to leave                      1
Total                                                47
=================================================  ======

A slice with ``MISS_QUEUE_DEPTH`` = D entries starts at most D triangles in 47
cycles, so its rate is at best the larger of 3.45 and 47 / D cycles a
triangle. Reaching the cache-port bound of 3.45 needs 47 / 3.45 = 13.6, so 14
entries, where the memory latency alone would suggest 40 / 3.45 = 11.6. The
goal of 4 cycles a triangle needs 12. The default of 16 leaves 2 entries for
arbitration among the six slices at the read master. The accepted range is 8
to 24, but a depth below 14 gives up throughput (5.9 cycles a triangle at 8).
Synthesis sizing therefore keeps the depth at 14 or more.

4.3 Leaf reducer
----------------

The reducer takes the per-axis minimum and maximum of the three vertices in
two stages (v0 with v1, then the result with v2), on the ordered key of the
Interface Specification (section 2.2). It passes on the leaf entry and vertex
index 0 as the child reference.

4.4 Node update pipeline
------------------------

The node update unit performs a read-modify-write of the union and meta word
of a node for every arrival. Its stages are listed in the following table.
Arrivals enter at least two cycles apart, so that reads fall on one cycle
parity and writes on the other.

=====  ===========  ==========================================================
Edge   Register     Action
=====  ===========  ==========================================================
e0     arrival      choose the arrival, crossbar arrivals ahead of triangles
e1                  the four macros take the read
e2     read data    stored union (6 x 32 bits) and meta word, with the arrival
e3     result       bypass, merge, count, completion and error decision
e4                  the four macros take the write of the new entry
=====  ===========  ==========================================================

The meta word is laid out as follows.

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

Pending replays and sweep steps share the arrival slot. A stored pass tag
that differs from ``cfg_pass_tag`` reads as an empty union and a count of
zero. Errors 1, 2 and 4 act as section 8 of the Interface Specification
gives. Each accepted arrival gives one record write, whose slot for a
triangle is the arrival count before the increment.

An arrival two cycles behind another for the same node reads before the
earlier write lands. The result register therefore keeps the whole last entry
(union, arrival count and pass tag) until the next result replaces it, and an
arrival for the same node takes its entry from there instead of the read
data. It is invalidated at ``cfg_start``, during the sweep and on topology
writes. The node match is computed one stage early and registered with the
read data, and the bypass select comes from a flip-flop.

The loop from the result register through the bypass, the 32-bit ordered
compare and the select back to the result register is the hardest path of the
slice. To shorten it, two compares run side by side, the child box against
the stored union and against the result register, and the bypass chooses
between their outcomes after the compare rather than between the unions in
front of it. The ordered compare is a magnitude compare of bits [30:0] with
the two sign bits joined at its end, which gives the order of the ordered key
without a transform in front. The budget of the loop at SS is given in the
following table, estimated from the Liberty tables of the PDK at about 30 ps
a gate level.

=====================================================  ======  ======
Element                                                Levels  ps
=====================================================  ======  ======
Result register, clock to output                                110
31-bit magnitude compare                                 6      200
Sign join of the ordered compare                         1       30
Bypass choice between the two outcomes                   1       35
Select fan-out to 32 bits                                1       35
Select mux and empty-union override                      2       60
Setup                                                           30
Uncertainty                                                     30
On-chip variation, 5% of the path                               25
Total                                                   11      555
=====================================================  ======  ======

This leaves about 445 ps. The tag compare, the count and the completion
decision run beside it and are shorter.

4.5 Outbound and inbound links
------------------------------

The outbound link has a record-write queue, a completion queue and the link
register that drives ``upd_out_*``. A message enters the link register only
while its class holds a credit, so neither class blocks the other. A
completion bypasses its queue when the queue is empty and a credit is held.
The node update takes an arrival only when the record-write queue has room
for its write, counting an entry for each arrival already in the pipeline.
The inbound queue returns an ``upd_in_credit`` pulse as each arrival leaves
it.

A credit loop takes about 4 cycles (message register, hub register, credit
register, counter update). The credits needed to keep one slice at the gather
bound of 3.45 cycles a triangle are derived in the following table. The
counts held after reset (Interface Specification, section 10.1) are at least
these.

=============  ========================================  ====================
Credit         Messages a cycle                          Needed over 4 cycles
=============  ========================================  ====================
Leaf           1 / 3.45 = 0.29                           2
Record write   1.33 / 3.45 = 0.39                        2
Completion     0.33 / 3.45 = 0.10                        1
Inbound        at most 0.5 (one arrival per 2 cycles)    2
=============  ========================================  ====================

The write master shares one beat a cycle among six slices, which holds each
slice well below the record-write rate above.

4.6 Pending completions and status
----------------------------------

A completion that finds its queue full sets the pending bit of its node (256
flip-flops), and the pipeline goes on. The bit is served later by a replay in
the arrival slot, which reads the stored union and meta word and sends the
completion from them. A completed node no longer changes in the pass, since a
further arrival is error 2. Record writes drain only into the write master,
which does not wait on the crossbar, and a completion does not wait. No slice
waits on another in a cycle and the two classes cannot deadlock.

The sweep rewrites every meta word with tag 0 and count 0 and keeps the
topology. Topology writes (``meta_*``) store the meta word directly and come
only while the unit is idle. ``stat_idle`` is the registered AND of the idle
outputs of all units, and is high only when the queues, pipeline, link
registers and pending bits are all empty.

5 Top micro-architecture
========================

5.1 Leaf steering
-----------------

The stream register at the hub takes a beat whenever it is free, so
``leaf_ready`` comes from registers and not from ``leaf_data`` in the same
cycle. The held triangle waits there for a leaf credit of its slice, then goes
out on the 128-bit leaf bus with the valid of that slice. The steering holds
the leaf credits of all six slices and checks the leaf ID, dropping a
triangle with error 3. In the DISCARD state it takes and drops every beat.

5.2 Update hub and crossbar
---------------------------

Each slice link ends in a hub input register. Record writes go to a buffer
per slice in front of the write master, and completions to the 6x6 crossbar,
which has an output register and a round-robin arbiter for each slice. Each
class has separate room at the hub and a separate credit. The hub sends an
arrival to a slice only with an inbound credit, and inserts the source slice
number into the node ID of a record write and the child ID of an arrival. A
parent in the same slice as its child also goes through the hub, and the root
completion goes to the register block. All writes to one record come from
the slice that owns the node, and the slice, its hub buffer and the write
master keep their order. They leave in arrival order.

5.3 AXI4 masters
----------------

The read master takes miss requests from the six slices in round-robin order
and issues one AR a cycle, with the ID and address of section 6.1 of the
Interface Specification. Each R beat is registered at the hub and broadcast on
the fill bus with a ``fill_valid`` for the requesting slice, the shared tag,
and the half of the beat named by the ID. A beat with RRESP not OKAY or RLAST
low raises error 5. The master counts outstanding reads for the idle test.

The write master takes record writes from the six hub buffers in round-robin
order and drives AW and W, one beat each, with independent handshakes. It
builds the beat of section 6.2 of the Interface Specification with the current
pass tag, raises error 6 on a BRESP other than OKAY, and counts the B
responses still owed.

5.4 Register block
------------------

The AXI4-Lite side (``lite_regs``) handles the handshake only. An accepted
write crosses to the core side as a level held for one ``lite_clk`` cycle
with its address and data, and the write readies then stay low for at least
one ``lite_clk`` cycle, so the level always falls between two writes. An
edge detector on the core side takes each write once and registers its
response, which the AXI4-Lite side gives in the next ``lite_clk`` cycle. A
read passes its address across, and the core side returns the data through a
register.

The core side (``refit_control``) sits beside it on ``core_clk`` and is
reset by ``rst_n`` only. It holds every register, the pass-tag counter and
the pass state machine (idle, sweep, run, discard, drain), and drives
``irq_done``. Its registered outputs reach the hub and the slices through
``core_clk`` pipeline stages no more than 500 um apart, listed in the
following table with x from the west die edge (slice k stands at x = 90 +
180 k um).

=======  =======  ==================================================
Stage    x (um)   Feeds
=======  =======  ==================================================
Block    40       middle stage
Middle   290      hub stage
Hub      540      hub units, all six slices, ``irq_done``
=======  =======  ==================================================

Every slice is fed from the hub stage, at most 450 um away. The pass start
therefore reaches all six together, and their valid bits are cleared before
the first triangle can arrive through the leaf steering. Status returns the
same way. The hub registers the status outputs of the slices and merges them
with its own, and the result passes the middle stage to the block. The root
box is registered at the hub and taken by the block in one hop of about
500 um. The bases, the topology writes and the pass control travel as
parallel buses, which the band count of section 9.2 includes.

5.5 Done logic
--------------

DONE is set when the root completion has arrived and the AND of every idle
flag has then held for a number of consecutive cycles. The flags are the six
``stat_idle`` outputs, the hub buffers, the leaf steering, the read master
with no read outstanding and the write master with no B response owed. The
slowest flag reaches the block 3 cycles after it changes (slice register, hub
status register, middle stage). To that the wait adds the 5 cycles of the
longest message hop (section 6), so that a message between two registers
whose flags are read in different cycles is always seen. The wait must
therefore be at least 8 cycles, and the block waits 16. The drain after ACK
in the DISCARD state ends when the same idle test holds, without waiting for
the root.

6 Completion latency
====================

Node completion to the slice of the parent is budgeted as follows, counted in
cycles after the edge that registers the completing result in the slice of
the child.

=====  =======================================================  ============
Cycle  Register                                                 Wire
=====  =======================================================  ============
0      result register, child slice (``result_complete_q``)
1      outbound link register, north edge of the slice
2      hub input register                                       up to 500 um
3      hub output register, after arbitration and 6:1 select
4      inbound register of the parent slice                     up to 500 um
5      arrival register, parent slice (``arrival_valid_q``)
6      margin
=====  =======================================================  ============

The limit is 6 cycles, uncontended, for a parent in any slice including the
same one. It is measured from ``result_complete_q`` in ``u_node_update`` of
the child slice to ``arrival_valid_q`` with the parent entry in
``arrival_node_q`` of the parent slice. Uncontended means no other message for
the same crossbar output. The arrival slot may still wait one cycle for its
parity after a triangle, and the sixth cycle covers that. Both 500 um legs
take one cycle each (section 8.2). A register added to one leg would be needed
on the other too and give seven cycles. Neither leg may have one.

7 Throughput
============

Leaves hold four triangles and nodes four children. A triangle brings one
arrival at its leaf and 1/4 + 1/16 + ... = 1/3 of a node arrival, 1.33
arrivals in all. The bounds at 85% gather hits are listed in the following
table.

=======================  ===========================  =====================================
Resource                 Demand per triangle          Bound
=======================  ===========================  =====================================
Gather cache port        3 reads and 0.45 fills       3.45 cycles a triangle in a slice
Node memory port         1.33 reads and 1.33 writes   2.67 cycles a triangle in a slice
Six slices together      3.45 / 6                     0.58 cycles a triangle in the unit
Leaf-work stream         1 beat                       1.0 cycle a triangle in the unit
AXI4 write data channel  1.33 beats                   1.33 cycles a triangle in the unit
AXI4 read data channel   0.45 beats                   0.45 cycles a triangle in the unit
=======================  ===========================  =====================================

A slice meets its goal of 4 cycles a triangle with 0.55 cycles to spare. The
unit goal of about 0.7 cycles a triangle is the six slices taken together, and
it cannot be met. The write data channel carries one record write per arrival
and bounds the unit at 1.33 cycles a triangle, so the unit will miss its goal
by at least 0.63 cycles a triangle, nearly a factor of two. The leaf-work
stream alone would bound it at 1.0. The goal is kept as stated. The design is
built so that the write master is the only limit, and the miss is listed with
the figure that the workload run measures.

The workload run of each testbench prints ``FIGURE cycles_per_triangle`` and
``FIGURE gather_hit_pct``. Hits are counted as one minus AXI4 reads over
three times the triangles. The memory model answers reads after 40 cycles and
takes one write beat a cycle.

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

The resets are bounded by set_max_delay at 500 ps to every synchroniser. No
path runs from an input port to an output port without a register, because the
stream budgets alone (450 + 450 ps) leave less than 100 ps of the cycle for
it.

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

``rst_n`` is asynchronous and bounded by set_max_delay at 500 ps.
``scan_en`` is held at 0 in ``func``. A zero minimum gives no hold credit for
the band wire, and the slice meets hold at its ports by itself.

9 Floorplan
===========

9.1 Strip
---------

The unit is a strip with its long side east to west, between the L1 to the
north and the traversal unit to the south. The six slices stand in a row
along the south core edge, with plain channels of 10 um or less between them,
and the band of the top runs the full width above them. The slices route up
to M6, and the only layer of the top above them is M7, which runs north to
south in this PDK. All east-west wiring of the top is therefore in the band.
The hub is in the middle of the band under the AXI4 pins, and the register
block at its west end. The die is derived in the following table. Every
figure is an estimate until the first synthesis.

===================  ========================================  ===========
Item                 Derivation                                Value
===================  ========================================  ===========
Slice row            6 x 170 + 5 x 10 um                       1,070 um
Die width            row, and about 2 um at each end           1,075 um
Band height          section 9.2                               73 um
Die height           88 + 73 um, with about 1 um gap and edge  163 um
Aspect ratio         1,075 / 163                               6.6 : 1
Die area                                                       0.175 mm2
===================  ========================================  ===========

9.2 Band
--------

The band is sized at its busiest cut, the west side of the hub. The wires
that cross that cut are counted in the following table. A slice link is 498
wires: ``upd_out_*`` 239, ``upd_in_*`` 215, ``miss_*`` 41 and one each for
``fill_valid``, ``leaf_valid`` and ``leaf_credit``.

=================================================================  ======
Group                                                              Wires
=================================================================  ======
Links of slices 0 to 2                                              1,494
Leaf bus                                                              128
Fill bus (tag and data)                                               103
Register block to hub: bases, topology writes, pass control           124
Hub to register block: status, error node, root box                   232
Total                                                               2,081
=================================================================  ======

The band uses M4 and M6 alone, which run east to west at pitches of 48 and
64 nm, 20.8 + 15.6 = 36.5 tracks a micron. At 80% use that is 29 tracks a
micron. The band is budgeted for 2,125 wires, which leaves about 40 spare,
and needs 2,125 / 29 = 73 um. M2 is left to the cells and local wiring of the
hub, because an M2 wire meets the 160 ps transition for only about 140 um.

The links and broadcasts alone are 1,725 wires (59 um), which would give a
die of about 1,075 x 150 um (7.2 : 1). The register traffic adds 14 um to
the band, and the strip comes to 6.6 : 1, at the low end of its target of
about 7 : 1. Carrying the bases and the root box as
32-bit words over one shared bus would cut the register traffic to about 100
wires and bring the strip back to about 7 : 1. That change is open.

The leaf-work pins sit on the south edge below the middle channel, which lies
under the hub. Their 130 wires reach the band on M3, M5 and M7, which offer
278 + 208 + 156 = 642 tracks across the 10 um channel.

9.3 Slice outline
-----------------

The slice outline is derived in the following table.

=========================================  ==================================
Item                                       Value
=========================================  ==================================
Macros                                     16.72 x 84 + 3 x 16.72 x 42
                                           + 8.36 x 42 = 3,862 um2
Standard cells, 24,000                     3,400 to 4,300 um2
Core at 53% (cells and macros over core)   13,700 to 15,400 um2
Outline                                    170 x 88 um (14,960 um2)
=========================================  ==================================

The height is set by the 84 um vertex cache and the pairs of 42 um memories,
with 2 um above and below them. The outline holds 49% to 55% over the cell
range. Its signal pins (786) stand on the north edge on M5, one every fourth
track (0.19 um), which takes 151 um of the 170 um edge.

The cell range is the main risk to the outline. The slice holds about 11,000
flip-flops (section 11), which is 3,200 um2 as plain flip-flops at 0.29 um2
and 4,000 um2 after the scan swap at 0.36 um2, before any logic. If the first
synthesis confirms this, the cell area lies near 5,000 um2, and at 53% the
slice grows to about 190 x 88 um and the die to about 1,195 um (7.3 : 1).
The outline is fixed at RTL freeze from the measured area.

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
registered output of the reducer crosses the west column on M6. The scan pins
on the west and east edges are on M6, which passes over the macros.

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

``irq_done`` leaves the hub stage of the control pipeline (section 5.4), one
cycle after the register block sets it.

10 Power grid and IR drop
=========================

The slices route on M1 to M6 and carry their supply pins on M6. M5 straps
cross the macros and drop onto their M4 supply stripes. The top routes
signals on M1 to M7 and builds its grid on M7 to M9 over the slices, reaching
the slice supply pins from M7. The static drop of 3% per rail is shared
between the levels, whose drops add, as listed in the following table. The
SRAM figures are the estimates of 6 mW for a 256x128, 4 mW for a 256x64 and
2.5 mW for a 256x32.

=======  =====  =================================  ===================
Level    Share  SRAM power                         Measured drop
=======  =====  =================================  ===================
Slice    1.0%   6 + 3 x 4 + 2.5 = 20.5 mW          not yet measured
Top      2.0%   6 x 20.5 = 123 mW passed through   not yet measured
=======  =====  =================================  ===================

Cell power is taken from the activity of the workload run.

11 Clock tree and scan
======================

Both clock pins are at the middle of the north edge. The core tree runs along
the band, feeds the registers of the top and the six slice clock pins, and is
balanced with the insertion delay of each slice from its timing model. The
``lite_clk`` tree starts at the same point and is balanced to the core tree at
the register block, where the two clocks meet. SRAM clock pins hang on the
register tree. The clock transition limit is 80 ps at every corner.

Hold is repaired with the HB delay cells of the PDK freed for use, with 5 ps
of margin inside a slice for flat timing. Each SRAM input needs about 50 ps of
hold and gets one delay cell and one buffer. A slice has 402 such inputs, so
about 800 cells.

Every flip-flop is on a scan chain except those of the reset synchronisers.
The flip-flops of a slice are estimated in the following table.

=================================================  ===========
Unit                                               Flip-flops
=================================================  ===========
Leaf queue and input registers                     1,000
Vertex gather (256 valid bits, 16 miss entries)    5,600
Leaf reducer                                       500
Node update (pipeline, 256 pending bits)           1,500
Outbound queues and link, inbound queue            2,300
Total                                              10,900
=================================================  ===========

A slice has 12 chains of about 900 flip-flops, at most about 1,000, which run
west to east from ``scan_in`` on its west edge to ``scan_out`` on its east
edge. The top strings chain k (0 to 11) of the six slices in series, from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge, about
5,500 flip-flops and 55 us a load at 100 MHz. The flip-flops of the top go on
chains 12 to 14 (``core_clk``) and chain 15 (``lite_clk``), stitched by
placement. No chain mixes the two clock domains, and ``scan_en`` has a buffer
tree of its own.

12 Next stepping
================

The next stepping raises hold uncertainty from 5 to 10 ps and lowers the data
transition limit from 160 to 110 ps. It is made by one script on the routed
database of each level (the slice once), proved equivalent, signed off again,
and reported with the instances that it touched. The clock tree, SRAMs, pins
and outlines are frozen. Cells may be added, resized or swapped in Vt, with at
most 4% of the instances of a level added or moved (960 in a slice and 640 in
the top at planned size). Setup, the SLVT cap and the hold-buffer limit are
kept.

A wire cannot be brought from 160 to 110 ps by resizing its driver, and the
two broadcasts alone would need about 1,080 added repeaters against the 640
allowed in the top. The base revision therefore repeats the long wires of the
band for 110 ps from the start. Other nets are closed to the base limits. Hold
at 10 ps is met mostly by resizing hold buffers in place to slower delay cells
of the same width, which adds and moves nothing. Every routed base run
reports the nets over 110 ps and the endpoints short at 10 ps, so the script
is known to fit within 4% before it is written.

13 Sign-off names and targets
=============================

The sign-off configurations are ``signoff/refit_slice.toml`` and
``signoff/bvh_refit.toml`` for the base revision, and
``signoff/refit_slice_eco.toml`` and ``signoff/bvh_refit_eco.toml`` for the
next stepping. All use the modes and clock names of section 3.1.

The targets and their measured figures are listed in the following table. No
measured figure has been entered yet, and each will name the run that made
it.

=================================  ===================================  ====================
Target                             Limit                                Measured
=================================  ===================================  ====================
SLVT cells                         at most 32% of cells, each level     not yet measured
Max transition, data               160 ps (110 ps next stepping)        not yet measured
Max transition, clock              80 ps, every corner                  not yet measured
Hold buffers                       under 8% of cell area, each level    not yet measured
Node completion latency            at most 6 cycles, uncontended        not yet measured
Static IR drop                     3% per rail, 1.0% slice, 2.0% top    not yet measured
Cycles a triangle, slice           at most 4.0                          not yet measured
Cycles a triangle, unit            at most 0.7 (bound 1.33, section 7)  not yet measured
Gather hits in the workload        84% to 86%                           not yet measured
Cells, slice                       24,000 planned                       not yet measured
Cells, top                         16,000 planned                       not yet measured
=================================  ===================================  ====================
