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
smaller. Release 3.1 is release 3.0 with less power on the same workload:
98.56 mW against 103.01 mW, short of its goal of 97.0 mW. Its register
port takes the core reset through a synchronizer of its own, made in the
routed top by a metal-only ECO.

![Top level of release 3.1 after routing](doc/pictures/dde_top_lowpower_routed.png)

The picture is the routed top level of release 3.1 (run 27, `make
pictures-lowpower`, 800 pixels wide), with the power grid and the wires
left out: the four partitions (teal) in a 2x2 array, the delay table
(amber) and the input logic in the west strip, the two transpose SRAMs in
the east strip, the transport in the south strip, the stage regions
(blue), the standard cells (grey) and the spare cell clusters (red).
`doc/pictures/` also holds release 3.1's partition, release 3.0's,
2.1's, 2.0's and 1.0's levels, release 1.1's top with the ECO's 630 added cells
marked (`make picture-excise`), and release 2.2's change at the register
bridge, its 32 spare cells in use and 70 nets routed again drawn over the
layout (`make picture-faults`); at the scale above release 2.2's top
looks as release 2.1's.

- Release notes: `doc/release_notes.rst`
- Verification: `doc/verification.rst`

## Status

There are seven releases; the release notes give each, and the work
closed. **Releases 1.0 to 3.0 give SIGNOFF PASS at every level and
release 3.1's partition does; release 3.1's top gives SIGNOFF OPEN on its
power goal. None is signed off**, because RC correlation misses in every
release. The figures below come from run 27, the `make signoff` from a
clean checkout and an empty build folder at commit `b46ea73`, which
rebuilt releases 1.0 to 3.0 bit for bit and release 3.1 with its register
port ECO; where the Run column names an earlier run, run 27 repeated its
figures. Run 28, the closing `make signoff` at commit `cba0857` with the
table's reset step test and the SDF corner comparison in release 3.1's
steps, rebuilt every release as recorded and repeated run 27's figures.
`runs/runs.rst` has the table of runs and `signoff/reports/` the verdict
lines.

| Target (specification) | Limit, 1.x / 2.x | Release 1.1 (133 MHz) | Release 2.0 (150 MHz) | Release 2.1 (150 MHz, spares) | Release 2.2 (150 MHz, fault count)| Release 3.0 (150 MHz, compact) | Release 3.1 (150 MHz, power) | Run |
|---|---|---|---|---|---| --- | --- |---|
| core_clk period | 7.518 ns / 6.666 ns | 7.518 ns | 6.666 ns | 6.666 ns | 6.666 ns| 6.666 ns | 6.666 ns | |
| Setup slack, slow corner, 5% OCV, 0.23 ns uncertainty | >= 0 | partition +1.010 ns, top +0.208 ns, flat +0.209 ns | partition +0.379 ns, top +0.174 ns, flat +0.181 ns | partition +0.365 ns, top +0.127 ns, flat +0.137 ns | top +0.127 ns, flat +0.137 ns (partition: 2.1)| partition +0.576 ns, top +0.276 ns, flat +0.262 ns | partition +0.558 ns, top +0.191 ns, flat +0.189 ns | 12, 18, 22, 24, 26 |
| Hold slack, fast corner | >= 0 | partition +0.096 ns, top +0.109 ns, flat +0.088 ns | partition +0.077 ns, top +0.100 ns, flat +0.077 ns | partition +0.082 ns, top +0.080 ns, flat +0.066 ns | top +0.080 ns, flat +0.066 ns| partition +0.083 ns, top +0.006 ns, flat +0.007 ns | partition +0.085 ns, top +0.066 ns, flat +0.066 ns | 12, 18, 22, 24, 26 |
| Shift mode, both corners | >= 0 | met at both levels and flat | met at both levels and flat | met at both levels and flat | met at the top and flat| met at both levels and flat | met at both levels and flat | 12, 18, 22, 24, 26 |
| Data slew, slow corner | library 2.51 ns / 2.1: 1.0 ns | under the library's limit | up to 2.36 ns at the copies | every data net under 1.0 ns in both modes (copies 0.825 ns, scan nets 0.820 ns) | every data net under 1.0 ns in both modes| every data net under 1.0 ns in both modes | every data net under 1.0 ns in both modes | 13, 18, 22, 24, 26 |
| Throughput | >= 99% of L/8 / exactly L/8 samples per cycle | 1000 results per 1000 cycles at L = 8, also with 180 of 256 subbands excised | the same, at 6.666 ns against hclk 20 ns | 125 results per 1,000 cycles per lane, also with a mask | 125 results per 1,000 cycles per lane, also with a mask| 125 results per 1,000 cycles per lane, also with a mask | 125 results per 1,000 cycles per lane, also with a mask | 12, 18, 22, 24, 26 |
| Lanes per partition | 6 to 9 | 8 | 8 | 8 | 8| 8 | 8 | 01 |
| Placed cells | about 80,000 | 98,630 (4 x 22,035 + 10,490) | 97,851 (4 x 22,206 + 9,027) | 107,063 (4 x 23,574 + 12,767) | 107,063, release 2.1's (no cell added, removed, moved or resized)| 103,117 (4 x 22,789 + 11,961) | 104,545 (4 x 23,002 + 12,537) | 12, 14, 18, 22, 24, 26 |
| Spare cells | 2.1: every register and gate within 250 um of a cluster | none | none | 3,593 cells in 4 x 32 + 77 clusters; farthest logic 212.2 um (partition), 193.8 um (top) | 32 of the top's in use (27 gates, 5 flip-flops) in 4 clusters| 2,901 cells in 4 x 25 + 65 clusters; farthest logic 212.2 um (partition), 200.8 um (top) | 3,058 cells in 4 x 27 + 66 clusters; farthest logic 207.7 um (partition), 208.6 um (top); 1 of the top's in use (`spare_47_flop_hclk_1`) | 18, 22, 24, 26, 27 |
| Partition outline | 1.26 to 1.40 mm2 (53% start) / 3.0: at most 1.10 mm2 | 1.335 mm2, 1620.48 x 824.04 um | 1.329 mm2, 1620.48 x 820.26 um | 1.329 mm2, 1620.48 x 820.26 um | release 2.1's| 1.096 mm2, 1620.48 x 676.62 um (173 rows) | 1.096 mm2, release 3.0's outline | 12, 18, 22, 24, 26 |
| Top outline | at most 8.0 mm2 / 3.0: at most 6.50 mm2 | 7.661 mm2, 4111.20 x 1863.54 um | 7.630 mm2, 4111.20 x 1855.98 um | 7.630 mm2, 4111.20 x 1855.98 um | release 2.1's| 6.449 mm2, 4111.20 x 1568.70 um | 6.449 mm2, release 3.0's outline | 12, 18, 22, 24, 26 |
| Top channels | at most 40 um | 40 um | 40 um | 40 um | 40 um| 40 um | 40 um | 03, 24, 26 |
| Tile write latency | at most 5 cycles after the word reaches the port | 4.55 cycles (write at E4, RTL assertions) | 4.49 cycles | 4.49 cycles | 4.49 cycles| 4.49 cycles | 4.49 cycles | bench |
| core_clk insertion, flat | at most 5.1 ns | 3.577 ns | 3.444 ns | 4.001 ns | 4.001 ns| 3.382 ns | 3.778 ns | 12, 18, 22, 24, 26 (own check) |
| core_clk skew, flat | at most 0.7 ns | 0.343 ns | 0.347 ns | 0.568 ns | 0.568 ns| 0.306 ns | 0.649 ns | 12, 18, 22, 24, 26 (own check) |
| Skew budget per level | 0.35 ns each | top 0.328 ns, partition 0.109 ns | top 0.283 ns, partition 0.195 ns | top 0.323 ns, partition 0.152 ns | top 0.323 ns, partition 0.152 ns| top 0.306 ns, partition 0.094 ns | top 0.301 ns, partition 0.152 ns | 12, 18, 22, 24, 26 (own check) |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | top 0.08%, partition 0.02% | top 0.05%, partition 0.03% (0.08% in all) | top 0.11%, partition 0.03% (0.13% in all) | top 0.11%, partition 0.03% (0.13% in all) | top 0.07%, partition 0.03% (0.10% in all) | top 0.09%, partition 0.04% (0.13% in all) | 12, 18, 22, 24, 26 |
| Power, workload | none / 3.1: at most 97.0 mW | 100.57 mW with the partitions | 95.5 mW with the partitions | 104.26 mW with the partitions | 104.26 mW with the partitions| 103.01 mW with the partitions | **98.56 mW** with the partitions (goal at most 97.0 mW, missed; partition 19.75 mW) | 12, 18, 22, 24, 26 |
| DRC, LVS, antenna | clean | clean at both levels; strict antenna deck no net over 200 | clean at both levels; strict antenna deck no net over 200 | clean at both levels; strict antenna deck: no net over 200 at either level | clean; strict antenna deck: no net over 200 at the top| clean at both levels; strict antenna deck: no net over 200 at either level | clean at both levels, also with the kit's extra DRC rules (the top's decks flag one Metal4 area shape of a partition that their input holds without its via pads; merged with them it has 0.1449 um2, above 0.144, run 27 record); strict antenna deck: no net over 200 at either level | 12, 18, 22, 24, 26, 27 |
| RC correlation | 10% on 90% of nets over 50 um | 45.2% (partition), 43.0% (top) (missed) | 44.7% (partition), 43.5% (top) (missed) | 44.0% (partition), 47.9% (top) (missed) | 48.1% (top), partition 44.0% as 2.1 (missed) | 43.3% (partition), 47.5% (top) (missed) | 43.7% (partition), 48.2% (top) (missed) | 12, 18, 22, 24, 26 (own check) |
| Stage margins | no endpoint near failing gains slack after margin | met on release 1.0; not applicable to the ECO | met at both levels (no endpoint within 100 ps at extraction) | met at both levels (no endpoint within 100 ps at extraction) | not applicable to the ECO| met at both levels (no endpoint within 100 ps at extraction) | met at both levels (no endpoint within 100 ps at extraction) | 12, 18, 22, 24, 26 (own check) |
| Mutants | 85% and 70% | top 27/30 and 20/20, partition 29/30 and 20/20 (release 1.0's top 28/30 in run 22, 26/30 in run 18) | top 27/30 and 20/20, partition 29/30 and 20/20 | top 27/30 and 20/20, partition 28/30 and 20/20 (release bars, without the partition's own bench; 29/30 in run 16) | top 27/30 and 20/20 (patched RTL)| top 27/30 and 20/20, partition 28/30 and 20/20 (release bars) | top 27/30 and 20/20, partition 28/30 and 20/20 (partition under the release bars) | 12, 18, 22, 24, 26 |
| Coverage | 90% of lines and branches | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%, partition 100% and 100% | top 100% and 98.6%| top 100% and 98.6%, partition 91.2% and 90.2% (release bars, without the partition's own bench) | top 100% and 98.6%, partition 91.2% and 90.2% (release bars, without the partition's own bench) | 12, 18, 22, 24, 26 |
| ECO: cells added, removed, moved | at most 640, 0, 0 (run 11 record) | 630, 0, 0 | not applicable | not applicable | 0, 0, 0, and 0 resized (at most 0 each)| not applicable | 0 placed, moved or resized; the core_ready chain's two flops renamed in place (2 removed and 2 added by name, at most 2 each), one spare flop in use | 12, 22, 27 |
| ECO: nets routed again | at most 1,400 | 1,262 | not applicable | not applicable | 73 (at most 84, from the change list)| not applicable | 6, and 2 renamed (at most 8) | 12, 22, 27 |

Open:

- Release 3.1's power goal: the engine draws 98.56 mW on the bench's
  sustained workload against at most 97.0 mW, after three attempts
  (`signoff/pending`, run 25, specification section 14). The top gives
  SIGNOFF OPEN and runs without the release bars. The SRAMs hold under a
  quarter of the power (sign-off's 23.6 mW, not the plan's 78 mW); of
  about 1 mW that the top's buf_4 leaves saved, the leaf padding took back
  two thirds, since two late leaves of spare flops set its aim. Moving those leaves up
  the tree was not tried.
- Sign-off's power check cannot run on a placed layout, so RTL measures
  were judged at placement by the project's own `make power-placed-LEVEL`
  (a `tool:` row in `signoff/pending`).
- Release 3.1's flat core_clk skew is 0.649 ns against 0.7 ns: the top's
  padded registers arrive at 3.48 to 3.78 ns and the partitions' at 3.13
  to 3.39 ns.
- Releases 1.0 to 3.0 keep the register port's reset fault: a fall of
  `core_rst_n` shortly before an hclk edge can give a one-cycle ERROR on a
  register transfer under way (release notes, section 1). Release 3.1's
  gate-level test steps that fall only at one edge of each kind, in 20 ps
  steps, and simulates no metastability; in the RTL bench each "either"
  edge of interface section 5.1 shows one outcome only.
- The reset crossings inside core_clk that reach the delay table
  (specification, Table 30) are simulated on the routed top at one phase
  between the clocks, with the reset's fall stepped and its release kept
  away from core_clk edges (`make core-reset-step-dde_top_lowpower`,
  verification section 8): the table took the requested write or none in
  every step. Port A's undetermined read and the scratchpad's write at the
  reset edge are not observed, and metastability is not modelled.
- Release 3.1's checks of the reads left out and of the gated write
  registers read names inside the design, which sign-off's bench may not,
  so they run in a build of their own (`make bench-hold-check`, in CI),
  not in sign-off's bench.
- RC correlation (`signoff/pending`, with its best figure and cause: no
  per-layer value can reach 90%, since the spread comes from each net's
  surroundings), the only reason that no release is signed off.
- Release 2.0 keeps slews up to 2.40 ns at its second-stage copies and
  1.21 ns on 18 scan data pins; release 2.1 is its fix.
- The tops of releases 1.0 to 2.2 keep clock buffers that drive nothing
  (11 in release 1.0's, 13 in 2.0's, 15 in 2.1's and 2.2's), left when
  the gate taps move a buffer's last loads to an earlier net, since
  removing them changes layouts recorded bit for bit. Release 3.0's flow
  takes them out, and its driver check passes on both final layouts.
- Inside a whole sign-off run the mutants check runs beside the other
  checks, so its proof verdicts on release 1.0's mutants 17 and 30 can
  differ between runs (run 19; `doc/verification.rst`, section 5).
- Release 2.2's default mutant draw lands no mutant in the new count
  logic; the one new-logic mutant of four further draws (seed 3,
  `u_reg_bridge.faults[1]` stuck at 1) was caught. Seed 5 scores 24 of
  30 with release 3.0's bench and 25 on release 3.1, under the bar of 26;
  no test at the top's ports reaches its survivors (reasons in
  `doc/verification.rst`, sections 7 and 8).
- The top bench holds the 12 runs that sign-off allows, so any later case
  must join an existing run.
- The fault count's exactly-once rule does not hold across a read that
  the register port reset cuts off after the core side carried it out:
  its count is lost (interface, section 2.6). Release 3.0's bench checks
  the three core_clk edges around the carrying edge; release 2.2's, which
  the lock keeps, the looser window.
- Release 3.0's top holds only +0.006 ns of hold (flat +0.007 ns) on the
  table's port A write data: the write data registers sit behind their
  own clock gate, and the SRAM's clock pin, moved up the tree for the read
  path, reaches the macro early. Release 3.1's top holds +0.066 ns of hold,
  its ECO padding the early leaves on the extracted tree; release 3.0 is
  kept bit for bit.
- Release 3.0's partition, under the release bars without its own bench,
  covers 91.2% of lines and 90.2% of branches, just over the bar of 90%,
  as release 2.1's partition does (run 22's build).
- Releases 3.0 and 3.1 keep four flow settings of release 2.1 (routed
  slew repair with a 20% margin and the scan pins free, port nets held,
  the hold margin on the top's core_clk inputs, leaf padding) for the
  reasons of specification section 13.4. Release 3.1's trial 4 showed the
  padding needed; no trial took out the other three.
- Release 3.0's placed top overflows on 14 gcell edges after the repairs,
  each by one to three tracks over its reserve (release 2.1: 9); detailed
  routing ends clean.
- Release 2.2's tile-port paths through the fault terms lost 11 and 13 ps
  of setup to the coupling of the new wires (specification, section
  12.4); they keep +0.146 ns or more in the flow's timing.

## Verification

Benches, mutant draws and the reason each survivor is left:
`doc/verification.rst`.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks on several releases, release
3.1's bench checks of the reads left out and the gated write registers
and of the register port's core reset windows with their planted faults,
the partition bench, synthesis, release 3.1's levels through placement
with their own checks and planted faults, and the early sign-off, and
prints `CI: N passed, N failed` with its time. The mutants steps run
alone first, after the sources and syntheses that several steps read, and
the other steps then run in two lists side by side. Its 61 steps passed
in 13 min 0 s on a fresh clone with HOME unset at commit `cba0857`, alone
on the machine (14 min 36 s at `c80e1fa`; 55 steps one after another: 21
min 19 s at `fbdb8f4`). The mutants steps wait for a `make signoff` on
the same machine to end, so CI is run before `make signoff`, not beside
it.

`make signoff` lays out every release from a clean checkout to GDS in
three chains, compares it with its recorded digests
(`signoff/release_digests.txt`), signs it off and runs the own checks and
their planted faults; `make signoff-3.1` (or `signoff-1.0`, `-1.1`,
`-2.0`, `-2.1`, `-2.2`, `-3.0`) runs one release. It runs outside CI and
needs `HOME` set. Run 28 took 1 h 47 min from a fresh clone and an empty
build folder at `cba0857`, its last 24 minutes in release 2.x's chain
after the others had ended, and only the seven RC correlation steps
failed (run 27 at `b46ea73`: 2 h 7 min; run 26 at `5a45390`: 1 h 53 min).
They are given in full in `doc/verification.rst`, section 9. The kit's extra DRC rules, which the
release bars leave out, run by hand (`make drc-extra-CONFIG`, about 13 to
23 minutes a level).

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
| `tb/` | Self-checking testbenches of the top and the partition, and the gate-level core reset step tests of release 3.1's routed top (hclk side and table) |
| `eco/` | Release 1.1: patches to the RTL, model and testbench, the ECO's layout script and make targets; `eco/faults/`, the same for release 2.2 |
| `grade/` | Release 2.0: sources, synthesis and layout levels of the 150 MHz grade |
| `spare/` | Release 2.1: layout levels, design descriptions and views with spare cells |
| `compact/` | Release 3.0: sources (release 2.2's patched sources and the bench patch), synthesis, layout levels, sign-off, own-check and release steps of the compact outline |
| `lowpower/` | Release 3.1: RTL and bench patches, synthesis, layout levels, sign-off, power breakdown, own-check and release steps of the power recovery; `lowpower/reset/`, the register port's reset synchronizer: its RTL patch, the top's metal-only ECO and the gate-level reset step tests |
| `designs/` | Design descriptions for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | Platform set-up, synthesis and layout settings and hooks |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `checks/`, `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review, integration notes |
| `doc/release_notes.rst` | Release notes, one section per release, newest first |
| `doc/verification.rst` | Benches, mutant draws and their survivors, CI and sign-off runs |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs written by the project, including planted faults |
| `tools/` | Tool-specific scripts and notes |

`build/` holds every generated file and is not committed.
