.. ===========================================================================
.. 28_closing_run.rst
.. Whole sign-off with the new reset and SDF steps
.. ===========================================================================

=====================================================
Run 28: closing run with the table's reset step test
=====================================================

Cause
=====

After run 27, release 3.1's sign-off steps gained four targets: the
comparison of each level's SDF written in a session of each corner alone
with the file from a session with both corners (``make
sdf-corners-dde_top_lowpower`` and its planted fault), and the gate-level
test that steps the core reset's fall across the table's core_clk edges
(``make core-reset-step-dde_top_lowpower`` and its planted fault,
Senlis-DDE verification, section 8). They had been run alone on run 27's
build. Run 28 runs them inside a whole ``make signoff``, so that one
command from committed files gives every result again.

Run
===

Run 28 is one ``make signoff`` from a fresh clone of commit ``cba0857``
with an empty build folder and ``HOME`` set, started at 22:41 after CI had
passed on the same commit. It took 1 h 47 min (run 27: 2 h 7 min). The
chains of releases 1.0 and 1.1, 3.0 and 3.1, and 2.0 to 2.2 ended at 23:58,
00:04 and 00:28. The summary read ``Sign-off of releases 1.0 1.1 2.0 2.1
2.2 3.0 3.1: 1 h 47 min, FAIL, see the summaries above``. Of 149 steps,
142 passed, and the seven that failed are the RC correlation checks, as in
run 27. Every release's files equal their recorded digests, release 3.1's
start top and ECO top included.

Sign-off's verdicts are run 27's: SIGNOFF PASS for every configuration but
release 3.1's top, which gives SIGNOFF OPEN on its power goal alone
(98.558 mW against 97.0 mW; 31 checks passed). Release 3.1's partition
reads +0.558 ns setup and +0.085 ns hold, its top +0.191 ns and
+0.066 ns.

Table 1 gives the new steps as they ran in release 3.1's chain.

==========================================  ======  ======================================
Step                                        Time    Result
==========================================  ======  ======================================
``reset-step-dde_top_lowpower``             12 s    252 steps pass
``reset-step-start-dde_top_lowpower``       10 s    fails on the start top, as required
``sdf-corners-dde_top_lowpower``            9 s     both corners of both levels equal
``sdf-corners-fault-dde_top_lowpower``      10 s    fails on the planted delay
``core-reset-step-dde_top_lowpower``        42 s    504 steps pass (slow corner)
``core-reset-step-fault-dde_top_lowpower``  38 s    fails on the planted write
==========================================  ======  ======================================

The table test's lines::

    Situation table write: 252 steps, 0 failed; entry kept its old word / took the new one: 0 / 126 across the write edge, 102 / 24 across the deciding edge 2 core_clk periods earlier; write reached port A in 126 and 24 steps; 252 writes ended with ERROR
    Situation streaming: 252 steps, 0 failed; port A read at the read edge in 126 of 126 steps across it and 25 of 126 across the deciding edge 1 core_clk period earlier; 0 port A writes; 0 reads after the reset ended with ERROR
    CORE RESET STEP PASS: 504 steps, every table entry and output as interface section 5.1 allows

Not checked
===========

The sign-off steps run the table test at the slow corner only. Its fast
corner result (504 steps passing, 26 reads across the streaming deciding
edge) comes from the target run alone on run 27's build. The extra DRC
decks were not read again by hand. The RC correlation misses stand as
before.
