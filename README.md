# Senlis-DDE

Senlis-DDE is the brute-force dedispersion engine of an FRB search chip on
IHP SG13G2. It takes channel-time tiles of 8-bit detected power for 256
subbands over a 128-bit AXI4-Stream, sums every subband along the delay
curve of 64 trial dispersion measures, and sends 16-bit dedispersed time
series over a 64-bit AXI4-Stream, one output sample per cycle at 133 MHz.
The delay table is loaded over a 32-bit AHB-Lite port on a 50 MHz clock.
The engine is one top, `dde_top`, with four placements of one hardened
partition, `dde_partition`, and 19 SRAMs.

![Top level after placement](doc/pictures/dde_top_placed.png)

The picture is the top level after placement, made by `make picture-dde_top`
(`flow/scripts/picture.tcl`) and scaled to 800 pixels wide: the four
partitions in a 2x2 array, the delay table in the west strip and the two
transpose SRAMs in the east strip.

## Status

**The partition signs off; the engine as a whole is not signed off.**
`dde_partition` gave SIGNOFF PASS on its routed layout (run 04). The top
reached GDS and a whole sign-off run that failed on setup slack (-0.514 ns),
slew on 16 pins and items of its configuration since fixed (run 05). Figures
come from the commits named in the Run column; `runs/runs.rst` has the table
of runs and `signoff/reports/` the verdict lines.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, 5% OCV, 0.23 ns uncertainty | >= 0 at sign-off | partition +0.058 ns; top -0.514 ns | 04, 05 (sign-off) |
| Hold slack, fast corner | >= 0 at sign-off | partition +0.078 ns; top +0.110 ns | 04, 05 (sign-off) |
| Throughput | >= 99% of L/8 samples per cycle | 1000 results per 1000 cycles at L = 8 (100%) | bench, commit 050cb6a |
| Lanes per partition | 6 to 9 | 8 | 01 |
| Placed cells | about 80,000 | 96,924 (4 x 21,851 + 9,520) | 04, 05 |
| Partition starting utilization | 53% | 53.0% (59.9% routed) | 02, 04 |
| Top channels | at most 40 um | 40 um | 03 |
| Tile write latency | at most 5 cycles | 4 cycles, held by RTL assertions | bench |
| core_clk insertion, flat | at most 5.1 ns | 3.36 ns (top 1.52 + partition 1.84), flow report | 05 |
| core_clk skew, flat | at most 0.7 ns | 0.566 ns (top 0.409 + partition 0.157), flow report | 05 |
| Skew budget per level | 0.35 ns each | partition 0.157 ns; top 0.409 ns (missed) | 04, 05 |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | top 0.07%, partition 0.03% | 04, 05 (sign-off) |
| DRC, LVS, antenna | clean | clean at both levels | 04, 05 (sign-off) |
| RC correlation | 10% on 90% of nets over 50 um | not measured yet | open |
| Stage margins | no endpoint gains slack after margin | not measured yet; the flow reads 0.5 ns better than sign-off | open |

Closed: specification and interface, design review, reference model, RTL of
both levels, self-checking testbench (12 runs, all passing; 100% of lines
and 98.5% of branches; 28 of 30 and 20 of 20 mutants caught at the top and
27 of 30 at the partition), constraints for both modes, platform set-up,
synthesis, floorplans, power grids, scan insertion and chains at both
levels, clock trees, routing and GDS of both levels, hand-off views
(`make views`), equivalence of the placed partition with the RTL, sign-off
of the partition.

Open: the top's setup and slew misses at sign-off and its skew budget, the
project's own sign-off scripts (flat timing, RC correlation, stage margins,
IR split, scan shift simulation), and RTL freeze. `signoff/pending` lists
what stands open with its figure.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock, design
and bench checks and its mutants, synthesizes both levels, takes the
partition through global placement with the placed-design and floorplan
checks (and their planted faults), proves the placed partition netlist
equal to the RTL, runs the early sign-off on both levels and the four-state
reset check, and prints `N passed, N failed`.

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
