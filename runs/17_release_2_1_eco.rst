.. ===========================================================================
.. 17_release_2_1_eco.rst
.. Release 2.1's top: the core reset relay and the level skew on the
.. extracted tree
.. ===========================================================================

========================================================
Run 17: release 2.1's top, reset relay and level skew
========================================================

Run 16 left release 2.1's top with two misses: sign-off setup of
-0.024 ns on one endpoint, u_core_reset.stage2 to u_part0/core_rst_n, and
the top's registers spread over 0.379 ns on the extracted tree against
the level's share of 0.35 ns. Run 17 reads both on run 16's routed top
and adds two steps to the top's timing ECO (``eco.tcl``), which the
flow runs on the routed database before the routed repair. The trial,
t9, ran the ECO stage alone on a copy of run 16's routed top (the flow
variant ``spare``, digest ``9f20e3c627354d8a`` before the ECO) at commit
69c6bc8's flow scripts, four threads, 49 s.

The reset relay
===============

The core reset synchronizer stands beside the clock pin at the middle of
the south edge, at (2013, 113) um. The partitions' ``core_rst_n`` pins lie
on their outer edges, u_part0's at (370, 1602) um, so its relay runs west
along the south channel and north up the west channel, about 3.6 mm. In
run 16's extracted timing it held 18 repeaters after the synchronizer's
scan bypass mux and arrived 2.5 ns after the mux. The repeaters stood 238,
9, 249, 468, 149, 298, 12, 235, 234, 262, 5, 252, 11, 6, 9, 470 and 36 um
apart: repair rounds at placement, after the tree and on the routed
wires had each buffered the relay again from where the last had left it,
and at (137, 638) um a buf_1, buf_2, buf_4 and buf_16 stood in a row. The
partition's view asks 1.04 ns of setup at core_rst_n, since the pin fans
out to the reset tree inside the partition, and sizing alone could not
recover the seven stages that stood together, which is why the routed
repair stopped short of its 0.15 ns aim (it read +0.06 ns; sign-off read
-0.024 ns).

``relay_collapse.tcl`` walks each relay back from the pins that
RELAY_SINKS names (``u_part*/core_rst_n``) to the first gate that is not
a buffer, and keeps only the last buffer of each run whose buffers stand
within RELAY_MERGE_DISTANCE (40 um) of the one before. On run 16's top it
removed nine buffers: seven on the relays to u_part0 and u_part1 and two
at the root of u_part3's. The relay to u_part2 is built from inverters
and was left alone. The routed repair then sized and buffered the merged
nets on their extracted wires.

The level skew
==============

On run 16's extracted tree the top's late registers were those of the
clock gate ``_0493_`` (u_read_p0's read-step registers): leaves 1 and 3
at 3.935 ns and leaf 2, whose registers spread over 200 um, at 4.001 ns.
The early ones were u_bcast_p2's registers at the east channel, from
3.623 ns. The routed gate-tap round had moved four of ``_0493_``'s leaves
up the tree but found no earlier net under the fanout limit for the
other three, and it had taken nine leaves off the pads that the padding
after the tree had given them on placement parasitics, since on the
extracted tree those leaves were late.

``leaf_padding.tcl`` now has a routed mode (LEAF_PAD_ROUTED), which the
ECO runs after the gate taps on the extracted arrivals: one round,
window LEAF_PAD_ROUTED_WINDOW (0.28 ns) below the level's late arrival,
and no pad on a leaf whose latest register lies within
LEAF_PAD_ROUTED_ROOM (0.15 ns) of that arrival, so that no pad makes the
late end later. The pads are legalized with every other cell held where
it is. On run 16's top it padded 62 leaves (late arrival 4.076 ns in the
flow's extraction, bound 3.796 ns).

Results of trial t9
===================

In its first round the routed repair after the two steps inserted 2
buffers and resized 4 cells for setup, and inserted 203 hold buffers and
resized 33 cells for hold; the flow read setup +0.158 ns and hold
+0.104 ns after its second round.

.. list-table:: Table 1. Release 2.1's top before and after the ECO steps
   :header-rows: 1

   * - Figure
     - Run 16
     - Trial t9
   * - Sign-off setup, func slow (ns)
     - -0.024
     - +0.127
   * - Sign-off hold (ns)
     - +0.100
     - +0.080
   * - core_rst_n slack at u_part0 / u_part1 / u_part2 / u_part3 (ns)
     - -0.02 / +0.31 / +0.93 / +0.48
     - +0.60 / +0.82 / +0.91 / +0.56
   * - Flat timing, func slow setup / hold (ns)
     - -0.018 / +0.268
     - +0.137 / +0.268
   * - Flat timing, func fast hold (ns)
     - +0.066
     - +0.066
   * - Top level skew, flat check (ns, share 0.35)
     - 0.379
     - 0.323
   * - Power (mW)
     - 104.05
     - 104.26

Trial t9 was judged by ``signoff run --only slack,electrical,clocks,sdc``
(all four pass; the slack check asked for the pending row of the setup
miss to be removed, since nothing failed under it), by the own flat
timing and clock tree check in both modes and corners (all pass, flat
skew 0.568 ns, insertion 4.001 ns), by the stage-margin check (passes;
no endpoint lies within 0.1 ns of failing) and by the placed-design
spare and west-strip checks on the final layout (pass: 77 clusters,
1,417 cells, worst reach 193.8 um, 208 spare flops on chains of their
own clock). The partition is unchanged (run 16's digests).

t9's final DEF and GDS digests (``a44e6782a7d6bb2e``,
``c6769d4ebfc76073``) replace run 16's top lines in
``signoff/release_digests.txt``, and its figures were written to
``runs/signoff.csv`` by ``signoff run --record --only`` with the checks
that give them, for both 2.1 configurations. The closing run (run 18)
builds release 2.1 again from a clean checkout and compares both.
