.. ===========================================================================
.. 24_closing_run.rst
.. Closing make signoff of releases 1.0 to 3.0
.. ===========================================================================

==========================================
Run 24: closing run of releases 1.0 to 3.0
==========================================

Run 24 is one ``make signoff`` from a fresh clone of commit 53e5f00 with
an empty build folder and ``HOME`` set, started at 22:34. It built the
shared steps (release 2.2's and 3.0's sources among them), ran release
1.1's mutants alone, and then the two chains side by side: releases 1.0,
1.1 and 2.0, and releases 2.1, 2.2 and 3.0, with at most two whole
sign-off runs at once at 7 jobs each. The chain of releases 2.1 to 3.0
ended at 00:09. The run ended after 2 h 2 min, against 1 h 32 min for
run 22 and the limit of 2 h 30 min. The summary line read
``Sign-off of releases 1.0 1.1 2.0 2.1 2.2 3.0: 2 h 2 min, FAIL, see the summaries above``,
and it named release 3.0 as not compared, since commit 53e5f00 held no
digests for it.

Release 1.0's chain now also runs the placement checks that CI ran
before on its partition (``ci-flow``, ``check-faults``, the equivalence
of the placed partition and its planted fault, early sign-off), and
release 2.1's those of its partition and top (spare cells and their
planted faults, equivalence, early sign-off, the west strip after
legalisation and its planted fault). All passed.

Results
=======

Every release was rebuilt bit for bit: the digest steps compared releases
1.0 to 2.2 with ``signoff/release_digests.txt`` and passed, and release
3.0's step recorded its final DEF, GDS and hand-off SDC, which equal run
23's build and are now committed. Table 1 gives the whole sign-off runs.
Those of releases 2.1, 2.2 and 3.0 applied the release bars, so they are
also the release runs R4, R5 and R6.

.. list-table:: Table 1. Whole sign-off runs of run 24
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Mutants (all, control)
     - Time (s)
   * - dde_partition
     - SIGNOFF PASS
     - +1.010, +0.096
     - 29/30, 20/20
     - 849
   * - dde_top
     - SIGNOFF PASS
     - +0.252, +0.108
     - 28/30, 20/20
     - 1038
   * - dde_top_excise
     - SIGNOFF PASS
     - +0.208, +0.109
     - 27/30, 20/20
     - 1169
   * - dde_partition_150
     - SIGNOFF PASS
     - +0.379, +0.077
     - 29/30, 20/20
     - 622
   * - dde_top_150
     - SIGNOFF PASS
     - +0.174, +0.100
     - 27/30, 20/20
     - 839
   * - dde_partition_spare (R4)
     - SIGNOFF PASS
     - +0.365, +0.082
     - 28/30, 20/20
     - 391
   * - dde_top_spare (R4)
     - SIGNOFF PASS
     - +0.127, +0.080
     - 27/30, 20/20
     - 676
   * - dde_top_faults (R5)
     - SIGNOFF PASS
     - +0.127, +0.080
     - 27/30, 20/20
     - 617
   * - dde_partition_compact (R6)
     - SIGNOFF PASS, 30 checks
     - +0.576, +0.083
     - 28/30, 20/20
     - 341
   * - dde_top_compact (R6)
     - SIGNOFF PASS, 31 checks
     - +0.276, +0.006
     - 27/30, 20/20
     - 441

The whole runs took longer than in run 22 (849 s against 605 s for
release 1.0's partition), since release 3.0's steps ran in the second
chain beside them.

Release 3.0
===========

Both compact configurations passed every check under the release bars,
with their goals: die area 1,096,449 um2 against 1.10e6 and
6,449,240 um2 against 6.50e6, 125 results per 1,000 cycles per lane, with
and without a mask at the top, and records equal to the rows of
``runs/signoff.csv`` (``signoff/reports/dde_partition_compact.txt`` and
``dde_top_compact.txt``). The top's level check found the partition's
whole run passed. Power with the workload is 103.01 mW for the top with
its partitions and 20.60 mW for one partition.

Every own check on release 3.0's layouts passed but RC correlation
(``signoff/reports/own_checks_compact.txt``): flat timing func slow setup
+0.262 ns, fast hold +0.007 ns, shift met at both corners; the flat clock
tree (insertion 3.382 ns, skew 0.306 ns, top level 0.306 ns, partitions
0.094 ns); stage margins; IR split 0.10%; scan shift through the nine top
chains and the eight of the partition; the strict antenna deck at both
levels; the four-state reset of the netlists; spare reach (worst 212.2 um
in the partition, 200.8 um at the top); the west strip; and no cell that
drives nothing (22,789 cells and 275 open spare gates in the partition,
10,862 cells and 715 spare gates at the top). The outline check failed as
it must on the planted 175-row core, and the driver check on the planted
clock buffer and data cell at both levels, passing the planted spare
gate. RC correlation read 43.3% of the partition's and 47.5% of the top's
nets within 10%, against 90%, and stays pending.

``make views-dde_partition-3.0 views-dde_top-3.0`` built both folders on
run 23's build, whose final files equal run 24's.

The steps that failed are the six RC correlation steps, one for each
release's layouts, and no other: 101 steps passed in the two chains,
with the shared and mutants steps before them.

Not checked
===========

The release bars leave out the kit's extra DRC rules on a design of over
10,000 cells and the partition's own bench in the mutant count; neither
was run on release 3.0 outside the bars. The seed 4 and 5 mutant draws
on release 3.0 ran outside this run (README, Verification).
