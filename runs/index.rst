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
earlier, uncommitted form.

===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ================================
Run  Level        Commit    Stage        WNS ps   TNS ps    Hold    Overflow  DRC    Util %   Record
===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ================================
1    refit_slice  67fc337   placement    +64.8    0         \-      \-        \-     60.6     queue depth 16 (run 2)
2    refit_slice  d4929f9   placement    +79.9    0         \-      \-        \-     61.0     ``queue_depth.rst``
3    refit_slice  6efce00*  route        \-       \-        \-      0         2      62.9     ``slice_stacked_macros.rst``
4    refit_slice  6efce00*  GDS          +47.8    0         +0.7    0         0      62.2     ``slice_routed_hold.rst``
5    refit_slice  6efce00*  sign-off     +53.0    0         +11.0   0         0      62.9     ``slice_gated_sram_clock.rst``
6    refit_slice  6efce00   sign-off     +53.9    0         +11.2   0         0      62.5     ``slice_signoff.rst``
7    refit_slice  8041806   sign-off     +53.9    0         +11.2   0         0      62.5     ``slice_signoff_pass.rst``
===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ================================
