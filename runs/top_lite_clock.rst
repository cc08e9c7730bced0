.. ===========================================================================
.. top_lite_clock.rst : lite_clk tree against the core tree
.. ===========================================================================

=========================================
Run 10: First Clock Trees of the Top
=========================================

Run 10 builds the two clock trees of the top on the placement of run 9 and
takes them through global route. The core tree feeds the top's registers and
the six slice clock pins, which the tree builder treats as sinks with the
insertion delay of the slice's timing view, and the slices were clocked
where their own trees end with the top's registers. The ``lite_clk`` tree
was built apart and was not balanced to the core tree, although its clock
is generated from ``clk``, because the generated clock has no path from its
master inside the unit.

Arrivals at SS on the estimated wires are listed in the following table.

=================================  ===============================
Clock pins                         Arrival at SS
=================================  ===============================
Core registers                     mean 500.8 ps, 5% to 95% within
                                   497.2 to 506.0 ps
Slice clock pins                   300.7 to 309.1 ps, plus 191 ps
                                   inside each slice
``lite_clk`` registers             417.4 to 418.5 ps
=================================  ===============================

The register block's ``lite_clk`` registers were clocked 83 ps before the
core registers beside them, against the plan of one tree balanced at the
block. Every crossing from the register block to the core side then needs
83 ps of hold margin. Hold repair after the tree added 1,463 hold cells in
this run.

Delay cells (``BUFx4_ASAP7_75t_L``, about 25 ps each at SS) are now put in
at the ``lite_clk`` root, one at a time, until the register block's
``lite_clk`` registers are within half a cell of the core registers. In
run 11 three cells were put in, and hold repair after the tree added 1,102
hold cells. The figures of the two runs are listed in the following table.

==========================  =============  =============
Figure                      Run 10         Run 11
==========================  =============  =============
Root delay cells            0              3
Setup after the tree (SS)   -15.0 ps       -4.7 ps
Hold after the tree (FF)    +7.7 ps        +7.5 ps
Hold cells after the tree   1,463          1,102
Setup at global route (SS)  +23.2 ps       +43.6 ps
Global route overflow       65             68
==========================  =============  =============

Run 10 was not routed further.
