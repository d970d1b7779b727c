.. ===========================================================================
.. 09_closing_run.rst
.. Closing runs of make signoff from a clean checkout
.. ===========================================================================

==================================================
Runs 09 and 10: make signoff from a clean checkout
==================================================

Both runs are one ``make signoff`` in a fresh clone with an empty build
folder under /var/cache: synthesis, layout of both levels with the top's
ECO stage, the sign-off command on the partition and then the top, and the
project's own checks. The layouts of both were bit for bit those of the
working build (the final DEF files of both levels had the same digests).

Run 09
======

Run 09 was made at commit fcf5859 and took 45 minutes. The partition
gave SIGNOFF PASS (30 checks, 767 s). The top passed 30 checks and failed
``record`` alone:

::

    fail power_mw: 100.85, recorded as 17.515 (within 0.35)

The recorded figure came from a run of the power check without the
partition's sign-off beside it, where the partitions count no power. The
figure was recorded again in the build of run 09, with the partition
signed off first (100.847 mW), and run 10 was started from the commit that
holds it. The own checks gave the same verdicts as in run 10.

Run 10
======

Run 10 was made at commit fb4051a and took 43 minutes. Table 1 gives
the verdicts of its steps.

=====================================  ==============  ==============================
Step                                   Time            Verdict
=====================================  ==============  ==============================
Synthesis and layout of both levels    about 3 min     done, DEF files as the build's
Sign-off, dde_partition                742 s           SIGNOFF PASS, 30 checks
Sign-off, dde_top                      957 s           SIGNOFF PASS, 31 checks
Flat timing and clock tree             12 s            pass
RC correlation                         2 s             FAIL, 45.2% and 43.6% (pending)
Stage margins                          2 s             pass, no endpoint in the window
IR split                               1 s             pass, 0.10%
Scan shift                             16 s            pass
Strict antenna deck                    679 s           pass, no net over 200
Four-state reset, RTL and netlist      1 s             pass
=====================================  ==============  ==============================

::

    SIGNOFF PASS dde_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dde_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS flat timing func slow_1p08V_125C: setup WNS 0.318 ns TNS 0.000 ns, hold WNS 0.212 ns TNS 0.000 ns
    PASS flat timing func fast_1p32V_m40C: setup WNS 2.009 ns TNS 0.000 ns, hold WNS 0.088 ns TNS 0.000 ns
    PASS flat clock tree core_clk slow_1p08V_125C: insertion 3.575 ns (limit 5.10), skew 0.341 ns (limit 0.70), level skew 0.326 ns in top (limit 0.35), 15823 registers
    FAIL rc correlation dde_partition wire capacitance: 45.2% of 8609 nets over 50 um within 10% (limit 90%), median error +0.4%, global routing estimate, judged
    FAIL rc correlation dde_top wire capacitance: 43.6% of 5248 nets over 50 um within 10% (limit 90%), median error +1.1%, global routing estimate, judged
    PASS ir split: dde_partition 0.02% + dde_top 0.08% = 0.10% (limit 3%)

Release runs
============

``signoff run --release`` was then run at each level on the build of run
10, with nothing changed: SIGNOFF PASS dde_partition (30 checks, 5
minutes) and SIGNOFF PASS dde_top (31 checks, 16 minutes). At a release of
over 10,000 cells the kit's extra DRC rules are left out; they passed in
run 10. ``make views`` then built the hand-off views of both levels from
that build in 7 s.

::

    SIGNOFF PASS dde_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dde_top: 31 passed; not applicable: frozen, rebuilt, faults

Flow against sign-off
=====================

Table 2 compares the flow's own final timing (6_final, its extraction
scaled to each corner) with sign-off's on the same layouts.

=================  ==========  ==========  ==========  ==========
Level              Flow setup  Sign-off    Flow hold   Sign-off
=================  ==========  ==========  ==========  ==========
dde_partition      +0.97 ns    +1.010 ns   +0.10 ns    +0.096 ns
dde_top            +0.28 ns    +0.252 ns   +0.06 ns    +0.108 ns
=================  ==========  ==========  ==========  ==========

The flow reads every figure but the partition's hold on the pessimistic
side. The top's setup (28 ps) and the partition's hold (4 ps) lie within
about 25 ps of sign-off; the partition's setup lies 40 ps and the top's
hold 48 ps apart, and the cause of those two gaps was not traced.

Platform settings
=================

Table 3 gives the digests of the platform's setting files and of the set-up
that ``make platform`` writes from them in run 10 (``make
platform-digest``). The same digests held in run 09.

=================================================  ================================================================
File                                               SHA-256
=================================================  ================================================================
flow/platform/clock_cells.txt                      2e564b915f5e528823ee17fdbeec2483b9eb8f98a3b81889897475de5203b742
flow/platform/dont_use.txt                         62980a32f6a0ab8cd2b7892b0683ffcb9c6096b1a4469eab83d959cd8a04acb9
flow/platform/fit_layer_rc.py                      8cd1e04cc0dae634027e363bede73d9e9e9b68a85211d7feae58047833053c81
flow/platform/hold_cells.txt                       cc452648745d7ad395ea5c3ab8f80df7b10512d5dd4d0dff0b496fc6fe0b48eb
flow/platform/layer_rc.txt                         b20be3b72298f59ad756456190e05b937e339937bf32d28dec3444e09b718aa9
flow/platform/make_platform.tcl                    192ef9133b9d5bf5c2938dd901112f46b41c7e98b4d9ec3f8a47263799a24c65
flow/platform/rc_lengths.tcl                       60fd0a5a90392a2ff313407adea589f75c7ea37f2011eede832f2fca412801a7
flow/platform/repair_hold.tcl                      efc7d8d87948420e0d0d2d45d3620516ed34db049b5980323c433b4c85e2e5a8
flow/platform/settings.mk                          d151dbe3e9e9abcaa5afdbf6d5f653a6d76b21f62d3e3ef4e8e52367c2afacab
(written) setRC.tcl                                c6d440585a3289657158b281c2c248204392365c8a53a3a7cc508886ea9783f0
(written) settings.mk                              d151dbe3e9e9abcaa5afdbf6d5f653a6d76b21f62d3e3ef4e8e52367c2afacab
(written) config.mk                                aa5c827b71e7d19f972f2b0413430df79dd9d7db691449d4a5009108dd1d034e
(written) dont_use.txt                             de4c0a16c80492567682aa8717e9505ba02dc615523dfd405f0a613b5bd8b1e2
(written) repair_hold.tcl                          efc7d8d87948420e0d0d2d45d3620516ed34db049b5980323c433b4c85e2e5a8
(written) make_tracks.tcl                          86fc4de96198342c03ec411a6edf53f0275ac8aede0022214733bdc3e3e5913d
(written) fastroute.tcl                            9330a68c7f4c566d8df108f91786b59f9c8f3eb1c6dcc8f89056fc290d0632e5
=================================================  ================================================================
