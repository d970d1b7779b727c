.. ===========================================================================
.. 08_top_closure.rst
.. Top on corner-scaled partition views, clock taps and ECO stage
.. ===========================================================================

=========================================================
Run 08: top on corner-scaled views, clock taps, ECO stage
=========================================================

Run 06 left two misses at the top. Flat timing failed by 0.070 ns at the
slow corner, because the partition's timing views had been written from its
nominal extraction, and the top's own register skew was 0.444 ns against its
0.35 ns budget. This run rebuilt the top on the partition of run 07 and
closed both.

Partition views
===============

Each corner's Liberty view of the partition is now written in a session of
its own from the extraction with its capacitance scaled as sign-off scales
it (1.12 at slow, 1.00 at typical, 0.88 at fast), and from constraints
without ``set_driving_cell``. The top closed on these views with no further
change: flat timing, which reads both netlists and both extractions, passes
in both modes at both corners (Table 3).

Top register skew
=================

With the new views the top's register skew at 6_final was 0.618 ns. The
registers behind the per-partition broadcast and read gates arrived 0.2 to
0.47 ns after the ungated ones:

::

    u_read_p3.u_data_gate    40 registers  3.879 to 3.972 ns
    u_bcast_p3.u_data_gate  143 registers  3.814 to 3.916 ns
    ungated                 204 registers  3.354 to 3.544 ns

The tree builder taps each gate, then builds three to four buffer levels
behind it (1.05 ns for 143 registers), and taps the gate too deep for that
branch. Building the tree without timing (``-no_timing``) and letting it
copy gates (``-clone_clock_gates``) left the skew at 0.64 and 0.62 ns. A
script after the tree (``clock_gate_taps.tcl``) now joins each late gate or
leaf buffer to the net of an earlier buffer on its own way to the root,
and the ECO stage repeats this once on the extracted tree. Table 1 gives the
runs that decided it, skew as the flow reports it at 6_final.

====  ===============================================  ==========  =========
Try   Change                                           Skew (ns)   Setup
====  ===============================================  ==========  =========
t0    corner-scaled views, no taps                     0.618       +0.32
t1    tree built without timing                        0.641       +0.34
t2    tree builder may copy gates                      0.618       +0.32
t3    gates tapped earlier, aim at ungated median      0.465       +0.20
t4    leaf buffers tapped too                          0.402       +0.32
t5    aim at the 20th percentile, 0.03 ns tolerance    0.289       +0.19
t6    no net over the fanout limit of 8                0.352       +0.30
t7    taps again on the extracted tree (ECO stage)     0.349       +0.28
t8    taps onto nets off the own path within 250 um    0.724       +0.24
t9    t8 with the own path kept                        0.596       +0.20
t10   early branches tapped later                      0.532       -0.37
t11   back to t7 (kept)                                0.349       +0.28
====  ===============================================  ==========  =========

Try t5 met the budget by breaking the library's fanout limit on three tree
nets, which sign-off's electrical check failed. Taps off the own path and
taps that make early branches later made hundreds of moves whose wire and
load errors added up, so neither is kept.

ECO stage and supply stripes
============================

The top's final layout now comes from an ECO stage on its routed database
(``eco.tcl``, flow variant ``eco``). It taps late branches once more on the
extracted tree, repairs setup and hold on the extracted wires at the slow
corner's capacitance with the routed stage's margins, fills, and routes only
the nets it changes. On this layout the repair found nothing beyond its
margins (setup +0.189 ns, hold +0.068 ns in its own extraction).

The top's TopMetal2 supply stripes stopped 10 um inside the outline while
its abstract blocks TopMetal2 up to the outline, which left the chip's grid
no legal join. The stripes now reach the die edge.

Strict antenna deck
===================

Sign-off does not see antenna violations on nets that cross the
partition's edge, and the kit's deck passes most of them. The new own
check (``make owncheck-antenna``) runs a stricter copy of the deck, written
at run time, on both levels' GDS and fails above a ratio of 220. On the
run-06 layouts it found no net over 200 at either level. On a copy of the
run-06 top with its 1,092 partition-edge diodes taken out, it found 81 nets
over 200 (66 over 220, worst 928, 72 of them first over the limit on
Metal4), where the kit's deck found none, which shows that the diodes are
what protects those nets. A generated GDS with an inverter on 400 um of
Metal2 (ratio 331) is its planted fault.

Results
=======

Table 2 gives the top's sign-off figures from ``signoff run --only`` of the
timing, electrical, grid, IR, placement, routing and antenna checks, all of
which passed. The whole run of this layout was stopped in its DRC, whose
latch-up rules (LU.a to LU.d) were still running after 48 minutes; the
closing run (run 09) runs it whole.

=====================  =============  ==============
Figure                 Run 06         Run 08
=====================  =============  ==============
Setup slack            +0.152 ns      +0.252 ns
Hold slack             +0.119 ns      +0.108 ns
Die                    4111.20 x      4111.20 x
                       1855.98 um     1863.54 um
Cell area              196,592 um2    199,646 um2
Wire length            2.583 m        2.648 m
=====================  =============  ==============

Table 3 gives the own checks of flat timing and the clock tree on the
sign-off extraction of both levels (before the supply-stripe change, which
moved no cell or wire of a signal).

================================  ==================  ==================
Check                             Run 06              Run 08
================================  ==================  ==================
Flat setup, func, slow            -0.070 ns           +0.318 ns
Flat hold, func, fast             +0.078 ns           +0.088 ns
Flat setup and hold, shift        met                 met
core_clk insertion, flat          4.085 ns            3.575 ns
core_clk skew, flat               0.645 ns            0.341 ns
Register skew in the top          0.444 ns            0.326 ns
Register skew in a partition      0.162 ns            0.109 ns
================================  ==================  ==================

Power is not compared in Table 2. A run of the power check without the
partition's sign-off beside it counts the partitions as nothing and read
17.5 mW; the whole run of run 09, with the partition signed off first, reads
100.85 mW for the engine (97.2 mW in run 06).
