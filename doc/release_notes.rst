.. ===========================================================================
.. release_notes.rst
.. Releases of the engine, newest first
.. ===========================================================================

========================
Senlis-DDE release notes
========================

These notes give each release of Senlis-DDE, newest first: its commit, the
run whose figures it carries, what it changes and its sign-off verdict. The
figures are those of the targets table in ``README.md``, one column per
release; the benches and mutant draws are described in
``doc/verification.rst``. Section 8 lists the commit, run and verdict lines
of every release, and section 9 the work closed across the releases.

1. Release 3.1, power recovery
==============================

Release 3.1 is release 3.0 with less power on the same workload: release
2.2's function at 150 MHz on release 3.0's outlines, with release 2.1's
spare cells and 1.0 ns data slew (specification, section 14). Its goal, an
engine power of at most 97.0 mW on the bench's sustained workload, is
missed: the engine draws 98.56 mW (release 3.0: 103.01 mW), after three
attempts recorded in run 25 (``runs/25_power_trials.rst``). The figures
are run 27's, the closing run after the register port's reset
synchronizer (``runs/27_register_port_reset.rst``), and equal run 26's.

Sources are release 3.0's with ``lowpower/rtl.patch``,
``lowpower/tb.patch`` and ``lowpower/reset/rtl.patch`` on top (``make
lowpower-sources``), synthesized at 6.666 ns with release 2.1's
constraints. The first RTL patch leaves out the delay table's port A read
of a beat whose entry the port's output already holds (odd beats and
stalls), and loads the partition's write register only with a valid beat.
The reset patch gives the register port a synchronizer of the core reset
that the reset does not clear, so that every hclk register takes the
reset at one edge (interface, section 5.1; specification, section 14.4).
Both levels are laid out again on release 3.0's outlines with leaf
clusters of buf_4, from the sources without the reset patch, and the top
takes release 2.1's timing ECO with a diode at one table pin and the tree
buffers that its routed taps leave without loads taken out. The top then
takes the reset patch by a metal-only ECO on one spare flop
(``lowpower/reset/reset_eco.tcl``), checked by sign-off's frozen and
equivalence checks.

In releases 1.0 to 3.0 the register port takes the core reset from a
chain that the raw ``core_rst_n`` clears, whose output reaches several
hclk registers through paths of different delay. A fall of ``core_rst_n``
shortly before an hclk edge can therefore give a one-cycle ERROR, or
HRESP high inside a wait state, on a register transfer under way. Those
releases keep this fault. The configurations are
``signoff/dde_partition_lowpower.toml`` and
``signoff/dde_top_lowpower.toml``; the views are ``dde_partition-3.1``
and ``dde_top-3.1``.

The partition gives SIGNOFF PASS under the release bars (30 checks;
19.746 mW, setup +0.558 ns, hold +0.085 ns). The top gives SIGNOFF OPEN,
with the power goal as its only open item (``signoff/pending``), and runs
without the release bars, under which nothing may be open (setup
+0.191 ns, hold +0.066 ns). Every own check passes on release 3.1's
layouts but RC correlation. The kit's extra DRC rules pass on release
3.0's levels and release 3.1's (``signoff/reports/*_drc_extra.txt``); on
release 3.1's top they run inside its sign-off run, which the release
bars do not limit. There the flat decks flag one Metal4 area shape of a
partition, which their input holds without the pads of its via stack.
Merged with them in the top's GDS, the shape has 0.1449 um2, above the
rule's 0.144 um2 (``runs/27_register_port_reset.rst``). The gate-level
reset step test of the register port passes on the top at both corners
and fails, as it must, on the top before the ECO, and the one of the
table passes at both corners (Senlis-DDE verification, section 8).

The power breakdown of both releases by figure, cell class and unit, the
SRAM share and the budget against the measured savings are in the
specification, section 14. Sign-off's power check cannot judge a placed
layout, so the RTL measures were judged at placement by
``make power-placed-LEVEL`` (a ``tool:`` row in ``signoff/pending``).

2. Release 3.0, compact outline
===============================

Release 3.0 is release 2.2's function with release 2.1's spare cells and
slew limit on a compact outline, a partition of 1.096 mm2 and a top of
6.449 mm2 (specification, section 13), both levels laid out afresh on dies
17% and 15% smaller.

Release 3.0 is the 150 MHz grade on a compact outline, commit ``53e5f00``,
with the figures of run 24 (the release 3.0 column of the targets table in
``README.md``; ``runs/23_compact_trials.rst`` and
``runs/24_closing_run.rst``). Its function, registers and bench are release
2.2's (INFO 0x0000_0028), its spare cells, 1.0 ns data slew and constraints
release 2.1's (``constraints/dde_*_spare.*.sdc``), and both levels are laid
out afresh on smaller outlines: the partition in 1620.48 x 676.62 um
(1,096,449 um2, at most 1.10 mm2; release 2.1: 1.329 mm2) and the top in
4111.20 x 1568.70 um (6,449,239 um2, at most 6.50 mm2; release 2.1:
7.630 mm2). Sources are release 1.1's patched sources with
``eco/faults/*.patch`` and ``compact/tb.patch`` on top, under
``build/compact/src``; both levels are synthesized at 6.666 ns (the
partition's netlist equals release 2.0's). Build folders, flow variant and
make targets carry ``compact`` (``make route-dde_top_compact``, ``make
owncheck-compact``, ``make signoff-3.0``); ``make views`` builds
``build/views/dde_partition-3.0/`` and ``build/views/dde_top-3.0/``;
``doc/integration.rst``, section 13, gives what the chip takes (a new
footprint, LEF and pins, release 2.2's function and registers), and
``doc/spare/dde_*_compact_clusters.csv`` list the spare clusters.

What changed against release 2.1 (specification, section 13):

- The partition core is set as 173 rows (``CORE_ROWS``), since rounding a
  utilization to whole rows gives 175 rows and a die over the goal; the
  floorplan check holds the rows, the top's strip widths and both dies to
  the goals, and fails on a planted 175-row core (``make
  check-outline-faults``).
- The lane strips hold whole lanes (the unnamed gates joined to their lane
  by connectivity), each sized for its own lane at a density of 0.7, and
  only through global placement; release 2.1's strips stopped global
  placement twice in the compact band (run 23, trials p1 and p2).
- The top keeps release 2.1's strips (west 360 um, east 450 um, south
  150 um); a west strip of 384 um crowded the south-west partition corner
  at global route (trial t2, 582 overflowing edges).
- The partition's input ports are buffered again after placement repair,
  the top's routed repair keeps 0.25 ns of setup in hand, and the top's
  SRAM clock pins are tapped two levels up the tree, each from a sign-off
  miss of a routed trial (run 23). The top's timing ECO stage of release
  2.1 is not used: the routed top meets timing.
- Tree buffers that the gate taps, the SRAM taps or the leaf padding leave
  without loads are taken out after each step, and the scan outputs' dead
  tie cells after global placement. A placed-design check
  (``scripts/check_drivers.tcl``) fails on a cell of the design's own
  logic that drives nothing and passes the open spare gates, shown by
  planted cases (``make check-drivers-faults-LEVEL``).
- The bench gains a patch of its own (``compact/tb.patch``): the fault
  count's three-edge rule checked at the edge that carries out every
  ERRORS access, and tests for five survivors of the seed 4 and 5 mutant
  draws (``doc/verification.rst``, sections 6 and 7).

Run 24, the closing ``make signoff``, gave SIGNOFF PASS under the release
bars for ``dde_partition_compact`` (setup +0.576 ns, hold +0.083 ns) and
``dde_top_compact`` (setup +0.276 ns, hold +0.006 ns, 103.01 mW with the
partitions), ``signoff/reports/dde_*_compact.txt``, and every own check
passes on its layouts but RC correlation
(``signoff/reports/own_checks_compact.txt``). The top's hold slack is thin:
the table's port A write data, from registers behind their clock gate,
reach the SRAM 6 ps over its hold time at the fast corner (7 ps flat). The
design is **not signed off**, on RC correlation alone.

3. Release 2.2, fault count
===========================

Release 2.2 is the metal-only change that release 2.1 was laid out for:
ERRORS.FAULTS and INFO revision 2 (interface, sections 2.6 and 4.5), made
with release 2.1's spare cells in Metal1 to Metal4 of its routed top
(specification, section 12).

Release 2.2 is the fault count, commit ``7ab819e``, with the figures of run
22 (the release 2.2 column of the targets table in ``README.md``;
``runs/21_release_2_2_eco.rst`` and ``runs/22_closing_run.rst``). ERRORS
gains FAULTS in bits 7 to 4, the number of tile-stream faults since the
last ERRORS read, stopping at 15 and cleared only by an ERRORS read, and
INFO reads 0x0000_0028 (interface, section 2.6; release 2.1 drivers,
section 4.5). The change is a metal-only ECO on release 2.1's routed top,
which ``make`` rebuilds and compares with its recorded digests first: 27
spare gates and 5 spare flip-flops of four clusters beside the register
bridge are joined to the logic by a gate-level change written by hand from
the RTL difference (``eco/faults/faults.tcl``, specification, section 12),
and 70 nets are routed again on Metal1 to Metal4. No cell is added,
removed, moved or resized; the partition, its views, the clock tree, pins,
outline, power grid and constraints are release 2.1's. The GDS differs
from release 2.1's on Metal1 to Metal4 and Via1 to Via3 alone (``make
mask-list-faults``), so the chip takes seven new masks. Sources are release
1.1's patched sources with ``eco/faults/*.patch`` on top, under
``build/faults/src``; build folders, flow variant and make targets carry
``faults`` (``make route-faults``, ``make owncheck-faults``, ``make
signoff-2.2``); ``make views`` builds ``build/views/dde_top-2.2/``, beside
release 2.1's partition views; ``doc/integration.rst``, section 12, gives
what the chip takes, and ``doc/spare/dde_top_faults_clusters.csv`` marks
the spares in use.

``signoff/dde_top_faults.toml`` holds the layout to release 2.1's final DEF
(``[frozen]``: ports, pins, pin order, outline, placement, base layers and
clock tree kept, Metal5 and above unchanged) with goals of no cell added,
removed, moved or resized and at most 84 nets routed again, a figure
derived from the change list's 70 nets before the ECO ran. Run 22, the
closing ``make signoff``, gave SIGNOFF PASS for ``dde_top_faults`` under
the release bars (32 checks, the release run R5,
``signoff/reports/dde_top_faults.txt``), with 73 nets routed again (three
neighbours moved on Metal2 to Metal4), equivalence to the patched RTL's
synthesis proved, and every own check passing but RC correlation
(``signoff/reports/own_checks_faults.txt``). The kit's extra DRC rules,
which the release bars leave out, passed on its top after run 22
(``signoff/reports/dde_top_faults_drc_extra.txt``). The design is **not
signed off**, on RC correlation alone.

The ECO keeps the touched nets to Metal1 to Metal4 by blocking the free
parts of Metal5 over the change while it routes, since the router left its
guides for the empty Metal5 above the crowded bridge; limiting the router's
layers instead routed every net above Metal4 anew (run 21). The plan's
spare buffer taps on the input stage's fault terms cost 76 and 92 ps of
setup on the tile-port paths, so the count taps the repeaters that already
carry those terms toward ERRORS (11 and 13 ps, from coupling).

4. Release 2.1, ECO-ready base
==============================

Release 2.1 is release 2.0 laid out again with spare cell clusters at both
levels and a 1.0 ns data slew limit, as the base of a later metal-only
change (specification, section 11).

Release 2.1 is the ECO-ready base of the 150 MHz grade, commit
``2bb9eca``, with the figures of run 18 (the release 2.1 column of the
targets table in ``README.md``; ``runs/15_release_2_1_trials.rst``,
``runs/16_release_2_1.rst``, ``runs/17_release_2_1_eco.rst`` and
``runs/18_closing_run.rst``). Its function, sources, bench, netlists,
clocks, port budgets, outlines, floorplans and pins are release 2.0's. It
adds spare cell clusters at both levels (a cluster builds any two-input
function, a 2:1 mux, an XOR and a buffer, and holds two scan flip-flops
with asynchronous reset), made after the first global placement just before
the scan chains are stitched, so that the spare flops sit on the chains of
their own clock; every register and gate lies within 250 um of a cluster,
and clusters beside the register port hold flops of both clocks. It holds
every data net to 1.0 ns of slew (``set_max_transition 1.0`` in
``constraints/*_spare.*.sdc``, ``timing.max_slew_ns = 1.0`` in
``signoff/dde_partition_spare.toml`` and ``signoff/dde_top_spare.toml``).
Four flow settings and two steps of the top's timing ECO differ from
release 2.0 (specification, section 11.5): a slew-only routed repair with
the scan pins free, a flow-only hold margin on the top's core_clk inputs,
port nets held from repair, padding of the tree's early leaves, and in the
ECO the removal of repeaters that stand side by side on the core reset's
relays to the partitions and a second padding on the extracted tree. Build
folders, flow variant and make targets carry ``spare`` (``make
route-dde_top_spare``, ``make owncheck-spare``, ``make signoff-2.1``);
``make views`` builds ``build/views/dde_partition-2.1/`` and
``build/views/dde_top-2.1/``; ``doc/integration.rst``, section 11, gives
the spare cells as a metal-only change uses them, and ``doc/spare/`` lists
every cluster with its place, cells, clocks and chains (``make
spare-lists``).

Run 16 built release 2.1 first; its top missed setup by 0.024 ns on the
core reset's relay to a partition and its level skew share (0.379 ns
against 0.35 ns). Run 17 found the cause of both on run 16's routed top and
added the two ECO steps (setup +0.127 ns, level skew 0.323 ns). Run 18, the
closing ``make signoff``, rebuilt release 2.1 bit for bit with the digests
recorded from run 17 and ran its whole sign-off runs under the release bars
(``signoff run --release``, the release runs R4): SIGNOFF PASS for
``dde_partition_spare`` (30 checks) and ``dde_top_spare`` (31 checks),
``signoff/reports/dde_*_spare.txt``. Every own check passes on its layouts
but RC correlation (``signoff/reports/own_checks_spare.txt``). Under the
release bars sign-off leaves out the kit's extra DRC rules on a release of
over 10,000 cells and the partition's own bench in the mutant count; the
extra rules ran and passed on the partition's layout in run 16, and on the
top they were run after run 18 outside the release bars
(``runs/18_closing_run.rst``: PASS with the extra rules). The design is
**not signed off**, on RC correlation alone.

5. Release 2.0, 150 MHz grade
=============================

Release 2.0 is the 150 MHz grade of release 1.1's function, both levels
laid out afresh (specification, section 10).

Release 2.0 is the 150 MHz grade, commit ``9b774f8``, with the figures of
run 14 (the release 2.0 column of the targets table in ``README.md``;
``runs/13_grade_150.rst`` and ``runs/14_release_2_0.rst``). It has release
1.1's function, sources and bench (``grade/grade.mk`` copies release 1.1's
patched sources under ``build/g150/src`` and gives the design descriptions
the grade's period), its own constraints for both modes and levels
(``constraints/*_150.*.sdc``, with the 6.666 ns period and crossing bound),
and its own sign-off configurations (``signoff/dde_partition_150.toml``,
``signoff/dde_top_150.toml``). The platform set-up is release 1.0's, digest
for digest. The partition keeps release 1.x's floorplan; the top keeps its
outline, strips, macro places and pins, and adds a region that holds the
input and delay-table logic in the west strip, a capture band below the
table, a tighter clock tree and SRAM clock pins tapped up the tree
(specification, section 10.3). Both cross-die paths close in one cycle on
the extracted wires, so no relay stage was needed and the grade has no RTL
change. Build folders, flow variant and make targets carry ``150`` (``make
route-dde_top_150``, ``make owncheck-150``); ``make views`` builds
``build/views/dde_partition-2.0/`` and ``build/views/dde_top-2.0/``
(``doc/integration.rst``, section 10).

``signoff run --release`` on run 14's build gave SIGNOFF PASS for both
grade configurations (partition 30 checks, top 31 checks;
``signoff/reports/release_2.0_*.txt``). The design is **not signed off**,
on RC correlation alone.

6. Release 1.1, subband excision
================================

Release 1.1 adds subband excision (an EXCISE register and bit 31 of each
table entry; interface, sections 3.4 and 4.2) as an ECO on release 1.0's
routed top.

Release 1.1 is commit ``d643612``, and its figures are those of run 12 (the
release 1.1 column of the targets table in ``README.md``). It changes the
top's function only: the EXCISE register at 0x010, whose ENABLE bit makes
bit 31 of TABLE[s] leave subband s out of every sum, and INFO[7:4]
REVISION, which reads 1. A release 1.0 driver that never writes EXCISE sees
release 1.0's sums. The release 1.0 RTL, model, testbench and bench
descriptions stay as locked; ``eco/`` holds the patches that make applies
to a copy under ``build/``, and the script that inserts the new gates on
release 1.0's routed top (``eco/excise.tcl``, ``make route-excise``). The
excise bit gates each data input of the four second-stage copies (512
gates); gating at the trunk's source was also built and timed, and missed
by 2.15 ns (``runs/11_eco_excision.rst``). Ports, pins, pin order, outline,
supplies, placement and clock tree are those of release 1.0, as sign-off's
``frozen`` check holds them, with the new EXCISE.ENABLE flip-flop as its
one exception.

``signoff run --release`` on run 12's build gave SIGNOFF PASS for the
partition (30 checks) and the ECO's configuration
``signoff/dde_top_excise.toml`` (32 checks), in
``signoff/reports/release_1.1_*.txt``. ``make views`` builds release 1.1's
top views in ``build/views/dde_top-1.1/`` beside release 1.0's
(``doc/integration.rst``, section 9). The design is **not signed off**, on
RC correlation alone.

7. Release 1.0
==============

Release 1.0 is the engine as first handed off, at 133 MHz.

Release 1.0 is commit ``fb4051a``. Its design, flow and platform settings
are those of that commit, which run 10 built from a clean checkout. Its
RTL, constraints, flow and platform settings have not changed since, and
``make signoff`` still rebuilds its layouts bit for bit (runs 12 and 14).
``signoff run --release`` on the build of run 10 gave SIGNOFF PASS at both
levels (partition 30 checks and top 31 checks,
``signoff/reports/release_dde_*.txt``; the kit's extra DRC rules are left
out at a release of over 10,000 cells, and were run and passed in run 10).
It is not signed off, on RC correlation (45.2% and 43.6%).

8. Commits, runs and verdicts
=============================

Table 1 gives, for each release, its commit, the run whose figures the
targets table in ``README.md`` shows, and the files that hold its sign-off
verdict lines.

.. list-table:: Table 1. Releases
   :header-rows: 1
   :widths: 10 12 10 40

   * - Release
     - Commit
     - Run
     - Verdict lines
   * - 3.1
     - ``b46ea73``
     - 27
     - ``signoff/reports/dde_*_lowpower.txt``
   * - 3.0
     - ``53e5f00``
     - 24
     - ``signoff/reports/dde_*_compact.txt``
   * - 2.2
     - ``7ab819e``
     - 22
     - ``signoff/reports/dde_top_faults.txt``
   * - 2.1
     - ``2bb9eca``
     - 18
     - ``signoff/reports/dde_*_spare.txt``
   * - 2.0
     - ``9b774f8``
     - 14
     - ``signoff/reports/release_2.0_*.txt``
   * - 1.1
     - ``d643612``
     - 12
     - ``signoff/reports/release_1.1_*.txt``
   * - 1.0
     - ``fb4051a``
     - 10
     - ``signoff/reports/release_dde_*.txt``

Every release gives SIGNOFF PASS at every level but none is signed off,
because RC correlation misses in every release (``README.md``, open items).
Release 3.0 gives SIGNOFF PASS at both levels under the release bars with
every own check passing but RC correlation. Run 24, the closing ``make
signoff`` from a clean checkout and an empty build folder at commit
``53e5f00`` (2 h 2 min), rebuilt releases 1.0 to 2.2 bit for bit against
their recorded digests and recorded release 3.0's, which equal run 23's
build; only the six RC correlation steps failed.

9. Work closed across the releases
==================================

Closed: specification and interface of all releases, design review with the
ECO's, the grade's and the ECO-ready base's findings, reference model, RTL
of release 1.0 (frozen) and the patch of release 1.1, self-checking
testbenches of the top and of the partition at its own pins, constraints
for both modes of every release, platform set-up with refitted RC
(unchanged since release 1.0), synthesis, floorplans, power grids, scan
chains, clock trees, routing, the top's timing ECO stage, ECO 1 on the
routed top, spare cell clusters at both levels of release 2.1, release
2.2's metal-only ECO with its model, bench and patches, GDS and hand-off
views of all releases, release 3.0 on the compact outline with its bench
patch, whole sign-off of every release (releases 2.1 to 3.0 under the
release bars), release digests compared on every rebuild, and the own
checks of flat timing, clock tree, stage margins, IR split, scan shift,
four-state reset, the strict antenna deck, the west strip, the spare cells
and, for release 3.0, cells that drive nothing.
