.. ===========================================================================
.. integration.rst : notes for integrating the unit in a core
.. ===========================================================================

=================================
BVH Refit Unit: Integration Notes
=================================

The BVH refit unit (``bvh_refit``) is delivered as one hard block, a strip
of 1,134.054 x 168.21 um that holds six placed copies of the slice
``refit_slice`` (180.198 x 91.80 um) and 30 SRAM macros. Each level comes in
two revisions. The base revision is the layout signed off as recorded in the
Specification, section 13. The next stepping raises the hold uncertainty
from 5 to 10 ps and lowers the data transition limit from 160 to 110 ps,
through one ECO script on each level's routed database (Specification,
section 12). The next stepping keeps the pins, outlines, clock trees and
SRAM placement of the base. The LPDDR5X-8533 grade is a third revision,
built from synthesis for a core clock of 0.9375 ns with the next stepping's
limits (section 13).

1 Clocks
========

The unit takes two clocks, both at the middle of its north edge. The clocks
of each mode are listed in the following table.

=========  =================  ============  ======  ===============================================
Mode       Clock              Pin           Period  Relation
=========  =================  ============  ======  ===============================================
``func``   ``core_clk``       ``clk``       1.0 ns  core clock, command clock of the memory fabric
``func``   ``lite_clk``       ``lite_clk``  2.0 ns  ``clk`` divided by two outside the unit
``shift``  ``scan_clk``       ``clk``       10 ns   scan shift
``shift``  ``scan_lite_clk``  ``lite_clk``  10 ns   scan shift, no path to ``scan_clk``
=========  =================  ============  ======  ===============================================

``lite_clk`` is declared at its pin as generated from ``clk``, with no
latency between the two pins, and every path between the two domains is
timed as a synchronous path of one ``clk`` period. The divider outside the
unit must therefore deliver ``lite_clk`` rising with ``clk``, and any skew
between the two pins comes out of the margin of those paths. Inside the
unit the ``lite_clk`` tree is balanced to the core tree at the register
block. In scan shift the chains on the two pins do not mix.

The skew allowed between the two pins in each delivered configuration of
the top is listed in the following table, from the slack of every path
between the two clocks in both directions at each corner, as the whole
sign-off run named timed it (``make clock-pin-skew``). ``lite_clk`` may
arrive earlier than ``clk`` by no more than the lesser of the worst setup
slack from ``core_clk`` to ``lite_clk`` and the worst hold slack from
``lite_clk`` to ``core_clk``, and later by no more than the lesser of the
other two. The uncertainties below are already taken off. Every figure is
set by hold: the early one by a path from ``lite_clk`` to ``core_clk``, the
late one by a path from ``core_clk`` to ``lite_clk``. The last row holds
for every configuration.

=========================  ===  =============  =============  =============
Configuration              Run  SS early,      TT early,      FF early,
                                late (ps)      late (ps)      late (ps)
=========================  ===  =============  =============  =============
Base                       76   40.7, 114.3    24.7, 61.9     13.2, 36.5
Next stepping              83   35.7, 109.3    19.7, 56.9     8.1, 31.6
LPDDR5X-8533 grade         86   80.3, 74.2     52.4, 39.0     32.6, 21.8
Revision B                 84   75.3, 68.2     43.9, 33.8     23.3, 16.1
Revision B, metal change   74   75.3, 68.2     43.9, 33.8     23.3, 16.1
Every configuration        \-   35.7, 68.2     19.7, 33.8     8.1, 16.1
=========================  ===  =============  =============  =============

Setup uncertainty is 30 ps in every configuration. Hold uncertainty is 5 ps
in the base and 10 ps in the next stepping, the grade, revision B and its
metal change. Cells and nets are derated
by 5% and the SRAMs by 10%. The mean clock arrival at each level's
registers, from which the port budgets count, is given in section 8.2.

2 Resets
========

2.1 Reset pins
--------------

The two reset pins are listed in the following table. Both are asynchronous
and active low. Each resets its domain as soon as it is asserted, and is
released through a synchroniser inside the unit after two edges of its
clock.

===============  =====  =====================  ==============================================
Pin              Edge   Minimum length         Clears
===============  =====  =====================  ==============================================
``rst_n``        north  8 ``clk`` cycles       every core register, bases and pass tag
                                               included, then runs the tag sweep
``lite_rst_n``   west   4 ``lite_clk`` cycles  the AXI4-Lite handshake only
===============  =====  =====================  ==============================================

The minimum lengths are those of the Interface Specification, sections 9.1
and 9.2, and their derivation is in the Specification, section 3.3. The path
from each reset pin to its synchronisers is bounded by set_max_delay at
1,000 ps in the top and 500 ps inside a slice, and has no hold check.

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
has outstanding when a core reset alone begins is held and runs within 12
``clk`` cycles after ``rst_n`` rises, inside the reset sweep, unless the reset
catches it while it crosses to the core side, when it is answered with SLVERR
and has no effect. A held write therefore meets a busy unit: START is
ignored, a STOP enters DISCARD with error 7, and other writes are answered
with SLVERR (Interface Specification, section 9.1). Software that follows
section 2.3 has no transfer outstanding at a core reset.

2.3 Software quiesce before a core reset
----------------------------------------

A core reset alone is taken only with the unit quiet:

1. Stop the traversal stream.
2. Write ``CTRL`` with STOP and ACK set. A running pass ends with ERR_CODE 7
   and its remaining work drains, with ERROR left set. An idle unit only
   clears DONE, and with the metal change of revision B (section 5) also
   ERROR.
3. Poll ``STATUS`` until BUSY is 0. ``irq_done`` stays high after a STOP
   until the reset clears ERROR, or with the metal change until a further
   ACK.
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
and drops every beat taken from then on, so that the traversal unit does not
stall, while the work already inside finishes, including the triangles taken
before the error. Software then:

1. reads ``ERR_CODE`` and ``ERR_NODE``,
2. stops the traversal stream,
3. writes ``CTRL.ACK``, after which ``leaf_ready`` falls and the unit drains,
4. polls ``STATUS`` until BUSY and DISCARD are 0, with ERROR still set,
5. corrects the cause and writes START, which clears ERROR.

Only then does a new pass begin, and it contains only its own triangles.
The ACK of step 3 is taken while the unit is busy, so it leaves ERROR and
``irq_done`` high in every revision. Software that leaves the unit idle after
step 4 lowers ``irq_done`` as follows:

- In revision B of the LPDDR5X-8533 grade with its metal change, it writes
  ACK again. ERROR clears and ``irq_done`` falls, while ERR_CODE and
  ERR_NODE keep the error.
- In releases 1.0 and 1.1 and in revision B as built, only START clears
  ERROR, so the interrupt controller masks ``irq_done`` until the next pass.

The outcome of each write in these sequences, and the ``STATUS`` values that
follow, are given in the Interface Specification, section 7.4.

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

``irq_done`` is a level on ``clk``, high while DONE or ERROR is set, and
follows ``STATUS`` two ``clk`` cycles later. The writes that clear each bit
are listed in the following table.

==========================================  ==========  ============================
Revision                                    DONE        ERROR
==========================================  ==========  ============================
Releases 1.0 and 1.1, revision B as built   START, ACK  START
Revision B with the metal change            START, ACK  START, ACK while idle
==========================================  ==========  ============================

Revision B is the LPDDR5X-8533 grade rebuilt with spare cells, and its metal
change rewires them in the register block. An ACK is taken while idle when
BUSY was 0 before the write and the same write does not start a pass
(Interface Specification, section 4.2). An ACK taken while the unit is busy
leaves ERROR set in every revision, so ``irq_done`` never falls after an
error without a software write.

The pin of ``irq_done`` is on the south edge beside the leaf-work pins. An
interrupt controller on another clock must synchronise it.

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

The pins stand on the edges listed in the following table, in both
revisions. The port list is given in the Interface Specification, section 3.

=====  ============================================================================
Edge   Pins
=====  ============================================================================
North  ``m_axi_*`` (688 pins) over the hub, ``clk`` and ``lite_clk`` at the middle,
       ``rst_n``
South  ``leaf_*`` (130 pins) and ``irq_done`` below the middle channel
West   ``s_axil_*``, ``lite_rst_n``, ``scan_en``, ``scan_in``
East   ``scan_out``
=====  ============================================================================

The AXI4 master faces the L1 over the middle of the strip, and the leaf-work
stream faces the traversal unit. The unit routes on M1 to M7 alone, and its
supply pins are its M7 straps, 0.544 um wide at a pitch of 5.4 um for each
net, over the whole strip in the base and the next stepping and over the
slices alone in the grade's configurations (Specification, section 10). The abstract leaves M8
and M9 free, so the chip's grid and wires can cross the unit there.

8 Port budgets and constraints
==============================

8.1 Budgets
-----------

The budgets of the unit's ports are listed in the following table. Each is
an external delay against the mean clock arrival at the unit's registers,
with a minimum delay of zero. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The derivation is
in the Specification, section 8.1, and the slice's own budgets are in its
section 8.3.

==================  ================  ===============  ======  ==============
Interface           Ports             Clock            Edge    In and out
==================  ================  ===============  ======  ==============
AXI4 master         ``m_axi_*``       ``core_clk``     north   400 ps
Leaf-work stream    ``leaf_*``        ``core_clk``     south   450 ps
Done interrupt      ``irq_done``      ``core_clk``     south   450 ps
AXI4-Lite slave     ``s_axil_*``      ``lite_clk``     west    1.0 ns
Scan, in ``shift``  ``scan_*`` and    scan clocks      west,   4.0 ns
                    functional ports                   east
==================  ================  ===============  ======  ==============

8.2 Standalone constraints
--------------------------

The project's constraints count the budgets from the mean clock arrival
through procedures of the sign-off command, which name the register whose
arrival is nearest the mean as the reference pin of every budget. An
integrator's timer has none of those procedures, and a timing model of the
unit has no such pin. ``make handoff`` therefore writes each level's
constraints again for every mode and corner, with the budgets as plain
numbers against the ideal clock edge. It times the routed level at the
corner with the project's constraints and the delivered parasitics,
measures the arrivals and writes the file, which also sets every clock as
propagated. The numbers hold for the delivered layout and corner alone.

A latest input takes its budget plus the late arrival of the reference
register, and an earliest input its budget plus the early arrival. A latest
output takes off the early arrival and an earliest output the late arrival,
each with a credit for the clock path that the port's launching registers
share with the reference register, which the timer removes as reconvergence
pessimism. The credit is chosen so that the port's worst slack stays as the
project's constraints give it, rounded down to 0.1 ps. A budget counted
from the mean alone would leave out the spread between early and late
arrival, about 36 ps in the slice and 62 ps in the top at SS.

The clock arrivals of the base revision are listed in the following table,
from ``make handoff`` on the slice of run 17 and the top of run 16 with the
parasitics that the flow extracted. The mean is taken over the registers of
the level, each midway between its early and late arrival, with macros and
clock gates left out. Early and late are those of the reference register.
``scan_clk`` and ``scan_lite_clk`` take the same values as ``core_clk`` and
``lite_clk``, since they run on the same trees.

===============  ============  =======  =========  =========  ==========  =========
Level            Clock         Corner   Registers  Mean (ps)  Early (ps)  Late (ps)
===============  ============  =======  =========  =========  ==========  =========
``refit_slice``  ``core_clk``  SS       11,022     191.854    174.089     209.619
``refit_slice``  ``core_clk``  TT       11,022     139.882    127.469     152.294
``refit_slice``  ``core_clk``  FF       11,022     111.655    102.131     121.178
``bvh_refit``    ``core_clk``  SS       11,016     484.885    450.950     518.820
``bvh_refit``    ``core_clk``  TT       11,016     369.240    343.646     394.836
``bvh_refit``    ``core_clk``  FF       11,016     303.625    282.780     324.471
``bvh_refit``    ``lite_clk``  SS       111        444.105    415.450     472.795
``bvh_refit``    ``lite_clk``  TT       111        339.775    317.250     362.300
``bvh_refit``    ``lite_clk``  FF       111        278.504    261.218     295.798
===============  ============  =======  =========  =========  ==========  =========

The sign-off command extracts the parasitics itself, and its mean arrivals
at SS were 190.7 ps in the slice and 473.6 ps in the top of run 15
(Specification, section 11). The hand-off files follow the delivered
parasitics instead, so that an integrator who times the delivered netlist
and parasitics with them sees the figures of the flow. Each file of the
next stepping carries its own arrivals in its header. Its parasitics are
extracted as sign-off extracts them, so its mean arrivals at SS are
190.6 ps in the slice and 496.1 ps in the top for ``core_clk``.

8.3 Check of the constraints
----------------------------

Each written file is checked on the layout it was written from. The worst
setup and hold slack of every port is read in one session under the
project's constraints and in another under the written file, which runs
with none of the sign-off command's procedures loaded. The check fails
where a port's slack differs by more than 1 ps, where a port is found in one
session only, and where the written file sources anything or calls those
procedures. All 12 files of the base revision pass, with 810 slice ports
and 970 top ports each and a largest difference of 0.099 ps, which is the
rounding of the credits. ``make handoff-fault`` sees the check fail on an
output budget moved by 2 ps (``leaf_credit``, setup slack 150.307 ps against
152.349 ps) and on a file that still sources the procedures, and sees the
writer refuse a budget in a form that it does not know.

9 Power and static drop
=======================

The power of each level on the bench workload and its share of the static
drop are listed in the following table. The 3% drop of each rail is shared
between the levels, whose drops add.

=======  ===================================  =====  ====================================
Level    Power on the workload                Share  Measured drop
=======  ===================================  =====  ====================================
Slice    40.6 mW, SRAMs 34.7 mW (run 7)       1.0%   0.24% VDD, 0.26% VSS (runs 6, 7)
Top      252.5 mW, slices 243.6 mW (run 69)   2.0%   0.95% VDD, 0.94% VSS (run 69)
Sum                                           3.0%   1.18% VDD, 1.20% VSS (run 69)
=======  ===================================  =====  ====================================

The top's own cells draw 8.9 mW, and each slice counts in the top with the
40.6 mW of its own run. Nearly all of the top's drop stands at the slices'
supply pins. The top's power comes from a run without cell delays, so
glitch power is left out. The next stepping's top draws 252.5 mW with a
static drop of 0.94% VDD and 0.94% VSS (run 83), within 0.01% of the base's.

10 Hand-off views
=================

10.1 Views
----------

The views of each level and what each is made from are listed in the
following table. Both revisions have the same views.

===================  ==========================================================================
View                 Made from
===================  ==========================================================================
GDS                  the final DEF merged with the PDK's cell layouts, the top's with the six
                     slices' GDS as well. The SRAM cells are empty, since the PDK has
                     abstracts of its SRAMs only.
LEF                  the final database, every layer that the level uses blocked whole and only
                     the pins left open
Liberty              a timing model of the final database at one corner, in a session with that
                     corner alone, from the ``func`` constraints without their driving cells
                     and the flow's parasitics. The top's reads the slice's view of the same
                     corner.
Netlist              the final database
SPEF                 the flow's extraction of the final database with the platform's RC rules,
                     one file that serves every corner
SDC                  the standalone constraints of section 8.2, one file for each mode and corner
ECO scripts          the next stepping's script of each level and the procedures that it
                     sources, in the next stepping's set alone
===================  ==========================================================================

``make handoff`` gathers both revisions into
``build/handoff/REVISION/LEVEL``, where REVISION is ``base`` or ``eco``,
and fails on a missing or empty file. It first checks that the
clock-to-output arcs of each level's Liberty views grow from FF to TT to
SS. ``make handoff-base`` and ``make handoff-eco`` do one revision, and
each builds the views that it gathers. The next stepping's ECO itself is run
by ``make eco-top``, which ``make signoff`` runs ahead of the hand-off.

10.2 State of the views
-----------------------

The state of each view is listed in the following table.

===========  =============================  ============================  ============================
View         Base, slice and top            Next stepping, slice          Next stepping, top
===========  =============================  ============================  ============================
GDS          built, runs 20 and 21          built, run 22                 built, run 23
LEF          built, runs 20 and 21          built, run 22                 built, run 23
Liberty      SS, TT and FF, runs 20 and 21  SS, TT and FF, run 22         SS, TT and FF, run 23
Netlist      built, runs 20 and 21          built, run 22                 built, run 23
SPEF         built, runs 20 and 21          built, run 22                 built, run 23
SDC          both modes, every corner,      both modes, every corner,     both modes, every corner,
             checked                        checked                       checked
ECO scripts  not part of the base           gathered                      gathered
===========  =============================  ============================  ============================

All views of the table were built by the clean-checkout ``make signoff`` of
release 1.0 at commit ba8172e, from the databases of runs 20 to 23.

The next stepping's SPEF comes from the same extraction rules but written
as sign-off extracts, which the ECO repaired on, while the base hands off
the flow's own extraction.

Release 1.0 delivered Liberty views of ``func`` alone. The views of
``shift`` (section 10.3) are written since, and the 1.0 views of ``func``
came out of the same scripts byte for byte.

10.3 Liberty views by mode
--------------------------

Each level has a Liberty view of each mode at every corner, in every
revision, and the ``shift`` views are written as in section 10.1 from the
``shift`` constraints. The ``func`` views (``LEVEL_CORNER.lib``, library
``LEVEL_CORNER``) serve functional timing, and are the slice views that the
top's flow reads. The ``shift`` views (``LEVEL_shift_CORNER.lib``, library
``LEVEL_shift_CORNER``) serve the timing of scan shift at the chip level, and
the top's ``shift`` view is written with the slice's ``shift`` view of the
same corner. The reset pins are held inactive in ``shift``, so they carry no
arc in the ``shift`` views.

11 Figures on typical-only SRAM views
=====================================

The SRAMs of the PDK have a typical Liberty view alone, which serves every
corner with a derate of 10% in place of the 5% of cells and nets. The
following figures rest on it and are estimates:

1. every slack of a path that starts or ends at an SRAM, in both levels and
   at every corner;
2. the SRAM arcs inside the slice's Liberty views, and so every timing
   figure that the top takes from them;
3. the SRAM share of the slice's power (34.7 of 40.6 mW), which also rests
   on the power estimates of 6 mW for a 256x128, 4 mW for a 256x64 and
   2.5 mW for a 256x32;
4. the static drop of both levels, which follows from that power.

The clock arrivals of section 8.2 count no SRAM clock pin and do not rest
on these views.

12 Status and open items
========================

Release 1.0 is commit ba8172e. Both levels have been routed to GDS in both
revisions, and one ``make signoff`` from a clean checkout judged all four
(runs 20 to 23). The slice passes its whole sign-off in the base revision
(run 20) and in the next stepping (run 22). The top passes every check of
its whole sign-off but the unit's throughput goal, in the base revision (run
21) and in the next stepping (run 23). The unit misses that goal of about
0.7 cycles a triangle with 1.433 (runs 20 and 21). The leaf-work stream
carries one triangle a beat, so any design behind this interface takes at
least 1.0 cycle a triangle, and that alone puts 0.7 out of reach. This
design's record format, one AXI4 write beat for each arrival, bounds it at
1.33 (Specification, section 7). The miss is open in both revisions. The measured figures of both levels and revisions are
listed in the Specification, section 13.

Release 1.1 is commit c461ffc. It adds the LPDDR5X-8533 grade as a third
revision (section 13), and one ``make signoff RELEASE=1.1`` from a clean
checkout judged it and rebuilt the four configurations of release 1.0 with
the same files as release 1.0. The grade's slice passes its whole sign-off
(run 43), and the grade's top every check of its whole sign-off but the
same throughput goal (run 44).

Release 1.2 is commit 591e866. It adds revision B of the grade, with spare
cells in both levels, and the metal change on revision B's top, as two
more revisions (section 14). One ``make signoff RELEASE=1.2`` from a clean
checkout judged them and rebuilt the six configurations of releases 1.0
and 1.1 with the same files as their builds. Revision B's slice passes its
whole sign-off (run 56). Revision B's top (run 57) and the metal change
(run 58) pass every check of their whole sign-off but the same throughput
goal and one pin over the 110 ps transition limit at SS, the load of the
port net ``leaf_data[0]`` at 111.8 ps. Its net runs about 95 um up the middle
channel from the south pin, with no row for a buffer (Specification,
section 18.3), and the pin is judged with the input driver that the
constraints assume.

The following items are open for the hand-off:

1. The views of ``shift`` barely differ from those of ``func``. The timing
   model writer leaves the scan muxes' ``scan_en`` case aside, so the scan
   arcs stand in both, and only the reset arcs and the minimum period of
   the clocks differ.
2. One extraction serves all three corners, so the parasitics are not
   corner-specific. The PDK's extraction rules have one corner, and the
   sign-off command's own three corner parasitics of the top were the same
   file byte for byte (run 21).
3. The standalone constraints match the project's constraints only on the
   layout and parasitics that they were written from. A changed layout
   needs them written again.
4. The output budgets of the standalone constraints carry a credit for each
   port that reproduces the port's worst slack under the project's
   constraints, so they are derived from the project's own timing.

13 LPDDR5X-8533 grade
=====================

The grade runs the unit with LPDDR5X-8533 memory. Both levels are built
anew from synthesis for it, with the RTL, pins, outlines and port budgets of
the base, and are delivered as a third revision beside the base and the
next stepping (Specification, section 16).

13.1 Clocks and budgets
-----------------------

The clocks of the grade are listed in the following table. Hold uncertainty
is 10 ps and the data transition limit 110 ps, as in the next stepping.

=========  =================  ============  =========  ==========================================
Mode       Clock              Pin           Period     Relation
=========  =================  ============  =========  ==========================================
``func``   ``core_clk``       ``clk``       0.9375 ns  command clock of LPDDR5X-8533, 1,066.7 MHz
``func``   ``lite_clk``       ``lite_clk``  1.875 ns   ``clk`` divided by two outside the unit
``shift``  ``scan_clk``       ``clk``       10 ns      scan shift
``shift``  ``scan_lite_clk``  ``lite_clk``  10 ns      scan shift, no path to ``scan_clk``
=========  =================  ============  =========  ==========================================

The port budgets of section 8.1 stand in absolute terms, so the chip keeps
its side of every port path and the unit's side shrinks with the cycle. The
constraints are ``constraints/8533``, and ``make handoff`` writes the
standalone constraints of the grade from the grade's own layout and
parasitics, with the arrivals of that layout in each file's header.

13.2 Views
----------

``make handoff`` gathers the grade into ``build/handoff/8533/LEVEL`` with the
views of section 10.1: GDS, LEF abstract, Liberty of ``func`` and ``shift``
at SS, TT and FF, netlist, SPEF and standalone SDC for each mode and corner.
The grade's layouts hold SLVT cells, so the GDS merges the PDK's SLVT cell
layouts as well. ``make handoff-8533`` builds and gathers the grade alone.

13.3 Power, drop and state
--------------------------

The grade's power on the workload is 42.4 mW a slice (run 43) and 264.8 mW
for the unit (run 44), and its static drop 0.24% VDD and 0.26% VSS in the
slice and 1.53% VDD and 1.66% VSS in the top, 1.77% and 1.92% summed
against the 3% of each rail. The slice is signed off in the grade. The top
passes every check of its whole sign-off but the throughput goal (run 44),
and the project's own checks, clock transition and flat timing among them,
pass on its layout. Three drivers of that layout are SLVT cells put in by
the stage after routing that mends the last transition misses, one of them
the root buffer of a gated clock tree at the hub, so the top's clock
latency in the views already holds them (Specification, section 16.3).

14 Revision B of the LPDDR5X-8533 grade
=======================================

Revision B is the grade rebuilt with spare cells in the base layers of
both levels, with the grade's RTL, constraints, outlines, pins and clocks
(Specification, section 18). Its metal change fixes the erratum of
section 5 in the register block by wiring spare cells of the top, and
leaves the slice as revision B built it.

14.1 Spare cells
----------------

Each level holds clusters of 17 spare cells on a grid of 13 um, listed by
name, cell, domain and place in its spare map (``spares.csv`` in each
level's hand-off folder, and ``doc/spares``). The gates' inputs are tied and their outputs open.
The spare flip-flops are scan flip-flops with D tied low on free-running
leaves of ``clk`` (``spare_core_*``) or, at the register block,
``lite_clk`` (``spare_lite_*``), and stand on the scan chains of their
domain, so a chain's length includes them. Tests that count flip-flops on
a chain must take them in (section 6).

14.2 Metal change
-----------------

The metal change keeps every cell, its place, the pins, the outline and the
clock tree of revision B, and lays new wires and vias on M1 to M5 alone.
Its hand-off folder holds the change's script and its report of the spares
used and the nets laid again. Its LEF abstract and pins equal revision B's.

14.3 Flat timing
----------------

The project's flat timing check once read the grade's worst setup path as
+6.4 ps at SS, from ``u_update_hub.g_link[3].u_record.head_q[28]`` to
``scan_out[13]``, wholly in the top and against the 450 ps output budget of
the scan ports. A port budget counts from the register nearest the mean
clock arrival of the registers that a timing session holds. The flat
session also held the slices' 66,132 registers, which are clocked earlier
than the top's, so its reference moved into slice 5 and shared less of the
clock tree with the launching register. Of the 48.3 ps between the views,
17.4 ps was the earlier reference and 30.9 ps the smaller credit for
reconvergence pessimism. An integrator times the unit with the standalone
constraints of section 8.2, whose budgets are numbers measured on the top,
and then sees the top's reference. The flat session now reads the
constraints as the top view resolves them, and the grade's worst flat setup
path is the slice's own worst path between registers, at +33.6 ps
(run 45). No path across a slice boundary is near it (+76.7 ps flat against
+76.1 ps with the slice's timing view), and extraction explains none of the
gap, since the slice's worst path reads the same alone and flat.
