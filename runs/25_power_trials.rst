.. ===========================================================================
.. 25_power_trials.rst
.. Trial layouts of release 3.1, the power recovery
.. ===========================================================================

=====================================
Run 25: trials of release 3.1
=====================================

Run 25 lays out release 3.1, release 3.0 with less power on the same
workload, in two partition trials and four top trials, on the working tree
that became commit a081e0f and the commits after it. Each partition layout
took about one minute on 8 threads and each top about two minutes on 4
threads. Routed trials were judged by sign-off (``signoff run --only
power,slack,clocks,electrical``, and whole runs of the final layouts).
Engine power is the top's ``power_mw`` with four copies of the partition
run's power; where a top was judged before its partition's whole run, the
engine figure is the sum of the two levels' own figures.

Breakdown
=========

Release 3.0's sign-off runs of run 24 were grouped first (``make
power-breakdown-compact``, specification section 14.1). The SRAMs drew
24.4 mW of the 103.0 mW, flip-flops 36.6 mW, the clock tree 22.7 mW,
repair buffers 10.3 mW, spare cells 2.3 mW and logic 6.2 mW. In the
partition the tree drove 251 of its 465 leaf clusters with buf_8, at about
6.2 uW each against 2.9 uW for a buf_4 leaf. At the top, 284 leaves were
buf_8 (2.3 mW). The table drew 1.255 mW with port A reading in 49.6% of
cycles.

Trials
======

Trial 1 built the leaf clusters of both levels from buf_4 and read the
table once a subband. The partition fell to 20.015 mW (tree 4.124 to
3.551 mW) with setup +0.559 ns and hold +0.068 ns. The top fell to
18.878 mW of its own (engine about 98.94 mW), but missed setup by
0.568 ns at sign-off from the core reset to ``u_part2/core_rst_n``
through 20 slew repeaters, and spread its registers over 0.373 ns against
the 0.35 ns share. The breakdown of the partition showed its 142 write
input registers clocked in every cycle, at 7.3 uW each.

Trial 2 added the gated write register to the partition (19.746 mW,
setup +0.558 ns, hold +0.085 ns). The top on these views stopped at
global route with 2,037 tracks over capacity near the west strip's edge,
after the placement repair had fought the port A read path: the compare of
``a_addr`` with the next subband came after the beat count's carry, and
the path from ``s_axis_tvalid`` missed by 0.236 ns after the tree.

Trial 3 moved that compare ahead of the late terms and gave the top
release 2.1's timing ECO (reset relays collapsed, leaves padded again on
the extracted tree). It met timing (setup +0.199 ns, hold +0.081 ns, skew
0.293 ns) at 19.837 mW of its own, 98.821 mW with the partitions. Sign-off
read an antenna ratio of 200.93 against 200 on the table's ``B_ADDR[3]``,
which the ECO's antenna repair with a 10% margin did not see, so the ECO
puts a diode beside that pin, with the same figures. The driver check
then failed the final top on 58 tree buffers that the ECO's gate taps on
the extracted tree had left without loads, so the ECO takes them out after
each routed step (commit 5a45390). The final top draws 19.574 mW of its
own, 98.558 mW with the partitions, with setup +0.191 ns and hold
+0.066 ns (run 26).

Trial 4 aimed the top's padding at the 99th percentile of the registers'
arrivals, since trial 3 padded 292 leaves after the tree (and 156 more in
the ECO) against a latest arrival of 3.73 ns. It padded 62 leaves and drew
19.041 mW (engine 98.03 mW), setup +0.237 ns and hold +0.051 ns, but the
top's registers spread from 3.374 to 3.745 ns (0.371 ns), the latest being
spare flops on two leaves. It was not kept.

Table 1 gives the trials. Placed figures come from ``make
power-placed-LEVEL``, since sign-off's power check needs routed nets.

===========  ============================  ==========  ==========  ===========  ==============
Trial        Change                        Partition   Top own     Engine       Verdict
===========  ============================  ==========  ==========  ===========  ==============
3.0, run 24  \-                            20.603      20.600      103.010      \-
1            buf_4 leaves, table read      20.015      18.878      about 98.94  top setup
                                                                                -0.568 ns
2            write register gated          19.746      \-          \-           top overflow
3            compare moved, top ECO        19.746      19.837      98.821       met; released
4            padding aim 99th percentile   19.746      19.041      98.03        spread 0.371 ns
===========  ============================  ==========  ==========  ===========  ==============

At placement the table measure took the top's placed power from 14.056
to 13.495 mW, and the gated write register the partition's from 17.249 to
16.900 mW, against release 3.0's placed layouts.

Result
======

The goal of 97.0 mW is missed by 1.56 mW after these three attempts, and
release 3.1 is the layout of trial 3 with the diode and without the
unloaded tree buffers (98.558 mW). The SRAMs are not where
the power is: flip-flops (34.8 mW), the clock tree (21.1 mW) and repair
buffers (9.9 mW) hold two thirds of the engine. At the top the buf_4
leaves saved about 1 mW that the padding took back, because two late
leaves of spare flops set the padding's aim. Moving those leaves up the
tree, so that the aim comes down, was not tried. The routed slew repair's
20% margin and the other settings of release 2.1 were kept without a
trial (specification, section 14.4).
