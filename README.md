# Senlis-DDE

Senlis-DDE is the brute-force dedispersion engine of an FRB search chip on
IHP SG13G2. It takes channel-time tiles of 8-bit detected power for 256
subbands over a 128-bit AXI4-Stream, sums every subband along the delay
curve of 64 trial dispersion measures, and sends 16-bit dedispersed time
series over a 64-bit AXI4-Stream, one output sample per cycle at 133 MHz.
The delay table is loaded over a 32-bit AHB-Lite port on a 50 MHz clock.
The engine is one top, `dde_top`, with four placements of one hardened
partition, `dde_partition`, and 19 SRAMs.

![Top level after routing](doc/pictures/dde_top_routed.png)

The picture is the routed top level of run 10 (`make pictures`, from the
final stage of each level, 800 pixels wide; `doc/pictures/` also holds the
partition's): the four partitions in a 2x2 array, the delay table in the
west strip, the two transpose SRAMs in the east strip and the transport in
the south strip.

## Status

**Both levels give SIGNOFF PASS, but the design is not signed off**, because
one of the project's own checks misses: RC correlation (45.2% and 43.6% of
nets within 10% against 90%; see `signoff/pending` for its cause in
numbers). Every other own check passes. The RTL is frozen at commit
`e49c49e`. The figures below come from run 10, the closing `make signoff`
from a clean checkout and an empty build folder at commit `fb4051a`, unless
the Run column names another run; `runs/runs.rst` has the table of runs
and `signoff/reports/` the verdict lines.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, 5% OCV, 0.23 ns uncertainty | >= 0 | partition +1.010 ns, top +0.252 ns, flat +0.318 ns | 10 |
| Hold slack, fast corner | >= 0 | partition +0.096 ns, top +0.108 ns, flat +0.088 ns | 10 |
| Shift mode, both corners | >= 0 | met at both levels and flat | 10 |
| Throughput | >= 99% of L/8 samples per cycle | 1000 results per 1000 cycles at L = 8 (100%) | 10 |
| Lanes per partition | 6 to 9 | 8 | 01 |
| Placed cells | about 80,000 | 97,980 (4 x 22,035 + 9,860) | 10 |
| Partition outline | 1.26 to 1.40 mm2 (53% start) | 1.335 mm2, 1620.48 x 824.04 um | 10 |
| Top outline | at most 8.0 mm2 | 7.661 mm2, 4111.20 x 1863.54 um | 10 |
| Top channels | at most 40 um | 40 um | 03 |
| Tile write latency | at most 5 cycles | 4 cycles, held by RTL assertions | bench |
| core_clk insertion, flat | at most 5.1 ns | 3.575 ns | 10 (own check) |
| core_clk skew, flat | at most 0.7 ns | 0.341 ns | 10 (own check) |
| Skew budget per level | 0.35 ns each | top 0.326 ns, partition 0.109 ns | 10 (own check) |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | top 0.08%, partition 0.02% (0.10% in all) | 10 |
| DRC, LVS, antenna | clean | clean at both levels; strict antenna deck no net over 200 | 10 |
| RC correlation | 10% on 90% of nets over 50 um | 45.2% (partition), 43.6% (top) (missed) | 10 (own check) |
| Stage margins | no endpoint near failing gains slack after margin | met at both levels | 10 (own check) |
| Mutants | 85% and 70% | top 27/30 and 20/20, partition 29/30 and 20/20 | 10 |
| Coverage | 90% of lines and branches | top 100% and 98.5%, partition 100% and 100% | 10 |

Closed: specification and interface, design review, reference model, RTL
(frozen), self-checking testbenches of the top and of the partition at its
own pins, constraints for both modes, platform set-up with refitted RC,
synthesis, floorplans, power grids, scan chains, clock trees with late
branches tapped earlier, routing, the top's timing ECO stage, GDS and
hand-off views of both levels, whole sign-off of both levels, and the own
checks of flat timing, clock tree, stage margins, IR split, scan shift,
four-state reset and the strict antenna deck.

Open: RC correlation, in `signoff/pending` with its best figure and cause
(no per-layer value can reach 90%, since the spread comes from each net's
surroundings).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its
design, flow and platform settings are those of commit `fb4051a`, which
run 10 built from a clean checkout. `signoff run --release` on the build of
run 10 gave SIGNOFF PASS at both levels (partition 30 checks and
top 31 checks, `signoff/reports/release_*.txt`; the kit's extra DRC rules
are left out at a release of over 10,000 cells, and were run and passed in
run 10). `make views` builds the hand-off views from that build
(`doc/integration.rst`). The design is **not signed off**: the own check of RC
correlation misses (45.2% and 43.6% against 90%), as `signoff/pending`
states with its cause. Everything else in the status table above is met.

## Verification

The top bench (12 runs) and the partition bench (5 runs at the
partition's pins) check every output against the reference model. Four
mutants survive, because no port sequence that the interface allows
reaches them (run 10):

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

## Test command

    make ci

This is what `.ci/run` calls, and it takes about seven minutes. It runs the
sign-off command's lock, design, bench and coverage checks and its mutants,
the partition bench, synthesizes both levels, takes the
partition through global placement with the placed-design and floorplan
checks (and their planted faults), proves the placed partition netlist
equal to the RTL, runs the early sign-off on both levels and the four-state
reset check, and prints `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, the
top's ECO stage included, runs the sign-off command on the partition and
then the top, and runs the project's own checks (flat timing and clock
tree, RC correlation, stage margins, IR split, scan shift, strict antenna
deck, four-state reset), each step running even when one before it fails.
It runs outside CI. Run 10 ran it in one piece from a fresh clone and an
empty build folder in 43 minutes (layout 3 minutes, sign-off
12 and 16 minutes, own checks 12 minutes).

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
| `tb/` | Self-checking top-level testbench |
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
