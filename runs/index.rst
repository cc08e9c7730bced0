.. ===========================================================================
.. index.rst : table of layout and synthesis runs
.. ===========================================================================

=======================
BVH Refit Unit: Runs
=======================

Every run that reached a stage of the flow is listed in the following table,
with its commit, the stage reached and its figures. Slack is at the SS corner
in ``func`` with ideal clocks until the clock tree exists. A dash means that
the stage did not produce the figure.

===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ==========================
Run  Level        Commit    Stage        WNS ps   TNS ps    Hold    Overflow  DRC    Area     Record
===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ==========================
1    refit_slice  67fc337   placement    +64.8    0         \-      \-        \-     9,560    queue depth 16 (run 2)
2    refit_slice  next      placement    +79.9    0         \-      \-        \-     9,676    ``queue_depth.rst``
===  ===========  ========  ===========  =======  ========  ======  ========  =====  =======  ==========================
