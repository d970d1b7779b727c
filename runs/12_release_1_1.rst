.. ===========================================================================
.. 12_release_1_1.rst
.. Closing run of both releases and release 1.1's release runs
.. ===========================================================================

=========================================
Run 12 and release runs R2: release 1.1
=========================================

Run 12
======

Run 12 is one ``make signoff`` in a fresh clone at commit d643612 with an
empty build folder under /var/cache. It rebuilt release 1.0 (synthesis,
layout of both levels with the top's timing ECO stage), signed off the
partition and the top and ran the own checks, then built ECO 1 on the
routed top, signed off its configuration and ran the own checks on its
layout. It took 60.5 minutes. The final DEF files of the partition, of
release 1.0's top and of release 1.1's top had the digests of the working
build, so the layouts of runs 10 and 11 were made again bit for bit.

Table 1 gives the steps and their results.

.. list-table:: Table 1. Steps of run 12
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Sign-off, dde_partition
     - SIGNOFF PASS, 30 checks
     - 668 s
   * - Sign-off, dde_top (release 1.0)
     - SIGNOFF PASS, 31 checks
     - 773 s
   * - Own checks, release 1.0
     - all pass but RC correlation (listed)
     - 10.5 min, 10 of it the antenna deck
   * - ECO layout (``route-excise``)
     - built
     - 15 s
   * - Sign-off, dde_top_excise (release 1.1)
     - SIGNOFF PASS, 32 checks
     - 810 s
   * - Own checks, release 1.1
     - all pass but RC correlation (listed)
     - 9.5 min

The record check passed at every level, against the rows of
``runs/signoff.csv`` written in run 11 (the ECO) and, for the partition,
written again from the same layout before this run: the partition's die
area had stayed at run 06's figure, 1.32921e+06 um2, which the 2%
tolerance of the record check had hidden, and now reads 1.33534e+06 um2.

::

  SIGNOFF PASS dde_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dde_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS dde_top_excise: 32 passed; not applicable: rebuilt, faults
  FAIL rc correlation dde_top wire capacitance: 43.0% of 5357 nets over 50 um
       within 10% (limit 90%), median error +0.8%, global routing estimate, judged

The figures of each level are those of runs 10 and 11, since the layouts
are the same: partition setup +1.010 ns and hold +0.096 ns, release 1.0's
top +0.252 ns and +0.108 ns, release 1.1's top +0.208 ns and +0.109 ns,
with 630 cells added, none removed, resized or moved, and 1,262 nets
routed again.

Release runs R2
===============

``signoff run --release`` on run 12's build gave SIGNOFF PASS for the
partition (30 checks) and for the ECO's configuration (32 checks), each in
a run of its own, the partition first. As at release 1.0, the kit's extra
DRC rules are left out at a release of over 10,000 cells; they were run
and passed in run 12. ``make views`` then built release 1.0's views and
release 1.1's top views (``build/views/dde_top-1.1/``) from that build.

::

  SIGNOFF PASS dde_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dde_top_excise: 32 passed; not applicable: rebuilt, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

Nothing was left unrun in these runs, and nothing failed but RC correlation,
which stays in ``signoff/pending``. The stage-margin check does not apply
to the ECO's layout and was run on release 1.0's levels only.
