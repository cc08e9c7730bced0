.. ===========================================================================
.. slice_routed_hold.rst : hold margin lost between placement and routing
.. ===========================================================================

========================================
Run 4: Hold Margin Lost After Routing
========================================

Run 4 was the first slice to reach GDS. Hold had been repaired after the
clock tree with 5 ps of margin on placement estimates, and once more at global
route. The sign-off timing check (``signoff run --only slack,electrical,clocks``)
passed, but with almost none of that margin left at the fast corner.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 126 s
   hold/func/FF 0.000673 ns (at least 0), upd_in_data[55] to u_inbound_queue.input_data_q[55]$_DFF_P_/D
   figures: period_ns=1 setup_slack_ns=0.047756 hold_slack_ns=0.000673

Two causes were found. The global-route stage read the constraints before it
marked the clock tree as built, so its repairs saw ideal clocks, and port
budgets that counted from the clock port instead of the mean register
arrival. Its hold repair therefore found nothing to do, and the worst paths
were inputs such as ``upd_in_data`` into their first registers. Routed clock
wires also extract faster than their estimates (the mean arrival at the slow
corner fell from about 230 ps to 190 ps), which moves the skew that the
earlier repairs were made against.

Every stage after the clock tree now reads the constraints with the tree
marked as built, so clocks are propagated and port budgets follow the mean
arrival. After detailed routing, the parasitics are extracted and hold is
repaired once more with 5 ps of margin, and the nets that this touches are
routed again. The router's repair also pads endpoints that meet hold by less
than its allowance for coupling, which raises the hold cells from 1.35% to
3.29% of the cell area, within the 8% target.

The results of run 4 and of the next run (run 5) are listed in the following
table. Slack is from the sign-off command's own extraction.

====================================  ==========  ==========
Figure                                Run 4       Run 5
====================================  ==========  ==========
Setup WNS, SS (ps)                    +47.8       +53.0
Hold WNS, FF (ps)                     +0.7        +11.0
Hold cells, share of cell area        1.35%       3.29%
Router markers                        0           0
====================================  ==========  ==========
