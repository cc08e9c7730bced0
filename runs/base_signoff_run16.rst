.. ===========================================================================
.. base_signoff_run16.rst : both levels signed off after the record path change
.. ===========================================================================

================================================
Runs 16 and 17: Base Sign-off of Both Levels
================================================

Commit 64ca7a6 changed the top's record path (Throughput Attempts on the
Record Path, attempt 3), so the top was taken again from synthesis to its
merged GDS on the slice of run 7 (run 16, about 6 minutes on 8 threads).
Both levels then had a whole sign-off with ``--record`` at commit bf6a97f,
which differs from 64ca7a6 only in documents and in a comment whose
netlist is byte for byte the same. The slice's run is run 17, on the
unchanged layout of run 7, now judged against the locked outline goal too.
The top's run read the slice's report of run 7 for its level check, since
both slice runs judge the same files. The two runs ran side by side on 8 and
4 threads.

The verdicts were the following::

   SIGNOFF PASS refit_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_cycles_per_triangle: 1.433 (at most 0.7) [open: ...]
   SIGNOFF OPEN bvh_refit (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, faults, record

The slice took 18 minutes and at most 4.7 GB in one process. The top took
94 minutes and at most 21 GB in one process. ``signoff run --release`` on
the slice also gave SIGNOFF PASS (29 passed).

Figures
-------

The top's figures of run 16 are listed against run 15 in the following
table. The slice's figures of run 17 equal those of run 7.

===============================  ============  ============
Figure                           Run 15        Run 16
===============================  ============  ============
Setup, SS, worst of both modes   +63.6 ps      +22.2 ps
Hold, FF, worst of both modes    +8.9 ps       +5.6 ps
Hold, SS                         +11.3 ps      +14.1 ps
Standard cells at synthesis      24,325        26,110
Placed cells                     53,884        56,107
Cell area                        8,358.0 um2   9,228.3 um2
Hold cells, share of cell area   2.48%         4.30%
Static drop, VDD and VSS         1.18%, 1.59%  1.18%, 1.59%
Power on the workload            252.2 mW      252.8 mW
Unit cycles a triangle           1.458         1.433
Mutants caught, all and control  29 of 30,     30 of 30,
                                 19 of 20      19 of 20
Nets over 110 ps (flow)          333           388
===============================  ============  ============

The worst setup path at SS runs from ``m_axi_rid[0]`` to the read master's
fill data register. It is a port path against the 400 ps budget of the
AXI4 inputs, which the added hub flip-flops pushed further from the north
edge. The worst hold path at FF is a scan shift path from the write master's
address register to the read master. The hub's 1,416 added flip-flops
joined the top's scan chains, and the shift paths between flip-flops behind
different clock gates took most of the 2,172 added hold cells. ``make
flat-timing`` passes every mode and corner on this layout (flat setup
+23.6 ps at SS, hold +10.1 ps at FF), and the clock slew check gives 68.1 ps
at SS against 80.

The mutant that inverted one bit of the crossbar's round-robin order is now
caught by the bench's ``completions_in_turn_on_slice_*`` cases. The one that
survives (a replay's extra cycle in ``node_update``) changes only a cycle
that the Interface Specification, section 7.5, leaves free.

Next stepping's margins
-----------------------

On these base databases the slice has 17 nets over 110 ps (worst 124.8 ps)
and hold of +11.2 ps at FF, and the top 388 nets over 110 ps in the flow's
extraction and hold of +5.6 ps at FF, about +0.6 ps at 10 ps of hold
uncertainty. The flow's next-stepping count found no endpoint short at
10 ps in either level. These are the figures that the next stepping's ECO
starts from (Runs 18 and 19: Next-Stepping ECO of Both Levels).

Own checks
----------

``make own-checks`` ran on the same layouts after the sign-off, with the
slice's report of run 17, and passed every check: SLVT and hold-buffer
shares, channels, aspect and outline, the summed static drop (VDD 1.42%,
VSS 1.85% against 3%), flat timing in every mode and corner, the scan shift
of all 16 top chains and 12 slice chains, the four-state reset simulation
and the completion latency test. The planted faults of the own checks were
not run again on these layouts; their scripts are unchanged since run 15.
The gate-level runs of the sign-off used the netlist without cell delays, as
in run 15.
