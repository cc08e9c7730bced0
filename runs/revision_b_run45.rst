.. ===========================================================================
.. revision_b_run45.rst : revision B of the grade and its metal change
.. ===========================================================================

===========================================================
Runs 45 to 55: Revision B of the Grade and the Metal Change
===========================================================

These runs built revision B of the LPDDR5X-8533 grade, which adds spare
cells to both levels and takes the grade top's clock and routing misses at
their cause, and made the first metal-only change on its top. They ran on
the working build with the flow pinned to 8 threads (4 for the slice and
the checks). At the time of these runs release 1.2 had not been made; its
clean-checkout ``make signoff RELEASE=1.2`` followed at commit 591e866
(Runs 56 to 60: Clean-Checkout Sign-off of Release 1.2).

Flat timing of the grade
------------------------

The flat check read the grade's worst setup path as +6.4 ps at SS (runs 43
and 44), from ``u_update_hub.g_link[3].u_record.head_q[28]`` to
``scan_out[13]``, a path wholly in the top. The output budget counts from
the register nearest the mean clock arrival of the registers in a session,
and the flat session, which also held the slices' earlier registers, moved
that reference into slice 5 (Integration Notes, section 14.3). From commit
ee4bcec the flat session reads the constraints as the top view resolved
them. Run 45 timed the layouts of runs 43 and 44 so.

===============  ===============  ==============
Mode, corner     Before (run 44)  After (run 45)
===============  ===============  ==============
func, SS setup   +6.4 ps          +33.6 ps
func, FF hold    +6.9 ps          +6.9 ps
shift, SS setup  +5,477.8 ps      +5,477.8 ps
===============  ===============  ==============

A flat session without the top view's constraints now fails (``make
flat-timing-fault``, four planted faults, all caught).

Slice of revision B
-------------------

The slice takes 73 clusters on a 13 um grid (1,241 cells, 145.8 um2), and
its layout is otherwise the grade's. Run 46 was its whole sign-off at commit
81b9f7f, which failed on the record check alone, since
``runs/signoff.csv`` had no row for the configuration. Run 47 repeated it
with ``--record``.

.. code-block:: text

   SIGNOFF PASS refit_slice_8533b: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Setup was +31.1 ps at SS and hold +8.4 ps at FF, with 42.7 mW on the
workload and a static drop of 0.24% VDD and 0.25% VSS. The project's clock
slew check read 63.5 ps at SS, and the spare clock check passed on 146
spare flip-flops.

Top of revision B
-----------------

The top's layouts are listed in the following table. Overflow is that at
the end of the first global route, and the slews are sign-off's at SS.

===  =====================================  ========  ======  ======  ===================================
Run  Layout                                 Overflow  Setup   Hold    Pins over 110 ps
===  =====================================  ========  ======  ======  ===================================
48   14 um spares, 50 um tree limit, M3     1         +18.6   +10.1   4 (two on a hub net, two leaf
     rail straps (scratch flow)                                       port nets)
49   as run 48, a second repair round       1         +18.8   +10.0   2 (``leaf_data[119]``, ``[127]``,
                                                                      114.6 and 119.6 ps)
50   13 um spares, channel ports on M6      1         \-      \-      111 in the flow's extraction
     and M7 alone
51   13 um spares, half of M5 withheld in   3         +33.2   +10.1   1 (``leaf_data[0]``, 111.8 ps)
     the channel (commit 17a24db)
===  =====================================  ========  ======  ======  ===================================

Run 51 was a whole sign-off with ``--record``.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail wells: 6599 n-wells reach no tap (fill every row)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold370898/A 0.1118 ns
   SIGNOFF FAIL bvh_refit_8533b (not signed off): 26 passed; failed: lvs,
   electrical, goals

The goal failed only because its pending row was added after the run had
read the list. Static drop was 1.24% VDD and 1.67% VSS, within the top's
2%, against the grade's 1.53% and 1.66%, and power 269.8 mW. DRC, routing,
grid and every timing check passed. The project's clock slew check read
68.4 ps at SS with no stage after routing (81.2 ps on the grade before its
slew stage), and flat timing read +38.1 ps setup at SS and +8.9 ps hold at
FF (run 52).

The n-wells broke because no cell, fill included, stood under the M3 rail
straps, so each row's well was cut at every strap. From the commit after
17a24db the final stage takes the placement blockages off before fill, so
that fill stands under the straps. Run 54 judged that layout's LVS alone
(commit 3eb01d0), and it passed, the wells among its items.

The one slew over the limit is the load of ``leaf_data[0]``, whose net runs
about 95 um up the middle channel from its south pin with no row for a
buffer. The grade's nets there ran on M7. Revision B's first layouts put
two of them on M5, holding them to M6 and M7 made them zigzag through the
channel's M7 tracks, and withholding half of M5 there left one at 111.8 ps.
Replacing the load by a smaller buffer changed its slew by under 1.4 ps in
sign-off's parasitics. The miss stands in ``signoff/pending`` with this
figure and cause.

Own checks of revision B
------------------------

The project's own checks on the layouts of runs 47 and 51 (the top's
netlist is the same after the fill of run 54) are listed in the following
table.

===========================================  ===================================================
Check                                        Result
===========================================  ===================================================
``spare-clocks-slice``, ``-top``             PASS: 146 and 1,050 spare flip-flops on
                                             free-running leaves of their own port, each on a
                                             chain
``spare-clocks-*-fault``                     each fails on the three planted spares
``scan-shift-slice``                         PASS: 12 chains of 930 or 931 flip-flops
``scan-shift-top``                           PASS: chains 12 to 14 of 4,018 and 4,019 on
                                             ``clk``, chain 15 of 113 on ``lite_clk``, two-state
                                             and four-state
``reset-fourstate``                          PASS: 1,303 cycles, no unknown control output
``flat-timing``                              PASS: +38.1 ps setup at SS, +8.9 ps hold at FF
``targets-slice``, ``targets-top``           PASS but the summed drop, whose top report was
                                             made on run 51's layout before the fill
===========================================  ===================================================

Metal change
------------

Run 53 made the metal change on run 51's layout (commit 319231a). It wired
three spares of the cluster beside the ERROR register (NAND2, OR2 and AND2
of ``spare_band89``) and laid again the nine nets whose pins changed, 0.9
to 20.5 um each on M2 to M4, with no other wire changed and no router
marker. Sign-off's frozen check passed 15 of 15 items (no cell added,
removed, resized or moved, 9 nets laid again, V5 to M9 unchanged) and its
equivalence check 6 of 6 against the patched RTL synthesized again. The
project's equivalence proof passed, the directed test passed on the changed
netlist and failed on revision B's on the six ACKs while idle, and the top
bench passed on the patched copy (``make own-checks-metal``).

Run 55 remade the change on the layout with fill under the rail straps
(commit 3eb01d0) and ran the metal configuration's whole sign-off with
``--record`` (``make signoff-metal``, 75 min on 8 threads).

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold370898/A 0.1118 ns
           [open: the same pin as revision B's, ...]
   OPEN  goals        4 of 5 items passed
   SIGNOFF OPEN bvh_refit_8533b_metal (not signed off): 28 passed; open:
   electrical, goals; not applicable: antenna, rebuilt, faults, record

The frozen check found no change to the base layers, placement, clock tree,
ports, pins and outline (cells added, removed, resized and moved 0, 9 nets
laid again), and equivalence proved 454 outputs and 11,320 registers equal
to the patched RTL synthesized again. Gate simulation of the patched bench
on the changed netlist, LVS (the wells among its items), DRC, routing,
grid and static drop (1.24% VDD, 1.67% VSS) passed, with setup +33.2 ps
at SS, hold +10.1 ps at FF and 269.8 mW. The project's equivalence proof
and clock slew check (68.4 ps at SS) passed after it.
