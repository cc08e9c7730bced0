.. ===========================================================================
.. top_flat_timing.rst : top timed flat across the six slices
.. ===========================================================================

==============================================
Flat Timing of the Top Across the Six Slices
==============================================

The top's own flow and the sign-off command both time each slice as one cell
from the slice's Liberty view. The flat check (``make flat-timing``) times
the whole unit instead. It links the top's final netlist with the slice's
final netlist, so that each of ``g_slice[0].u_slice`` to
``g_slice[5].u_slice`` is a copy of the slice's own cells, reads the top's
parasitics, and reads the slice's parasitics under each instance path. Every
mode is timed at every corner, one mode and corner a session, with the
project's constraints as they stand. Beside each flat session the same mode
and corner is timed with the slice's Liberty view (the top view), and the
slack at each slice pin is compared between the two. Only the flat view is
judged on slack. Each view also fails on a missing or unread input, on a
loaded net without parasitics, and on a report that it cannot read.

The 24 sessions took about 70 s on 8 threads, at most 2.5 GB each. Every
slice copy holds 208,998 cells (fill and taps included), and in each flat
session 98 drivers had no parasitics. None of them has a load: they are
unused carry outputs of full adders and the eight unused SRAM read bits of
each slice.

1. Results
==========

The check was run on the tops of runs 13, 14 and 15, each with the slice's
final netlist and parasitics of run 7. The worst slack of every mode and
corner on run 15, the layout that is signed off, is listed in the following
table. It passes everywhere. Setup stands for every late check (recovery and the reset
bound included) and hold for every early one.

=====  =======  ============  ===========  ============  ===========
Mode   Corner   Flat setup    Flat hold    Top setup     Top hold
=====  =======  ============  ===========  ============  ===========
func   SS       +42.3 ps      +13.9 ps     +75.2 ps      +13.9 ps
func   TT       +181.9 ps     +11.2 ps     +199.3 ps     +11.2 ps
func   FF       +247.2 ps     +10.0 ps     +272.7 ps     +10.0 ps
shift  SS       +5464.3 ps    +13.9 ps     +5485.6 ps    +13.9 ps
shift  TT       +5603.1 ps    +11.2 ps     +5628.5 ps    +11.2 ps
shift  FF       +5685.7 ps    +10.0 ps     +5708.1 ps    +10.0 ps
=====  =======  ============  ===========  ============  ===========

The figures of run 14 are listed in the following table. It failed hold at
TT and FF, for the cause of section 2.

=====  =======  ============  ===========  ============  ===========
Mode   Corner   Flat setup    Flat hold    Top setup     Top hold
=====  =======  ============  ===========  ============  ===========
func   SS       +42.3 ps      +2.0 ps      +53.9 ps      +17.3 ps
func   TT       +182.4 ps     -3.0 ps      +196.6 ps     +10.0 ps
func   FF       +248.5 ps     -9.0 ps      +269.8 ps     +4.1 ps
shift  SS       +5479.8 ps    +2.0 ps      +5504.2 ps    +17.3 ps
shift  TT       +5613.4 ps    -3.0 ps      +5638.7 ps    +10.0 ps
shift  FF       +5689.2 ps    -9.0 ps      +5719.8 ps    +4.1 ps
=====  =======  ============  ===========  ============  ===========

The same figures for run 13 are listed in the following table. There the
check passed in every mode and corner, and the top view gave the flow's own
final figures (+51.3 ps of setup at SS, +12.1 ps of hold at FF).

=====  =======  ============  ===========  ============  ===========
Mode   Corner   Flat setup    Flat hold    Top setup     Top hold
=====  =======  ============  ===========  ============  ===========
func   SS       +42.3 ps      +28.0 ps     +51.3 ps      +29.6 ps
func   TT       +173.8 ps     +18.9 ps     +201.0 ps     +18.9 ps
func   FF       +241.5 ps     +12.0 ps     +263.7 ps     +12.1 ps
shift  SS       +5451.5 ps    +28.0 ps     +5470.2 ps    +29.6 ps
shift  TT       +5595.6 ps    +18.9 ps     +5626.5 ps    +18.9 ps
shift  FF       +5679.7 ps    +12.0 ps     +5712.5 ps    +12.1 ps
=====  =======  ============  ===========  ============  ===========

The worst flat setup path lies inside one slice in every build, from
``u_vertex_gather.u_miss_queue.head_q[16]`` to
``u_leaf_reducer.below_21_q[0]``. The top view cannot see it. A session of
the slice alone, on the same netlist and parasitics with the slice's own
constraints, gave +42.4 ps for that path, so the top's clock tree costs it
nothing.

2. Hold at the Input Ports
==========================

On run 14 the flat check fails hold at TT (7 endpoints, TNS -9.4 ps)
and at FF (91 endpoints, TNS -356.6 ps), in both modes. Every failing
endpoint is a top register fed from an input port: 70 from ``leaf_data``,
20 from ``m_axi_rdata`` and one from ``m_axi_rid`` at FF. No path inside a
slice or across a slice boundary fails.

The input budgets count from the mean clock arrival of the registers that
the session holds. In the flat view that mean takes in the slices' 66,102
registers beside the top's 9,675, and the slices' registers are clocked
earlier than the top's. The reference register then moves 12 to 15 ps
earlier than in the top view. The worst path at
FF shows it::

   top view:  0.4  266.1 ^ g_slice[2].u_control.out_data[21]$_DFF_P_/CLK
              0.0  266.1 v input external delay
                     4.1   slack (MET)
   flat:      2.2  252.9 ^ g_slice[0].u_slice/u_outbound_link.u_record_queue.g_entry[2].entry_q[202]$_DFF_P_/CLK
              0.0  252.9 v input external delay
                    -9.0   slack (VIOLATED)

The sign-off command times the slice as a macro by its Liberty view and
leaves macros out of that mean, so it sees the top view's reference. An
integrator may time the unit either way, so both readings must pass. Run
13 passed, since no path of it had less than 12.0 ps of hold in the flat
view. From run 15 on, the top's repair keeps 15 ps more hold at the inputs
clocked by ``core_clk`` than the margin (``input_hold_margin`` in the top's
settings), and the inputs then have at least as much hold in the flat view
as the margin.

3. Slice Boundary
=================

The worst paths through any slice pin on run 14 in ``func`` are
listed in the following table, flat against the top view.

======  =============  ============  ============  ============
Corner  Flat setup     Top setup     Flat hold     Top hold
======  =============  ============  ============  ============
SS      +126.6 ps      +127.1 ps     +67.2 ps      +68.6 ps
TT      +267.6 ps      +279.9 ps     +39.1 ps      +42.4 ps
FF      +337.8 ps      +350.4 ps     +17.2 ps      +21.0 ps
======  =============  ============  ============  ============

The worst flat hold at FF starts at a scan input port, and the worst path
between registers follows it::

   REPORT flat func  fast    hold      +17.2 ps  worst across a slice boundary
         +17.2 ps  scan_in[11] -> g_slice[0].u_slice/u_leaf_queue.g_entry[2].entry_q[34]$_DFF_P_/SI
         +20.9 ps  g_slice[3].u_slice/u_outbound_link.link_data_q[41]$_DFF_P_/QN -> u_update_hub.g_link[3].u_record.tail_q[40]$_DFF_P_/D

The slack of the paths through each slice pin was compared between the two
views at every mode and corner, with the six clock pins left out: 4,704
data pins for setup (4,698 in ``shift``, which holds ``rst_n``) and 4,698
for hold. Every pin was timed in both views or
in neither. The result is the same at every mode and corner. On the pins
between the slices and the top's registers the flat slack lies within
-3.0 to +0.7 ps of the top view's for hold and within -0.6 to +3.0 ps for
setup, so the slice's timing view holds at its boundary. The pins that
differ by more than 5 ps all reach a port of the unit:

- ``scan_in`` of slice 0 (12 pins), 12 to 15 ps less hold in the flat view,
  and ``scan_out`` of slice 5 (12 pins), about as much less setup. Both follow
  the moved port reference of section 2.
- ``rst_n`` of every slice, 98 to 166 ps less setup in the flat view. In the
  top view the reset bound ends at the slice pin, where the view's setup
  figure adds 149.7 ps at SS to the time allowed, while the flat path runs
  on to the reset synchroniser inside. The flat slack is still above 540 ps.

4. Planted Faults
=================

``make flat-timing-fault`` runs the check on three planted inputs, and each
must fail for its own reason alone. The results on run 14 are listed
in the following table.

=========================================  ====  ==================================================
Planted input                              View  Verdict
=========================================  ====  ==================================================
Top parasitics missing                     flat  ``missing.spef cannot be read``
Slice parasitics cut after 10,000 nets     flat  ``124386 loaded nets without parasitics``
``func`` clock of 600 ps, SS               flat  ``setup slack -357.7 ps, 31636 endpoints failing``
=========================================  ====  ==================================================

A slice SPEF cut right after its name map is refused by the reader as a
syntax error, which the check also reports as a failure, so the cut keeps
whole nets.

5. Not Checked
==============

- The parasitics are those of the flow's final stage, not the sign-off
  command's own extraction. Coupling capacitance is taken to ground, and no
  crosstalk delay is computed.
- Slew, capacitance, fanout and pulse width are not judged, nor are the
  clock figures (latency, skew, slew).
- The slice's Liberty views were written from its ``func`` constraints, and
  the top view uses them in ``shift`` too.
- ``lite_clk`` is generated from ``clk`` but has no path from it inside the
  unit, and the timer warns of it in both views, as in the flow.
- The check reports the difference between the views at the slice pins and
  does not judge it.
