.. ===========================================================================
.. protocol_models.rst : Murphi models of the node arrival protocol
.. ===========================================================================

=========================================
BVH Refit Unit: Protocol Models
=========================================

1 Models
========

The node arrival protocol is checked by two Murphi models in
``model/murphi``. The message model (``message_protocol.m``) holds two slices,
the hub and the AXI4 write master, and takes the node update as one step per
arrival. The pipeline model (``update_pipeline.m``) holds the node update
pipeline of one slice cycle by cycle. ``make model`` (``mk/model.mk``)
generates each verifier with rumur on 4 threads with deadlock detection set to
``stuck``, compiles it with ``cc -O2 -mcx16`` and runs it with a time-out of
300 s. The target fails on an error, a deadlock, a liveness failure, a
time-out or a log without ``No error found``. It is not part of CI.

Both models abstract a box as the set of children folded into it, so the union
of a node's children is checked as set equality. Each model ends a pass in a
done state, and the liveness property ``pass reaches done`` requires that done
can be reached from every reachable state. Cover properties name the colliding
cases that each model must reach, and a run that misses one fails. Unused
queue slots, registers and message fields are undefined, which keeps the state
count down and makes the verifier stop on any read of a value that no stage
has written.

2 Message model
===============

2.1 Contents
------------

The model holds the tree in the following table. Completions cross from slice
0 to slice 1 (LEAF0) and from slice 1 to slice 0 (INNER, LEAF2), and pass
through the hub back to their own slice (LEAF1, LEAF3). INNER and ROOT both
take arrivals from the two slices.

=======  =====  =============  =========================
Node     Slice  Parent, slot   Children
=======  =====  =============  =========================
ROOT     0      none           INNER, LEAF2, LEAF3
INNER    1      ROOT, 0        LEAF0, LEAF1
LEAF0    0      INNER, 0       triangles 0 and 1
LEAF1    1      INNER, 1       triangle 2
LEAF2    1      ROOT, 1        triangle 3
LEAF3    0      ROOT, 2        triangle 4
=======  =====  =============  =========================

Slice 0 takes triangles 0, 1 and 4 in that order, and slice 1 takes
triangles 2 and 3. Each slice holds its inbound queue, the arrival count, box
and pending bit of each of its nodes, a record-write queue, a completion queue,
its credits of each class and the outbound link register, which carries one
message of either class. The link register takes a completion ahead of a
record write when both have a credit (Specification, section 4.5). The node
update serves a pending completion first, then an inbound arrival, then a
triangle, as the RTL does (Specification, section 4.6), and a waiting inbound
arrival holds the triangle back. A replay enters only when the completion
queue has room, and an arrival only when its record write has room. A
completing arrival queues its completion, or sets the node's pending bit when
the completion queue is full. A replay clears the pending bit and queues the
completion from the stored box.

The hub holds, for each slice, a completion room and a record buffer. The
record buffer has ``RECORD_DEPTH`` places, one more than the slice's record
credits, and takes the RTL's credit rule (Specification, section 5.2). A
landed record is registered (``landed_q``), and from the next step on the hub
owes a credit for it. An owed credit is answered while a place is spare, or
else in the step in which the write master takes a record from that buffer.
Two counts a slice follow the RTL's registers, the credits owed (``owed_q``)
and the spare places (``spare_q``). A step of the credit logic takes the
registered landing into the owed count and answers at most one credit, and
a take without a credit owed frees a place. A record lands only after the
previous landing has been counted, which is the order of the two within one
RTL edge. The taken record leaves its buffer in the same step, as the RTL
pops in the cycle of the take.

A completion is forwarded to the slice of its parent when the hub holds an
inbound credit for that slice, or is taken as the root box. Every credit
travels back as a separate step. The write master holds one write, which
memory accepts after any delay (AWREADY and WREADY low for an arbitrary
time). The unit raises done when the root box has reached the hub and every
queue, the link registers, the hub's buffers and the write master are empty.

2.2 Sizes
---------

The sizes are the smallest at which messages meet. Every queue, completion
room and credit pool holds one message, so a second message of a class always
finds the room taken. The hub's record buffer keeps the RTL's one spare place,
so it has two places for the one record credit. The sizes are compared with
the specification in the following table.

==============================  =====  ==============
Item                            Model  Specification
==============================  =====  ==============
Slices                          2      6
Nodes                           6      1,536
Children of a node              3      4
``IN_CREDITS``                  1      4
``REC_CREDITS``                 1      2
``CMP_CREDITS``                 1      2
Hub record buffer               2      3
Hub completion buffer           1      2
Slice record-write queue        1      4
Slice completion queue          1      2
==============================  =====  ==============

With one record credit, at most one credit is owed at a time, so the owed
count and a registered landing are never set together. The RTL's two credits
and three places were run once outside ``make model`` (section 4).

2.3 Checks
----------

A message that the receiving state does not expect stops the verifier. This
covers an arrival at a complete node, at a node of another slice, from a node
that is not a child or in the wrong slot, a child that arrives twice, a
pending bit set twice, a credit returned with none outstanding, a message for
a full hub buffer or inbound queue, and a second root completion. A count that
leaves its range also stops the verifier, so the owed and spare counts never
wrap. The checks on the pass are listed in the following table.

=========================  ================================================
Property                   Check
=========================  ================================================
Completion                 each node sends its completion exactly once, and
                           every completion carries all children of its node
Data                       the root box is the union of the root's children
Order                      each record receives its writes in arrival order,
                           and a triangle writes the slot of its stream
                           position
Ownership                  the completion and inbound credit pools are each
                           conserved across the slice, the link, the hub
                           and the returns in flight, and the record class
                           keeps the two sums below
Done                       at done every node is complete and every record
                           slot is written
Deadlock                   no stuck state, and done is reachable from every
                           state
=========================  ================================================

For each slice, the record class keeps two sums after every step. The owed
credits are the owed count and a registered landing.

- Record credits: slice credits + credits returning + a record on the link +
  owed credits = ``REC_CREDITS``.
- Record places: records in the hub buffer + slice credits + credits
  returning + a record on the link + spare places = ``RECORD_DEPTH``.

The model must reach five cases: completions at the head of both slices'
hub rooms bound for the other slice, the write master held by memory with
both record buffers full, a record on the link while the hub holds an
earlier record of the same slice (sent on an early credit), a credit owed
with no spare place, and a pending bit set.

2.4 Left out
------------

The node update is one step per arrival, since its pipeline is the other
model. The model leaves out the error codes and the DISCARD state, STOP, the
tag sweep, topology writes, resets, the pass tag, the read side and the
vertex gather, the AW and W split, the B responses, the register stages of
the crossbar and the links (the credits account for them), and the
round-robin arbiters, which are replaced by a free choice among all ready
messages.

Any step may wait, so timing is reduced to the order of steps. The hub
answers a landed record with a credit in some later step, where the RTL
answers it in the next cycle while a place is spare. A record may be taken
in the step after it lands, where the RTL first moves it from the queue to
the head. The write master's registered grant and its second pick of the
same buffer (``record_second``) fall under the free choice, so the model
does not show that a pop never meets an empty head. The buffer's underflow
assertion checks that in every top bench run.

The B responses were left out to keep the run under the time-out. Memory
accepts each write after any delay and owes no response for it, which holds
the write master as an owed response would. With one response owed, as
before, and a free choice between the two classes at the link, the model
reached 13,949,234 states in 482 s, above the time-out. The run at the RTL's
two record credits and three places passed but took 1,160 s, too long for
``make model`` (section 4). At one message a path, the order check can
only fail through a message that takes another path. The earlier model, with
the credit returned when the write master took a record, also passed with
two-entry record-write queues in the slices (section 4). The current model
has not been run with them.

3 Pipeline model
================

3.1 Contents
------------

The model holds the node memories as one single-port macro of four entries.
LEAF has three triangles, INNER has two children that arrive over the
crossbar, and SMALL_LEAF_A and SMALL_LEAF_B have one triangle each, which take
any two of the five places in the triangle stream. The second small leaf lets
two pending bits be set while an inbound arrival waits. Every entry starts
with a stale pass tag, any arrival count and a full box, so a merge that
misses the tag check shows as a wrong box or an early completion. The stages
are listed in the following table, with operations entering at even edges
only.

==========  ====================================================================
Edge        Action
==========  ====================================================================
e0 (even)   the arrival register takes a replay, an inbound arrival or a
            triangle, in that order of priority
e1 (odd)    the macro takes the read
e2 (even)   the read data register takes the macro output and the operation
e3 (odd)    the result register takes the merge of the last computed entry
            (when it holds the same node) or the read data, with the record
            write and the completion decision
e4 (even)   the macro takes the write of the result
==========  ====================================================================

The arbiter reads a copy of the pending bits that is registered one edge
late, as the RTL's ``pending_any_q`` and ``pending_entry_q`` are, and a replay
takes the lowest entry of that copy. A bit set at an arrival's e3 can
therefore start a replay at that arrival's e6 at the earliest. A replay enters
only when the completion queue has room, clears the node's pending bit as it
enters, and sets it again when the queue is full at e3. When a replay wins the
slot, the inbound arrival at the head of the queue and the offered triangle
both wait. The inbound arrival keeps its place, so the hub can send no more
than the queue holds. A waiting inbound arrival holds the triangle back even
when it has no record-write room itself. An arrival enters only when its
record write has room, which is reserved as the arrival enters and released
when its write is queued at e3.

A replay reads the stored entry only, as the RTL's bypass is limited to
arrivals, then loads the result register and writes nothing. The result
register is the last computed entry and is never cleared within the pass. A
write edge and an idle edge leave the macro output undefined. In every cycle
the hub may send either child of INNER into a two-entry inbound queue, the
reducer may offer the next triangle, and the outbound link may take the head
of the record-write queue (three entries) and of the completion queue (one
entry).

The sizes are compared with the specification in the following table.

==============================  =====  ==============
Item                            Model  Specification
==============================  =====  ==============
Node entries                    4      256
Children of a node              3      4
Inbound queue                   2      4 (``IN_CREDITS``)
Slice record-write queue        3      4
Slice completion queue          1      2
==============================  =====  ==============

3.2 Checks
----------

The checks are listed in the following table.

=========================  ================================================
Property                   Check
=========================  ================================================
Data                       at every merge the box equals the set of arrivals
                           merged for the node and the count its size, and a
                           completion carries every child
Completion                 each node completes exactly once, and at the end
                           the stored entry holds all its children
Replay                     a replay takes an entry whose pending bit is
                           still set and reads a complete node
Order                      record writes leave in arrival order, each in the
                           slot of its child or stream position
Wait                       an inbound arrival that has record-write room is
                           passed by at most two replays before it enters
Ownership                  queued and reserved record writes never exceed
                           the queue, and no pending bit is set twice
Macro                      no read and write on one edge
Deadlock                   no stuck state, and done is reachable from every
                           state
=========================  ================================================

The model must reach the cases of two arrivals for one node in consecutive
slots: three triangles of LEAF in consecutive slots, both children of INNER in
consecutive slots, and a merge in which the bypass supplies an entry newer
than the read data. It must also reach a pending bit set, a replay in the
arrival register, a replay that finds the completion queue full at e3, a
replay chosen while an inbound arrival waits with record-write room, and an
inbound arrival passed by two replays.

3.3 Left out
------------

The model leaves out the hub, the credits and the outbound link register,
which are replaced by free draining of both queues. It also leaves out the tag
sweep, topology writes, errors, more than one pass, the ordered compare, the
completion latency budget and the gather and reducer, which are replaced by a
source that offers triangles in stream order. Topology writes and sweep steps
come ahead of a replay in the RTL and are not modelled.

The model queues a completion or sets the pending bit at e3, while the RTL
does both at the edge after the result register is loaded. The RTL's
registered copy of the bit is still read at the same arbitration edge as the
model's, e6 of the completing arrival, because the model takes operations at
even edges only. The bound on the wait of an inbound arrival is that of the
model's sizes (section 5.4). The liveness property asks only that done stay
reachable, so a longer wait is found by the wait check and not by the
liveness property.

4 Results
=========

The results in the following table are from the run of ``make model`` with
the message model that takes the hub's early record credits, on a 15-core
host with the verifiers on 4 threads.

=================  ==========  =========  ===========  ========  ========
Model              State bits  States     Rules fired  Time      Result
=================  ==========  =========  ===========  ========  ========
message_protocol   619         5,895,315  30,349,741   163 s     no error
update_pipeline    430         2,459,848  11,487,480   98 s      no error
=================  ==========  =========  ===========  ========  ========

Every cover property was hit. The message model spends about 43 s on the
search and the pipeline model about 13 s, and both spend the rest on the
liveness property. The whole target took 4 min 31 s with the builds of both
verifiers. The pipeline model has not changed since the earlier run of the
target, which gave the same counts in 101 s.

The models found no error in the rules that they take from the RTL. The
message model's earlier sum of record credits, with the credit returned when
the write master took a record, no longer held for the RTL after commit
64ca7a6. The hub of that commit answers a record before it leaves, so it
holds two records of a slice while a credit returns to the slice, and three
while the write channel is held. The model now takes that rule and checks
the two sums of section 2.3 instead.

The message model at the RTL's sizes of the record path, two record credits
and three places in each hub record buffer, was run once outside ``make
model`` with the liveness property and no error. It reached 30,823,463
states and 184,306,779 rules fired in 1,160 s, 302 s of them on the search.
Two further covers were hit in that run, an owed count of two and a
registered landing with a credit already owed.

Earlier versions of the models gave the following figures. The message model
with the credit returned at the take and one B response owed reached
2,754,714 states in 82 s, and 8,168,206 states in 288 s with two-entry
record-write queues in the slices. The first pipeline model, with three
entries and the inbound arrival ahead of a replay, reached 147,372 states in
5 s.

5 Counterexamples and decisions
===============================

5.1 Replay sent twice
---------------------

The first version of the pipeline model, with one small leaf (SMALL_LEAF),
cleared a pending bit only when its replay queued the completion at e3. The
counterexample is listed in the following table, by edge from pass start.

=====  =====================================================================
Edge   Event
=====  =====================================================================
7      SMALL_LEAF completes and its completion fills the completion queue
11     the third triangle completes LEAF while the queue is full, so LEAF's
       pending bit is set (the link takes the other completion on this edge)
12     a replay of LEAF enters the arrival register
14     the bit is still set and the queue has room, so a second replay of
       LEAF enters behind the first
15     the first replay queues LEAF's completion and clears the bit
16     the link takes that completion
17     the second replay finds room and queues LEAF's completion again
=====  =====================================================================

The plan does not say when a pending bit clears, so the model now clears it on
the edge that loads the replay into the arrival register and sets it again if
the completion queue is full when the replay reaches e3. Blocking a replay of
a node that is already in the pipeline would also remove the fault. The RTL
takes the first rule (Specification, section 4.6). The slice bench's
``pending`` run covers it (section 5.3).

5.2 Decisions
-------------

The models rest on the decisions in the following table, which the plan
leaves open, and the table gives what the RTL does for each. Where the RTL
differs, its choice has not been run through the models, and only the
benches and the RTL's own assertions cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - Decision in the models
     - RTL
   * - 1
     - A pending bit clears when its replay enters the arrival register and
       is set again when the completion queue is full at e3 (section 5.1).
     - The same.
   * - 2
     - The pipeline model's arrival register and the message model's node
       update serve a replay, then an inbound arrival, then a triangle, and
       a waiting inbound arrival holds the triangle back (section 5.4). A
       replay enters only when the completion queue has room, and an
       arrival only when its record write has room.
     - The same, after topology writes and sweep steps (Specification,
       section 4.6). The room conditions are the same.
   * - 3
     - Arrivals enter on even edges of a free-running parity, not merely two
       cycles apart, so that no read meets a write after an odd gap (seeded
       fault 4 in section 5.3).
     - Differs. There is no parity. An operation waits while the previous
       cycle loaded one or the merge stage writes in the next cycle, and an
       assertion checks that no read meets a write.
   * - 4
     - Record-write room is reserved when an arrival enters and released
       when its write is queued, so the record-write queue needs three
       entries for one arrival every two cycles (seeded fault 8).
     - The same reservation, counted for arrivals in the read and merge
       stages, with a record-write queue of four entries.
   * - 5
     - Room in the completion queue is judged on the registered count, so a
       completion leaving on the same edge makes no room for the merge.
     - Differs at the result register, where a completion leaving in the
       same cycle makes room. A replay still enters only on the registered
       count.
   * - 6
     - A replay reads the stored entry without the bypass and loads the
       result register. The first version of the pipeline model also passed
       with a replay that leaves the result register, and the current one
       with a replay that takes the bypass (section 5.3).
     - The same. The bypass of a later arrival ignores the replay, because
       it writes nothing.
   * - 7
     - The arbiter chooses a replay on a copy of the pending bits registered
       one edge late. Because operations enter at least two edges apart, the
       copy never names a bit that a replay has just cleared (seeded fault
       15).
     - The same copy (``pending_any_q`` and ``pending_entry_q``). A replay
       keeps the next operation out for a cycle, by which time the cleared
       bit shows in the copy.

5.3 Seeded faults
-----------------

Each model was also run on copies with one fault put in, to show that its
checks fail on a bad design. Each fault and its counterexample named a bench
case, listed with it in the following table.

==  ==========================================  =================================  ============================
#   Fault                                       Check that failed                  Bench case named
==  ==========================================  =================================  ============================
1   bypass forwards the box only (first plan,   merged box differs from            ``same_node_back_to_back``
    Design Review DR-02)                        arrivals taken
2   no bypass                                   merged box differs from            ``same_node_back_to_back``
                                                arrivals taken
3   stale pass tag taken as current             child merged twice                 ``stale_tag_entries``
4   arrivals two cycles apart at any parity     read and write on one edge         ``arrival_odd_gap``
5   record room without reservations            record room never overbooked       ``record_room_in_flight``
6   last computed entry cleared after its       merged box differs from            ``same_node_back_to_back``
    write                                       arrivals taken
7   pending bit cleared at e3 (section 5.1)     pending bit set twice              ``pending_replay_once``
8   two-entry record-write queue                three triangles of one leaf in     ``record_room_full_rate``
                                                consecutive slots (not hit)
9   pending bits never replayed                 deadlock                           ``pending_drain_awready_low``
10  done without the drain (Design Review       record slot unwritten at done      ``done_after_last_write``
    DR-04)
11  hub returns no record credit                record credits conserved           ``credit_balance_at_idle``
12  hub returns a completion credit on          completion credits conserved       ``credit_balance_at_idle``
    arrival instead of on forwarding            (hub completion room overflow
                                                with that sum left out)
13  crossbar never forwards to slice 1          deadlock                           ``completion_cross_slices``
14  inbound arrival served ahead of a replay    replay ahead of a waiting inbound  ``replay_ahead_of_inbound``
    (the earlier order)                         arrival (not hit)
15  pending bits read two edges late            replay of an entry with no         ``pending_replay_once``
                                                pending bit
16  wait bound of one replay (a wrong bound)    inbound arrival overtaken by too   ``replay_ahead_of_inbound``
                                                many replays
17  record credit answered at every landing,    record places conserved            ``record_credit_sums``
    whatever the spare places
18  landed record not registered, so no         record credits conserved           ``record_credit_sums``
    credit is owed for it
19  no place freed when a record leaves         record places conserved            ``record_credit_sums``
    without a credit
==  ==========================================  =================================  ============================

Faults 1 to 8 and 14 to 16 were put in the pipeline model and faults 9 to 13
and 17 to 19 in the message model. Faults 1 to 8 were first put in the first
version of the pipeline model and were put again in the current one, where
each still fails. Fault 7 now stops at the pending bit set a second time,
where the first version stopped at a second completion out of range. Faults 9
to 13 were put again in the message model with the early record credits. Each
still fails, fault 11 at the new sum of record credits. Fault 12 stops first
at the sum of completion credits, and at the hub's completion room only in a
copy with that sum taken out. In fault 17 the second record of slice 0 lands
while the first is still in the hub and is answered at once, so the hub holds
two records while a credit returns, three places of two. That copy also holds
the spare count at zero, because a copy without that stops on the spare count
leaving its range before any invariant is read. Fault 8 is a loss of rate,
not of data, and is caught by a cover property. Fault 14 also misses the
cover of an inbound arrival passed by two replays. Fault 16 holds the wait to
one replay, which shows that the wait check fires and that two replays are
reached (section 5.4).

A copy in which a replay takes the bypass, as an arrival does, passed. The
completing write of a node lands at its e4, and its first replay reads no
earlier than e7, so the last computed entry and the stored entry are the same
whenever a replay reads. The change has no effect in the model, and the
passing run does not show a missing check.

No bench case carries these names. The cases that cover each now are listed in
the following table, by bench run (``+test=NAME`` of the top bench
``bvh_refit_tb`` or of the slice bench ``refit_slice_tb``) and the case name
that the bench prints.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case named
     - Covered now by
     - Extent
   * - ``same_node_back_to_back``
     - Slice bench ``forwarding``, case ``back_to_back_arrivals``. Top bench
       ``passes``, case ``DR-02 sibling_completions``.
     - Covered. Four triangles of one leaf back to back, one-triangle leaves
       completing into one parent in consecutive cycles, and four children
       from other slices sent to one parent back to back.
   * - ``stale_tag_entries``
     - Top bench ``passes``, case ``DR-01 two_passes_moved_vertices``. Slice
       bench ``sweep``, case ``sweep_keeps_topology``.
     - Covered. Passes follow each other over one topology without a reload,
       so every entry holds the previous pass's tag and a full count.
   * - ``arrival_odd_gap``
     - Slice bench ``forwarding``, case ``arrivals_among_triangles``, and the
       node update's assertion that no read meets a write, in every run.
     - Partly covered. Crossbar arrivals come with random gaps among
       triangles, but no case places arrivals at chosen odd gaps. The RTL
       has no parity rule (section 5.2).
   * - ``record_room_in_flight``
     - Slice bench ``pending``, case ``record_credit_withheld``.
     - Covered. Record-write credits are withheld with arrivals in flight,
       then returned with random delays, and every record write is checked
       against the reference model.
   * - ``record_room_full_rate``
     - None.
     - Not yet covered. No case offers an arrival every cycle with record
       credits returned at once and checks that one is taken every second
       cycle.
   * - ``pending_replay_once``
     - Slice bench ``pending``, cases
       ``pending_completions_credit_withheld``,
       ``pending_completions_many_entries_0`` and ``_1`` and
       ``pending_completions_slow_credits``.
     - Covered. Completion credits are withheld while leaves complete, no
       more than two completions may leave on two credits, and every
       completion is checked to leave exactly once.
   * - ``replay_ahead_of_inbound``
     - Slice bench ``pending``, case ``pending_completions_credit_withheld``,
       and the slice bench's ``random`` runs.
     - Partly covered. Replays enter ahead of waiting crossbar arrivals and
       every result is checked, but no case checks the order or the length
       of the wait (section 5.4).
   * - ``pending_drain_awready_low``
     - Top bench ``writes``, case ``DR-08 alternating_parents_awready_low``.
     - Covered. Alternating parents across two slices with AWREADY held low,
       then WREADY held low, and the pass reaching ``irq_done``.
   * - ``done_after_last_write``
     - Top bench ``writes``, case ``DR-04 slow_write_channel``.
     - Covered. A slowed write channel, with memory checked at
       ``irq_done``.
   * - ``credit_balance_at_idle``
     - Every slice bench case, and the assertions on the hub's credit
       buffers and counters in every top bench run.
     - Partly covered. The slice bench checks at the end of each pass that
       the leaf and inbound credits are back and that no message leaves
       without a credit. At the hub, an overflow or a count out of range
       fires an assertion, but no case reads the hub's counters at idle.
   * - ``completion_cross_slices``
     - Completion latency test (``limit=6``).
     - Covered. A completion from every slice to every slice, the same one
       included, 36 pairs.
   * - ``record_credit_sums``
     - The assertions on the slice's record credit count and on the hub's
       record buffer in every top bench run. Top bench ``passes``, case
       ``one_slice_stream``.
     - Partly covered. The first record that a slice sends after reset is
       answered from the spare place, and a credit returned to a full count, a
       write into a full queue or a pop of an empty head fires an
       assertion. No bench checks the two sums of section 2.3 in every
       cycle.

5.4 Replays ahead of inbound arrivals
-------------------------------------

The pipeline model with the RTL's priority found no error. Its wait check
shows that an inbound arrival with record-write room is passed by at most two
replays at the model's sizes, and its cover shows that two are reached. The
run with the bound held to one (fault 16) gave the shortest case, listed in
the following table by edge from pass start. The stream holds SMALL_LEAF_A's
triangle first and SMALL_LEAF_B's third.

=====  =====================================================================
Edge   Event
=====  =====================================================================
2      SMALL_LEAF_A's triangle enters the arrival register
5      it completes SMALL_LEAF_A, whose completion fills the completion
       queue
6      SMALL_LEAF_B's triangle enters, between LEAF's first two
9      it completes SMALL_LEAF_B with the queue full, so B's pending bit is
       set
12     the copy shows B's bit but the queue is full, so nothing enters
13     the link takes SMALL_LEAF_A's completion, the hub sends INNER's first
       child, and LEAF's third triangle completes LEAF on the registered
       full count, so LEAF's pending bit is set (the RTL takes the room
       freed on this edge, as decision 5 of section 5.2 gives)
14     a replay of SMALL_LEAF_B enters ahead of the inbound arrival, which
       has record-write room
16     a replay of LEAF enters ahead of it again, because B's replay has not
       yet reached e3 and the queue still has room
=====  =====================================================================

The inbound arrival is delayed but cannot be starved. A replay enters only
when the completion queue has room, so while the hub holds the completion
credits the queue fills, the replays stop and the inbound arrival enters at
the next slot. A
replay that finds the queue full at the result register needs a completion
queued ahead of it after it entered, and a node's completion is queued once
a pass. Replays in a pass are therefore at most twice the node entries, 512
in a slice, which bounds the wait at about 1,024 cycles. This bound is
reasoned from the RTL and is not checked by the model, whose liveness
property asks only that done stay reachable.

A one-off run of the slice bench's nine runs with a counter bound into the
node update (not kept in the repository) saw 784 replays in the ``pending``
run, 212 of them ahead of a waiting inbound arrival. In the case
``pending_completions_credit_withheld`` one inbound arrival entered after 80
replays in a row and 161 cycles of waiting. The ``random`` runs reached at
most 7 replays in a row and 15 cycles (seed 4). Every run passed. Section 4.6
of the Specification gives the same order as the RTL.
