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

The design is **not signed off**. The RTL, the testbench and both levels
up to placement are done; clock trees, routing, GDS and a whole sign-off run
are open. The figures below come from commit `f0a9153` unless a row says
otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core_clk, slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns, slack >= 0 at sign-off | partition +1.37 ns, top -0.22 ns after placement | runs 02, 03 |
| Placed slack before clock trees | within 5% of the period (>= -0.38 ns) | met at both levels | runs 02, 03 |
| Throughput | >= 99% of L/8 samples per cycle | 1000 results per 1000 cycles at L = 8 (100%) | bench, workload run (commit 050cb6a) |
| Lanes per partition | 6 to 9 | 8 | run 01 |
| Cells, partition | about 17,000 (plan) | 17,758 synthesized | run 01 |
| Cells, top's own logic | about 12,000 (plan) | 3,136 synthesized; plan corrected | run 01 |
| Partition starting utilization | 53% | 53.0% (58.9% after placement) | run 02 |
| Top channels | at most 40 um | 40 um | run 03 |
| Tile write latency | at most 5 cycles | 4 cycles, held by RTL assertions | bench |
| Clock insertion, skew | 5.1 ns, 0.7 ns | not measured yet (no clock tree) | open |
| Static IR drop | 3% (top 1.0%, partition 2.0%) | not measured yet | open |
| RC correlation | 10% on 90% of nets over 50 um | not measured yet | open |
| Stage margins | no endpoint gains slack after margin | not measured yet | open |

Closed: specification and interface, design review, reference model, RTL of
both levels, self-checking testbench (12 runs, all passing in the sign-off
bench check, 100% of lines and 98.5% of branches covered, 26 of 30 and 20
of 20 mutants caught), constraints for both modes, platform set-up,
synthesis, floorplans, power grids, scan flop swap, partition chains,
placement of both levels, equivalence of the placed partition netlist with
the RTL, early sign-off of both levels.

Open: the top's scan chain threading, clock trees, routing, GDS, the whole
sign-off run and the project's own sign-off scripts (flat timing, RC
correlation, stage margins, IR split, scan shift simulation). The
`reset_min` run fails in the simulator though it passes in the sign-off
bench; it is listed in `signoff/pending` with the locked planned sizes.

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
