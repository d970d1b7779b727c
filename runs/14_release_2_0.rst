.. ===========================================================================
.. 14_release_2_0.rst
.. Closing run of all releases and release 2.0's release runs
.. ===========================================================================

=========================================
Run 14 and release runs R3: release 2.0
=========================================

Run 14
======

Run 14 is one ``make signoff`` in a fresh clone at commit 9b774f8 with an
empty build folder under /var/cache. It rebuilt release 1.0 and signed off
both levels with the own checks, built release 1.1's ECO on the routed top
and signed it off with its own checks, and then laid out the 150 MHz grade
(partition first), signed off both grade configurations and ran every own
check on the grade's layouts. It took 122 minutes. CI (``.ci/run``
with HOME unset) passed on the same commit in a fresh clone in 7.8
minutes, 27 steps, and again on commit 93af78d (the bench case of the
grade's mutant) in 8.5 minutes.

Table 1 gives the steps and their results.

.. list-table:: Table 1. Steps of run 14
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Sign-off, dde_partition (release 1.x)
     - SIGNOFF PASS, 30 checks
     - 741 s
   * - Sign-off, dde_top (release 1.0)
     - SIGNOFF PASS, 31 checks
     - 938 s
   * - Own checks, release 1.0
     - all pass but RC correlation (listed)
     - 12 min, 11 of it the antenna deck
   * - ECO layout (route-excise)
     - built
     - 17 s
   * - Sign-off, dde_top_excise (release 1.1)
     - SIGNOFF PASS, 32 checks
     - 1,145 s
   * - Own checks, release 1.1
     - all pass but RC correlation (listed)
     - 15 min, 14 of it the antenna deck
   * - Layout, dde_partition_150, and its views
     - built
     - 96 s
   * - Sign-off, dde_partition_150
     - SIGNOFF PASS, 30 checks
     - 725 s
   * - Layout, dde_top_150
     - built
     - 126 s
   * - Sign-off, dde_top_150
     - SIGNOFF PASS, 31 checks
     - 952 s
   * - Own checks, release 2.0
     - all pass but RC correlation (listed)
     - 13 min, 12 of it the antenna deck

Releases 1.0 and 1.1
====================

Table 2 compares the final DEF and hand-off SDC digests (first 16 hex
digits of SHA-256) of releases 1.0 and 1.1 with run 12. Every one is
equal, so both releases were rebuilt bit for bit. Their constraints, RTL,
model, bench descriptions, platform settings and level settings have not
changed since run 12's commit (``git diff d643612`` on those paths is
empty), and the shift-mode SDC of each view is the constraints file
itself. The flow scripts gained the grade's own scripts and steps that run
only where the grade's settings name them, and the synthesis script a
constraints file that the grade names; Table 2 shows that release 1.x's
results did not move.

.. list-table:: Table 2. Digests of releases 1.0 and 1.1
   :header-rows: 1

   * - File
     - Run 12
     - Run 14
   * - Partition, 6_final.def
     - b9aae37e905e66c1
     - b9aae37e905e66c1
   * - Partition, 6_final.sdc (hand-off func SDC)
     - 64949270d4701226
     - 64949270d4701226
   * - Release 1.0 top, 6_final.def
     - 354ae838348e3a98
     - 354ae838348e3a98
   * - Release 1.0 top, 6_final.sdc
     - e1dbf2bc377e3250
     - e1dbf2bc377e3250
   * - Release 1.1 top, 6_final.def
     - 7deb13bce9d3e1a8
     - 7deb13bce9d3e1a8
   * - Release 1.1 top, 6_final.sdc
     - e1dbf2bc377e3250
     - e1dbf2bc377e3250

Release 2.0
===========

The grade's layouts of run 14 are those of run 13's t19: the final DEF
digests of the partition (e8e1c9c6e36a4c14) and of the top
(080366e68bc60453) equal those of the working build, so the grade too
rebuilds bit for bit. Table 3 gives the figures of both grade
configurations and of the own checks on their layouts.

.. list-table:: Table 3. Release 2.0 in run 14
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, slow corner
     - +0.379 ns
     - +0.174 ns
   * - Hold, fast corner
     - +0.077 ns
     - +0.100 ns
   * - Flat timing, func, slow and fast
     - \-
     - setup +0.181 ns, hold +0.077 ns
   * - Flat clock tree
     - skew 0.195 ns in the partition
     - insertion 3.444 ns, skew 0.347 ns, top 0.283 ns
   * - IR split
     - 0.03%
     - 0.05% (0.08% in all)
   * - Stage margins
     - no endpoint within 100 ps at extraction
     - no endpoint within 100 ps at extraction
   * - Scan shift
     - 8 chains, 3,490 flops
     - 9 chains, 15,918 flops
   * - Strict antenna deck
     - no net over 200
     - no net over 200
   * - RC correlation (wire capacitance)
     - 44.7% (missed, listed)
     - 43.5% (missed, listed)
   * - Power, workload
     - 19.74 mW
     - 95.5 mW with the partitions
   * - Mutants
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20

The stage margins pass because no endpoint lies within 100 ps of failing at
extraction, so there was nothing to compare; this holds for every release
so far. The one control mutant that survived the grade's draw is caught by
the bench of commit 93af78d (README, Verification). Report excerpts are in
``signoff/reports/dde_partition_150.txt``, ``dde_top_150.txt`` and
``own_checks_150.txt``.

Release runs R3
===============

``signoff run --release`` on run 14's build, one configuration after the
other, gave SIGNOFF PASS for ``signoff/dde_partition_150.toml`` (30
checks; setup +0.379 ns, hold +0.077 ns) and ``signoff/dde_top_150.toml``
(31 checks; setup +0.174 ns, hold +0.100 ns), with the figures of run 14.
At a release the top's bench is its own bench alone, and its mutant draw
there still names the control survivor of run 14's bench, which the
bench of commit 93af78d catches. Excerpts are in
``signoff/reports/release_2.0_*.txt``.
