.. ===========================================================================
.. 06_signoff.rst
.. Whole sign-off of both levels and the own checks
.. ===========================================================================

==============================================
Run 06: sign-off of both levels, own checks
==============================================

The top was rerouted with the flow of commit 10f4943, then both levels
were judged by the sign-off command (partition first, then the top on the
partition's routed views) and by the project's own checks, as the last
steps of ``make signoff`` run them. Verdict lines are in
``signoff/reports/``.

Closing the top
===============

The first whole run of the top (run 05) found -0.514 ns where the flow read
+0.11 ns. Sign-off extracts the slow corner with 1.12 times the nominal
capacitance and the fast corner with 0.88 times; the flow had read its
nominal extraction at both. Re-timed with scaled parasitics the same
layout read -0.46 ns in the flow. The flow now writes a SPEF for each
corner, repairs on routes extracted with the slow corner's rules, and reads
the port budgets after the parasitics, since the register nearest the mean
clock arrival moves once wires are loaded. Table 1 gives the judged runs of
slack and electrical on the way.

======  ==========================================  ==========================
Run     Change                                      Result
======  ==========================================  ==========================
h11_1   repair on corner-matched extraction         shift recovery -1.045 ns
h11_2   reset pin and bypass multiplexer fenced     setup -0.00025 ns
h11_3   port budgets read after extraction          slack met, 1 slew pin
h11_5   20% slew margin at global route             met, skew 0.51 ns
h11_7   no tree balancing on routes                 met, skew 0.444 ns
h11_8   0.15 ns routed setup margin (final)         +0.152 / +0.119 ns
======  ==========================================  ==========================

Results
=======

Table 2 gives the sign-off figures of both levels.

=====================  =============  ============
Figure                 dde_partition  dde_top
=====================  =============  ============
Verdict                SIGNOFF PASS   SIGNOFF PASS
Checks passed          28             30
Setup slack            +0.058 ns      +0.152 ns
Hold slack             +0.078 ns      +0.119 ns
Die                    1620.48 x      4111.20 x
                       820.26 um      1855.98 um
Die area               1.329 mm2      7.630 mm2
Placed cells           21,851         9,506
Utilization            59.9%          77.3%
Clock latency          1.84 ns        3.66 ns
Register skew          0.154 ns       0.423 ns
Static IR drop         0.03%          0.15%
Power (workload)       20.1 mW        97.2 mW
=====================  =============  ============

The partition's outline follows from 53% utilization: the core is two
SRAMs and a 31 um gap wide (1600.32 um), and its height (797.58 um) gives
a core area of which the synthesized netlist with its SRAMs (676,863 um2)
fills 53%. Scan flops, the clock tree and repair took utilization to
59.9%. The top's outline is the 2x2 array of partitions with 40 um
channels plus the west (360 um), east (450 um) and south (150 um) strips.

Own checks
==========

IR split (0.18% in all against 3%), the scan flush through all 17 chains
and the four-state checks of RTL and netlists pass. Flat timing passes in
shift mode and at the fast corner, and misses setup by 0.070 ns at the
slow corner on ``u_part0/u_drain.res_data[49]`` to
``u_transpose.buffer_wdata[49]``: the partition's Liberty views were
written from nominal parasitics, so the top was closed against a
clock-to-output that is too light. Flat insertion is 4.085 ns and flat
skew 0.645 ns, within 5.1 and 0.7 ns, but the top's register skew (0.444 ns
in the flat reading) is over its 0.35 ns budget. RC correlation (32.7% and
28.0% of nets within 10%, against 90%) and the partition's stage margins
(two SRAM data pins that read up to 2.46 ns better before routing) miss.
Each stands in ``signoff/pending`` with its cause.
