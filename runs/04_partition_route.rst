.. ===========================================================================
.. 04_partition_route.rst
.. Partition clock tree, routing and first sign-off
.. ===========================================================================

=====================================================
Run 04: partition clock tree, routing and sign-off
=====================================================

The partition was taken from placement through the clock tree, global and
detailed routing, antenna repair, fill and GDS with ``make route-dde_partition``
at eight threads (flow of commit 740914d), then
judged by the sign-off command at the same layout.

Clock tree
==========

The first tree, with buffers every 150 um, was 22 cells deep with 2.9 ns
of insertion, over the 2.4 ns budget. Buffers every 600 um give nine
levels. The tree is built with clusters of eight sinks and a 0.25 ns skew
bound. Table 1 gives the result at the slow corner with the late derate.

======================================  ============  ========
Figure                                  Measured      Budget
======================================  ============  ========
Insertion to registers                  1.77-1.93 ns  2.4 ns
Skew over registers                     0.157 ns      0.35 ns
Worst port register from the mean       0.094 ns      0.5 ns
SRAM clock pins                         1.61-1.89 ns  n/a
======================================  ============  ========

Repair after the tree first fixed hold with the scan pins free, so that the
shift paths are covered, and then setup and hold in the functional
reading. Repairing setup with the scan pins free had chased paths from
``scan_en`` at the functional period, which no mode has (-3.2 ns), and
starved the real repair.

Routing
=======

Global routing first overflowed at the mouths of the 31 um channels between
the SRAMs of a row, where placement had put logic. A placement blockage now
fills each channel. Table 2 gives the stages of the final run, from the
flow's reports (setup at the slow corner, hold at the fast corner, func
mode, 6_final with its extracted parasitics).

==========  =============  ========  ==========================  ======  =======
Stage       Setup WNS/TNS  Hold WNS  Global-route overflow       DRC     Cells
==========  =============  ========  ==========================  ======  =======
3_place     +1.38 / 0      n/a       n/a                         n/a     21,093
4_cts       +1.23 / 0      +0.10     n/a                         n/a     21,592
5_1_grt     +0.79 / 0      +0.10     one edge one track over     n/a     21,842
6_final     +0.58 / 0      +0.10     n/a                         0       21,851
==========  =============  ========  ==========================  ======  =======

The global-route edge that is one track over its adjusted capacity has
free physical tracks, and detailed routing ended with no violation and no
antenna fault.

Sign-off
========

The first whole sign-off run of the partition passed 24 checks, among
them slack in every mode and corner (setup +0.058 ns, hold +0.078 ns after
extraction), clocks, electrical, routing, antenna, grid, IR drop, DRC and
LVS. It failed on the structure, equiv and rtl checks, because the
configuration did not yet name the scan ports inserted in the layout nor
the three inputs the partition never reads, and on record, which needs a
first recorded run. Its mutants were planted in partition 0, whose window
offset and starting phase are always zero; the partition is now tested
through partition 3 (27 of 30 caught). Extracted setup slack is 0.52 ns
below the flow's 6_final estimate, which the stage margins (section 7.2 of
the specification) must cover.

A second run with these fixes, at commit bbc640b on the same layout, gave SIGNOFF PASS with 28 checks passed and none failed (setup +0.058 ns, hold +0.078 ns, power 20.1 mW). Its figures are recorded in ``runs/signoff.csv`` and its verdict lines in ``signoff/reports/dde_partition.txt``.
