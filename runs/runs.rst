.. ===========================================================================
.. runs.rst
.. Table of layout runs of both levels
.. ===========================================================================

===========
Run table
===========

Table 1 lists every run that decided something. Slack is at the slow
corner in func mode, with 5% derates and 0.23 ns setup uncertainty, from
the flow's own timing report of the stage reached. Hold before the clock
tree is read with ideal clocks and is not judged. Overflow and DRC counts
are given once the stage that produces them has run; a dash means that the
stage was not reached. Area is the placed standard-cell and macro area.

===  ==============  ==========  ===========  ========  =========  ========  ========  ==========  ===========
Run  Level           Commit      Stage        WNS (ns)  TNS (ns)   Hold      Overflow  DRC         Area (um2)
===  ==============  ==========  ===========  ========  =========  ========  ========  ==========  ===========
01   both            5c60668     synthesis    n/a       n/a        n/a       n/a       n/a         n/a
02   dde_partition   f4b63a0     3_place      +1.37     0.00       -0.14     \-        \-          751,787
03   dde_top         f0a9153     3_place      -0.22     -0.26      -0.67     \-        \-          5,759,908
===  ==============  ==========  ===========  ========  =========  ========  ========  ==========  ===========

Records: ``01_first_synthesis.rst``, ``02_partition_placement.rst``,
``03_top_placement.rst``.
