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

===  ==============  ==========  ===========  ========  =========  ========  =========  ==========  ===========
Run  Level           Commit      Stage        WNS (ns)  TNS (ns)   Hold      Overflow   DRC         Area (um2)
===  ==============  ==========  ===========  ========  =========  ========  =========  ==========  ===========
01   both            5c60668     synthesis    n/a       n/a        n/a       n/a        n/a         n/a
02   dde_partition   f4b63a0     3_place      +1.37     0.00       -0.14     \-         \-          751,787
03   dde_top         f0a9153     3_place      -0.22     -0.26      -0.67     \-         \-          5,759,908
04   dde_partition   740914d     6_final      +0.58     0.00       +0.10     1 track    0           764,921
04   dde_partition   740914d     sign-off     +0.058    0.00       +0.078    \-         0           764,921
05   dde_top         740914d     6_final      -0.14     -0.14      +0.03     1 track    0           n/a
05   dde_top         d85e430     6_final      +0.11     0.00       +0.11     1 track    0           5,795,693
05   dde_top         d85e430     sign-off     -0.514    -6.883     +0.110    \-         0           5,795,693
06   dde_top         10f4943     6_final      +0.20     0.00       +0.12     3 tracks   0           5,796,080
06   dde_top         10f4943     sign-off     +0.152    0.00       +0.119    \-         0           5,796,080
06   dde_partition   740914d     sign-off     +0.058    0.00       +0.078    \-         0           764,921
07   dde_partition   98ad45b     6_final      +0.97     0.00       +0.10     \-         0           398,140
07   dde_partition   98ad45b     sign-off     +1.010    0.00       +0.096    \-         0           398,140
08   dde_top         fcf5859     6_final      +0.28     0.00       +0.06     \-         0           199,646
08   dde_top         fcf5859     sign-off     +0.252    0.00       +0.108    \-         \-          199,646
09   dde_partition   fcf5859     sign-off     +1.010    0.00       +0.096    \-         0           398,140
09   dde_top         fcf5859     sign-off     +0.252    0.00       +0.108    \-         0           199,646
10   dde_partition   fb4051a     sign-off     +1.010    0.00       +0.096    \-         0           398,140
10   dde_top         fb4051a     sign-off     +0.252    0.00       +0.108    \-         0           199,646
R1   dde_partition   fb4051a     release      +1.010    0.00       +0.096    \-         0           398,140
R1   dde_top         fb4051a     release      +0.252    0.00       +0.108    \-         0           199,646
11   dde_top ECO     d643612     6_final      +0.28     0.00       +0.05     \-         0           205,481
11   dde_top ECO     d643612     sign-off     +0.208    0.00       +0.109    \-         0           205,481
12   dde_partition   d643612     sign-off     +1.010    0.00       +0.096    \-         0           398,141
12   dde_top         d643612     sign-off     +0.252    0.00       +0.108    \-         0           199,646
12   dde_top ECO     d643612     sign-off     +0.208    0.00       +0.109    \-         0           205,481
R2   dde_partition   d643612     release      +1.010    0.00       +0.096    \-         0           398,141
R2   dde_top ECO     d643612     release      +0.208    0.00       +0.109    \-         0           205,481
13   partition 150   f8d1019     6_final      +0.38     0.00       +0.08     \-         0           399,750
13   partition 150   f8d1019     sign-off     +0.379    0.00       +0.077    \-         0           399,750
13   top 150 t1      f8d1019     slack only   +0.081    0.00       +0.102    0          \-          n/a
13   top 150 t13     90ee5fc     sign-off     +0.143    0.00       +0.070    0          0           200,900
13   top 150 t19     cc7514e     6_final      +0.16     0.00       +0.10     0          0           196,910
13   top 150 t19     cc7514e     sign-off     +0.174    0.00       +0.100    0          0           196,910
14   dde_partition   9b774f8     sign-off     +1.010    0.00       +0.096    \-         0           398,141
14   dde_top         9b774f8     sign-off     +0.252    0.00       +0.108    \-         0           199,646
14   dde_top ECO     9b774f8     sign-off     +0.208    0.00       +0.109    \-         0           205,481
14   partition 150   9b774f8     sign-off     +0.379    0.00       +0.077    \-         0           399,750
14   top 150         9b774f8     sign-off     +0.174    0.00       +0.100    \-         0           196,910
R3   partition 150   9b774f8     release      +0.379    0.00       +0.077    \-         0           399,750
R3   top 150         9b774f8     release      +0.174    0.00       +0.100    \-         0           196,910
15   partition 2.1   3eb4825     sign-off     +0.352    0.00       +0.081    \-         \-          n/a
15   top 2.1         3eb4825     sign-off     +0.154    0.00       +0.095    \-         \-          n/a
16   dde_partition   3eb4825     sign-off     +1.010    0.00       +0.096    \-         0           398,140
16   dde_top         3eb4825     sign-off     +0.252    0.00       +0.108    \-         0           199,646
16   dde_top ECO     3eb4825     sign-off     +0.208    0.00       +0.109    \-         0           205,481
16   partition 150   3eb4825     sign-off     +0.379    0.00       +0.077    \-         0           399,754
16   top 150         3eb4825     sign-off     +0.174    0.00       +0.100    \-         0           196,908
16   partition 2.1   3eb4825     sign-off     +0.365    0.00       +0.082    \-         0           416,338
16   top 2.1         3eb4825     sign-off     -0.024    -0.024     +0.100    \-         0           247,947
17   top 2.1 t9      69c6bc8     slack only   +0.127    0.00       +0.080    \-         \-          249,685
18   dde_partition   2bb9eca     sign-off     +1.010    0.00       +0.096    \-         0           398,141
18   dde_top         2bb9eca     sign-off     +0.252    0.00       +0.108    \-         0           199,646
18   dde_top ECO     2bb9eca     sign-off     +0.208    0.00       +0.109    \-         0           205,481
18   partition 150   2bb9eca     sign-off     +0.379    0.00       +0.077    \-         0           399,754
18   top 150         2bb9eca     sign-off     +0.174    0.00       +0.100    \-         0           196,908
18   partition 2.1   2bb9eca     sign-off     +0.365    0.00       +0.082    \-         0           416,338
18   top 2.1         2bb9eca     sign-off     +0.127    0.00       +0.080    \-         0           249,685
R4   partition 2.1   2bb9eca     release      +0.365    0.00       +0.082    \-         0           416,338
R4   top 2.1         2bb9eca     release      +0.127    0.00       +0.080    \-         0           249,685
19   dde_top         75a677b     mutants      n/a       n/a        n/a       n/a        n/a         n/a
20   top 2.1         75a677b     6_final      +0.189    0.00       \-        \-         \-          249,685
21   top 2.2         cb6a524     slack only   +0.127    0.00       +0.080    \-         0           249,685
21   top 2.2         769329c     release      +0.127    0.00       +0.080    \-         0           249,685
22   dde_partition   7ab819e     sign-off     +1.010    0.00       +0.096    \-         0           398,141
22   dde_top         7ab819e     sign-off     +0.252    0.00       +0.108    \-         0           199,646
22   dde_top ECO     7ab819e     sign-off     +0.208    0.00       +0.109    \-         0           205,481
22   partition 150   7ab819e     sign-off     +0.379    0.00       +0.077    \-         0           399,754
22   top 150         7ab819e     sign-off     +0.174    0.00       +0.100    \-         0           196,908
22   partition 2.1   7ab819e     sign-off     +0.365    0.00       +0.082    \-         0           416,338
22   top 2.1         7ab819e     sign-off     +0.127    0.00       +0.080    \-         0           249,685
22   top 2.2         7ab819e     sign-off     +0.127    0.00       +0.080    \-         0           249,685
R4   partition 2.1   7ab819e     release      +0.365    0.00       +0.082    \-         0           416,338
R4   top 2.1         7ab819e     release      +0.127    0.00       +0.080    \-         0           249,685
R5   top 2.2         7ab819e     release      +0.127    0.00       +0.080    \-         0           249,685
23   partition 3.0   89cb8bd     6_final      +0.54     0.00       +0.10     4 tracks   0           \-
23   partition 3.0   89cb8bd     sign-off     +0.521    0.00       +0.069    \-         0           409,940
23   top 3.0         89cb8bd     6_final      +0.15     0.00       \-        14 edges   0           \-
23   top 3.0         89cb8bd     sign-off     -0.057    \-         \-        \-         \-          \-
23   top 3.0 (t2)    89cb8bd     5_1_grt      \-        \-         \-        582 edges  \-          \-
23   partition 3.0   6ea55fd     6_final      +0.59     0.00       +0.10     2 edges    0           \-
23   partition 3.0   6ea55fd     sign-off     +0.576    0.00       +0.083    \-         0           410,223
23   top 3.0         6ea55fd     slack only   -0.030    \-         +0.116    \-         \-          \-
23   top 3.0         6ea55fd     6_final      +0.29     0.00       \-        14 edges   0           \-
23   top 3.0         6ea55fd     sign-off     +0.276    0.00       +0.006    \-         0           237,784
24   partition 3.0   53e5f00     sign-off     +0.576    0.00       +0.083    \-         0           410,223
24   top 3.0         53e5f00     sign-off     +0.276    0.00       +0.006    \-         0           237,784
R6   partition 3.0   53e5f00     release      +0.576    0.00       +0.083    \-         0           410,223
R6   top 3.0         53e5f00     release      +0.276    0.00       +0.006    \-         0           237,784
25   partition 3.1   a081e0f     sign-off     +0.558    0.00       +0.085    \-         0           410,343
25   top 3.1 (t3)    a081e0f     slack only   +0.199    0.00       +0.081    \-         \-          \-
25   top 3.1 (t4)    a081e0f     slack only   +0.237    0.00       +0.051    \-         \-          \-
25   top 3.1         57e61a1     sign-off     +0.199    0.00       +0.081    \-         0           246,953
26   partition 3.1   5a45390     sign-off     +0.558    0.00       +0.085    \-         0           410,343
26   top 3.1         5a45390     sign-off     +0.191    0.00       +0.066    \-         0           244,865
R7   partition 3.1   5a45390     release      +0.558    0.00       +0.085    \-         0           410,343
27   top 3.1 (new)   1e84636     slack only   +0.072    0.00       +0.053    \-         \-          \-
27   partition 3.1   b46ea73     sign-off     +0.558    0.00       +0.085    \-         0           410,343
27   top 3.1 (ECO)   b46ea73     sign-off     +0.191    0.00       +0.066    \-         0           244,865
R8   partition 3.1   b46ea73     release      +0.558    0.00       +0.085    \-         0           410,343
28   partition 3.1   cba0857     sign-off     +0.558    0.00       +0.085    \-         0           410,343
28   top 3.1 (ECO)   cba0857     sign-off     +0.191    0.00       +0.066    \-         0           244,865
R9   partition 3.1   cba0857     release      +0.558    0.00       +0.085    \-         0           410,343
===  ==============  ==========  ===========  ========  =========  ========  =========  ==========  ===========

Sign-off rows are the sign-off command's extracted figures. Overflow "1
track" means one global-route edge one track over its adjusted capacity,
with free physical tracks, which detailed routing cleared. The area of a
sign-off row is the placed cell and macro area from its report.

Records: ``01_first_synthesis.rst``, ``02_partition_placement.rst``,
``03_top_placement.rst``, ``04_partition_route.rst``,
``05_top_route.rst``, ``06_signoff.rst``, ``07_partition_flow.rst``,
``08_top_closure.rst``, ``09_closing_run.rst`` (runs 09, 10 and the
release runs R1), ``11_eco_excision.rst`` (ECO 1, release 1.1), ``12_release_1_1.rst``
(run 12 and the release runs R2 of release 1.1), ``13_grade_150.rst`` (the
150 MHz grade's trials; the top's trial layouts t1 to t19 are described
there), ``14_release_2_0.rst`` (run 14 and the release runs R3 of release
2.0), ``15_release_2_1_trials.rst`` (release 2.1's trials t1 to t8; the
rows of run 15 are t8's, from ``signoff run --only
slack,electrical,clocks,sdc``, at the layout of the flow scripts just
before 3eb4825), ``16_release_2_1.rst`` (run 16),
``17_release_2_1_eco.rst`` (run 17, trial t9 of release 2.1's top: the
ECO stage alone on run 16's routed top, judged by ``signoff run --only
slack,electrical,clocks,sdc``), ``18_closing_run.rst`` (run 18; its
release 2.1 runs applied the release bars, so rows R4 are the same runs),
``19_mutant_proof.rst`` (run 19: release 1.0's mutant 30, the steps of CI
and the chains of ``make signoff``; no layout) and ``20_part2_relay.rst``
(run 20: the core reset relay to u_part2 on run 18's release 2.1 top, read
without change; its slack is the design's worst on the flow's slow-corner
extraction), ``21_release_2_2_eco.rst`` (run 21, release 2.2's ECO on a
rebuilt release 2.1 top: its first row from ``signoff run --only`` with
ten checks on the final layout, its second a whole run under the release
bars on that build before the closing run), ``22_closing_run.rst``
(run 22; its release 2.1 and 2.2 runs applied the release bars, so rows
R4 and R5 of commit 7ab819e are the same runs), ``23_compact_trials.rst`` (run 23, release 3.0's trials on the compact
outline: partitions p1 to p4 and tops t1 to t4; p1 and p2 stopped in
global placement, so they have no row, and t2 was rejected at global
route; the top's ``slack only`` row is ``signoff run --only
slack,electrical,clocks``) and ``24_closing_run.rst`` (run 24; its
release 3.0 runs applied the release bars, so rows R6 of commit 53e5f00
are the same runs; it rebuilt releases 1.0 to 2.2 bit for bit, and their
sign-off figures equal run 22's rows), ``25_power_trials.rst`` (run 25,
release 3.1's trials: the ``slack only`` rows are ``signoff run --only
power,slack,clocks,electrical`` on top trials 3 and 4; trial 2's top stopped
at global route and has no row; the last row is the whole run on the final
top, which ends SIGNOFF OPEN on its power goal) and ``26_closing_run.rst``
(run 26: its release 3.1 partition run applied the release bars, so row
R7 of commit 5a45390 is the same run; release 3.1's top, whose power goal
is open, ran without them) and ``27_register_port_reset.rst`` (run 27:
the register port's reset synchronizer; its first row is a new layout of
the top from the changed netlist, judged by ``signoff run --only
crossings,power,slack,clocks,electrical`` and not kept; the top then took
the change by a metal-only ECO, and the closing ``make signoff`` at
b46ea73 gave the other rows, its partition run under the release bars
being row R8) and ``28_closing_run.rst`` (run 28: ``make signoff`` at
cba0857 with the table's reset step test and the SDF corner comparison in
release 3.1's steps; it rebuilt every release as recorded and repeated
run 27's figures, its partition run under the release bars being row R9).

Rows marked ECO are the layout of release 1.1, made by ECO 1 on run 10's
routed top. Their 6_final slack is the E1-to-E2 and design slack of
``make eco-timing`` on the extracted wires, and their hold the routed
repair's reading.

From run 07 on, the Area column gives the standard-cell area that
sign-off reports (cell_area_um2), without the macros.
