.. ===========================================================================
.. 27_register_port_reset.rst
.. Register port reset synchronizer of release 3.1
.. ===========================================================================

=====================================================
Run 27: register port reset synchronizer, release 3.1
=====================================================

Cause
=====

The register port took the core reset from ``u_core_ready_sync``, two hclk
flops that the raw ``core_rst_n`` clears at once. Its output reaches the
next state of the slave's three state flops, HREADYOUT, HRESP and request,
and the enables of two clock gates, through paths of different delay. A
fall of ``core_rst_n`` shortly before an hclk edge then splits their
decisions at that edge, and the master sees a malformed ERROR. Zero-delay
simulation and static timing cannot show this, and sign-off's crossings
check judges structure only.

Fix
===

``lowpower/reset/rtl.patch`` lets the pin clear only ``core_up``, behind
which ``u_core_ready_sync`` now runs without reset, so every hclk register
takes the reset at one edge (interface, section 5.1; specification,
section 14.4, with Table 30 listing the other reset crossings).
Release 3.1's bench was brought to the new windows by an author who did
not write the change (``doc/verification.rst``, section 8).

A new layout of the top from the changed netlist was tried first. It met
timing but drew 1.74 mW more at the top, since its tree came out earlier
and the leaf padding padded 466 leaves instead of 292:

==========================  =====================  =====================
Top, sign-off figure        Release 3.1 (run 26)   New layout (trial)
==========================  =====================  =====================
Setup slack                 +0.191 ns              +0.072 ns
Hold slack                  +0.066 ns              +0.053 ns
Top cells' power            19.574 mW              21.312 mW
Leaf pads (power)           278 (0.846 mW)         702 (2.097 mW)
==========================  =====================  =====================

The top therefore takes the change by a metal-only ECO on the routed top
(``lowpower/reset/reset_eco.tcl``), and its layout is made from the
sources without the reset patch. On this machine the first layout of
release 3.1, rebuilt from commit cf9f140, matched every recorded digest of
release 3.1, so the ECO starts from the recorded top (``make
digests-3.1-start``). The first ECO left scan chain 8 as it was, so the
new first stage also fed the next flop's scan input; the project's spare
cell check failed it (``chain 8 goes on from synchronizer stage
u_ahb_slave.u_core_ready_sync.stage1$_DFF_P_ to another than its second
stage``), while sign-off's crossings check, which sees no clock crossing
there, passed. The ECO now moves the spare in chain 8 to follow the first
stage. It routed six nets again on Metal1 to Metal4, with no router
violation::

    Net                                       Loads  Wire layers
    net1603                                       9  Metal1 Metal2 Metal3
    net12020                                      3  Metal1 Metal2 Metal3
    u_ahb_slave.u_core_ready_sync.stage1          2  Metal1 Metal2 Metal3
    u_ahb_slave.u_core_ready_sync.stage2          4  Metal1 Metal2 Metal3
    spare_47_tie_low_0_net                        6  Metal1 Metal2 Metal3 Metal4
    net13075                                      1  Metal1 Metal2 Metal3

Gate-level test
===============

``make reset-step-dde_top_lowpower`` simulates the routed top and its
partitions with their extracted delays (SDF at the slow or fast corner,
every cell of each level annotated) and steps the fall of ``core_rst_n``
in 20 ps steps from 2.0 ns before an hclk edge to 0.5 ns after it, 126
steps in a wait state of a table read and 126 at the end of an address
phase, checking every response against interface section 4.1. On the
top before the ECO it fails, and ``make reset-step-start-dde_top_lowpower``
requires that failure:

==================  =========================================  =========================================
Top, corner         Wait state                                 End of address phase
==================  =========================================  =========================================
Before, slow        12 steps fail, 0.56 to 0.34 ns before      13 steps fail, 0.72 to 0.48 ns before
Before, fast        5 steps fail, 0.22 to 0.14 ns before       4 steps fail, 0.26 to 0.20 ns before
ECO, slow and fast  126 steps pass                             126 steps pass
==================  =========================================  =========================================

Every failure is a one-cycle ERROR::

    RESET STEP FAIL: 25 violations, first at step 72 (wait state, core_rst_n falls 0.560 ns before the edge), cycle 3: ERROR ended after HREADYOUT 0 HRESP 0, a one-cycle ERROR
      cycle   2  core_rst_n 0  HREADYOUT 0  HRESP 0
      cycle   3  core_rst_n 0  HREADYOUT 1  HRESP 1

The path into ``ahb_hresp`` is the longest of the group (3.31 ns against
2.69 to 3.06 ns for the state flops), so that flop always takes the reset
last, and the ERROR inside a wait state did not show. The test also
passed on the trial layout.

After run 27, ``make sdf-corners-dde_top_lowpower`` wrote each level's SDF
again in a session of each corner alone, from the layouts' constraints
without their ``set_driving_cell`` lines, and compared each file with
that corner's file from a session with both corners loaded, read from the
same constraints. Both corners of both levels were equal byte for byte
(partition 140,151 and top 48,797 delay lines a corner), so the fast SDF
that the test reads carries the fast corner's delays. The test's own files,
written with the driving cells, differ from these only in interconnect
delays at the level's input ports (659 lines in the partition, at most
0.10 ns; 575 in the top, at most 0.08 ns; fast corner).

Sign-off
========

Run 27 is one ``make signoff`` from a fresh clone of commit b46ea73 with
an empty build folder and ``HOME`` set, started at 18:05 beside the last
minutes of CI. It took 2 h 7 min; the chain of releases 3.0 and 3.1 ended
at 19:44 and that of releases 2.0 to 2.2 last, at 20:14, and the summary
read ``Sign-off of releases 1.0 1.1 2.0 2.1 2.2 3.0 3.1: 2 h 7 min, FAIL,
see the summaries above``, the seven failed steps being the RC
correlation checks. It rebuilt releases 1.0 to 3.0 bit for bit against their
recorded digests, rebuilt release 3.1's first top bit for bit
(``digests-3.1-start``) and its ECO top as recorded (``digests-3.1``).
The reset step test passed on the ECO top and failed, as required, on
its start. Only the RC correlation steps failed.

==========================  =====================  =====================
Release 3.1, sign-off       Run 26                 Run 27 (ECO)
==========================  =====================  =====================
Partition                   PASS, release bars     PASS, release bars
Top                         OPEN (power goal)      OPEN (power goal)
Top checks passed           30                     31 (frozen added)
Top setup / hold            +0.191 / +0.066 ns     +0.191 / +0.066 ns
Engine power                98.558 mW              98.558 mW
Flat skew, insertion        0.649 / 3.778 ns       0.649 / 3.778 ns
==========================  =====================  =====================

Sign-off's lines for the ECO::

    PASS  frozen       8 of 8 items passed, 128 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    6 of 6 items passed, 71 s
    PASS  drc          3 of 3 items passed, 1272 s
    SIGNOFF OPEN dde_top_lowpower (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

The kit's extra DRC rules
=========================

Without the release bars, the top's sign-off run runs the kit's extra
rule decks (six, beside the front, back and well decks) and passed its
drc check in 1,272 s. This closes the open item of run 26 for the ECO
top. The off-grid flags of run 26's run with 2 jobs did not appear.

Read by hand, the extra decks' logs of the top show one error that
sign-off does not count: ``M4.d`` (Metal4 area under 0.144 um2) on a
0.2 x 0.71 um shape at (371.445, 628.025) um, inside ``u_part1``. It is
the partition's own Metal4 patch on the via stack of ``wr_addr[5]`` near
its west edge (``RECT ( -100 -355 100 355 )`` in the partition's DEF,
0.142 um2). Sign-off takes the partition as a black box at the top, and
the same decks on the partition alone (``signoff run
signoff/dde_partition_lowpower.toml --only drc``, after run 27) report
``M4.d`` with 0 errors.

Traced after run 27 by reading both files with KLayout's Python module.
In the top's merged GDS (``6_final.gds`` of ``lowpower_reset``) every
Metal4 shape at that place belongs to the partition: the 0.2 x 0.71 um
patch, and the Metal4 pads of the via stack's Via3 (0.20 x 0.29 um) and
Via4 (0.21 x 0.29 um) cells, each placed twice at the same spot. Merged,
they form one polygon of 0.1449 um2, above the rule's 0.144 um2, since the
Via4 pad is 5 nm wider on each side than the patch. The file that the
decks read in the top's sign-off run (``drc/checked.gds``) has no
partition cell; it holds the partition's shapes near its edges as shapes
of the top cell, this patch among them, but not the via cells' pads, so
the patch stands alone there at 0.142 um2. The flag therefore comes from
the partition being read as a black box, and the chip's GDS meets
``M4.d`` at that place. No layout was changed.

Not checked
===========

The test steps one edge of each kind at 20 ps; metastability of the new
synchronizer's first stage is not simulated, and the "either" edges of
interface section 5.1 show one outcome each in the bench. The core_clk
reset crossings of Table 30 in the specification were judged from the RTL
and the synthesized netlist in this run. After it, ``make
core-reset-step-dde_top_lowpower`` simulated those that reach the table on
run 27's layouts at both corners (504 steps each, all passing; Senlis-DDE
verification, section 8, Table 2).
