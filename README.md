# Senlis-DDE

Senlis-DDE is the brute-force dedispersion engine of an FRB search chip on
IHP SG13G2. It takes channel-time tiles of 8-bit detected power for 256
subbands over a 128-bit AXI4-Stream, sums every subband along the delay
curve of 64 trial dispersion measures, and sends 16-bit dedispersed time
series over a 64-bit AXI4-Stream, one output sample per cycle. The delay
table is loaded over a 32-bit AHB-Lite port on a 50 MHz clock. The engine
is one top, `dde_top`, with four placements of one hardened partition,
`dde_partition`, and 19 SRAMs. Releases 1.0 and 1.1 run at 133 MHz;
release 2.0 is the same function at 150 MHz, release 2.1 is release 2.0
laid out again with spare cells for metal-only changes, and release 2.2
adds a count of tile-stream faults to ERRORS in the metal layers of
release 2.1's top. Release 3.0 is release 2.2's function at 150 MHz on
a compact outline, both levels laid out afresh on dies 17% and 15%
smaller.

![Top level of release 3.0 after routing](doc/pictures/dde_top_compact_routed.png)

The picture is the routed top level of release 3.0 (run 24, `make
pictures-compact`, 800 pixels wide), with the power grid and the wires
left out: the four partitions (teal) in a 2x2 array, the delay table
(amber) and the input logic in the west strip, the two transpose SRAMs in
the east strip, the transport in the south strip, the stage regions
(blue), the standard cells (grey) and the spare cell clusters (red).
`doc/pictures/` also holds release 3.0's partition, release 2.1's levels,
release 2.0's levels,
release 1.0's levels, release 1.1's top with the ECO's 630 added cells
marked (`make picture-excise`), and release 2.2's change at the register
bridge, its 32 spare cells in use and 70 nets routed again drawn over the
layout (`make picture-faults`); at the scale above release 2.2's top
looks as release 2.1's.

## Status

There are six releases. Release 1.0 is the engine as first handed off.
Release 1.1 adds subband excision (an EXCISE register and bit 31 of each
table entry; interface, sections 3.4 and 4.2) as an ECO on release 1.0's
routed top. Release 2.0 is the 150 MHz grade of release 1.1's function,
both levels laid out afresh (specification, section 10). Release 2.1 is
release 2.0 laid out again with spare cell clusters at both levels and a
1.0 ns data slew limit, as the base of a later metal-only change
(specification, section 11). Release 2.2 is that change: ERRORS.FAULTS
and INFO revision 2 (interface, sections 2.6 and 4.5), made with release
2.1's spare cells in Metal1 to Metal4 of its routed top (specification,
section 12). Release 3.0 is release 2.2's function with release 2.1's
spare cells and slew limit on a compact outline, a partition of
1.096 mm2 and a top of 6.449 mm2 (specification, section 13).

**Every release gives SIGNOFF PASS at every level but none is signed
off**, because RC correlation misses in every release. Release 3.0, release
2.2's function on the compact outline, gives SIGNOFF PASS at both levels
under the release bars with every own check passing but RC correlation.
The figures below come from run 24, the closing `make signoff` from a
clean checkout and an empty build folder at commit `53e5f00`
(2 h 2 min), unless the Run column names another run. Run 24 rebuilt
releases 1.0 to 2.2 bit for bit against their recorded digests and
recorded release 3.0's, which equal run 23's build; only the six RC
correlation steps failed. `runs/runs.rst` has the table of runs and
`signoff/reports/` the verdict lines.

| Target (specification) | Limit, 1.x / 2.x | Release 1.1 (133 MHz) | Release 2.0 (150 MHz) | Release 2.1 (150 MHz, spares) | Release 2.2 (150 MHz, fault count)| Release 3.0 (150 MHz, compact) | Run |
|---|---|---|---|---|---| --- |---|
| core_clk period | 7.518 ns / 6.666 ns | 7.518 ns | 6.666 ns | 6.666 ns | 6.666 ns| 6.666 ns | |
| Setup slack, slow corner, 5% OCV, 0.23 ns uncertainty | >= 0 | partition +1.010 ns, top +0.208 ns, flat +0.209 ns | partition +0.379 ns, top +0.174 ns, flat +0.181 ns | partition +0.365 ns, top +0.127 ns, flat +0.137 ns | top +0.127 ns, flat +0.137 ns (partition: 2.1)| partition +0.576 ns, top +0.276 ns, flat +0.262 ns | 12, 18, 22, 24 |
| Hold slack, fast corner | >= 0 | partition +0.096 ns, top +0.109 ns, flat +0.088 ns | partition +0.077 ns, top +0.100 ns, flat +0.077 ns | partition +0.082 ns, top +0.080 ns, flat +0.066 ns | top +0.080 ns, flat +0.066 ns| partition +0.083 ns, top +0.006 ns, flat +0.007 ns | 12, 18, 22, 24 |
| Shift mode, both corners | >= 0 | met at both levels and flat | met at both levels and flat | met at both levels and flat | met at the top and flat| met at both levels and flat | 12, 18, 22, 24 |
| Data slew, slow corner | library 2.51 ns / 2.1: 1.0 ns | under the library's limit | up to 2.36 ns at the copies | every data net under 1.0 ns in both modes (copies 0.825 ns, scan nets 0.820 ns) | every data net under 1.0 ns in both modes| every data net under 1.0 ns in both modes | 13, 18, 22, 24 |
| Throughput | >= 99% of L/8 / exactly L/8 samples per cycle | 1000 results per 1000 cycles at L = 8, also with 180 of 256 subbands excised | the same, at 6.666 ns against hclk 20 ns | 125 results per 1,000 cycles per lane, also with a mask | 125 results per 1,000 cycles per lane, also with a mask| 125 results per 1,000 cycles per lane, also with a mask | 12, 18, 22, 24 |
| Lanes per partition | 6 to 9 | 8 | 8 | 8 | 8| 8 | 01 |
| Placed cells | about 80,000 | 98,630 (4 x 22,035 + 10,490) | 97,851 (4 x 22,206 + 9,027) | 107,063 (4 x 23,574 + 12,767) | 107,063, release 2.1's (no cell added, removed, moved or resized)| 103,117 (4 x 22,789 + 11,961) | 12, 14, 18, 22, 24 |
| Spare cells | 2.1: every register and gate within 250 um of a cluster | none | none | 3,593 cells in 4 x 32 + 77 clusters; farthest logic 212.2 um (partition), 193.8 um (top) | 32 of the top's in use (27 gates, 5 flip-flops) in 4 clusters| 2,901 cells in 4 x 25 + 65 clusters; farthest logic 212.2 um (partition), 200.8 um (top) | 18, 22, 24 |
| Partition outline | 1.26 to 1.40 mm2 (53% start) / 3.0: at most 1.10 mm2 | 1.335 mm2, 1620.48 x 824.04 um | 1.329 mm2, 1620.48 x 820.26 um | 1.329 mm2, 1620.48 x 820.26 um | release 2.1's| 1.096 mm2, 1620.48 x 676.62 um (173 rows) | 12, 18, 22, 24 |
| Top outline | at most 8.0 mm2 / 3.0: at most 6.50 mm2 | 7.661 mm2, 4111.20 x 1863.54 um | 7.630 mm2, 4111.20 x 1855.98 um | 7.630 mm2, 4111.20 x 1855.98 um | release 2.1's| 6.449 mm2, 4111.20 x 1568.70 um | 12, 18, 22, 24 |
| Top channels | at most 40 um | 40 um | 40 um | 40 um | 40 um| 40 um | 03, 24 |
| Tile write latency | at most 5 cycles after the word reaches the port | 4.55 cycles (write at E4, RTL assertions) | 4.49 cycles | 4.49 cycles | 4.49 cycles| 4.49 cycles | bench |
| core_clk insertion, flat | at most 5.1 ns | 3.577 ns | 3.444 ns | 4.001 ns | 4.001 ns| 3.382 ns | 12, 18, 22, 24 (own check) |
| core_clk skew, flat | at most 0.7 ns | 0.343 ns | 0.347 ns | 0.568 ns | 0.568 ns| 0.306 ns | 12, 18, 22, 24 (own check) |
| Skew budget per level | 0.35 ns each | top 0.328 ns, partition 0.109 ns | top 0.283 ns, partition 0.195 ns | top 0.323 ns, partition 0.152 ns | top 0.323 ns, partition 0.152 ns| top 0.306 ns, partition 0.094 ns | 12, 18, 22, 24 (own check) |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | top 0.08%, partition 0.02% | top 0.05%, partition 0.03% (0.08% in all) | top 0.11%, partition 0.03% (0.13% in all) | top 0.11%, partition 0.03% (0.13% in all) | top 0.07%, partition 0.03% (0.10% in all) | 12, 18, 22, 24 |
| Power, workload | none | 100.57 mW with the partitions | 95.5 mW with the partitions | 104.26 mW with the partitions | 104.26 mW with the partitions| 103.01 mW with the partitions | 12, 18, 22, 24 |
| DRC, LVS, antenna | clean | clean at both levels; strict antenna deck no net over 200 | clean at both levels; strict antenna deck no net over 200 | clean at both levels; strict antenna deck: no net over 200 at either level | clean; strict antenna deck: no net over 200 at the top| clean at both levels; strict antenna deck: no net over 200 at either level | 12, 18, 22, 24 |
| RC correlation | 10% on 90% of nets over 50 um | 45.2% (partition), 43.0% (top) (missed) | 44.7% (partition), 43.5% (top) (missed) | 44.0% (partition), 47.9% (top) (missed) | 48.1% (top), partition 44.0% as 2.1 (missed) | 43.3% (partition), 47.5% (top) (missed) | 12, 18, 22, 24 (own check) |
| Stage margins | no endpoint near failing gains slack after margin | met on release 1.0; not applicable to the ECO | met at both levels (no endpoint within 100 ps at extraction) | met at both levels (no endpoint within 100 ps at extraction) | not applicable to the ECO| met at both levels (no endpoint within 100 ps at extraction) | 12, 18, 22, 24 (own check) |
| Mutants | 85% and 70% | top 27/30 and 20/20, partition 29/30 and 20/20 (release 1.0's top 28/30 in run 22, 26/30 in run 18) | top 27/30 and 20/20, partition 29/30 and 20/20 | top 27/30 and 20/20, partition 28/30 and 20/20 (release bars, without the partition's own bench; 29/30 in run 16) | top 27/30 and 20/20 (patched RTL)| top 27/30 and 20/20, partition 28/30 and 20/20 (release bars) | 12, 18, 22, 24 |
| Coverage | 90% of lines and branches | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%| top 100% and 98.6%, partition 91.2% and 90.2% (release bars, without the partition's own bench) | 12, 18, 22, 24 |
| ECO: cells added, removed, moved | at most 640, 0, 0 (run 11 record) | 630, 0, 0 | not applicable | not applicable | 0, 0, 0, and 0 resized (at most 0 each)| not applicable | 12, 22 |
| ECO: nets routed again | at most 1,400 | 1,262 | not applicable | not applicable | 73 (at most 84, from the change list)| not applicable | 12, 22 |

Closed: specification and interface of all releases, design review with
the ECO's, the grade's and the ECO-ready base's findings, reference model,
RTL of release 1.0 (frozen) and the patch of release 1.1, self-checking
testbenches of the top and of the partition at its own pins, constraints
for both modes of every release, platform set-up with refitted RC
(unchanged since release 1.0), synthesis, floorplans, power grids, scan
chains, clock trees, routing, the top's timing ECO stage, ECO 1 on the
routed top, spare cell clusters at both levels of release 2.1, release
2.2's metal-only ECO with its model, bench and patches, GDS and hand-off
views of all releases, release 3.0 on the compact outline with its
bench patch, whole sign-off of every release (releases 2.1 to 3.0 under
the release bars), release digests compared on every rebuild, and the
own checks of flat timing, clock tree, stage margins, IR split, scan
shift, four-state reset, the strict antenna deck, the west strip, the
spare cells and, for release 3.0, cells that drive nothing.

Open:

- RC correlation, in `signoff/pending` with its best figure and cause (no
  per-layer value can reach 90%, since the spread comes from each net's
  surroundings). It is the only reason that no release is signed off.
- Release 2.0 keeps slews up to 2.40 ns at its second-stage copies and
  1.21 ns on 18 scan data pins; release 2.1 is its fix.
- The tops of releases 1.0 to 2.2 hold clock buffers that drive nothing,
  left when the gate taps move a buffer's last loads to an earlier net:
  11 in release 1.0's, 13 in release 2.0's and 15 in release 2.1's and
  2.2's. They were left in place, since removing them changes layouts that
  are recorded bit for bit. Release 3.0's flow takes such buffers out
  after each tap step, and its driver check passes on both final layouts.
- The mutants check inside a whole sign-off run still runs beside that
  run's other checks, so its proof verdicts on release 1.0's mutants 17
  and 30 can still differ between runs (run 19). The mutants steps of CI
  and `make signoff` run alone.
- Release 2.2's default mutant draw lands no mutant in the new count
  logic; the one new-logic mutant of four further draws (seed 3,
  `u_reg_bridge.faults[1]` stuck at 1) was caught. The draw with seed 5
  scores 24 of 30 with release 3.0's bench, under the bar of 26; its six
  survivors in the whole draw have written reasons (section Verification),
  and no test at the top's ports reaches them.
- The top bench now holds the 12 runs that sign-off allows, so any later
  case must join an existing run.
- The fault count's exactly-once rule does not hold across a read that
  the register port reset cuts off after the core side carried it out:
  its count is lost (interface, section 2.6). Release 3.0's bench checks
  the three core_clk edges around the carrying edge; the bench of release
  2.2, which the lock keeps, checks the looser window.
- Release 3.0's top holds setup with +0.276 ns but hold with only
  +0.006 ns (flat +0.007 ns), on the table's port A write data at the fast
  corner. The routed repair keeps release 2.1's 0.05 ns of hold in hand,
  and sign-off reads this path 0.044 ns closer; no larger margin was tried.
- Release 3.0's partition, whose whole run applies the release bars
  without the partition's own bench, covers 91.2% of lines and 90.2% of
  branches, just over the bar of 90%, as release 2.1's partition does
  under the same bars (run 22's build).
- Release 3.0 keeps four flow settings of release 2.1 (routed slew
  repair with a 20% margin and the scan pins free, port nets held, the
  hold margin on the top's core_clk inputs, leaf padding) for the reasons
  of specification section 13.4; no trial took them out.
- Release 3.0's placed top overflows on 14 gcell edges after the repairs,
  each by one to three tracks over its reserve (release 2.1: 9); detailed
  routing ends clean.
- Release 2.2's tile-port paths through the fault terms lost 11 and
  13 ps of setup to the coupling of the new wires (specification, section
  12.4); they keep +0.146 ns or more in the flow's timing.

## Release 3.0

Release 3.0 is the 150 MHz grade on a compact outline, commit `53e5f00`,
with the figures of run 24 (the release 3.0 column above;
`runs/23_compact_trials.rst` and `runs/24_closing_run.rst`). Its
function, registers and bench are release 2.2's (INFO 0x0000_0028), its
spare cells, 1.0 ns data slew and constraints release 2.1's
(`constraints/dde_*_spare.*.sdc`), and both levels are laid out afresh on
smaller outlines: the partition in 1620.48 x 676.62 um (1,096,449 um2,
at most 1.10 mm2; release 2.1: 1.329 mm2) and the top in 4111.20 x
1568.70 um (6,449,239 um2, at most 6.50 mm2; release 2.1: 7.630 mm2).
Sources are release 1.1's patched sources with `eco/faults/*.patch` and
`compact/tb.patch` on top, under `build/compact/src`; both levels are
synthesized at 6.666 ns (the partition's netlist equals release 2.0's).
Build folders, flow variant and make targets carry `compact` (`make
route-dde_top_compact`, `make owncheck-compact`, `make signoff-3.0`);
`make views` builds `build/views/dde_partition-3.0/` and
`build/views/dde_top-3.0/`; `doc/integration.rst`, section 13, gives what
the chip takes (a new footprint, LEF and pins, release 2.2's function and
registers), and `doc/spare/dde_*_compact_clusters.csv` list the spare
clusters.

What changed against release 2.1 (specification, section 13):

- The partition core is set as 173 rows (`CORE_ROWS`), since rounding a
  utilization to whole rows gives 175 rows and a die over the goal; the
  floorplan check holds the rows, the top's strip widths and both dies to
  the goals, and fails on a planted 175-row core (`make
  check-outline-faults`).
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
  (`scripts/check_drivers.tcl`) fails on a cell of the design's own logic
  that drives nothing and passes the open spare gates, shown by planted
  cases (`make check-drivers-faults-LEVEL`).
- The bench gains a patch of its own (`compact/tb.patch`): the fault
  count's three-edge rule checked at the edge that carries out every
  ERRORS access, and tests for five survivors of the seed 4 and 5 mutant
  draws (section Verification).

Run 24, the closing `make signoff`, gave SIGNOFF PASS under the release
bars for `dde_partition_compact` (setup +0.576 ns, hold +0.083 ns) and
`dde_top_compact` (setup +0.276 ns, hold +0.006 ns, 103.01 mW with the
partitions), `signoff/reports/dde_*_compact.txt`, and every own check
passes on its layouts but RC correlation
(`signoff/reports/own_checks_compact.txt`). The top's hold slack is thin:
the table's port A write data, from registers behind their clock gate,
reach the SRAM 6 ps over its hold time at the fast corner (7 ps flat). The
design is **not signed off**, on RC correlation alone.

## Release 2.2

Release 2.2 is the fault count, commit `7ab819e`, with the figures of run
22 (the release 2.2 column above; `runs/21_release_2_2_eco.rst` and
`runs/22_closing_run.rst`). ERRORS gains FAULTS in bits 7 to 4, the
number of tile-stream faults since the last ERRORS read, stopping at 15
and cleared only by an ERRORS read, and INFO reads 0x0000_0028
(interface, section 2.6; release 2.1 drivers, section 4.5). The change
is a metal-only ECO on release 2.1's routed top, which `make` rebuilds
and compares with its recorded digests first: 27 spare gates and 5 spare
flip-flops of four clusters beside the register bridge are joined to the
logic by a gate-level change written by hand from the RTL difference
(`eco/faults/faults.tcl`, specification, section 12), and 70 nets are
routed again on Metal1 to Metal4. No cell is added, removed, moved or
resized; the partition, its views, the clock tree, pins, outline, power
grid and constraints are release 2.1's. The GDS differs from release
2.1's on Metal1 to Metal4 and Via1 to Via3 alone (`make
mask-list-faults`), so the chip takes seven new masks. Sources are
release 1.1's patched sources with `eco/faults/*.patch` on top, under
`build/faults/src`; build folders, flow variant and make targets carry
`faults` (`make route-faults`, `make owncheck-faults`, `make
signoff-2.2`); `make views` builds `build/views/dde_top-2.2/`, beside
release 2.1's partition views; `doc/integration.rst`, section 12, gives
what the chip takes, and `doc/spare/dde_top_faults_clusters.csv` marks
the spares in use.

`signoff/dde_top_faults.toml` holds the layout to release 2.1's final
DEF (`[frozen]`: ports, pins, pin order, outline, placement, base layers
and clock tree kept, Metal5 and above unchanged) with goals of no cell
added, removed, moved or resized and at most 84 nets routed again, a
figure derived from the change list's 70 nets before the ECO ran. Run
22, the closing `make signoff`, gave SIGNOFF PASS for `dde_top_faults`
under the release bars (32 checks, the release run R5,
`signoff/reports/dde_top_faults.txt`), with 73 nets
routed again (three neighbours moved on Metal2 to Metal4), equivalence
to the patched RTL's synthesis proved, and every own check passing but
RC correlation (`signoff/reports/own_checks_faults.txt`). The kit's extra
DRC rules, which the release bars leave out, passed on its top after run
22 (`signoff/reports/dde_top_faults_drc_extra.txt`). The design is **not
signed off**, on RC correlation alone.

The ECO keeps the touched nets to Metal1 to Metal4 by blocking the free
parts of Metal5 over the change while it routes, since the router left
its guides for the empty Metal5 above the crowded bridge; limiting the
router's layers instead routed every net above Metal4 anew (run 21). The
plan's spare buffer taps on the input stage's fault terms cost 76 and 92
ps of setup on the tile-port paths, so the count taps the repeaters that
already carry those terms toward ERRORS (11 and 13 ps, from coupling).

## Release 2.1

Release 2.1 is the ECO-ready base of the 150 MHz grade, commit `2bb9eca`,
with the figures of run 18 (the release 2.1 column above;
`runs/15_release_2_1_trials.rst`, `runs/16_release_2_1.rst`,
`runs/17_release_2_1_eco.rst` and `runs/18_closing_run.rst`). Its
function, sources, bench, netlists, clocks, port budgets, outlines,
floorplans and pins are release 2.0's. It adds spare cell clusters at
both levels (a cluster builds any two-input function, a 2:1 mux, an XOR
and a buffer, and holds two scan flip-flops with asynchronous reset), made
after the first global placement just before the scan chains are
stitched, so that the spare flops sit on the chains of their own clock;
every register and gate lies within 250 um of a cluster, and clusters
beside the register port hold flops of both clocks. It holds every data
net to 1.0 ns of slew (`set_max_transition 1.0` in
`constraints/*_spare.*.sdc`, `timing.max_slew_ns = 1.0` in
`signoff/dde_partition_spare.toml` and `signoff/dde_top_spare.toml`).
Four flow settings and two steps of the top's timing ECO differ from
release 2.0 (specification, section 11.5): a slew-only routed repair with
the scan pins free, a flow-only hold margin on the top's core_clk inputs,
port nets held from repair, padding of the tree's early leaves, and in
the ECO the removal of repeaters that stand side by side on the core
reset's relays to the partitions and a second padding on the extracted
tree. Build folders, flow variant and make targets carry `spare` (`make
route-dde_top_spare`, `make owncheck-spare`, `make signoff-2.1`); `make
views` builds `build/views/dde_partition-2.1/` and
`build/views/dde_top-2.1/`; `doc/integration.rst`, section 11, gives the
spare cells as a metal-only change uses them, and `doc/spare/` lists every
cluster with its place, cells, clocks and chains (`make spare-lists`).

Run 16 built release 2.1 first; its top missed setup by 0.024 ns on the
core reset's relay to a partition and its level skew share (0.379 ns
against 0.35 ns). Run 17 found the cause of both on run 16's routed top
and added the two ECO steps (setup +0.127 ns, level skew 0.323 ns). Run
18, the closing `make signoff`, rebuilt release 2.1 bit for bit with the
digests recorded from run 17 and ran its whole sign-off runs under the
release bars (`signoff run --release`, the release runs R4): SIGNOFF PASS
for `dde_partition_spare` (30 checks) and `dde_top_spare` (31 checks),
`signoff/reports/dde_*_spare.txt`. Every own check passes on its layouts
but RC correlation (`signoff/reports/own_checks_spare.txt`). Under the
release bars sign-off leaves out the kit's extra DRC rules on a release
of over 10,000 cells and the partition's own bench in the mutant count;
the extra rules ran and passed on the partition's layout in run 16, and
on the top they were run after run 18 outside the release bars
(`runs/18_closing_run.rst`: PASS with the extra rules). The design is **not signed off**, on RC
correlation alone.

## Release 2.0

Release 2.0 is the 150 MHz grade, commit `9b774f8`, with the figures of
run 14 (the release 2.0 column above; `runs/13_grade_150.rst` and
`runs/14_release_2_0.rst`). It has release 1.1's function, sources and
bench (`grade/grade.mk` copies release 1.1's patched sources under
`build/g150/src` and gives the design descriptions the grade's period),
its own constraints for both modes and levels (`constraints/*_150.*.sdc`,
with the 6.666 ns period and crossing bound), and its own sign-off
configurations (`signoff/dde_partition_150.toml`,
`signoff/dde_top_150.toml`). The platform set-up is release 1.0's, digest
for digest. The partition keeps release 1.x's floorplan; the top keeps its
outline, strips, macro places and pins, and adds a region that holds the
input and delay-table logic in the west strip, a capture band below the
table, a tighter clock tree and SRAM clock pins tapped up the tree
(specification, section 10.3). Both cross-die paths close in one cycle on
the extracted wires, so no relay stage was needed and the grade has no RTL
change. Build folders, flow variant and make targets carry `150`
(`make route-dde_top_150`, `make owncheck-150`); `make views` builds
`build/views/dde_partition-2.0/` and `build/views/dde_top-2.0/`
(`doc/integration.rst`, section 10).

`signoff run --release` on run 14's build gave SIGNOFF PASS for both grade
configurations (partition 30 checks, top 31 checks;
`signoff/reports/release_2.0_*.txt`).
The design is **not signed off**, on RC correlation alone.

## Release 1.1

Release 1.1 is commit `d643612`, and its figures are those of run 12
(the status table above). It changes the top's function only: the EXCISE
register at 0x010, whose ENABLE bit makes bit 31 of TABLE[s] leave
subband s out of every sum, and INFO[7:4] REVISION, which reads 1. A
release 1.0 driver that never writes EXCISE sees release 1.0's sums. The
release 1.0 RTL, model, testbench and bench descriptions stay as locked;
`eco/` holds the patches that make applies to a copy under `build/`, and
the script that inserts the new gates on release 1.0's routed top
(`eco/excise.tcl`, `make route-excise`). The excise bit gates each data
input of the four second-stage copies (512 gates); gating at the trunk's
source was also built and timed, and missed by 2.15 ns (`runs/11_eco_excision.rst`).
Ports, pins, pin order, outline, supplies, placement and clock tree are
those of release 1.0, as sign-off's `frozen` check holds them, with the new
EXCISE.ENABLE flip-flop as its one exception.

`signoff run --release` on run 12's build gave SIGNOFF PASS for the
partition (30 checks) and the ECO's configuration
`signoff/dde_top_excise.toml` (32 checks), in
`signoff/reports/release_1.1_*.txt`. `make views` builds release 1.1's top
views in `build/views/dde_top-1.1/` beside release 1.0's
(`doc/integration.rst`, section 9). The design is **not signed off**, on RC
correlation alone.

## Release 1.0

Release 1.0 is commit `fb4051a`. Its design, flow and platform settings
are those of that commit, which run 10 built from a clean checkout. Its
RTL, constraints, flow and platform settings have not changed since, and
`make signoff` still rebuilds its layouts bit for bit (runs 12 and 14). `signoff run --release` on the build of
run 10 gave SIGNOFF PASS at both levels (partition 30 checks and top 31
checks, `signoff/reports/release_dde_*.txt`; the kit's extra DRC rules
are left out at a release of over 10,000 cells, and were run and passed in
run 10). It is not signed off, on RC correlation (45.2% and 43.6%).

## Verification

The top bench (12 runs) and the partition bench (5 runs at the
partition's pins) check every output against the reference model. Release
1.1's bench is release 1.0's with a patch: each run's release 1.0 part is
unchanged, with EXCISE.ENABLE at 0, apart from the INFO and 0x010 checks,
and the new cases follow it (masked workload with its own rate figure in
`workload`, every subband and the group edges excised in `extremes`,
changes between pairs and EXCISE while busy in `stop`, read-back and the
read data of EXCISE reads and writes among table accesses in `ahb`, a
malformed tile in an excised subband in `malformed`, both resets in
`reset_min`, and EXCISE and CTRL accesses inside a core reset and at the
first four hclk edges after it in `core_reset`). Releases 2.0 and 2.1 run
the same bench at core_clk 6.666 ns. Release 2.2's bench is release 1.1's
with a further patch that checks FAULTS on every ERRORS access of every
run, and adds to the existing runs, since sign-off allows 12: the three
cases of pairs lost to a fault, a beat with both faults, discarded beats,
15, 16 and 40 faults, writes and ERROR responses between a fault and a
read, a read at once after a fault and a sweep of one fault over a read
in `malformed`; long random runs of faults, reads and writes whose read
counts sum to the faults driven (194 and 231 faults) in both `stalls`
runs; the core reset, the register port reset alone and swept over a
read in flight, and both together in `core_reset`, `ahb_reset` and
`reset_min`; and INFO at 0x0000_0028 in `ahb`. It fails on release 2.1's
RTL and on four wrong models (clear on write, a double count, a wrapping
count, counted discarded beats). Four mutants of the default draw survive, the
same on every release, because no port sequence that the interface allows
reaches them:

- Partition, bit 5 of `5 + wr_offset` stuck at 0 in the write keep logic.
  That bit is 1 only for window offsets of 27 or more; the interface limits
  the offset to 13, and the partition bench drives every offset from 0 to
  13.
- Top, `u_part1.u_drain.taken` stuck at 0. It leaves partition 1's
  `res_valid` at 1 after its last word until the next pair reaches its last
  lane. The top pops partition 1 only after partition 0 has given 31 words
  of the same pair, by which time partition 1 has started that pair, so the
  extra pop finds its index at zero and changes nothing. The partition bench
  checks at the partition's pins that `res_valid` falls after the last word.
- Top, `u_drain.part` without its reset. The drain loads `part` with 0 at
  each `sum_start` before its first take, and between a reset and that
  start the pops it has seen are 0, so no word is taken whatever `part`
  holds.
- Top, `u_read_relay_east.relay_valid` without its reset. The core reset
  holds the sequencer's `trunk_valid` at 0, so the register differs only
  between the reset's assertion and the first clock edge during it, and the
  reset synchronizer keeps the internal reset low for two edges after
  `core_rst_n` rises.

Two further draws on release 1.1's patched RTL (seeds 2 and 3, outside the
sign-off configuration) give 29 of 30 and 18 of 20 (2 set aside), and 29
of 30 and 20 of 20. Of their five survivors in release 1.0 logic, one
(`u_ahb_slave.u_core_ready_sync.stage1` stuck at 1) is now caught by
`core_reset`, once the interface states that a transfer at the first or
second hclk edge after the core reset ends with ERROR (section 5.1). No
port sequence reaches the other four:

- `u_core_reset.stage1` stuck at 1 ends the internal core reset one edge
  early. The shortest allowed reset still gives every partition ten edges
  in reset, the core logic is idle afterwards (CTRL.ENABLE is 0), and the
  first register request arrives at the fourth hclk edge, by which time
  both versions have settled.
- `u_sequencer.active` stuck at 1 keeps the subband counter running between
  pairs. The counter drives only table port B's address while that port is
  disabled and a subband tag that is captured only while a pair is read,
  and it is loaded with 0 at every sum start.
- The register bridge's state constant (IDLE after the acknowledge becomes
  SETTLE) reaches IDLE one core_clk cycle later. The request cannot rise
  again in that cycle, because the hclk side first waits for the falling
  acknowledge through its two-flop synchronizer.
- `u_drain.pop_seen` without its reset copies `res_pop`, which the core
  reset clears at once, so it holds 0 from the first edge in reset, and
  everything it feeds is held by the same reset before that edge.

The grade's draw (run 14) also drew partition 1's write valid stuck at 1
in the write enable of its half-1 scratchpad, which release 1.1's draw
contains too but caught only by the chance of its stall rates. At 6.666 ns
both `stalls` runs drew sink stall rates of 91% or more, so every pair was
loaded in full before the other half was summed, and the mutant survived
(19 of 20 in control logic). Both `stalls` runs now end with a case that
pauses the source after beat 0 of a subband while the other half is
summed, which catches it (commit 93af78d). Run 14 ran the bench before
that case; runs 16 and 18 ran the current bench in every whole sign-off
and give 20 of 20 in control logic for the grade, release 1.1 and release
2.1.

Two mutant verdicts in run 18 differ from run 16 with the same draw. In
release 1.0's top, mutant 30 (bit 1 of a comparison in
`u_input.half_state_next`) was proved equivalent in run 16, but sign-off's
proof did not decide within its time in run 18, so it counts as a survivor
(26 of 30, bar 26). The proof's limit is on processor time, which grows
with the load beside it, and a mutants check run alone proves mutant 30
(run 19, `runs/19_mutant_proof.rst`). In run 22, with the mutants steps
alone and the whole runs holding the machine's heavy work lock, release
1.0's whole run proved mutant 30 and set mutant 17 aside (28 of 30). In release 2.1's
partition, whose whole run now applies the release bars, partition mutant
19 survives: only the partition's own bench catches it (its `stalls` run),
and the release bars leave that extra bench out of the count, so the
figure is 28 of 30 (29 of 30 in run 16). No port sequence at the top
reaches it:

- Partition, bit 2 of `offset` stuck at 0 in the keep term of window byte
  7 (`7 + offset`) in the write keep logic. The term differs from the true
  one only at offset 12, where byte 7 would then take sample 3 of beat 0
  in place of sample 19. At eight lanes the top forms offsets up to 11
  (floor(48 K / 2^16) for partition 3, with K at most 16,383). The
  partition bench drives offset 12.

Release 3.0's bench is release 2.2's with a further patch
(`compact/tb.patch`), still in 12 runs. Every ERRORS access of every run
now checks the fault count's rule at the core_clk edge R that carries the
access out, which the bench derives from port timing (the request's hclk
edge and the wait cycles): a fault accepted at R - 2 or earlier is in the
value returned, one at R - 1 is left in the count, and one at R or later
goes to a later read (interface, section 2.6). `malformed` sweeps one
fault over each edge from R - 5 to R. The rule was seen to fail with the
boundary moved one edge either way (BENCH FAIL in `malformed`). The patch
also adds: a table write cut by the register port reset with other data
on the bus (`ahb_reset`), five result beats in consecutive cycles after
two stalls (both `stalls` runs), BUSY in the cycle after the last beat of
a pair in half 1 (`stop`), ERROR with one wait cycle for a transfer at
the first hclk edge of a core reset and a core reset over a held last
beat (`core_reset`), and `m_axis_tlast` and `m_axis_tuser` at 0 during
every core reset (interface, section 5.1).

Mutant draws with seeds 4 and 5 on release 2.2's RTL, which release 3.0
keeps, scored 26 of 30 and 17 of 20, and 23 of 30 and 17 of 20, with
release 2.2's bench; with release 3.0's they score 28 of 30 and 18 of
20, and 24 of 30 and 18 of 20 (`signoff run
signoff/dde_top_compact.toml --only mutants --seed N`, not in a whole
run). Five survivors are now caught: `u_ahb_slave.launch` stuck at 1,
the transpose's `in_flight` term, `halves_busy`,
`u_ahb_slave.u_core_ready_sync.stage2` without reset, and `m_axis_tlast`
without reset. **Seed 5 stays under the bar of 26** (24 of 30); the
default draw, which sign-off judges, scores 27 of 30 and 20 of 20. No
port sequence that the interface allows reaches the survivors that stay:

- `u_core_reset.stage1` without reset (seed 4) releases the core reset
  one edge early, while everything it frees is idle and the first
  register transfer comes over six core_clk cycles later.
- Bit 0 of the drain's pop mask inverted (seed 4) leaves `res_pop[0]` set
  after partition 0's last word; the extra pops meet `res_valid` at 0 and
  are ignored (interface, section 7.3).
- Flops without reset that load from a source that is itself reset (seed
  4's lane 0 `out_valid` of `u_part1`, seed 5's
  `u_read_relay_west.relay_half` and `u_sequencer.tag0_half`) clear at the
  first edge of the reset; until then their readers are held in reset or
  are data registers that the next pair loads again.
- `~|pop_seen` stuck at 0 in `drain_idle` (seed 4) raises it one cycle
  early while `transpose_busy` already keeps BUSY, so only a waiting
  pair's results leave a cycle earlier, for which the interface gives no
  timing.
- `u_part1` `taken` stuck at 1 (seed 5) changes nothing, since the top
  pops each partition without a break from its first word to its last.
- The held request also loaded in START cycles that raise no request
  (seed 5): the core side does not read it then, and the real launch
  loads the same values.
- `u_part0.u_write.keep[13]` stuck at 1 (seed 5) writes window position
  13, which the read port never captures (it keeps 12 samples at L = 8).
- `scan_mode` inverted in `port_hold_n` (seed 5) clears the port enables
  two edges earlier at a core reset; the only access it can stop is a
  table write cut by that reset, which ends with ERROR and may leave the
  entry written or not (interface, section 5.1).
- The clock inverted at lane 4's sum gate of `u_part0` (seed 5) loads
  the same sums half a cycle early from inputs stable since the edge
  before; the drain reads them several cycles later.
- `u_delay_gen.port_control_rst_n` stuck at 1 (seed 5): the table access
  sequence is already idle by the fourth edge, where the reset would
  clear it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock,
design, bench and coverage checks on release 1.0 and on the patched
sources of releases 1.1, 2.2 and 3.0, its mutants on releases 1.0, 2.2
and 3.0, the lock and design checks of the grade's and release 2.1's
configurations, the partition bench, synthesizes both levels of release
1.0, the grade and release 3.0 and the patched tops of releases 1.1 and
2.2, takes release 3.0's compact partition through global placement with
the placed-design, floorplan and outline checks (and their planted
faults, a 175-row core among them), the spare-cell checks and their
planted faults and the equivalence proof of the placed partition (and its
planted fault), routes that partition for its views and holds its clock
tree to the driver check (and its planted faults), places release 3.0's
top and holds its west strip after legalisation (with a planted fault),
runs the early sign-off on both compact levels and on the tops of
releases 1.0, 2.0, 2.1 and 2.2, the four-state reset check and the
release digest check's planted fault, and prints `N passed, N failed`.
What moved: CI's flow through global placement, which took release 1.0's
and release 2.1's partitions and release 2.1's top, now takes release
3.0's levels; release 1.0's partition placement with its placed-design,
floorplan and equivalence checks and early sign-off, and release 2.1's
partition placement with its spare-cell and equivalence checks, early
sign-off and top west strip checks, moved to `make signoff`, which runs
them in those releases' chains, as it already ran release 1.1's mutants
and release 2.0's placements. Its 46 steps took 10 min 27 s alone on a
fresh clone with HOME unset at commit `5b76b57` (16 min 49 s at
`53e5f00` beside release 3.0's own checks; the 40 steps before took
7 min 40 s). The mutants steps run
alone with 8 jobs, and wait for a `make signoff` on the same machine to
end, so CI is run before `make signoff`, not beside it.

`make signoff` builds the shared steps once (platform, release 1.1's
patched sources, the grade's and release 2.1's sources, every synthesis),
runs release 1.1's mutants alone, and then runs two chains side by side:
releases 1.0, 1.1 and 2.0, and releases 2.1, 2.2 and 3.0, whose steps
`eco/faults/faults.mk` and `compact/compact.mk` define. Each release is laid out from a clean
checkout to GDS, compared with its recorded digests
(`signoff/release_digests.txt`; the final DEF and hand-off SDC of releases
1.0 to 2.0, and the final DEF, GDS and hand-off SDC of releases 2.1 to
3.0, the GDS with its write dates zeroed), signed off, and checked by the
project's own checks (flat timing and clock tree, RC correlation, stage
margins, IR split, scan shift, strict antenna deck, four-state reset, for
the grade's, 2.1's and 3.0's tops the west strip and spare-cell checks on
the final layouts, and for 3.0 the driver check). Each chain runs one step at a time, so at most two
whole sign-off runs go at once, each with 7 jobs; those of releases 2.1
to 3.0 apply the release bars. Every step holds the machine's heavy work lock
(`/tmp/senlis-dde.heavy.lock`) shared, which the mutants steps take
alone. Each step runs even when one before it fails, and each chain
prints its summary. `make signoff-2.1` (or `signoff-1.0`, `-1.1`, `-2.0`,
`-2.2`, `-3.0`) runs one release. It runs outside CI. Run 24 ran it, with
release 3.0, from a fresh clone and an empty build folder in 2 h 2 min
(run 22, without release 3.0, took 1 h 32 min); only the six RC
correlation steps failed (`runs/24_closing_run.rst`). It needs `HOME`
set: the layout extractor that sign-off runs for LVS crashes without it
(run 22's first start).

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in
`$PDK_ROOT`. Synthesis, place and route, simulation and equivalence tools
are named only in `tools/`; `tools/README.rst` gives their versions and
which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking testbenches of the top and the partition |
| `eco/` | Release 1.1: patches to the RTL, model and testbench, the ECO's layout script and make targets; `eco/faults/`, the same for release 2.2 |
| `grade/` | Release 2.0: sources, synthesis and layout levels of the 150 MHz grade |
| `spare/` | Release 2.1: layout levels, design descriptions and views with spare cells |
| `compact/` | Release 3.0: sources (release 2.2's patched sources and the bench patch), synthesis, layout levels, sign-off, own-check and release steps of the compact outline |
| `designs/` | Design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | Platform set-up, synthesis and layout settings and hooks |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `checks/`, `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs written by the project, including planted faults |
| `tools/` | Tool-specific scripts and notes |

`build/` holds every generated file and is not committed.
