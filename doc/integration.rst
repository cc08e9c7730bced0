.. ===========================================================================
.. integration.rst : notes for integrating the unit in a core
.. ===========================================================================

=================================
BVH Refit Unit: Integration Notes
=================================

1 Clocks
========

The unit takes two clocks, both at the middle of its north edge. ``clk`` is
the core clock at 1.0 GHz, the command clock of the memory fabric.
``lite_clk`` is ``clk`` divided by two outside the unit, and must arrive
rising with ``clk``, because every path between the two is timed as a
synchronous path of one ``clk`` period. The two trees are balanced to each
other at the register block inside the unit. In scan shift both pins carry
the 100 MHz shift clocks, and chains on the two pins do not mix.

Port budgets are taken against the mean arrival of each clock at the port
registers (Specification, section 8.1).

2 Resets
========

2.1 Reset pins
--------------

The two reset pins are listed in the following table. Both are asynchronous
and active low, and each is synchronised inside the unit.

===============  =====  ==========================  ==============================================
Pin              Edge   Minimum length              Clears
===============  =====  ==========================  ==============================================
``rst_n``        north  Interface Specification,    every core register, bases and pass tag
                        section 9.1                 included, then runs the tag sweep
``lite_rst_n``   west   Interface Specification,    the AXI4-Lite handshake only
                        section 9.2
===============  =====  ==========================  ==============================================

At power-up both resets are asserted, in any order and overlap, and the unit
comes up as after a core reset. The tag sweep then runs with
``STATUS.BUSY`` and ``STATUS.SWEEP`` set, and the unit accepts topology and
START only once BUSY has cleared. AXI4-Lite reads and ``CTRL`` writes are
answered during the sweep.

2.2 AXI4 port reset rule
------------------------

AXI4 requires both ends of a link to be reset together. The L1 side of the
``m_axi_*`` port must therefore be reset by the same ``rst_n`` as the unit,
and must not be reset alone. The unit does not drain outstanding
transactions while in reset, because its port would then accept transfers
while the logic behind it is in reset. The unit may give the W beat of a
record write before its AW, so the L1 must accept W ahead of AW (Interface
Specification, section 6.2).

The AXI4-Lite master is reset with ``lite_rst_n`` only. A transfer that it
has outstanding when a core reset alone begins is held and runs after the
reset, unless the reset catches it while it crosses to the core side, when it
is answered with SLVERR and has no effect (Interface Specification, section
9.1).

2.3 Software quiesce before a core reset
----------------------------------------

A core reset alone is taken only with the unit quiet:

1. Stop the traversal stream.
2. Write ``CTRL`` with STOP and ACK set. A running pass ends with ERR_CODE 7
   and its remaining work drains. An idle unit only clears DONE.
3. Poll ``STATUS`` until BUSY is 0. ``irq_done`` stays high after a STOP
   until the reset.
4. Assert ``rst_n``, with the L1 side of the AXI4 port.
5. After release, poll ``STATUS`` until BUSY is 0 (end of the sweep), and
   write ``VBASE_*`` and ``RBASE_*`` again. The topology is kept, except a
   ``TOPO`` write answered just before the reset, which is written again
   (Interface Specification, section 9.1).

A reset of ``lite_rst_n`` alone does not disturb a running pass. A write
accepted before it may or may not have taken effect and is not answered, so
software reads the register back.

3 Programming a pass
====================

A pass is run as follows:

1. Wait until ``STATUS.BUSY`` is 0.
2. Write ``TOPO`` for each node whose topology has changed, with a child
   count of 1 to 4, and set ``VBASE_*`` and ``RBASE_*`` with the alignment
   of section 4.1 of the Interface Specification. These writes are refused
   with SLVERR while the unit is busy.
3. Write ``CTRL.START``. If the pass tag is about to wrap, the tag sweep runs
   first, with ``STATUS.SWEEP`` set, and ``leaf_ready`` stays low meanwhile.
4. Let the traversal unit send every triangle of the pass exactly once. The
   vertex buffer must not change until the pass ends.
5. Wait for ``irq_done``. ``STATUS.DONE`` with ERROR clear means success, the
   root box is in ``ROOT_*``, and every record write has been answered.
6. Write ``CTRL.ACK`` to clear DONE and ``irq_done``, or write START for the
   next pass, which also clears it.

Register writes may be issued back to back at the full AXI4-Lite rate. The
unit paces them with its ready outputs and applies each one once, in order.
The accesses that are answered with SLVERR, and the response timing, are
given in sections 4.3 and 4.4 of the Interface Specification. A ``TOPO``
child count of 5 to 7 is accepted but leaves the node's record undefined.

4 Errors, DISCARD and ACK
=========================

On an error the unit sets ``STATUS.ERROR``, ERR_CODE and ERR_NODE, raises
``irq_done`` and enters the DISCARD state. There it keeps ``leaf_ready`` high
and drops every beat, so that the traversal unit does not stall, while the
work already inside finishes. Software then:

1. reads ``ERR_CODE`` and ``ERR_NODE``,
2. stops the traversal stream,
3. writes ``CTRL.ACK``, after which ``leaf_ready`` falls and the unit drains,
4. polls ``STATUS`` until BUSY and DISCARD are 0,
5. corrects the cause and writes START, which clears ERROR.

Only then does a new pass begin, and it contains only its own triangles.
DONE stays 0 after a pass that ended with an error, while ``ROOT_*`` takes
the box of any root completion that still arrives. When several errors are
reported in one cycle, the unit records the first in a fixed order
(Interface Specification, section 8). The usual causes of each code are
listed in the following table.

====  =====================================  ==========================================
Code  Usual cause                            Software action
====  =====================================  ==========================================
1     topology not loaded for a node         load ``TOPO`` for ``ERR_NODE``
2     more children than the child count     correct the child count or the stream
3     invalid leaf ID from the traversal     check the traversal data
4     invalid parent ID in the topology      correct ``TOPO`` of ``ERR_NODE``
5     read error on the memory fabric        check ``VBASE_*`` and the fabric
6     write error on the memory fabric       check ``RBASE_*`` and the fabric
7     STOP written                           none
====  =====================================  ==========================================

A STOP written during a tag sweep also ends with ERR_CODE 7 and DISCARD. After
ACK the unit waits for the sweep to end before BUSY clears, and at the tag
wrap the pass tag does not advance, so the next START sweeps again.

5 Interrupt
===========

``irq_done`` is a level on ``clk``, high while DONE or ERROR is set. ACK
clears DONE and START clears both. Its pin is on the south edge beside the
leaf-work pins. An interrupt controller on another clock must synchronise it.

6 Scan
======

The unit has full scan with 16 chains, shifted at 100 MHz in the ``shift``
mode with ``scan_en`` at 1 and both reset pins held inactive. ``scan_en`` is
0 in functional use. The clock gates take ``scan_en`` on their test enable.
The chains are listed in the following table.

========  ==================================================  ============
Chains    Contents                                            Clock pin
========  ==================================================  ============
0 to 11   chain k of slices 0 to 5 in series, west to east    ``clk``
12 to 14  top flip-flops on ``core_clk``                      ``clk``
15        top flip-flops on ``lite_clk``                      ``lite_clk``
========  ==================================================  ============

``scan_in[15:0]`` and ``scan_en`` are on the west edge and ``scan_out[15:0]``
on the east edge. The reset synchronisers are not on any chain. Chain lengths
and the load time are given in the Specification, section 11.

7 Pins
======

The AXI4 master faces the L1 on the north edge, over the middle of the strip.
The leaf-work stream faces the traversal unit on the south edge, below the
middle of the strip. The AXI4-Lite slave and ``lite_rst_n`` are on the west
short edge. The full pin sides are listed in the Specification, section 9.5,
and the port list in the Interface Specification, section 3.

8 Hand-off views
================

Both levels are delivered in both revisions (the base and the next
stepping), with the views listed in the following table. The build makes all
of them from the repository.

===================  ==========================================================
View                 Contents
===================  ==========================================================
GDS                  each level, the top merged with its six slices
LEF                  abstract of each level
Liberty              timing model of each level, one file for each corner
Netlist              final netlist of each level
SPEF                 extracted parasitics of each level
SDC                  constraints of each level, for ``func`` and ``shift``
ECO scripts          the next-stepping script of each level
===================  ==========================================================

The state of each view is listed in the following table. ``make handoff``
copies the built views of both levels into ``build/handoff`` and fails on a
missing or empty file. Each Liberty view is written in a session with its
corner alone, from the constraints without their driving cells.

===================  ===================================  ====================================
View                 Slice, base revision                 Top, base revision
===================  ===================================  ====================================
GDS                  built, run 6                         built, merged with the slices, run 15
LEF                  built, run 6                         built, run 15
Liberty              built at SS, TT and FF, run 6        built at SS, TT and FF, run 15
Netlist              built, run 6                         built, run 15
SPEF                 built, run 6                         built, run 15
SDC                  written for both modes               written for both modes
ECO scripts          not yet                              not yet
===================  ===================================  ====================================

The top's Liberty view is written for ``func`` alone, so ``shift`` has no
view of its own. The SDCs source the sign-off command's helper for the port
budgets (``at_mean_arrival``), which an integrator must have or replace. No
view of the next stepping exists yet.

9 Status
========

The slice has been routed to GDS, its views built and its whole sign-off
passed (run 7). The top has been routed to GDS on the slice's own views and
its views built (run 15). Its whole sign-off passes every check except the
unit's throughput goal, which the architecture bounds at 1.33 cycles a
triangle (Specification, section 7). The measured figures of both levels,
with their runs, are listed in the Specification, section 13.

The unit misses its throughput goal of about 0.7 cycles a triangle. The AXI4
write data channel carries a record write per arrival and bounds the unit at
1.33 (Specification, section 7), so the goal cannot be met by this design,
and the miss is open.
