.. ===========================================================================
.. grade_8533_run24.rst : LPDDR5X-8533 grade of both levels, runs 24 to 41
.. ===========================================================================

=====================================================
Runs 24 to 42: LPDDR5X-8533 Grade of Both Levels
=====================================================

The LPDDR5X-8533 grade runs the core clock at 0.9375 ns with the next
stepping's hold uncertainty of 10 ps and data limit of 110 ps
(specification, section 16). Every run here is on 8 threads, from the RTL of
release 1.0 and the grade's constraints under ``constraints/8533``.

Starting list
-------------

Runs 24 and 25 timed the routed layouts of release 1.0 (runs 20 and 21) at
the grade's constraints with no layout run, by ``signoff run
signoff/refit_slice_8533.toml -D layout=refit_slice --only slack,electrical``
and the same for the top with ``-D layout=bvh_refit -D slice=refit_slice``.
The failing setup paths by class come from ``checks/endpoint_classes.tcl``
on the sign-off command's own parasitics, and are listed in the following
table.

=====  ==============================================  =========  ==========
Run    Class, start to end                             Endpoints  Worst
=====  ==============================================  =========  ==========
24     ``u_vertex_gather.u_miss_queue`` to             4          -13.6 ps
       ``u_leaf_reducer``
24     ``leaf_valid`` to ``u_leaf_queue``              1          -7.1 ps
24     ``miss_ready`` to the gather request queue      3          -4.8 ps
24     ``u_leaf_queue`` to ``u_vertex_gather``         1          -3.5 ps
24     ``u_node_update`` to ``stat_error_node``        1          -0.3 ps
25     ``m_axi_rid`` to the read master's fill         35         -44.0 ps
       registers
25     ``leaf_data`` to ``u_leaf_steer``               1          -19.8 ps
25     ``m_axi_arready`` to ``u_read_master``          1          -14.8 ps
25     ``leaf_valid`` to the leaf stream's clock gate  1          -7.2 ps
=====  ==============================================  =========  ==========

The sign-off command read the slice at -8.6 ps over 5 endpoints with 3,637
pins over 110 ps, and the top at -40.3 ps over 41 endpoints with 832 pins
over 110 ps at SS, and with the release 1.0 slice's minimum period of
957.7 ps at the slice pins (``min_period``, -20.2 ps). Both levels were
therefore built anew from synthesis for the grade.

Slice
-----

Run 26 synthesized the slice at the grade's constraints, which gave 24,020
cells against 23,803, and the floorplan's starting utilization of 53% then
grew the outline to 180.684 um, over the die-area goal. The grade keeps the
base outline of 180.198 x 91.80 um by a fixed core width, at a starting
utilization of 53.1% (run 27). Run 28 is the same layout with the SLVT
libraries read but barred, which the top needs. The slice met the grade
without SLVT, and its whole sign-off gave SIGNOFF PASS with 28 checks passed
(``make signoff-slice FLOW_GRADE=8533 SIGNOFF_FLAGS=--record``).

Top
---

Each top run is judged at global route. The figures are listed in the
following table, with setup at SS and the overflow at the end of global
route.

=====  ===========================================  =========  ==========
Run    Change                                       Setup      Overflow
=====  ===========================================  =========  ==========
29     base floorplan and settings                  -69.6 ps   1,603
30     port groups: read capture and write          -7.8 ps    240
       entries under the AXI4 pins, leaf stream
       capture over the middle channel
31     routability-driven placement, SLVT swap      +0.8 ps    1,867
32     write entries left free, leaf group of       -493.1 ps  stopped
       its capture alone                            at CTS
33     the whole leaf stream steering in its group  +20.8 ps   1,464
34     placement density 0.30                       -104.4 ps  stopped
                                                    at CTS
35     via stacks on every second rail of the       -52.8 ps   73
       band's M7 straps
36     miss flags that ``m_axi_arready`` loads in   -16.5 ps   163
       the read capture group
37     via stacks on every fourth rail within       +20.8 ps   14
       120 um of the hub
=====  ===========================================  =========  ==========

Run 29 failed at ``leaf_valid`` into the leaf stream's clock gate, whose
clock pin arrives 160 ps before the mean of the port registers and which
took four repeaters on its way from the middle channel. The port groups of
run 30 stand the leaf stream's registers and gates over the channel's mouth,
and the read capture under the AXI4 pins. Run 32 left the leaf stream's bus
register free, and timing-driven placement put one of them at the east end
(-493.1 ps to slice 0), so run 33 holds the whole leaf steering in the
group.

The overflow stayed at the hub. Global routes alone on the placement of run
33 (5 seconds each) showed that nearly every overflowing edge lies beside
one of the band's M7 straps: 1,279 tracks with the stock layer adjustments,
still 20 with no adjustment at all, and 362 once the via stacks from the
rails to the straps within 160 um of the hub were taken out. Each stack
takes M4 and M6 tracks from the band's long wires where they cross a strap.
Routability-driven placement (run 31) and a lower density (run 34) made it
worse and cost timing. Run 35 keeps the stacks on every second rail of a
net, with the rails kept shifting from one strap to the next, so that each
rail still meets a strap every 43.2 um, and run 37 every fourth rail within
120 um of the hub. Run 35 then failed at ``m_axi_arready`` into the miss
flag of slice 5, which the placement had stood near that slice; run 36 put
the miss flags under the AXI4 pins, where the slices' ``miss_valid`` links
reach them within the hop budget of section 8.2.

The last 14 tracks of run 37 are vertical, on M3 and M5, in single gcells
under the remaining stacks at the hub. More iterations, no timing weight,
and lower M3 and M5 adjustments left 17 to 21 on the same placement, and
detailed routing started with them and ended with no violation.

Sign-off of the top
-------------------

Run 38 is the whole sign-off of run 37's layout, with ``--record``. It
passed 26 checks, timing among them (setup +34.4 ps at SS, hold +9.0 ps at
FF with 10 ps of uncertainty), and failed two besides the open throughput
goal:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst load_slew356327/A 0.1197 ns (at most 0.11)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.2799 % (at most 2), 30 mV at clkbuf_0_clk (566.298, 101.79)
         fail drop/VSS: 4.7587 % (at most 2), 33.3 mV at clkbuf_leaf_40_clk (535.248, 140.94)

The three slews are repeater inputs on long band wires that the router's
own extraction had read under 110 ps. The drop stands at the clock tree's
buffers over the hub, whose rails met a strap only every 86.4 um. Run 39
therefore keeps the stacks on every second rail over the hub too, and
repairs on parasitics extracted as sign-off extracts them after detailed
routing. Its global route is that of run 36 (setup -16.5 ps, 163 tracks of
overflow), and the repair after detailed routing read setup at +26.2 ps on
sign-off's extraction. The layout reached GDS with no router marker, setup
+26.6 ps and hold +6.1 ps in the flow's own extraction, hold cells 3.54% of
cell area and SLVT 7.12% of cells.

Run 39 is the whole sign-off of that layout, with ``--record``. It passed 27
checks, the static drop among them at 1.52% VDD and 1.66% VSS, and setup
+33.7 ps and hold +10.1 ps, and failed the electrical check alone besides
the open throughput goal:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst load_slew387388/A 0.1159 ns (at most 0.11),
              input357412/A 0.1157 ns (at most 0.11)

All three are the port buffers of ``leaf_data[32]``, ``leaf_data[52]`` and
``leaf_data[13]`` at the mouth of the middle channel, whose nets run about
94 um from the south pins with no row for a buffer. The project's clock
slew check did not run on this layout, since the make target rebuilt the
layout of run 41 first.

Run 40 built, in a separate checkout, the layout of run 39 with the full
via stacks of the base grid, for the case that the drop failed: its global
route ended with 730 tracks of overflow, detailed routing cleared them, and
the flow read setup +48.6 ps and hold +8.8 ps. It was not signed off, since
run 39's drop passed.

Run 41 holds the leaf stream's and the interrupt's port nets to M5 to M7
from the first global route on, as the next stepping's ECO did. The global
route ended with 65 tracks of overflow, and the flow read setup +44.9 ps and
hold +6.9 ps. The flow's own extraction then read the load buffers of two
band wires at 113.0 and 110.9 ps, and the project's clock slew check failed
at SS on one clock buffer input:

.. code-block:: text

   FAIL clock slew func slow: 13327 pins, worst 81.2 ps at clkbuf_2_0__f__12965_/A, limit 80 ps

On the layout of run 41 the project's own checks gave: flat timing of the
unit passing in both modes and every corner, setup +7.0 ps at SS flat
against +44.9 ps in the top view, and hold +6.9 ps at FF; the scan shift of
all 16 top chains through the routed netlists, two-state and four-state;
SLVT 8.21% of cells, hold cells 3.73% of cell area, channels of 9.88 um and
an aspect of 6.74 : 1; the static drop of slice and top summed to 1.77%
VDD and 1.92% VSS with run 41's report; and 2 nets over 110 ps at up to
113.0 ps in the flow's extraction. The four-state reset simulation and the
completion latency test at 0.9375 ns passed on the RTL.

The whole sign-off of run 41 (``--record``, in a second checkout of the
same commit with the same build, 83 minutes, 21.5 GB) gave SIGNOFF OPEN
with the throughput goal alone open: 27 checks passed, electrical with no
pin over 110 ps in sign-off's extraction, setup +59.6 ps at SS, hold
+10.1 ps at FF, and a static drop of 1.53% VDD and 1.66% VSS. Its lock
check was not applicable there, since that checkout has no reference copy
of the locked limits. The project's clock slew check that the make target
runs after it failed at SS:

.. code-block:: text

   FAIL clock slew func slow: 13327 pins, worst 81.2 ps at clkbuf_2_0__f__12965_/A, limit 80 ps
   FAIL clock slew shift slow: 13327 pins, worst 81.2 ps at clkbuf_2_0__f__12965_/A, limit 80 ps

so the grade's top is not signed off.

Slew ECO
--------

Run 42 adds a stage after routing to the grade's top (``make slew-top``,
``flow/bvh_refit/slew_mend.tcl``, commit 8f4719b). It extracts the routed
database of run 41 as the final stage does, reads the final constraints,
and changes the driver of each net with a pin over its transition limit in
any scene to its SLVT twin, which has the same outline and pins, so that no
wire moves and nothing is routed again. The clock net that failed is the
root net of the gated tree under the hub's completion head gate of link 4:
a BUFx12f, the largest buffer of the tree's list, drives four tree buffers
over 209 um of M6 and M7 with the clock rule, and the far end was
wire-bound. A BUFx16f or BUFx24 is wider, so it would have moved its
neighbours and needed routing again, and splitting the net would have added
a buffer's delay to half of the gated tree. The stage's report:

.. code-block:: text

   pins over the limit before: 3
     load_slew377837/A 113.0 ps
     clkbuf_2_0__f__12965_/A 81.2 ps
     load_slew379138/A 110.9 ps
   drivers changed: 3
     band_repeater360760 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
     clkbuf_0__12965_ BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
     band_repeater367500 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   pins over the limit after: 0

The two band wires read 109.3 and 107.1 ps after it, in the flow's
extraction. The flow's worst slacks were the same before and after the
change in every scene (setup +44.9 ps at SS, hold +6.9 ps at FF before
fill). After the final stage the flow read setup +49.0 ps and hold +6.9 ps,
no router marker, SLVT 8.22% of cells and no net over 110 ps, and the
project's clock slew check passed in both modes at every corner:

.. code-block:: text

   PASS clock slew func slow: 13327 pins, worst 76.4 ps at clkbuf_2_0__f__12965_/A, limit 80 ps
   PASS clock slew func typical: 13327 pins, worst 69.4 ps at clkbuf_2_0__f__12965_/A, limit 80 ps
   PASS clock slew func fast: 13327 pins, worst 67.4 ps at clkbuf_2_0__f__12965_/A, limit 80 ps

The sign-off command's slack and electrical checks on that layout
(``make timing-top FLOW_GRADE=8533``, 24 minutes, 7.6 GB) passed: setup
+59.7 ps at SS, hold +10.1 ps at FF, 13 of 13 electrical items.

Open
----

The grade's top started detailed routing with 65 tracks of overflow, not
with none: 14 tracks was the least (run 37), at a static drop that failed.
The clean-checkout run of release 1.1 rebuilt the layout of run 42 byte for
byte and signed it off in run 44 (Runs 43 and 44: Clean-Checkout Sign-off of
Release 1.1).
