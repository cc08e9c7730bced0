.. ===========================================================================
.. top_whole_signoff_run83.rst : runs 83 to 85, whole sign-off of the next
.. stepping's and revision B's tops, and the skew between the clock pins
.. ===========================================================================

==================================================================
Runs 83 to 85: Next Stepping, Revision B and the Clock Pins
==================================================================

The next stepping's top and revision B's top, laid out on the grid up to
M7 (runs 61 to 75 and 81), were judged whole, one run at a time with
``--record``, on the same machine and builds as runs 76 to 82. The skew
allowed between the ``clk`` and ``lite_clk`` pins was then timed in every
configuration from the whole runs. Runs are listed in the following table.

===  =====================  ===================================  ======  =====  =======
Run  Configuration          Verdict or checks                    Setup   Hold   Minutes
===  =====================  ===================================  ======  =====  =======
83   bvh_refit_eco          SIGNOFF OPEN, 29 passed; open:       +41.1   +5.2   99
                            goals
84   bvh_refit_8533b        SIGNOFF OPEN, 27 passed; open:       +27.0   +10.1  86
                            electrical (1 pin), goals
85   five tops              ``make clock-pin-skew`` on runs 74,  \-      \-     10
                            76, 82, 83 and 84: every corner
                            passes
===  =====================  ===================================  ======  =====  =======

Slack is in ps, setup at SS and hold at FF, at 10 ps of hold uncertainty in
both configurations and at 0.9375 ns in revision B. Minutes are those of
the sign-off command alone, on 8 threads, and of run 85 the whole target,
five configurations in turn with the three corners of each side by side on
one thread each.

Next stepping
=============

Run 83 judged the next stepping's ECO on the base's routed top of run 76.
It passes every check but the throughput goal, which ``signoff/pending``
lists::

    PASS  ir           2 of 2 items passed, 3491 s
    PASS  electrical   13 of 13 items passed, 3959 s
    PASS  slack        39 of 39 items passed, 3966 s
    PASS  routing      6 of 6 items passed, 5932 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN bvh_refit_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Its static drop is 0.94% VDD and 0.94% VSS over the M7 pins, its worst
data slew at SS 86.3 ps against the slice pin's limit of 96.0 ps, and the
ECO added 529 cells, resized 168 and moved 1, 0.89% of those placed
against 4%. The own checks that the target runs after it pass, as listed
in the following table. The equivalence proof of the ECO top against the
base netlist was not run again, since neither netlist has changed since
its last proof, which make keeps by the content of its inputs.

===============================  =================================================
Check                            Result
===============================  =================================================
ECO targets                      SLVT 0%, hold buffers 2.93% of cell area,
                                 channels 9.88 um, aspect 6.74 : 1, no net over
                                 110 ps and no end short of hold at 10 ps, the six
                                 slices and the outline kept, 0.90% added or
                                 moved
Clock slew                       74.2 ps at SS, both modes
Flat timing                      +39.7 ps setup at SS, +5.2 ps hold at FF, every
                                 mode and corner
Scan shift of the top's chains   two-state and four-state pass, 16 chains
===============================  =================================================

Revision B
==========

Run 84 judged revision B's top, whose layout equals that of runs 72 and 74
byte for byte (run 81). It passes every check but the goal and the one pin
that ``signoff/pending`` lists, the load of the port net ``leaf_data[111]``
up the middle channel, at the 113.3 ps of run 72::

    OPEN  electrical   11 of 13 items passed, 3056 s
            fail slew/func/SS: 1 pins over; worst rebuffer347408/A 0.1133 ns (at most 0.11)
    PASS  slack        39 of 39 items passed, 3060 s
    PASS  ir           2 of 2 items passed, 5000 s
    PASS  routing      6 of 6 items passed, 5171 s
    SIGNOFF OPEN bvh_refit_8533b (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its static drop is 1.17% VDD and 1.47% VSS over the M7 pins, the figures
that run 74 read on the metal change, and its power 270.2 mW. The clock
slew check after it read 67.8 ps at SS. The own targets check, which failed
on its drop line until the top's own sign-off figure existed, now passes
(``make FLOW_GRADE=8533b targets-top``)::

      VDD  slice 0.243% + top 1.167% = 1.410% (limit 3.0%)
      VSS  slice 0.251% + top 1.474% = 1.725% (limit 3.0%)
    PASS static drop of slice and top

with SLVT cells at 12.57% of cells, hold buffers at 4.40% of cell area,
channels of 9.88 um and an aspect of 6.74 : 1. Its report of the flow's own
extraction reads one net over 110 ps, at 110.3 ps, the same port net.

Skew between the clock pins
===========================

The integration notes gave the skew allowed between the two clock pins
from each endpoint's worst path in the base's run alone. An endpoint whose
worst path stays inside one clock hides its paths from the other clock, so
those figures were no bound. ``make clock-pin-skew`` now times each
configuration's whole run at each corner from that run's own copy of the
layout, its extraction, the constraints as its timer resolved them and its
copies of the kit's libraries, and takes the worst setup and hold path over
every path from ``core_clk`` to ``lite_clk`` and back. Each session must
agree with the run: the design's worst setup and hold slack and the worst
slack at each reported endpoint equal the run's own endpoint table within
0.1 ps.

The router's timer, given the same inputs, read these paths up to 1.0 ps
apart from sign-off's timer (on the base at SS, 162.2 ps against 163.2 ps
from ``u_lite_regs.request_write_q`` to ``u_control.response_data[2]``, and
114.1 against 114.3 ps on the worst hold path from core to lite), so the
check runs on the open timer that sign-off runs, which agreed to the digit
on every corner of every configuration. ``make clock-pin-skew-fault`` cuts
the base's extraction after its first 10,000 nets and sees the session
disagree with the run (worst setup 161.0 ps against 38.1 ps).

The figures are listed in the following table, in ps, with the slack that
sets each. Every figure is set by hold. Paths from and to the scan ports
in ``func`` count, since their budgets count from one clock and their
registers sit on the other, but none sets a figure.

=================  ======  ===========  ===========  ===========  ===========
Configuration      Run     SS early,    TT early,    FF early,    Set by
                           late         late         late
=================  ======  ===========  ===========  ===========  ===========
Base               76      40.7, 114.3  24.7, 61.9   13.2, 36.5   hold
Next stepping      83      35.7, 109.3  19.7, 56.9   8.1, 31.6    hold
Grade              82      77.7, 72.4   49.9, 38.2   29.1, 22.3   hold
Revision B         84      75.3, 68.2   43.9, 33.8   23.3, 16.1   hold
Metal change       74      75.3, 68.2   43.9, 33.8   23.3, 16.1   hold
=================  ======  ===========  ===========  ===========  ===========

The base's figures equal those of the old table: at the base's endpoints
the worst path between the clocks is the endpoint's worst path. The next
stepping's are about 5 ps below the base's, its added hold uncertainty. In the
grade's configurations the early figure at SS is set by the enable of the
read gate's clock gate (grade) and by ``u_control.vbase_q`` (revision B
and its metal change, whose figures are equal), and the late one by
``u_lite_regs.rdata_q`` (grade) or ``u_lite_regs.b_error_q``. The target's
last lines give the least of every configuration::

    all      SS      35.7 ps  68.2 ps
    all      TT      19.7 ps  33.8 ps
    all      FF       8.1 ps  16.1 ps
    PASS

Not run
=======

``make signoff`` from a clean checkout of these commits, which takes longer
than the session. No layout was changed, so the channel's port-net slews of
the grade and of revision B stand as runs 72 and 82 read them.
