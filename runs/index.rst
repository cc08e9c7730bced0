.. ===========================================================================
.. index.rst : table of layout and synthesis runs
.. ===========================================================================

=======================
BVH Refit Unit: Runs
=======================

Every run that reached a stage of the flow is listed in the following table,
with its commit, the stage reached and its figures. Slack is at the SS corner
in ``func`` with ideal clocks until the clock tree exists. Routed runs give
the worst slack of both modes from the sign-off command's own extraction,
setup at SS and hold at FF. Utilisation counts cells, taps and macros over
the core. A dash means that the stage did not produce the figure. A commit
marked with an asterisk holds the final form of scripts that the run used in an
earlier, uncommitted form. Top runs before the clock tree use the flow's
own timer at placement, before timing repair. The DRC count of run 11 is
the V6 spacing rule that stock blocks do not break; the overflow of runs 10
and 11 is the global route's last figure, which detailed routing cleared
with no router marker. Runs 24 and 25 timed the routed layouts of runs 20
and 21 at the LPDDR5X-8533 grade's constraints, and the grade's top runs
before run 38 are judged at global route, with the flow's own timer.

===  =================  ========  ==============  ======  ======  =====  ========  ======  ======  ===========================================================
Run  Level              Commit    Stage           WNS ps  TNS ps  Hold   Overflow  DRC     Util %  Record
===  =================  ========  ==============  ======  ======  =====  ========  ======  ======  ===========================================================
1    refit_slice        67fc337   placement       +64.8   0       \-     \-        \-      60.6    queue depth 16 (run 2)
2    refit_slice        d4929f9   placement       +79.9   0       \-     \-        \-      61.0    ``queue_depth.rst``
3    refit_slice        6efce00*  route           \-      \-      \-     0         2       62.9    ``slice_stacked_macros.rst``
4    refit_slice        6efce00*  GDS             +47.8   0       +0.7   0         0       62.2    ``slice_routed_hold.rst``
5    refit_slice        6efce00*  sign-off        +53.0   0       +11.0  0         0       62.9    ``slice_gated_sram_clock.rst``
6    refit_slice        6efce00   sign-off        +53.9   0       +11.2  0         0       62.5    ``slice_signoff.rst``
7    refit_slice        8041806   sign-off        +53.9   0       +11.2  0         0       62.5    ``slice_signoff_pass.rst``
8    bvh_refit          8041806   placement       -23.1   -23     \-     \-        \-      55.9    before top scan (this table)
9    bvh_refit          b4bfb4b*  placement       -83.1   -1,904  +20.9  \-        \-      57.2    ``top_lite_scan_chain.rst``
10   bvh_refit          b4bfb4b*  GRT             +23.2   0       +8.2   65        \-      57.2    ``top_lite_clock.rst``
11   bvh_refit          b4bfb4b*  sign-off        +74.7   0       +13.1  68        36,289  57.2    ``top_signoff.rst``
12   bvh_refit          27ac66d   GDS             +51.2   0       +12.2  69        \-      57.4    ``top_signoff.rst`` (hold cells 9.64%)
13   bvh_refit          27ac66d   GDS             +51.3   0       +12.1  69        \-      57.4    ``top_signoff.rst`` (hold cells 9.62%)
14   bvh_refit          e631e0a   GDS             +53.9   0       +5.0   906       \-      57.0    ``top_hold_repair.rst`` (hold cells 1.43%)
15   bvh_refit          e631e0a   sign-off        +63.6   0       +8.9   349       0       57.1    ``top_signoff_run15.rst``, ``top_hold_repair.rst``
16   bvh_refit          bf6a97f   sign-off        +22.2   0       +5.6   205       0       57.5    ``base_signoff_run16.rst``, ``top_throughput_attempts.rst``
17   refit_slice        bf6a97f   sign-off        +53.9   0       +11.2  0         0       62.5    ``base_signoff_run16.rst`` (layout of run 7)
18   refit_slice        0f82c80*  ECO sign-off    +53.9   0       +6.2   \-        0       62.6    ``eco_signoff_run18.rst`` (PASS)
19   bvh_refit          0f82c80*  ECO sign-off    +22.4   0       +5.1   \-        0       57.6    ``eco_signoff_run18.rst`` (FAIL on the goal only)
20   refit_slice        ba8172e   sign-off        +53.9   0       +11.2  0         0       62.5    ``release_signoff_run20.rst`` (clean checkout)
21   bvh_refit          ba8172e   sign-off        +22.2   0       +5.6   205       0       57.5    ``release_signoff_run20.rst`` (clean checkout)
22   refit_slice        ba8172e   ECO sign-off    +53.9   0       +6.2   \-        0       62.6    ``release_signoff_run20.rst`` (clean checkout)
23   bvh_refit          ba8172e   ECO sign-off    +22.4   0       +5.1   \-        0       57.6    ``release_signoff_run20.rst`` (clean checkout)
24   refit_slice        0624e33   timing at 8533  -8.6    -28     +6.2   \-        \-      62.5    ``grade_8533_run24.rst`` (layout of run 20)
25   bvh_refit          0624e33   timing at 8533  -40.3   -831    +0.6   \-        \-      57.5    ``grade_8533_run24.rst`` (layout of run 21)
26   refit_slice_8533   0624e33*  timing          +32.4   0       +8.8   0         0       65.8    ``grade_8533_run24.rst`` (outline over the goal)
27   refit_slice_8533   0624e33   GDS             +30.4   0       +7.2   0         0       65.8    ``grade_8533_run24.rst``
28   refit_slice_8533   250a7f8*  sign-off        +29.4   0       +9.4   0         0       65.1    ``grade_8533_run24.rst`` (PASS)
29   bvh_refit_8533     0624e33   GRT             -69.6   -107    +9.4   1,603     \-      \-      ``grade_8533_run24.rst``
30   bvh_refit_8533     250a7f8*  GRT             -7.8    -8      +10.0  240       \-      \-      ``grade_8533_run24.rst``
31   bvh_refit_8533     250a7f8*  GRT             +0.8    0       -1.2   1,867     \-      \-      ``grade_8533_run24.rst``
32   bvh_refit_8533     250a7f8*  CTS             -493.1  -3,155  +9.0   \-        \-      \-      ``grade_8533_run24.rst``
33   bvh_refit_8533     250a7f8   GRT             +20.8   0       +9.9   1,464     \-      \-      ``grade_8533_run24.rst``
34   bvh_refit_8533     250a7f8*  CTS             -104.4  -1,570  +5.3   \-        \-      \-      ``grade_8533_run24.rst``
35   bvh_refit_8533     f770bf9*  GRT             -52.8   -53     +10.0  73        \-      \-      ``grade_8533_run24.rst``
36   bvh_refit_8533     f770bf9*  GRT             -16.5   -17     +9.7   163       \-      \-      ``grade_8533_run24.rst``
37   bvh_refit_8533     f770bf9   GRT             +20.8   0       +10.0  14        \-      \-      ``grade_8533_run24.rst``
38   bvh_refit_8533     f770bf9*  sign-off        +34.4   0       +9.0   14        0       58.4    ``grade_8533_run24.rst`` (FAIL: drop, 3 slews)
39   bvh_refit_8533     7fbca99   sign-off        +33.7   0       +10.1  163       0       58.3    ``grade_8533_run24.rst`` (FAIL: 3 port slews)
40   bvh_refit_8533     7fbca99*  GDS             +48.6   0       +8.8   730       0       58.5    ``grade_8533_run24.rst`` (full stacks, not signed off)
41   bvh_refit_8533     57ce017   sign-off        +59.6   0       +10.1  65        0       58.3    ``grade_8533_run24.rst`` (OPEN; clock slew 81.2 ps)
42   bvh_refit_8533     8f4719b   slew ECO        +59.7   0       +10.1  65        0       58.3    ``grade_8533_run24.rst`` (slack, electrical; clock 76.4 ps)
43   refit_slice_8533   c461ffc   sign-off        +29.4   0       +9.4   0         0       65.1    ``release_signoff_run43.rst`` (clean checkout, PASS)
44   bvh_refit_8533     c461ffc   sign-off        +59.7   0       +10.1  65        0       58.3    ``release_signoff_run43.rst`` (clean checkout, OPEN)
45   bvh_refit_8533     ee4bcec   flat timing     +33.6   0       +6.9   \-        \-      \-      ``revision_b_run45.rst`` (layouts of runs 43, 44)
46   refit_slice_8533b  81b9f7f   sign-off        +31.1   0       +8.4   1         0       66.6    ``revision_b_run45.rst`` (FAIL: record alone)
47   refit_slice_8533b  81b9f7f   sign-off        +31.1   0       +8.4   1         0       66.6    ``revision_b_run45.rst`` (PASS, recorded)
48   bvh_refit_8533b    17a24db*  timing          +18.6   0       +10.1  1         0       \-      ``revision_b_run45.rst`` (4 slews over 110 ps)
49   bvh_refit_8533b    17a24db*  timing          +18.8   0       +10.0  1         0       \-      ``revision_b_run45.rst`` (2 slews over 110 ps)
50   bvh_refit_8533b    17a24db*  GDS             \-      \-      \-     1         0       \-      ``revision_b_run45.rst`` (channel on M6, M7 alone)
51   bvh_refit_8533b    17a24db   sign-off        +33.2   0       +10.1  3         0       59.0    ``revision_b_run45.rst`` (FAIL: wells, 1 slew)
52   bvh_refit_8533b    17a24db   flat timing     +38.1   0       +8.9   \-        \-      \-      ``revision_b_run45.rst``
53   bvh_refit_8533b    319231a   metal change    \-      \-      \-     \-        0       59.0    ``revision_b_run45.rst`` (frozen, equiv)
54   bvh_refit_8533b    3eb01d0   LVS             \-      \-      \-     3         \-      59.0    ``revision_b_run45.rst`` (fill under the straps, PASS)
55   bvh_refit_8533b    3eb01d0   metal sign-off  +33.2   0       +10.1  3         0       59.0    ``revision_b_run45.rst`` (OPEN: goal, 1 slew)
56   refit_slice_8533b  591e866   sign-off        +31.1   0       +8.4   1         0       66.6    ``release_signoff_run56.rst`` (clean checkout, PASS)
57   bvh_refit_8533b    591e866   sign-off        +33.2   0       +10.1  3         0       59.0    ``release_signoff_run56.rst`` (clean checkout, OPEN: goal, 1 slew)
58   bvh_refit_8533b    591e866   metal sign-off  +33.2   0       +10.1  3         0       59.0    ``release_signoff_run56.rst`` (clean checkout, OPEN: goal, 1 slew)
59   refit_slice_8533b  591e866   release         +31.1   0       +8.4   1         0       66.6    ``release_signoff_run56.rst`` (``--release``, PASS)
60   bvh_refit_8533b    591e866   metal release   +33.2   0       +10.1  3         0       59.0    ``release_signoff_run56.rst`` (``--release``, FAIL: goal, 1 slew)
61   refit_slice        6ec3b1a   sign-off        +53.9   0       +11.2  \-        0       62.5    ``top_m7_grid_run61.rst`` (new machine, PASS)
62   bvh_refit          9de102f*  ir              \-      \-      \-     88        \-      \-      ``top_m7_grid_run61.rst`` (M7 at 21.6 um, FAIL: ir 3.46%)
63   bvh_refit          9de102f*  GRT             \-      \-      \-     434       \-      \-      ``top_m7_grid_run61.rst`` (M7 at 5.4 um, channel stacks)
64   bvh_refit          9de102f*  GRT             \-      \-      \-     275       \-      \-      ``top_m7_grid_run61.rst`` (one stack a channel strap)
65   bvh_refit          9de102f   GRT             \-      \-      \-     101       \-      \-      ``top_m7_grid_run61.rst`` (lattice of 21.6 um a net)
66   refit_slice_8533b  6ec3b1a   sign-off        +31.1   0       +8.4   \-        0       66.6    ``top_m7_grid_run61.rst`` (PASS)
67   refit_slice_eco    6ec3b1a   ECO sign-off    +53.9   0       +6.2   \-        0       62.6    ``top_m7_grid_run61.rst`` (PASS)
68   refit_slice_8533   6ec3b1a   sign-off        +29.4   0       +9.4   \-        0       65.1    ``top_m7_grid_run61.rst`` (PASS)
69   bvh_refit          9de102f   sign-off        +38.1   0       +7.7   101       0       57.6    ``top_m7_grid_run61.rst`` (FAIL: record; open: goal)
70   bvh_refit_8533b    9de102f   slack, slew     +15.3   0       +1.6   4         \-      59.2    ``top_m7_grid_run61.rst`` (1 pin at 116.9 ps)
71   bvh_refit_eco      9de102f   slack, slew     +41.1   0       +5.2   \-        \-      57.6    ``top_m7_grid_run61.rst`` (pass)
72   bvh_refit_8533b    c74a085   slack, slew     +27.0   0       +10.1  3         \-      59.2    ``top_m7_grid_run61.rst`` (1 pin at 113.3 ps)
73   bvh_refit_8533     c74a085   slack, slew     +17.1   0       +10.1  38        \-      58.5    ``top_m7_grid_run61.rst`` (pass)
74   bvh_refit_8533b    c74a085   metal sign-off  +27.0   0       +10.1  3         0       59.2    ``top_m7_grid_run61.rst`` (OPEN: goal, 1 slew)
75   bvh_refit          c74a085   record          \-      \-      \-     \-        \-      \-      ``top_m7_grid_run61.rst`` (excepted endpoints renewed)
76   bvh_refit          25c1f8a   sign-off        +38.1   0       +7.7   101       0       57.6    ``top_whole_signoff_run76.rst`` (OPEN: goal)
77   bvh_refit_8533     25c1f8a   sign-off        +17.1   0       +10.1  38        0       58.5    ``top_whole_signoff_run76.rst`` (FAIL: ir 3.52%)
78   bvh_refit_eco      8b02e81   sign-off        \-      \-      \-     \-        \-      57.6    ``top_whole_signoff_run76.rst`` (stopped after 25 minutes)
79   bvh_refit_8533     0e38f3d   ir, slew        +19.6   0       +10.0  1         \-      58.3    ``top_whole_signoff_run76.rst`` (M3 straps; ir 1.71%, 3 pins over 110 ps)
80   bvh_refit_8533     0e38f3d   sign-off        \-      \-      \-     1         \-      58.3    ``top_whole_signoff_run76.rst`` (stopped after 27 minutes)
81   bvh_refit_8533b    85ca48b   GDS             \-      \-      \-     3         0       59.2    ``top_whole_signoff_run76.rst`` (rebuilt twice, equal byte for byte)
82   bvh_refit_8533     85ca48b   sign-off        +19.6   0       +10.0  1         0       58.3    ``top_whole_signoff_run76.rst`` (OPEN: goal, 3 slews)
83   bvh_refit_eco      f80773d   sign-off        +41.1   0       +5.2   \-        0       57.6    ``top_whole_signoff_run83.rst`` (OPEN: goal)
84   bvh_refit_8533b    1aceac0   sign-off        +27.0   0       +10.1  3         0       59.2    ``top_whole_signoff_run83.rst`` (OPEN: goal, 1 slew)
85   bvh_refit (all)    1aceac0   clock skew      \-      \-      \-     \-        \-      \-      ``top_whole_signoff_run83.rst`` (every path between the clocks)
86   bvh_refit_8533     c1c151a*  sign-off        +61.8   0       +10.1  3         0       58.4    ``grade_channel_spacing_run86.rst`` (FAIL: stale pending row; open: goal)
87   bvh_refit_8533b    c1c151a   GDS             \-      \-      \-     3         0       59.2    ``grade_channel_spacing_run86.rst`` (rebuilt, equal byte for byte)
88   bvh_refit          c1c151a   GRT             \-      \-      \-     \-        \-      57.6    ``grade_channel_spacing_run86.rst`` (equal byte for byte)
89   bvh_refit_8533     c1c151a*  slack, slew     +61.8   0       +10.1  3         \-      58.4    ``grade_channel_spacing_run86.rst`` (pass)
===  =================  ========  ==============  ======  ======  =====  ========  ======  ======  ===========================================================
