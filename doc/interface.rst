.. ===========================================================================
.. interface.rst : ports, registers and visible behaviour
.. ===========================================================================

==========================================
BVH Refit Unit: Interface Specification
==========================================

1 Overview
==========

The refit unit (``bvh_refit``) recomputes the bounding boxes of a 4-wide BVH
once a frame. Software loads the tree topology through the AXI4-Lite register
block and starts a pass. The traversal unit then sends every triangle of the
mesh on the leaf-work stream. The unit reads the triangle's three vertices
through its AXI4 read master, builds the triangle's box, and folds it into the
box of its leaf. A node whose children have all arrived is complete, and its
box is folded into its parent in the same way. Every arrival is also written
into the parent's node record in memory through the AXI4 write master. When
the root is complete and every write has been answered, ``irq_done`` rises.

All behaviour below is seen at the ports of ``bvh_refit``, except section 10,
which gives the ports of the hardened slice ``refit_slice``. Every number that
a testbench needs is given in this document once.

2 Conventions
=============

2.1 Node identifiers
--------------------

A node ID is a 32-bit value. Bits [7:0] are the entry within a slice and bits
[10:8] are the slice (0 to 5). The unit holds 6 x 256 = 1,536 nodes. A node ID
with slice code 6 or 7, or with any of bits [31:11] set, is invalid.

2.2 Box order
-------------

A box is six FP32 values in the order min x, min y, min z, max x, max y,
max z. Minimum and maximum use the total order of the ordered key

    key(v) = v[31] ? (v XOR 32'h7FFF_FFFF) : v

compared as a signed 32-bit integer. Minus zero therefore sorts below plus
zero. NaN is not special: a NaN with the sign bit clear sorts above plus
infinity, and one with the sign bit set sorts below minus infinity. Every
result is one of the input bit patterns, unchanged.

The box of a triangle is the per-axis minimum and maximum of its three
vertices. The union of two boxes is the per-axis minimum of the minima and
maximum of the maxima.

3 Ports
=======

The ports of ``bvh_refit`` are listed in the following table. Directions are
seen from the unit.

=====================  =====  =====  ==========  ================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ================================
``clk``                in     1                  core clock, 1.0 GHz
``rst_n``              in     1      async       core reset, active low
``lite_clk``           in     1                  register clock, ``clk`` / 2
``lite_rst_n``         in     1      async       register reset, active low
``leaf_valid``         in     1      clk         leaf-work beat valid
``leaf_ready``         out    1      clk         leaf-work beat taken
``leaf_data``          in     128    clk         triangle (section 5)
``irq_done``           out    1      clk         pass ended (level)
``m_axi_ar*``          out    \      clk         read address channel
``m_axi_r*``           in     \      clk         read data channel
``m_axi_aw*``          out    \      clk         write address channel
``m_axi_w*``           out    \      clk         write data channel
``m_axi_b*``           in     \      clk         write response channel
``s_axil_*``           \      \      lite_clk    AXI4-Lite slave (section 4)
``scan_en``            in     1                  scan shift enable
``scan_in``            in     16                 scan chain inputs
``scan_out``           out    16                 scan chain outputs
=====================  =====  =====  ==========  ================================

The AXI4 master signals are listed in the following table. Signals that AXI4
allows a master to omit (``AWID``, ``BID``, ``*LOCK``, ``*CACHE``, ``*PROT``,
``*QOS``, ``*REGION``, ``*USER``) are not present and take their AXI4 default
values (ID 0, normal non-secure data access).

=====================  =====  ========================================================
Signal                 Width  Value
=====================  =====  ========================================================
``m_axi_arid``         11     {slice[2:0], miss entry[4:0], vertex[1:0], half}
``m_axi_araddr``       40     32-byte aligned vertex pair address (section 6.1)
``m_axi_arlen``        8      0 (one beat)
``m_axi_arsize``       3      5 (32 bytes)
``m_axi_arburst``      2      1 (INCR)
``m_axi_arvalid``      1
``m_axi_arready``      1
``m_axi_rid``          11     returned ARID
``m_axi_rdata``        256
``m_axi_rresp``        2      OKAY, or an error (section 8)
``m_axi_rlast``        1      1 (read and ignored, one beat)
``m_axi_rvalid``       1
``m_axi_rready``       1
``m_axi_awaddr``       40     record slot address (section 6.2)
``m_axi_awlen``        8      0
``m_axi_awsize``       3      5
``m_axi_awburst``      2      1
``m_axi_awvalid``      1
``m_axi_awready``      1
``m_axi_wdata``        256    record slot (section 6.2)
``m_axi_wstrb``        32     all ones
``m_axi_wlast``        1      1
``m_axi_wvalid``       1
``m_axi_wready``       1
``m_axi_bresp``        2      OKAY, or an error (section 8)
``m_axi_bvalid``       1
``m_axi_bready``       1
=====================  =====  ========================================================

``m_axi_rlast`` is an input that the unit does not need, because every read is
one beat. It is checked: a beat with ``m_axi_rlast`` low is an AXI read error
(section 8).

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Its signals
are ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and
``s_axil_rready``. The slave takes the AW and W of a write in either order or
together.

``scan_en`` is 0 in functional use. The scan chains are inserted in the
layout, so in the RTL ``scan_out`` is constant 0 and ``scan_in`` drives
nothing.

4 Register block
================

4.1 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses,
and bits not named read as 0. An access that the table does not allow is
answered with SLVERR (section 4.4).

========  =================  ====  ==========================================
Offset    Name               Type  Fields
========  =================  ====  ==========================================
0x0000    ``CTRL``           W     [0] START, [1] STOP, [2] ACK
0x0004    ``STATUS``         R     [0] BUSY, [1] DONE, [2] ERROR,
                                   [3] DISCARD, [4] SWEEP, [10:8] ERR_CODE
0x0008    ``PASS_TAG``       R     [11:0] current pass tag
0x000C    ``ERR_NODE``       R     [31:0] node ID of the first error
0x0010    ``VBASE_LO``       RW    [31:0] vertex buffer base, bits [31:0]
0x0014    ``VBASE_HI``       RW    [7:0] vertex buffer base, bits [39:32]
0x0018    ``RBASE_LO``       RW    [31:0] node record base, bits [31:0]
0x001C    ``RBASE_HI``       RW    [7:0] node record base, bits [39:32]
0x0040    ``ROOT_MIN_X``     R     root box when the root completed
0x0044    ``ROOT_MIN_Y``     R
0x0048    ``ROOT_MIN_Z``     R
0x004C    ``ROOT_MAX_X``     R
0x0050    ``ROOT_MAX_Y``     R
0x0054    ``ROOT_MAX_Z``     R
0x2000    ``TOPO[0..2047]``  W     topology of node ID (offset - 0x2000) / 4
========  =================  ====  ==========================================

The low 4 bits of ``VBASE_LO`` and the low 7 bits of ``RBASE_LO`` are stored
and used as written, so software must align both bases.

A ``TOPO`` word holds [10:0] parent ID, [12:11] slot in the parent, [13] root
flag and [16:14] child count. The parent ID and slot of a root node are not
used. A write of ``TOPO`` stores that topology in the node's meta word with
the empty pass tag and an arrival count of zero.

A child count of 1 to 4 is supported. A count of 5 to 7 is stored as written
and answered with OKAY, but software must not write one, because the node's
record has only four slots. Such a node behaves as follows:

- It completes on exactly that many arrivals, and sends the union of all of
  them to its parent. A further arrival is error 2.
- Each arrival writes one record beat (section 6.2). A triangle takes the
  slot of the leaf's arrival count modulo 4, and a child node the slot of its
  own topology, so a slot can be written more than once.
- Each slot of a leaf holds the last triangle written to it, since writes to
  one record keep arrival order. Where child nodes share a slot, it holds the
  one that arrived last, and their order of arrival is free (section 7.5).

4.2 Write rules
---------------

The unit is idle when ``STATUS.BUSY`` is 0. ``TOPO``, ``VBASE_*`` and
``RBASE_*`` writes take effect only while the unit is idle. While it is busy
they are answered with SLVERR and have no effect. ``CTRL`` writes with every
strobe bit set are answered with OKAY, and each set bit acts as follows.

======  ================================================================
Bit     Action
======  ================================================================
START   Ignored unless the unit is idle. Otherwise clears DONE, ERROR
        and ERR_CODE, advances the pass tag, clears the vertex cache and
        sets BUSY. If the tag would wrap, the tag sweep (section 7.3)
        runs first, with SWEEP set.
STOP    Acts during a pass or a tag sweep, and is ignored while idle, in
        DISCARD and in the drain after ACK. Ends the pass or sweep with
        ERR_CODE 7, as an error does (section 8).
ACK     Clears DONE. In the DISCARD state it starts the drain (section
        8). With the metal change of revision B it also clears ERROR
        when the unit is idle (section 7.4).
======  ================================================================

START, STOP and ACK in one write act in that order. The ACK of a write
therefore finds the unit idle only if BUSY was 0 before the write and the
same write does not start a pass.

A STOP during a tag sweep sets ERROR with ERR_CODE 7 and enters DISCARD, and
the sweep runs on. ``leaf_ready`` is then high for the rest of the sweep, as in
every DISCARD state (section 5). After ACK the unit drains, waits for the
sweep to end, and then clears BUSY. A STOP during the sweep at the tag wrap
also cancels the pass that START asked for, so the pass tag stays at 4095,
and the next START runs the sweep again. The sweep after a core reset is a
tag sweep too, and a STOP held across the reset always lands in it (section
9.1).

4.3 Access timing
-----------------

The register block accepts at most one write every two ``lite_clk`` cycles.
After a write is accepted, ``s_axil_awready`` and ``s_axil_wready`` are low
for one ``lite_clk`` cycle. While a write response waits for
``s_axil_bready``, the block takes one further write and holds it, and the
two readies then stay low until that response is taken. They also stay low
while the held write waits for a read that is served first. A write is
served only once both its AW and W have been taken, and a read is served
meanwhile. A waiting read and a waiting write are served in turn. The
response timing of an access that finds no other in progress is listed in
the following table.

======  ==================================================================
Access  Response
======  ==================================================================
Write   ``s_axil_bvalid`` rises at the second ``lite_clk`` edge after the
        edge of the later of the AW and W handshakes
Read    ``s_axil_rvalid`` rises at the second ``lite_clk`` edge after the
        edge of the AR handshake
======  ==================================================================

Every accepted write takes effect exactly once, in the order accepted,
including writes issued at the full rate. A write's response is given only
after the core side has taken it, so a read accepted after a write's
response sees that write. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low while ``lite_rst_n`` is asserted and during its
synchronised release. The core reset reaches them only at ``lite_clk``
edges, as listed in the following table. An access taken at the edge at
which the readies fall is held (section 9.1). Accesses are taken during the
tag sweep.

==============  ================================================================
Event           Readies
==============  ================================================================
``rst_n``       Low from the first ``lite_clk`` edge after ``rst_n`` falls, or
falls           from the second if ``rst_n`` falls within the setup and hold
                window of the first
``rst_n``       Free again from the first ``lite_clk`` edge after the second
rises           ``clk`` edge that follows the rise, or after the third if
                ``rst_n`` rises within the setup and hold window of the first
==============  ================================================================

4.4 Error responses
-------------------

The accesses answered with SLVERR are listed in the following table. An
access answered with SLVERR has no effect, and a read answered with SLVERR
returns data 0.

=================================================================  ==============
Access                                                             Section
=================================================================  ==============
Offset not in the register map, or not a multiple of 4             4.1
Write to ``STATUS``, ``PASS_TAG``, ``ERR_NODE`` or ``ROOT_*``      4.1
Read of ``CTRL`` or of the ``TOPO`` window                         4.1
Write with any ``s_axil_wstrb`` bit low                            3
``TOPO`` write whose node ID has slice code 6 or 7                 4.1
``TOPO``, ``VBASE_*`` or ``RBASE_*`` write while BUSY              4.2
Access caught by a core reset while crossing to the core side      9.1
=================================================================  ==============

5 Leaf-work stream
==================

A beat is taken in a ``clk`` cycle with ``leaf_valid`` and ``leaf_ready`` both
high. ``leaf_data`` holds one triangle: [31:0] vertex index 0, [63:32] vertex
index 1, [95:64] vertex index 2, and [127:96] leaf node ID. ``leaf_ready`` is
low while the unit is idle, in reset or sweeping, except in the DISCARD
state. It is driven from a register and does not depend on ``leaf_valid`` or
``leaf_data`` in the same cycle. The source may lower ``leaf_valid`` or change
``leaf_data`` before its beat is taken. While a pass runs it is high while the
unit's input has room for a beat, whichever slice owns the leaf. A beat
whose slice is full is taken and waits at the input, and ``leaf_ready`` falls
once the input holds two beats. A beat taken while the pass runs goes on
to its slice also when an error or STOP follows, and waits at the input for
as long as its slice is full. In the DISCARD state ``leaf_ready`` is high,
also while a tag sweep runs and while beats taken earlier still wait at the
input, and every beat taken in that state is dropped (section 8).

The leaf's children are its triangles, in stream order. A triangle that
reaches its leaf takes the record slot given by the leaf's arrival count
before the increment, so the i-th triangle of a leaf in the stream takes slot
i. A leaf has one to four triangles and a node one to four child nodes. A node
with both kinds of children is not supported, and its record contents are
then undefined.

6 Memory
========

6.1 Vertex reads
----------------

A vertex is 16 bytes at ``VBASE + 16 x index``: [31:0] x, [63:32] y,
[95:64] z, and 32 bits that are not used. A read fetches the aligned 32-byte
pair that holds the vertex (``araddr = (VBASE + 16 x index) & ~31``, with
``half`` in ARID set to bit 4 of that sum), and the vertex is the lower or
upper 128 bits of the beat by ``half``. The sum wraps at 40 bits.

A lookup hits when the vertex cache line (index bits [7:0]) is valid and holds
the same index bits [31:8]. Each lookup that misses issues its own read, even
when a read of the same vertex is outstanding. A read's data is written into
the cache line and used by the triangle that asked for it. The valid bits of
all lines are cleared at START. Within a pass a vertex's position is the one
in memory at the time of its read, and software must not change the vertex
buffer during a pass. The order of reads is free, and read responses may return in
any order and interleaved, because every outstanding read has its own ID.

6.2 Node records
----------------

A node record is 128 bytes at ``RBASE + 128 x node ID[10:0]``, and holds four
child slots of 32 bytes. An arrival at node N in slot s writes one beat at
``RBASE + 128 x N + 32 x s``. The sum wraps at 40 bits. The beat is laid out
as follows.

==========  ================================================================
Bits        Content
==========  ================================================================
[191:0]     child box, in the order of section 2.2, 32 bits each
[223:192]   child reference: the child node ID, or vertex index 0 of a
            triangle
[235:224]   pass tag of the pass that wrote it
[254:236]   0
[255]       1 for a triangle, 0 for a child node
==========  ================================================================

The writes for the nodes of one slice (node ID bits [10:8]) are issued in the
order in which that slice takes their arrivals, so writes to one record are
issued in arrival order. Writes for different slices are interleaved in any
order. The unit issues every write of a pass before the
pass's ``irq_done``. The W beat of a write may be given up to one cycle before
its AW, as AXI4 allows, so the L1 must accept W ahead of AW.

7 Passes
========

7.1 Normal pass
---------------

Software loads the topology while the unit is idle, sets ``VBASE`` and
``RBASE``, writes START, then lets the traversal unit send every triangle of
the pass exactly once. A pass has exactly one node with the root flag, and
every triangle of the pass belongs to a leaf under it, because the pass ends
when the root completes. Each triangle arrives at its leaf. Each node arrival
increments the node's arrival count and folds the child box into the node's
union. The arrival whose count reaches the child count completes the node.
A completed node that is not the root arrives at its parent in the slot given
by its own topology. When the root completes, its union is stored in
``ROOT_*``. Once every read and write of the pass is answered and every queue
is empty, DONE is set, BUSY clears, and ``irq_done`` rises.

7.2 Pass tag
------------

The pass tag is a 12-bit counter in the core clock domain. The value 0 means
empty and is never a current pass tag. START advances it by one, from 4095 to
1. A core reset sets it to 0. A node whose stored tag differs from the current
tag is taken as having an empty union and an arrival count of 0.

7.3 Tag sweep
-------------

The sweep reads every node's meta word and writes it back with the empty tag,
keeping the topology. All slices sweep together, after every core reset and
at the START that would advance the tag from 4095. BUSY and SWEEP are set
during it. After a core reset both clear at the 522nd ``clk`` edge after
``rst_n`` rises, or at the 523rd where a synchroniser takes the release one
edge late. At the tag wrap, SWEEP clears at the 524th ``clk`` edge after the
edge at which ``s_axil_bvalid`` rises for the START, and BUSY stays set for
the pass that then starts.

7.4 Done interrupt
------------------

``irq_done`` is high while DONE or ERROR is set, and changes at the second
``clk`` edge after the edge at which DONE or ERROR changes. A pass that ended
with an error leaves DONE at 0. DONE is cleared by START or ACK. ERROR is
cleared by START, and a core reset clears both.

A metal-only change of revision B of the LPDDR5X-8533 grade alters this
rule, so that software can lower ``irq_done`` after an error without
starting a pass. The writes that clear ERROR in each build are listed in the
following table.

==========================================  ==================================
Build                                       Writes that clear ERROR
==========================================  ==================================
Releases 1.0 and 1.1, and revision B of     START
the grade as built
Revision B with the metal change            START, or ACK while the unit is
                                            idle (section 4.2)
==========================================  ==================================

An ACK taken while the unit is busy leaves ERROR set in every build, also
when it starts the drain in the DISCARD state, so ERROR never falls without
a software write and is never set for a single cycle only. ERR_CODE is
cleared by START only, and ERR_NODE changes only at the next error or a core
reset, so both still hold the error after an ACK has cleared ERROR. Without the metal change a unit
left idle after an error keeps ``irq_done`` high until the next START.

The outcomes of the writes that meet an error are listed in the following
table, for a first error of code c. Each ``STATUS`` value is read once BUSY
is 0, so 0xc04 stands for ERR_CODE c with ERROR set and 0xc00 for ERR_CODE c
alone.

=============================================  ===================  ===================
Writes                                         Without the change   With the change
=============================================  ===================  ===================
ACK in DISCARD, then the drain                 0xc04, ``irq_done``  0xc04, ``irq_done``
                                               high                 high
A further ACK while idle                       0xc04, ``irq_done``  0xc00, ``irq_done``
                                               high                 low
STOP and ACK in one write while idle           0xc04, ``irq_done``  0xc00, ``irq_done``
                                               high                 low
STOP and ACK in one write during a pass        0x704, ``irq_done``  0x704, ``irq_done``
(DISCARD and the drain at once)                high                 high
START, STOP and ACK in one write while idle    0x704, ``irq_done``  0x704, ``irq_done``
(the pass starts, stops and drains)            high                 high
=============================================  ===================  ===================

The outcome of the last two rows does not depend on ``STATUS`` before the
write, because the ACK acts while the unit is busy.

7.5 Arrival order
-----------------

A completed node reaches its parent through the crossbar output of the
parent's slice, which the completions of all six slices share, those of the
parent's own slice included. Completions that wait for one output are sent in
round-robin order of their source slices. After a completion from slice s,
the output sends the waiting completion of the first slice in the order
s + 1, ..., 5, 0, ..., s. A completion that waits is therefore passed by at
most one completion from each other slice, five in all. The completion of the
root takes its turn on the output of slice 0 in the same way and writes no
record.

A slice takes the arrivals from its output in the order sent, and its record
writes keep that order (section 6.2). The order is therefore seen in the
parent slice's record writes, whose child reference holds the source slice in
bits [10:8]. While completions of several slices all wait for one output, the
record writes of the parent slice take those source slices in turn.

Apart from these orders, the cycle in which a slice takes each arrival or
triangle is free. So is whether an operation that becomes ready three cycles
after a slice starts to send a pending completion again (section 10.1) is
taken at once or a cycle later. The choice changes no result, no order given
in this document and no throughput while work waits, and a check of it would
need the cycle of each operation inside the slice, which the ports do not
show.

8 Errors
========

The error codes are listed in the following table. The first error of a pass
sets ERROR, ERR_CODE and ERR_NODE, and later errors of the same pass are not
recorded.

====  ==============================================  ===========================
Code  Cause                                           ERR_NODE
====  ==============================================  ===========================
1     arrival at a node with child count 0            that node
2     arrival at a node already complete              that node
3     invalid leaf node ID on the stream              the leaf ID as given
4     invalid parent ID in a completing node          the completing node
5     AXI read error (RRESP not OKAY, or RLAST low)   0
6     AXI write error (BRESP not OKAY)                0
7     STOP written                                    0
====  ==============================================  ===========================

An arrival that causes error 1 or 2 changes nothing in the node and writes no
record. A triangle with error 3 is dropped. A completion with error 4 is
dropped. A read with error 5 still delivers its data. A write with error 6 is
counted as answered. Errors are taken only while BUSY.

The cycles from the cause of an error at the ports to the edge at which it
sets ERROR, and to the first stream beat that the DISCARD state drops, are
listed in the following table. Every beat taken before that beat is sent to
its slice.

====  ==============================================  ==============  ===================
Code  Cause, counted at its ``clk`` edge              ERROR set       First beat dropped
====  ==============================================  ==============  ===================
3     beat taken while the input holds no other beat  3 edges later   7 edges later
5     R beat taken                                    2 edges later   6 edges later
6     B beat taken                                    2 edges later   6 edges later
7     ``s_axil_bvalid`` rises for the STOP            1 edge earlier  3 edges later
====  ==============================================  ==============  ===================

Errors 1, 2 and 4 are found inside the unit, at a cycle that depends on the
vertex reads and the queues. So is error 3 when its beat is taken while an
earlier beat still waits at the input for its slice. The choice between such
an error and any other error of the same pass is free. Errors set in the
same cycle are taken in a fixed order, and only the first is recorded: code
3, code 4 found at the hub, code 5, code 6, the errors that the slices report
(codes 1, 2 and 4) with slice 0 first, and code 7 last.
``ROOT_*`` takes the box of every root completion, including one that
arrives after an error.

After an error the unit enters the DISCARD state (``STATUS.DISCARD``).
``leaf_ready`` is then high and every beat taken from then on is dropped, so
that the traversal unit never stalls. Work already inside the unit goes on
and finishes. It includes every beat taken before the DISCARD state, which is
read, reduced and written as in a normal pass, also where it still waits at
the input for room in its slice. Software stops the traversal stream and
writes ACK. The unit then leaves the DISCARD state, which clears
``STATUS.DISCARD``, drops no more beats (``leaf_ready`` low), and waits until
every beat taken before the DISCARD state has reached its slice and all
earlier reads, writes, arrivals and pending completions have drained. A beat
taken in the cycle in which ``leaf_ready`` falls after an ACK in the DISCARD
state is dropped. The unit then clears BUSY. Only then is START accepted, so
that the next pass contains only its own triangles. ERROR stays
set after the drain, because the ACK that started it was taken while the unit
was busy. It is cleared as section 7.4 gives. A STOP with ACK in one write
during a pass therefore reads 0x705 in the drain and 0x704 after it.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` must be held low for at least 8 ``clk`` cycles. It resets every
core-domain register, including the bases, the pass tag, ``STATUS`` and the
root box, and then runs the tag sweep. The topology in the node memories is
kept. While ``rst_n`` is low and during its two-cycle synchronised release,
``m_axi_rready``, ``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` are low. ``leaf_ready`` stays low until the sweep has ended
and a pass is started, unless a held STOP enters DISCARD (below). The L1
side of the AXI4 port must be reset with ``rst_n``, because AXI4 requires
both ends of a link to be reset together. Software stops the traversal
stream, writes STOP and ACK, and waits for BUSY to clear before a core reset
of its own.

An AXI4-Lite access is passed to the core side at a ``lite_clk`` edge, and
the core side takes it one ``clk`` cycle later. An access that has been
accepted when ``rst_n`` falls, or is accepted at the edge at which the
readies then fall (section 4.3), is held unless it was passed at an edge
before ``rst_n`` fell. It runs once the core side is out of reset, 6 to 8
``clk`` edges after ``rst_n`` rises and so within 12 ``clk`` cycles. A held
read and a held write run in the order in which they would have run without
the reset. A held access therefore always
runs during the tag sweep that the reset starts, while BUSY is set, and a
held write is answered and acts as section 4.2 gives for a busy unit. The
outcome of each held write is listed in the following table.

==================================  ========  ==========================================
Held write                          Response  Outcome
==================================  ========  ==========================================
``CTRL`` with START                 OKAY      Ignored. No pass starts, and ``STATUS``
                                              reads 0 after the sweep.
``CTRL`` with STOP                  OKAY      ERROR, DISCARD and ERR_CODE 7 are set,
                                              with ERR_NODE 0, and the sweep runs on.
``TOPO``, ``VBASE_*``, ``RBASE_*``  SLVERR    No effect.
==================================  ========  ==========================================

A held STOP raises ``irq_done`` and ``leaf_ready`` within the same 12 cycles.
``leaf_ready`` then stays high until ACK, so beats are taken and dropped for
the rest of the sweep. After ACK the unit drains and clears BUSY. The values
of ``STATUS`` and ``irq_done`` that follow are listed in the following table.
Only the last step differs between the builds of section 7.4.

=========================================  ======================  ======================
Step                                       Without the change      With the change
=========================================  ======================  ======================
During the sweep                           0x71D, high             0x71D, high
After the sweep                            0x70D, high             0x70D, high
ACK, after the drain                       0x704, high             0x704, high
A further ACK while idle                   0x704, high until the   0x700, low
                                           next START
=========================================  ======================  ======================

An access is caught when it was passed at an edge before ``rst_n`` fell and
``rst_n`` falls before the core side takes it. The core side ignores it,
because its registers are held in reset, so it is answered with SLVERR and
has no effect. A ``TOPO`` write reaches its node memory 5 ``clk`` cycles after
``s_axil_bvalid`` rises, and a core reset asserted before then may lose it.
Software therefore writes that ``TOPO`` word again once BUSY has cleared
after the sweep, and does the same for a ``TOPO`` write answered with SLVERR
across the reset.

9.2 Register reset
------------------

``lite_rst_n`` must be held low for at least 4 ``lite_clk`` cycles. It resets
only the AXI4-Lite handshake. Registers, the running pass and the stream are
not affected. A write accepted before ``lite_rst_n`` falls may or may not take
effect, and its response is not given. ``s_axil_bvalid`` and
``s_axil_rvalid`` are low from the first ``lite_clk`` edge after
``lite_rst_n`` falls.

9.3 Both resets
---------------

Both resets may be asserted together, in any order and for any overlap. After
both have ended, the unit behaves as after a core reset.

10 Slice ports
==============

The hardened slice ``refit_slice`` has the ports listed in the following
table, all on ``clk``. Every signal port is on the slice's north edge except
``scan_in`` (west) and ``scan_out`` (east).

=====================  =====  =====  =============================================
Port                   Dir    Width  Function
=====================  =====  =====  =============================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset, asynchronous, synchronised inside
``leaf_valid``         in     1      a triangle for this slice
``leaf_data``          in     128    triangle, as on the stream
``leaf_credit``        out    1      one leaf queue entry freed (pulse)
``miss_valid``         out    1      vertex read request
``miss_ready``         in     1      request taken
``miss_index``         out    32     vertex index
``miss_tag``           out    7      {miss entry[4:0], vertex[1:0]}
``fill_valid``         in     1      vertex fill for this slice
``fill_tag``           in     7      tag of the request
``fill_data``          in     96     {z, y, x}
``upd_out_valid``      out    1      outbound message valid
``upd_out_data``       out    236    outbound message (section 10.1)
``upd_out_credit``     in     2      [0] record write, [1] completion credit
``upd_in_valid``       in     1      inbound arrival valid
``upd_in_data``        in     213    inbound arrival (section 10.1)
``upd_in_credit``      out    1      one inbound entry freed (pulse)
``meta_valid``         in     1      topology write
``meta_entry``         in     8      node entry
``meta_data``          in     17     TOPO word bits [16:0]
``cfg_pass_tag``       in     12     current pass tag
``cfg_start``          in     1      pass start (pulse): clear the cache valid bits
``cfg_sweep``          in     1      run the tag sweep again (pulse)
``stat_idle``          out    1      no work, queue entry or pending completion
``stat_ready``         out    1      out of reset and not sweeping
``stat_error_valid``   out    1      an error (pulse)
``stat_error_code``    out    3      its code (section 8)
``stat_error_node``    out    8      the entry of the node concerned
``scan_en``            in     1      scan shift enable
``scan_in``            in     12     scan chain inputs
``scan_out``           out    12     scan chain outputs
=====================  =====  =====  =============================================

10.1 Slice messages
-------------------

An outbound message is one of two classes. Its fields are listed in the
following table, from bit 0 upward.

=========  =====  ===========================================  =====================================
Bits       Width  Record write (class 0)                       Completion (class 1)
=========  =====  ===========================================  =====================================
[0]        1      0                                            1
[1]        1      1 for a triangle child                       1 when the completed node is the root
[9:2]      8      entry of the node whose record is written    entry of the completed node
[11:10]    2      slot in that record                          slot in the parent
[43:12]    32     child reference                              parent ID (bits [10:0]), zero above
[235:44]   192    child box                                    union of the completed node
=========  =====  ===========================================  =====================================

The hub holds, for each slice, separate room for each class and returns a
credit on ``upd_out_credit`` when it frees an entry of that class. A slice
sends a message only when it holds a credit of that class. After reset the
slice holds ``REC_CREDITS`` record-write credits and ``CMP_CREDITS``
completion credits (both 2).

An inbound arrival holds [7:0] the parent's entry, [9:8] the slot, [20:10] the
child node ID, and [212:21] the child's union. The hub sends one only when it
holds an inbound credit for the slice, and after reset it holds ``IN_CREDITS``
(4).

A completion that cannot be sent for lack of a completion credit sets the
node's pending bit, and is sent later from the node's stored union and
topology. A record write needs room in the slice's record-write queue, and an
arrival is taken by the node update unit only when its record write has room.
Inbound arrivals take priority over triangles at the node update unit.

A miss request is taken when ``miss_valid`` and ``miss_ready`` are both high.
A fill is given once for each request taken, with its tag.

``leaf_valid`` is given only while the top holds a leaf credit for the slice.
After reset it holds ``LEAF_CREDITS`` (4).

The slice sweeps by itself after reset, with ``stat_ready`` low from the
reset on, and again on each ``cfg_sweep``. ``meta_valid`` is given only while
the slice is idle and ready, and never in two consecutive cycles. The top
gives at most one every 4 cycles.
