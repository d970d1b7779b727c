.. ===========================================================================
.. 18_closing_run.rst
.. Closing run of all releases with release 2.1's top ECO
.. ===========================================================================

======================================
Run 18: closing run of all releases
======================================

Run 18 is one ``make signoff`` in a fresh clone at commit 2bb9eca with
an empty build folder under /var/cache, started at 04:57 UTC. It built
the shared steps once and then ran two chains side by side: release 1.0
and then 1.1, and release 2.1 and then 2.0. Whole sign-off runs went one
at a time behind a lock; release 2.1's applied the release bars
(``--release``), so they are its release runs, R4. CI (``.ci/run`` with
HOME unset) passed on the same commit in a fresh clone beside the run's
start: 42 steps, 1,404 s.

Digests
=======

Each release's recorded digests were compared after its layout and
before its checks. Release 2.1 came out bit for bit: its partition as in
run 16 (DEF ``0f0cf747c506a0e0``, GDS ``1d2ca954f0a2fa40``) and its top
as in run 17's trial t9 (DEF ``a44e6782a7d6bb2e``, GDS
``c6769d4ebfc76073``), with both hand-off SDCs. Run 17's ECO steps were
therefore built from a clean checkout exactly as tried on a copy of run
16's routed top. Releases 1.0 (partition
``b9aae37e905e66c1``, top ``354ae838348e3a98``), 1.1 (top
``7deb13bce9d3e1a8``) and 2.0 matched their records too, with their
hand-off SDCs.

Results
=======

Table 1 gives the sign-off runs. Times include the wait for the lock.

Every configuration gave SIGNOFF PASS, and its figures equal run 16's
(release 2.1's top: run 17's).

.. list-table:: Table 1. Sign-off runs of run 18
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Time
   * - dde_partition (1.x)
     - SIGNOFF PASS, 30 checks
     - +1.010, +0.096
     - 1,531 s
   * - dde_top (1.0)
     - SIGNOFF PASS, 31 checks
     - +0.252, +0.108
     - 2,532 s
   * - dde_top_excise (1.1)
     - SIGNOFF PASS, 32 checks
     - +0.208, +0.109
     - 1,974 s
   * - dde_partition_spare (2.1), release bars
     - SIGNOFF PASS, 30 checks
     - +0.365, +0.082
     - 2,024 s
   * - dde_top_spare (2.1), release bars
     - SIGNOFF PASS, 31 checks
     - +0.127, +0.080
     - 3,095 s
   * - dde_partition_150 (2.0)
     - SIGNOFF PASS, 30 checks
     - +0.379, +0.077
     - 1,557 s
   * - dde_top_150 (2.0)
     - SIGNOFF PASS, 31 checks
     - +0.174, +0.100
     - 1,652 s

Two mutant verdicts differ from run 16 on the same draw. In release 2.1's
partition, mutant 19 (``u_write.offset[2]`` stuck at 0 in the write keep
logic), which only the partition's own bench catches, survives, because
the release bars leave that extra bench out of the count (28 of 30, 29 in
run 16). In release 1.0's top, sign-off's proof of mutant 30 (bit 1 of a
comparison in ``u_input.half_state_next``) did not decide within its time,
so it counts as a survivor (26 of 30, 27 in run 16, where it was proved
equivalent). Both pass the bars.

Own checks
==========

Every own check passed on every release, RC correlation aside, which
fails as before (release 2.1: 44.0% of the partition's and 47.9% of the
top's nets within 10%). On release 2.1 (``signoff/reports/own_checks_spare.txt``):
flat timing in both modes and corners (func slow setup +0.137 ns, fast
hold +0.066 ns), the flat clock tree (insertion 4.001 ns, skew 0.568 ns,
top level 0.323 ns from 3.679 to 4.001 ns, partitions 0.152 ns), stage
margins at both levels, IR split 0.13%, scan shift through every chain
(partition 3,554 scan flops, top 16,382), the strict antenna deck at both
levels (no net over 200), the four-state netlist check, and the spare and
west-strip checks on both final layouts (77 and 32 clusters; farthest
logic 193.8 and 212.2 um; 208 and 64 spare flops on chains of their own
clock). ``make spare-lists`` wrote the committed cluster lists again,
unchanged. The slew report on the top (``make slew-report``) gave
0.825 ns at the copies' data pins, 0.726 ns at the scan data pins,
0.773 ns on the ``scan_en`` distribution and 0.820 ns on ``scan_mode``'s,
in both modes, none over 1.0 ns.

Release runs R4
===============

Release 2.1's two whole runs in run 18 applied the release bars, under
which nothing may be open: SIGNOFF PASS for ``dde_partition_spare`` (30
checks) and ``dde_top_spare`` (31 checks), with ``record`` comparing
every figure with ``runs/signoff.csv`` (17 and 20 items). Under the
release bars sign-off leaves out the kit's extra DRC rules for a release
of over 10,000 cells. They ran and passed on release 2.1's partition in
run 16 (same digests). On its top they were run after run 18 by
``signoff run signoff/dde_top_spare.toml --only drc`` on run 18's build,
outside the release bars: PASS, 3 of 3 items, the extra rules included, in 1,874 s (``signoff/reports/dde_top_spare_drc_extra.txt``). A first try of the same on trial
t9's build, with two cores, ran the kit's whole deck as one job and was
stopped after 108 minutes to make way for it.

Views
=====

``make views-dde_partition-2.1 views-dde_top-2.1`` on run 18's build
wrote ``build/views/dde_partition-2.1/`` and ``build/views/dde_top-2.1/``
(GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, each
Liberty view written in a session of its own, netlist, and the SDC of
each mode) in 13 s. The same target on trial t9's build gave the same
files, GDS write dates aside.

Wall time
=========

``make signoff`` ended after 12,231 s (3 h 23 min) from its start at
04:57 UTC, with 21 steps passed and 2 failed in chain 1.x and 29 passed
and 2 failed in chain 2.x. The four failed steps are the RC correlation
checks of releases 1.0, 1.1, 2.0 and 2.1 (``signoff/pending``); every
other step passed, and the run's last line is ``Sign-off of releases 1.0
1.1 2.0 2.1: 3 h 23 min, FAIL, see the summaries above``, which names the
RC correlation steps.
