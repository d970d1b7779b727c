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

The picture is the routed top level, made by `make route-dde_top`
(`flow/scripts/picture.tcl` at stage 6_final) and scaled to 800 pixels
wide: the four partitions in a 2x2 array, the delay table in the west
strip, the two transpose SRAMs in the east strip and the transport in the
south strip.

## Status

**Both levels give SIGNOFF PASS, but the design is not signed off**, because
four of the project's own checks still miss (flat timing by 0.070 ns, the
top's skew budget, RC correlation and the partition's stage margins; see
`signoff/pending`). The RTL is frozen at commit `e49c49e`. The figures
below come from the sign-off runs at commit `10f4943` (run 06) unless the
Run column says otherwise; `runs/runs.rst` has the table of runs and
`signoff/reports/` the verdict lines.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, 5% OCV, 0.23 ns uncertainty | >= 0 | partition +0.058 ns, top +0.152 ns; flat -0.070 ns | 06 |
| Hold slack, fast corner | >= 0 | partition +0.078 ns, top +0.119 ns, flat +0.067 ns | 06 |
| Shift mode, both corners | >= 0 | met at both levels and flat | 06 |
| Throughput | >= 99% of L/8 samples per cycle | 1000 results per 1000 cycles at L = 8 (100%) | bench |
| Lanes per partition | 6 to 9 | 8 | 01 |
| Placed cells | about 80,000 | 96,910 (4 x 21,851 + 9,506) | 06 |
| Partition starting utilization | 53% | 53.0% (59.9% routed) | 02, 06 |
| Top channels | at most 40 um | 40 um | 03 |
| Tile write latency | at most 5 cycles | 4 cycles, held by RTL assertions | bench |
| core_clk insertion, flat | at most 5.1 ns | 4.085 ns | 06 (own check) |
| core_clk skew, flat | at most 0.7 ns | 0.645 ns | 06 (own check) |
| Skew budget per level | 0.35 ns each | partition 0.154 ns; top 0.444 ns (missed) | 06 |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | top 0.15%, partition 0.03% | 06 |
| DRC, LVS, antenna | clean | clean at both levels | 06 |
| RC correlation | 10% on 90% of nets over 50 um | 32.7% (partition), 28.0% (top) (missed) | 06 (own check) |
| Stage margins | no endpoint gains slack after margin | top met; partition 2 endpoints (missed) | 06 (own check) |
| Mutants | 85% and 70% | top 28/30 and 20/20, partition 28/30 and 20/20 | 06 |
| Coverage | 90% of lines and branches | 100% and 98.5% | 06 |

Closed: specification and interface, design review, reference model, RTL
(frozen), self-checking testbench, constraints for both modes, platform
set-up, synthesis, floorplans, power grids, scan chains at both levels,
clock trees, routing and GDS of both levels, hand-off views (`make views`),
whole sign-off of both levels, the own checks of IR split, scan shift and
four-state reset.

Open: the flat setup miss, the top's skew budget, RC correlation and the
partition's stage margins, each in `signoff/pending` with its figure and
cause. The flat miss comes from partition timing views written at nominal
RC; writing them at the slow corner's RC and repairing the top again is
the next step.

## Test command

    make ci

This is what `.ci/run` calls, and it takes about five minutes. It runs the
sign-off command's lock, design and bench checks and its mutants, synthesizes both levels, takes the
partition through global placement with the placed-design and floorplan
checks (and their planted faults), proves the placed partition netlist
equal to the RTL, runs the early sign-off on both levels and the four-state
reset check, and prints `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then the top, and runs the project's
own checks, each step running even when one before it fails. It runs
outside CI. Its steps were run one by one for the figures above (about 10
minutes of layout, 12 and 15 minutes of sign-off); the target has not yet
been run in one piece from a clean checkout.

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
