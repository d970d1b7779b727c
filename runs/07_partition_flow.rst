.. ===========================================================================
.. 07_partition_flow.rst
.. Partition on the current flow, write-data margins and RC refit
.. ===========================================================================

=====================================================
Run 07: partition on the current flow, RC refit
=====================================================

The partition's routed layout of run 06 dated from commit 740914d, before
the flow repaired routed designs at the slow corner's capacitance. Its flow
read +0.58 ns at 6_final where sign-off read +0.058 ns, and the stage
margins check failed on two SRAM data pins. This run rebuilt the partition
with the current flow, found the cause of the margin miss and fixed it
there, and refitted the platform's wire capacitance.

Write-data margin miss
======================

The two endpoints were ``A_DIN[63]`` of ``u_sram_h1_w1`` and
``u_sram_h0_w1``, 1.3 mm east of the write rotation, which the placer puts
beside the partition's input pins on the west edge. Table 1 follows the last
stages of that path in the run-06 database.

===============  ===============  ================  ============================
Stage            Driver           Load (wire)       What changed
===============  ===============  ================  ============================
3_3_place_gp     a22oi_1          2 gates nearby    none yet
3_4 (repair)     a22oi_1, inv_1   buffer at 1020    long-wire buffer added
4_cts            a22oi_1, inv_1   760 um to inv_16  buffer removed by repair
6_final          a22oi_1, inv_1   619 and 760 um    routed as estimated
===============  ===============  ================  ============================

The routed lengths matched the estimate within 7%, and the route held no
detour round the SRAM halo or blockage. The error was the capacitance per
micron: the extraction gave these east-west write-data wires 0.21 to 0.25
fF/um in the crowded middle band, the estimate 0.13. Behind a drive-1 gate
that doubled the delay of each stage, and the post-tree repair had taken
out the long-wire buffer of placement because the estimate showed slack:

::

    estimate at 4_cts   _15311_/Y  a22oi_1  80 fF   slew 1.05 ns  delay 0.90 ns
    extraction          _15311_/Y  a22oi_1  159 fF  slew 2.06 ns  delay 1.63 ns

The fix is in the partition's settings: repair after the tree and at global
route no longer removes buffers (``SKIP_BUFFER_REMOVAL = 1``), so no gate
of drive 1 is left on more than ``MAX_WIRE_LENGTH``, and the partition now
takes the routed repair at the slow corner's capacitance, as the top does.
The RTL and floorplan are unchanged.

RC refit
========

The platform's per-layer capacitance (Metal2 to Metal5 and the placement
estimate) was refitted to the run-06 layouts of both levels against their
typical-corner extraction (``make rc-fit``, which writes
``flow/platform/layer_rc.txt``). Table 2 gives the RC check on those
layouts, wire capacitance of nets over 50 um within 10% of extraction.

==================  =================  =================
Level               Before             After
==================  =================  =================
dde_partition       32.7%, -14.8%      44.2%, +1.5%
dde_top             28.0%, -16.0%      45.9%, -0.4%
==================  =================  =================

The share is under the 90% target. Split over the nets, the spread of
log(extracted/estimated) has a standard deviation of 0.17 at both levels;
the capacitance per micron that each net's neighbours give it has 0.19
(partition) and 0.23 (top), routed against estimated length 0.13 and 0.17,
and the two partly cancel. With an exact length, 36.5% and 27.5% of nets
would lie within 10%; with an exact capacitance per micron, 59.9% and
43.1%. No per-layer value reaches the target, so the item stays pending.

Results
=======

Table 3 compares the partition before and after. Flow figures are the
flow's own 6_final timing; sign-off figures are from
``signoff run`` of the rebuilt layout.

===============================  ==============  ==============
Figure                           Run 06          Run 07
===============================  ==============  ==============
Flow setup at 6_final            +0.58 ns        +0.97 ns
Sign-off setup                   +0.058 ns       +1.010 ns
Flow hold at 6_final             +0.10 ns        +0.10 ns
Sign-off hold                    +0.078 ns       +0.096 ns
Slack at ``A_DIN[63]``           +0.058 ns       +1.085 ns
Stage margins                    2 endpoints     none in window
Sign-off verdict                 PASS (28)       29 passed, record
===============================  ==============  ==============

The flow's final setup lies 40 ps under sign-off's, on the pessimistic
side, and hold within 4 ps. The record check failed only because power and
setup slack moved from the recorded figures; they are recorded anew.

Not closed here: ``A_DIN[63]`` still reads 0.43, 0.67 and 0.45 ns more
slack after the margin at placement, after the tree and at global route
than at extraction. It lies 1.08 ns from failing, outside the check's
100 ps window, so the check passes, but the estimate of those wires is
still light. The stricter antenna deck was not run in this run.
