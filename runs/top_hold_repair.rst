.. ===========================================================================
.. top_hold_repair.rst : hold cells of the top, runs 14 and 15
.. ===========================================================================

=====================================
Runs 14 and 15: Hold Cells of the Top
=====================================

Runs 12 and 13 came out with 14,250 hold cells, 9.6% of the top's cell area
against the limit of 8%. The cells were counted by the pin that each chain
of delay cells feeds on the global-route database of run 13. Of 12,645 delay
cells, 8,842 fed the SI pins of scan flops and most of the rest their D pins,
nearly always in chains of two. The last hold repair of that stage started
from 364 ends under the 5 ps margin, the worst at -0.05 ps, and ended with
8,755 new cells and every end at +6.6 ps or more. The repair also pads ends
that meet the margin narrowly, which on the scan shift paths, where the
clock of one gated branch can reach a flop 60 ps after that of the flop
before it, is nearly every link of a chain.

The top's hooks now tell hold repair to keep nothing in hand at ends that
meet the margin. Setup repair that changes only the failing paths' cells was
tried first on the same placement and left the padding as it was (8,788
cells). The results are listed in the following table, with the flow's own
figures on its extraction.

==========================  ==============  ==============  ==============
Figure                      Run 13          Run 14          Run 15
==========================  ==============  ==============  ==============
Hold margin in repair       5 ps            5 ps            10 ps
Extra hold at inputs        \-              \-              15 ps
Hold cells                  14,250 (9.62%)  1,656 (1.43%)   3,189 (2.48%)
Cells, taps and fill aside  65,200          52,327          53,855
Setup at SS                 +51.3 ps        +53.9 ps        +72.5 ps
Hold at FF                  +12.1 ps        +5.0 ps         +10.0 ps
Nets over 110 ps            390             507             333
Ends short at 10 ps hold    0               1               0
Router markers              0               0               0
==========================  ==============  ==============  ==============

Run 14 met hold at exactly the margin, and the flat timing of the whole
unit (``runs/top_flat_timing.rst``) then failed hold at FF by 9.0 ps at 91
inputs. The inputs count from the mean clock arrival of the registers, and
timed flat that mean takes in the slices' registers, which are clocked
earlier than the top's, so the reference moves about 13 ps earlier. Run 15
repairs with a margin of 10 ps, which also covers the next stepping's hold
uncertainty, and keeps 15 ps more at the inputs clocked by ``core_clk``
during repair only. The flat timing of run 15 then passes in every mode and
corner, with hold at FF of +10.0 ps in both views. Both runs carry grid
E of ``runs/top_power_grid.rst``.

The count of nets over 110 ps moves from run to run with the repeaters that
global routing lays on slower layers, and is left to the next stepping.
