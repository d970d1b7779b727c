.. ===========================================================================
.. 16_release_2_1.rst
.. Closing run of all releases with release 2.1
.. ===========================================================================

=====================================
Run 16: closing run with release 2.1
=====================================

Run 16 is one ``make signoff`` in a fresh clone at commit 3eb4825 with an
empty build folder under /var/cache. It built the shared steps once
(platform, release 1.1's patched sources, the grade's and release 2.1's
sources, every synthesis) and then ran two chains side by side: release
1.0 and then 1.1, and release 2.0 and then 2.1. Whole sign-off runs went
one at a time behind a lock. CI (``.ci/run`` with HOME unset) passed on
the same commit in a fresh clone in 23 minutes, 42 steps, while the run
started.

Digests
=======

Each release's recorded digests were compared after its layout and
before its checks. Releases 1.0 (partition ``b9aae37e905e66c1``, top
``354ae838348e3a98``), 1.1 (top ``7deb13bce9d3e1a8``) and 2.0 (partition
``e8e1c9c6e36a4c14``, top ``080366e68bc60453``) came out bit for bit, with
their hand-off SDCs, so the flow scripts of release 2.1, which act only
where its settings name them, left the older layouts as they were. Release
2.1 had no record yet: its step recorded the final DEF, GDS (dates zeroed)
and hand-off SDC of both levels, which ``signoff/release_digests.txt`` now
holds (partition DEF ``0f0cf747c506a0e0``, top DEF ``9f20e3c627354d8a``).

Release 2.1 differs from trial t8 of run 15: after t8 the hook and the
check were changed to count a spare for a control unit anywhere within
reach of the unit's cells, which moves the extra clusters of the control
units, so run 16's layouts of both levels are new (t8's DEF digests were
``83203acd17ed6c9e`` and ``cdd7c5efd5d39b12``).

Results
=======

Table 1 gives the sign-off runs. Times include the wait for the lock.

.. list-table:: Table 1. Sign-off runs of run 16
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Time
   * - dde_partition (1.x)
     - SIGNOFF PASS, 30 checks
     - +1.010, +0.096
     - 1,497 s
   * - dde_top (1.0)
     - SIGNOFF PASS, 31 checks
     - +0.252, +0.108
     - 3,320 s
   * - dde_top_excise (1.1)
     - SIGNOFF PASS, 32 checks
     - +0.208, +0.109
     - 2,215 s
   * - dde_partition_150 (2.0)
     - SIGNOFF PASS, 30 checks
     - +0.379, +0.077
     - 2,828 s
   * - dde_top_150 (2.0)
     - SIGNOFF PASS, 31 checks
     - +0.174, +0.100
     - 3,705 s
   * - dde_partition_spare (2.1)
     - SIGNOFF FAIL, 29 checks passed, ``record`` failed
     - +0.365, +0.082
     - 1,367 s
   * - dde_top_spare (2.1)
     - SIGNOFF FAIL, 28 checks passed; ``slack``, ``levels`` and
       ``record`` failed
     - -0.024, +0.100
     - 2,222 s

Release 2.1's configurations had no row in ``runs/signoff.csv``, which
sign-off's ``record`` check compares a run with, so both whole runs failed
that check. The rows were written afterwards by ``signoff run --record``
with ``--only lock,design,size,bench,slack,exceptions,power`` on run 16's
build (partition setup +0.365 ns and hold +0.082 ns, as in the whole run;
top setup -0.024 ns). The top misses setup by 0.024 ns on one endpoint,
from the core reset synchronizer beside the clock pin to
``u_part0/core_rst_n``, whose setup in the partition's view is 1.01 ns.
The flow read this group at +0.06 ns, and its routed repair, which aims
at +0.15 ns, stopped short. Trial t7 missed the same path by 0.040 ns;
t8 passed it. The miss stands in ``signoff/pending``.

Own checks of releases 1.0, 1.1 and 2.0 pass as in run 14, RC correlation
aside (release 1.0 partition 45.2%, top 43.6%; release 1.1 top 43.0%;
release 2.0 partition 44.7%, top 43.5%). On release 2.1's layouts, scan shift (every chain, the spare flops
included: 8 chains of 444 to 445 flops at the partition, 16,382 scan flops
at the top), IR split (0.13%), the four-state reset check and the strict
antenna deck at both levels pass; the last two were run by hand on run
16's build (``make check-xprop-netlist`` and ``make owncheck-antenna`` with
release 2.1's inputs and folders of their own) while the chain ran its
own antenna step, and the chain was stopped after its scan step to end
the session. Flat timing misses setup by
0.018 ns on the same reset path and the flat clock check misses the top's
level skew (0.379 ns, earliest ``u_bcast_p2.wr_offset[0]`` at 3.623 ns,
latest ``u_read_p0.rd_step[11]`` at 4.001 ns; flat skew 0.569 ns and
insertion 4.001 ns pass). Stage margins fail at the top's placement on
``u_part0/core_rst_n``, which placement reads 0.590 ns better than
extraction after its margin. RC correlation reads 44.0% and 47.9%. The
top's ``levels`` check failed only because the partition's report failed
on ``record``.

Spare cells
===========

The placed-design check on the final layouts (``make spare-lists``,
which also writes ``doc/spare/``) gives:

- partition: 32 clusters, 544 cells, 64 core_clk flops, every one of
  16,796 cells of the netlist within 212.2 um of a cluster;
- top: 77 clusters (27 of both clocks), 1,417 cells, 154 core_clk and 54
  hclk flops, every one of 3,040 cells within 193.8 um of a cluster;
- every spare flop on a chain of its own clock, gates and ties
  ``dont_touch``, flops free, every spare fixed;
- control units: partition write, read and drain 48, 64 and 59 spare
  flops within reach (target 4); top register bridge 19 core_clk and 17
  hclk, AHB-Lite slave 24 hclk and 29 core_clk, sequencer 49, drain 56
  (target 8), with 107 to 352 spare gates (targets 20 and 40).

Slew
====

Table 2 gives the largest slews of release 2.0's and 2.1's tops at the slow
corner in both modes (``make slew-report`` on each release's sign-off
outputs). Release 2.0's second-stage copies have 309 data pins over
1.0 ns, and 18 scan data pins of its chains lie over 1.0 ns (largest
1.208 ns at ``u_broadcast.trunk_data[102]``'s ``SCD``). These chain nets are
what sign-off's electrical check reads in the shift mode, where they
switch. t18's layout no longer exists, so its 15 scan-mode pins at
1.47 ns could not be named; the chain nets are the only scan nets of
release 2.0 over 1.0 ns and are taken to be their kind. Release 2.1 has
none over 1.0 ns.

================================  ====================  ===================
Nets                              Release 2.0 (ns)      Release 2.1 (ns)
================================  ====================  ===================
``scan_en`` distribution          0.945                 0.773
``scan_mode`` distribution        0.909                 0.820
Scan data pins of the chains      1.208 (18 over 1.0)   0.722
Second-stage copies' data pins    2.399 (309 over 1.0)  0.825
================================  ====================  ===================

Not run
=======

``signoff run --release`` on release 2.1's configurations (release runs
R4) was not run: the top misses setup, so it cannot pass, and the session
had no time for the two whole runs. ``make views`` for release 2.1 was not
run. The chain's own steps after the scan shift (antenna deck, four-state
check, the placed-design checks on the final layouts and the cluster
lists) were stopped; the placed-design checks and the cluster lists were
run by hand on the build before (``make spare-lists``), the others as
above. The whole ``make signoff`` therefore has no wall time of its own:
the chains had run 3 h 35 min when they were stopped.
