.. ===========================================================================
.. 26_closing_run.rst
.. Closing make signoff of releases 1.0 to 3.1
.. ===========================================================================

==========================================
Run 26: closing run of releases 1.0 to 3.1
==========================================

Run 26 is one ``make signoff`` from a fresh clone of commit 5a45390 with
an empty build folder and ``HOME`` set, started at 04:16. It built the
shared steps (release 3.1's sources among them), ran release 1.1's mutants
alone, and then three chains side by side: releases 1.0 and 1.1, releases
2.0, 2.1 and 2.2, and releases 3.0 and 3.1, with at most three whole
sign-off runs at once at 5 jobs each. The chain of releases 1.0 and 1.1
ended at 05:36, that of releases 3.0 and 3.1 at 05:39, and that of
releases 2.0, 2.1 and 2.2 at 06:09. The run ended after 1 h 53 min,
against 2 h 2 min for run 24 with two chains and the limit of 3 h. The
summary line read
``Sign-off of releases 1.0 1.1 2.0 2.1 2.2 3.0 3.1: 1 h 53 min, FAIL, see the summaries above``,
and it named release 3.1 as not compared, since commit 5a45390 held no
digests for it. The chains passed 27, 50 and 57 steps; the seven steps
that failed are the RC correlation checks of every release. A run of the kit's extra DRC rules
on release 3.1's top went beside it from 04:27 (``make drc-extra``, outside
the chains).

Release 1.0's chain now ends with the own checks' planted faults
(``owncheck-planted``), which passed: each check failed on its bad input.
Release 3.0's chain now also runs the placement checks that CI ran before
on its levels (placed-design, floorplan and outline checks with their
planted faults, spare cells and their planted faults, equivalence of the
placed partition and its planted fault, early sign-off of both levels).
All passed.

Results
=======

Releases 1.0 to 3.0 were rebuilt bit for bit: the digest steps compared
them with ``signoff/release_digests.txt`` and passed. Release 3.1's step
recorded its final DEF, GDS and hand-off SDC, which equal run 25's build
and are now committed. Table 1 gives the whole sign-off runs. Those of
releases 2.1 to 3.0 and release 3.1's partition applied the release bars,
so they are also the release runs. Release 3.1's top ran without them,
since its power goal is open.

.. list-table:: Table 1. Whole sign-off runs of run 26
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
     - 824
   * - dde_top
     - SIGNOFF PASS
     - +0.252, +0.108
     - 28/30, 20/20
     - 992
   * - dde_top_excise
     - SIGNOFF PASS
     - +0.208, +0.109
     - 27/30, 20/20
     - 1088
   * - dde_partition_150
     - SIGNOFF PASS
     - +0.379, +0.077
     - 29/30, 20/20
     - 767
   * - dde_top_150
     - SIGNOFF PASS
     - +0.174, +0.100
     - 27/30, 20/20
     - 1024
   * - dde_partition_spare
     - SIGNOFF PASS
     - +0.365, +0.082
     - 28/30, 20/20
     - 438
   * - dde_top_spare
     - SIGNOFF PASS
     - +0.127, +0.080
     - 27/30, 20/20
     - 643
   * - dde_top_faults
     - SIGNOFF PASS
     - +0.127, +0.080
     - 27/30, 20/20
     - 657
   * - dde_partition_compact
     - SIGNOFF PASS
     - +0.576, +0.083
     - 28/30, 20/20
     - 413
   * - dde_top_compact
     - SIGNOFF PASS
     - +0.276, +0.006
     - 27/30, 20/20
     - 593
   * - dde_partition_lowpower
     - SIGNOFF PASS
     - +0.558, +0.085
     - 28/30, 20/20
     - 389
   * - dde_top_lowpower
     - SIGNOFF OPEN (goals: power_mw 98.558 mW, at most 97.0)
     - +0.191, +0.066
     - 27/30, 20/20
     - 1053

Release 3.1 draws 98.558 mW with the workload, its partition 19.746 mW
(release 3.0: 103.010 and 20.603 mW). Every own check on release 3.1's
layouts passed but RC correlation (``signoff/reports/own_checks_lowpower.txt``):
flat timing func slow setup +0.189 ns, fast hold +0.066 ns, shift met at
both corners; the flat clock tree (insertion 3.778 ns, skew 0.649 ns, top
level 0.302 ns, partitions 0.152 ns); stage margins; IR split 0.13%; scan
shift through the nine top chains and the eight of the partition; the
strict antenna deck at both levels; the four-state reset of the netlists;
spare reach (worst 207.7 um in the partition, 208.6 um at the top); the
west strip; and no cell that drives nothing (23,002 cells and 297 open
spare gates in the partition, 11,428 and 726 at the top). RC correlation
reads 43.7% in the partition and 48.3% at the top. The power breakdowns
of releases 3.0 and 3.1 and the placed power of both levels of both
releases ran in release 3.1's steps (specification, section 14), and the
placed-power check failed on its empty activity.

The top's record row was renewed after the run (``signoff run
signoff/dde_top_lowpower.toml --record --only ...`` on this build), since
the final top differs from run 25's whole run by the removal of the
unloaded tree buffers.

The kit's extra DRC rules
=========================

``make drc-extra-CONFIG`` ran the kit's extra DRC rules, which the release
bars leave out at this size, on the final layouts of releases 3.0 and 3.1
at both levels (runs 25 and 26, on builds equal to run 26's). Release
3.0's partition passed (3 of 3 items, 778 s), its top passed (3 of 3,
1,226 s), and release 3.1's partition passed (3 of 3, 835 s), each with
the SRAMs taken as black boxes, the top's partitions as their own runs,
and density not checked (``signoff/reports/*_drc_extra.txt``). On release
3.1's top the run, started beside run 26 with 2 jobs, ran its extra rules
as one deck, which had not ended after 2 h 35 min (20 GB) and was stopped,
so it gave no verdict. Its back-end deck, which ended, had flagged
``metal1_pin_Offgrid`` on at least 16,384 shapes (the report's limit),
in groups of 144 at x of about 600 to 700 um and 3,400 to 3,500 um, inside
the partitions' area, where the same deck found none on release 3.0's top
nor on release 3.1's partition alone. The partitions sit where they sit in
release 3.0's top, and the SRAM cells keep their names in both GDS files.
With 2 jobs the extra rules ran as one deck, and with 3 (release 3.0's
top) or 4 as separate decks, so the flags may come from the run's mode
rather than the layout; that was not shown. A second run with 4 jobs,
started after run 26, had not ended when the session stopped. The cause is
not traced; the item is open.

Not checked
===========

RC correlation misses at every level, as before. Release 3.1's power goal
is open (``signoff/pending``). The views of release 3.1 are not among
the chains' steps; ``make views-dde_partition-3.1 views-dde_top-3.1``
wrote them after the run from a build whose final files equal run 26's.
