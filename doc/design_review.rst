.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

======================================
Senlis-DDE design review
======================================

The architecture plan was reviewed before any design work by reviewers who
had no part in it and saw only the requirements and the plan. Each worked
concrete cases through the plan and reported only faults it could show.
A second reading of the plan against the requirements added cases S1 to S4.
The plan and the specification carry every fix below.

1. Findings
===========

Table 1 lists each failing case, its severity, the fix, and the test or run
that covers it. Run names are those of the top-level testbench.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The register-port reset was released through a two-flop
       synchronizer, so a table write started in the first hclk cycle after
       release was lost while OKAY was returned.
     - serious
     - ``ahb_hresetn`` is the fabric's HRESETn, released in step with hclk
       and used without a release synchronizer. It is timed as an AHB input.
     - Run ``ahb_reset``: write and read in the first hclk cycle after the
       release, checked by read-back.
   * - R2
     - A table write between loading and summing a pair changed K(s) between
       its two reads, giving wrong sums for partitions 1 to 3.
     - serious
     - Stopping ends at a pair boundary and waits until every loaded pair
       has been sent. Table accesses are carried out only while the engine
       is idle, and end with ERROR otherwise.
     - Run ``stop``: enable cleared mid-pair, every result checked, table
       write and read while busy end with ERROR and change nothing.
   * - R3
     - A core reset after the acknowledge had started to cross to hclk
       returned OKAY with a reset, wrong, read value.
     - serious
     - Held data registers have no reset. A transfer whose acknowledge has
       crossed ends OKAY with its data, and one that has not ends with
       ERROR. Each side acts only on a request or acknowledge that follows
       an idle level seen after its own reset.
     - Run ``reset_cdc``: core reset of minimum length started in each hclk
       and core_clk cycle of a table read and write.
   * - R4
     - With two pairs to a transpose buffer, the last of an odd number of
       pairs never left.
     - serious
     - The transpose buffers swap at every pair, and each DM is sent as two
       beats for every L.
     - Run ``odd``: odd number of pairs followed by idle, no result left
       behind.
   * - R5
     - The clock insertion split was stated without the 5% late derate and
       exceeded 5.1 ns once derated.
     - serious
     - Both insertion budgets are derated values at the slow corner, 2.5 ns
       for the top and 2.4 ns for the partition.
     - Own flat clock check (``make owncheck-flat``): insertion 3.97 ns and
       flat skew 0.566 ns at the slow corner with derates, on the first
       routed layouts.
   * - R6
     - An asynchronous core reset near a table write edge moved the address
       inside the macro's sampling window.
     - minor
     - SRAM address and data come from registers without reset, enables
       from registers whose reset is synchronous.
     - Run ``core_reset``: table read back intact after a core reset during
       traffic.
   * - R7
     - In func mode ``scan_out`` was driven by live registers with no
       output delay.
     - minor
     - ``scan_out`` is gated by ``scan_mode``.
     - The flow's unconstrained-endpoint check in func mode.
   * - R8
     - A port register placed 0.35 ns off the others could leave the band
       allowed around the mean arrival.
     - minor
     - The sign-off band with macros is 0.5 ns, which the 0.35 ns skew
       budget covers. Port registers of each interface share one branch.
     - Sign-off clocks check at both levels: port registers within 0.10 ns
       (partition) and 0.18 ns (top) of the mean arrival.
   * - S1
     - A core reset in mid-tile, with a fetcher that is not reset, made the
       engine take beat 100 as beat 0, so every later pair was misaligned
       with no error shown.
     - serious
     - After a core reset and after a malformed tile the engine discards
       beats up to and including the first beat with tlast and tuser[0]
       both 1, then starts a pair.
     - Run ``core_reset`` with a source that is not reset, and run
       ``malformed``.
   * - S2
     - An asynchronous core reset cleared the control that steers the
       table's port A address while its write enable register still took 1,
       so another entry could be overwritten.
     - serious
     - Reset assertion for the table port path is taken through flops. The
       port's enable register is cleared first and the address control two
       core_clk cycles later, within the minimum core reset length.
     - Structure: the raw reset reaches the port controls only through the
       clocked reset of ``dde_port_reset`` (sign-off crossings check, reset
       scheme, passed at the top). Run ``reset_cdc`` checks the table by
       read-back; a zero-delay simulation cannot show the race itself.
   * - S3
     - A table write that ended with ERROR because of a core reset could
       still have been written, while software took ERROR as no effect.
     - minor
     - The specification states that after such an ERROR the addressed entry
       may or may not have been written, and that no other entry changes.
     - Run ``reset_cdc``: either value accepted for the addressed entry,
       every other entry checked.
   * - S4
     - The meaning of ``m_axis_tlast`` was not defined, so the engine and
       the boxcar block could frame results differently.
     - minor
     - ``m_axis_tlast`` marks the second beat of DM 8L - 1, the last beat of
       a pair.
     - Every run checks tlast against the reference model.

2. Cases found sound
====================

The reviewers worked these cases and found them sound: the tile layout and
beat mapping, window offsets of at most 13 for every L up to 9, the write
rotation and masks, the lane carries and shifts for L = 6 to 9, the 16-bit
sums, throughput of L/8 with ``s_axis_tready`` never falling in steady
state, half reuse, the drain window of about 248 cycles against at most 144
words, transpose sizing, single-port use per cycle, the SRAM read path, the
partition outline, pin counts, the south strip, the tile-bus stages, the
accumulate path, the port budgets and the IR-drop split.

3. Review of ECO 1, subband excision
====================================

The change plan of release 1.1 was reviewed once, before any work on it, by
a reviewer who had no part in it and saw the requirements, the plan and
release 1.0's specification, interface and RTL. Ordinary operation, limits,
mode changes and budgets were worked through concrete cases. The plan and
the specification carry every fix. Table 2 lists the findings and the test
or run that covers each. Bench runs are those of the top-level testbench of
release 1.1, and the ECO run is run 11.

.. list-table:: Table 2. Review findings of ECO 1
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An ECO that copies the changed logic by register name joins each new
       gate to ``u_broadcast.trunk_data[i]`` and the copies' data pins, so
       the routed trunk's long-wire repeaters lose their loads and are
       removed. 128 nets of 3.5 to 5 mm are left with no repeater, and slew
       and E1-to-E2 timing fail again.
     - serious
     - The ECO inserts gates on the routed nets. Each changed data pin is
       cut from its net and driven by a new gate whose data input is the
       old net, so only the excise net and its buffers are new. Equivalence
       proves the result against the patched netlist.
     - Run 11: sign-off ``frozen`` (placement, clock tree; no cell removed
       or moved), ``equiv`` against the patched netlist, and the goals on
       cells added, removed and moved and on nets rerouted.
   * - E2
     - The plan kept the twelve release 1.0 runs and added six, and
       eighteen runs fail the design check, which allows twelve.
     - serious
     - Each new case is appended to the end of an existing run, so each
       run's release 1.0 part stays as it was. The masked phase of the
       workload prints its rate as a figure of its own.
     - Run 11: sign-off ``design`` and ``bench`` of the ECO configuration,
       also in continuous integration.
   * - E3
     - Release 1.0 leaves table bits 31 to 14 free, and its bench draws them
       at random (run ``extremes`` loads 0xFFFF_FFFF). With bit 31 always
       the excise bit, that pair gives zeros where release 1.0 gives
       65,280, with no sign at any port, and software cannot tell the
       releases apart.
     - serious
     - Excision is enabled by a new register EXCISE (0x010, [0] ENABLE),
       cleared by the core reset and accessed only while idle, and
       INFO[7:4] REVISION reads 1.
     - Every release 1.0 run with ENABLE at 0; runs ``stop`` (EXCISE while
       busy ends with ERROR), ``reset_min`` (core reset clears ENABLE) and
       ``ahb`` (INFO.REVISION and EXCISE read-back).
   * - E4
     - Run ``ahb`` writes the inverse of the held data to TABLE[128], which
       sets bit 31, so with bit 31 always active subband 128 of the next
       pair would be excised and the run would no longer match release 1.0.
     - minor
     - Resolved by the fix of E3.
     - The release 1.0 part of each run, compared with release 1.0's
       results at the same seed.
   * - E5
     - Choosing between gates at the trunk's source and gates in the four
       copies on slack estimated before routing, where these cross-die wires
       read 20% to 50% light, so a path with the same ends missed by
       0.14 ns only at the final stage.
     - minor
     - The option is chosen on the routed database with the sign-off
       extraction rules, timing each option's gates and buffers on the
       routed trunk.
     - Run 11: both options built and timed on the extracted trunk; the
       gates in the copies were taken.

The reviewer also worked these cases and found them sound: data and excise
bit meet at E1 in every case tried (back-to-back beats, a stall between the
two beats of a subband, ready falling at a pair boundary, the first beat
after ENABLE is set, after alignment and after a faulty beat), table
accesses cannot disturb the capture register, both resets, zero data
through the partition's rotation and masks, the tile write latency of four
edges with its assertion, no new register besides ``EXCISE.ENABLE``, and
the keep names of ``[frozen]`` with the patched netlist as the reference of
equivalence after a functional change.

4. Review of the 150 MHz grade
==============================

The plan of release 2.0, the 150 MHz grade, was reviewed against the
requirements and the records of releases 1.0 and 1.1. Findings G1 and G2
concern the budgets, G3 ordinary operation, and G4 and G5 the limits. The plan and the specification carry
every fix. Table 3 lists the findings and the check or run that covers
each. Sign-off checks are those of the grade's configurations.

.. list-table:: Table 3. Review findings of the 150 MHz grade
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan fixed only the tile trunk, but the top's worst path is the
       result path. It runs from a west partition's drain register through
       the top's unregistered partition select (``dde_drain``) to the
       transpose's write register in the east strip, about 3.9 mm in one
       cycle (run 06), where the specification's section 7.1 budgets
       400 um of wire. Release 1.1's worst setup slack of +0.208 ns becomes
       about -0.64 ns at 6.666 ns.
     - serious
     - The result path is budgeted as a cross-die path of its own and
       judged on a trial route. It may take a relay register in the south
       strip, with ``res_valid``, the pop and the data retimed together and
       the early pop moved by one cycle. Such a relay is specified and
       reviewed before it is written.
     - Sign-off slack of the grade's top. The testbench: 16L words in 16L
       consecutive cycles, and exactly 125 results per 1,000 cycles per
       lane.
   * - G2
     - The plan decided on a relay at placement, with a threshold of
       -0.33 ns. Placed paths read up to 0.50 ns better than extracted
       sign-off, and long top wires 20 to 50% light (run 05), so a path
       placed at -0.30 ns passes and reaches sign-off near -0.80 ns on a
       repeated wire that repair cannot shorten.
     - serious
     - Cross-die paths are judged on the extracted wires of a trial route,
       as run 11 timed the trunk.
     - The grade's run record: placed and extracted slack of both
       cross-die paths side by side.
   * - G3
     - A relay on the tile trunk alone breaks excision and the window
       offsets. The second-stage copies take K(s) and the excise bit from
       ``u_delay_gen.capture``, which loads at E1 and does not travel the
       trunk, so the east partitions would zero and offset each beat with
       the next beat's entry. A relay of the whole E1 bundle writes at E5,
       5.49 cycles after the word reaches the port
       (6 x 6.666 - 3.4 = 36.6 ns), over the requirement's five.
     - serious
     - No stage is added to the tile path. The trunk closes in one cycle
       by region, layer and repeater plan. The release 1.x specification,
       which counted the write from acceptance, is corrected.
     - Sign-off slack of the grade's top on E1-to-E2 paths. The RTL's
       assertion of the write at E4, unchanged. The specification,
       section 3.2.
   * - G4
     - A single period variable cannot keep release 1.x's SDC as it is and
       meet the grade's crossing bound. That SDC holds the 7.5 ns crossing
       bound apart from the 7.518 ns period, and the shift-mode SDC goes
       into the hand-off views.
     - minor
     - The grade has SDC files of its own for both modes and both levels
       (``constraints/*_150.*.sdc``). Release 1.x's files stay byte for
       byte, and its final DEF and hand-off SDC digests are compared with
       run 12.
     - Sign-off ``sdc`` of the grade. The rebuild of releases 1.0 and 1.1,
       compared by digest.
   * - G5
     - A goal of 99% of L/8 passes an engine that drops ``s_axis_tready``
       for 5 cycles in every 512-cycle pair. It reads 99.0% but delivers
       148.5 million samples a second and falls 1.46 million beats a
       second behind the fetcher.
     - minor
     - The grade's goal is exactly 125 results per 1,000 cycles per lane in
       steady state, as release 1.x measures, and the same for the masked
       rate.
     - Sign-off ``goals`` of the grade's top.

The review also found these cases sound: the SRAM read path at 6.666 ns
(read data 5.15 to 5.40 ns after the clock, 5.41 to 5.67 ns derated, which
leaves 0.67 to 0.93 ns for the capture wire and local skew after about
0.1 ns of setup, and release 1.0's partition scaled to about +0.16 ns),
and the limits of the grade against the requirements apart from G5.

Runs 13 and 14 cover the rows of Table 3. The result path closes in one
cycle without a relay (+0.255 ns on the extracted wires of the kept
layout, top setup +0.174 ns at sign-off), the E1-to-E2 paths keep +0.75 ns
(trunk) and +0.45 ns (table capture), run 13 gives both cross-die paths
placed, at global route and extracted, the grade's ``sdc`` and ``goals``
pass, and releases 1.0 and 1.1 have run 12's digests in run 14.

5. Review of the ECO-ready base
===============================

The plan of release 2.1, the 150 MHz grade with spare cells at both levels,
was reviewed against the requirements, release 2.0's specification, run
records, constraints and flow scripts. The review worked the flow's order,
the clocks and scan of the spare flops, the skew share, the make graph and
the later metal-only check through concrete cases. Findings B1 and B2
concern operation, B3 the budgets, B4 operation and B5 the limits. The
plan and the specification (section 11) carry every fix. Table 4 lists
the findings and the check or run that covers each.

.. list-table:: Table 4. Review findings of the ECO-ready base
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Clusters inserted after global placement arrive after the chains are
       stitched, since the stitch runs in the step that follows global
       placement. Scan-type spares are then on no chain (the partition's
       scan check counts 3,546 scan flops in the netlist against 3,490 on
       the chains), plain flops fail the full-scan rule, and the placed
       check in continuous integration sees no clusters.
     - serious
     - Clusters are made in that step just before the stitch, on legal
       sites with clock pins connected, as scan flops that the stitch
       threads into the chains of their own clock. The reach is checked on
       the final layout as well.
     - The scan shift simulation through every chain, with the chains
       counted against the netlist's scan flops. The placed-design check:
       reach, content and chains of the spares, at global placement in
       continuous integration (with planted faults) and on the final
       layouts in ``make signoff``.
   * - B2
     - With one clock per cluster, clusters beside the hclk AHB-Lite slave
       get hclk flops, but the core_clk register bridge and registers sit
       in the same west logic region. A change of one core_clk register
       bit finds no core_clk spare within 250 um, and moving one to
       core_clk in metal adds a ninth sink to a leaf held to eight,
       unbalances the tree and leaves a core_clk flop on hclk chain 8.
     - serious
     - Clusters within reach of the slave or the bridge carry flops of both
       clocks, at least 8 of each within 250 um, each clocked and stitched
       in its own domain. A spare never changes clock in metal.
     - The placed-design check: spare flops by clock within reach of the
       slave and the bridge, both clocks in every cluster beside their
       registers, every spare flop on a chain of its own clock.
   * - B3
     - Run 13's layouts that repaired slew toward 1.0 ns on the kept tree
       read top skew 0.341 ns (t17) and 0.366 ns (t18) against the 0.35 ns
       share. Adding about 80 spare sinks to t18's limit on t19's tree
       likely fails the flat clock check, while the plan only recorded
       the skew.
     - serious
     - One top trial with the limit and the spares is judged on the flat
       check's level skew first, and the tree step that holds 0.35 ns is
       planned from it.
     - The flat clock check on release 2.1's layouts (top share 0.35 ns,
       flat 0.7 ns). Run 15 records each trial's level skew and the leaf
       padding step that followed from it.
   * - B4
     - Release chains run side by side share steps whose rules empty their
       folders (release 1.1's patched sources, the grade's sources, content
       stamps). Started together from a clean checkout, one chain deletes
       a tree that the other is patching or reading.
     - minor
     - Shared steps are built once before the chains start, and no rule
       that empties a folder runs twice at once.
     - The closing ``make signoff`` from a clean checkout with the chains
       side by side (run 16).
   * - B5
     - Only releases 1.0, 1.1 and 2.0 were held bit for bit. If release 2.2
       edits a script that 2.1's layout uses, the rebuilt 2.1 differs from
       the one made into masks, and 2.2's ``base_layers`` check still
       passes against the rebuilt one.
     - minor
     - The closing run records 2.1's final DEF and GDS digests, and every
       later ``make signoff`` compares the rebuilt 2.1 with them before any
       check that starts from it.
     - The record of release digests (``signoff/release_digests.txt``) and
       the compare step of each release in ``make signoff``.

The review also found these cases sound: the partition's cluster count and
reach over the lane band, the cluster area (about 0.6% of the partition
core), the top's count along the strips, the doubling rule for the sizing
case, the 1.0 ns slew limit, the unchanged outline and utilization, the
flow's tie repair ahead of the clusters, ``dont_touch`` on gates and not on
flops, the flat insertion (3.444 ns against 5.1 ns), and the older
releases' inputs, which new constraints, flow variant and configurations
leave untouched.

Runs 15 to 18 cover the rows of Table 4. The spare flops are on chains
of their own clock and the scan shift passes through every chain with
them (B1); clusters beside the register port hold both clocks, with 17 to
29 flops of each clock within reach of the slave and the bridge in runs
16 and 18 (B2); the two chains ran side by side from a clean checkout
with the shared steps built once (B4, runs 16 and 18); run 16 recorded
release 2.1's digests and compared releases 1.0 to 2.0 with theirs, and
run 18 compared all four releases (B5). For B3, the leaf padding after
the tree held the top's level skew to 0.311 to 0.338 ns in three trials
of run 15 but run 16 read 0.379 ns on the extracted tree; a second
padding on the extracted tree in the top's ECO (run 17) brought it to
0.323 ns, which run 18 rebuilt.

6. Review of the fault count ECO
================================

The plan of release 2.2, the fault count made in the metal layers of
release 2.1's routed top, was reviewed against the requirements, the plan,
and release 2.1's interface, specification, integration notes, register
bridge and input stage RTL and sign-off configurations. The review worked
the register semantics at their edges, the gate and spare budget, the
fanout and layer limits of a metal-only change and the frozen check
through concrete cases. Findings F1, F2, F4 and F7 concern operation, F3,
F5 and F6 the budgets. The plan carries every fix, and the interface and
the specification (section 12) state them. Table 5 lists the findings and
the test or run that covers each.

.. list-table:: Table 5. Review findings of the fault count ECO
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The count cleared on every ERRORS access, writes included. With LAST
       set and a fault bringing FAULTS to 1, a write of 0x1 to clear LAST
       returns 0x11 and clears the count, but an AHB-Lite master ignores
       read data on a write, so the fault never reaches software. A bench
       that sums the returned counts over writes too passes.
     - serious
     - FAULTS clears on ERRORS reads only; a write returns it and leaves
       it. The bench's exactly-once check counts what reads return.
     - Bench of release 2.2: both ``stalls`` runs, long random runs of
       faults with ERRORS reads and writes whose read counts sum to the
       faults driven (194 and 231), and three writes between a fault and
       a read in ``malformed``.
   * - F2
     - The count was offered as the number of pairs lost. A missing
       ``s_axis_tlast`` on beat 255 of group 1 is one fault and two pairs
       lost, an early one with group 1 on beat 100 is two faults and one
       pair, and a run of beats with both set is one fault a beat and no
       pair.
     - serious
     - FAULTS counts faults, for the link's health; the interface gives
       the three cases, and the pairs that arrive are counted downstream
       by ``m_axis_tlast``.
     - Bench of release 2.2: the three cases in ``malformed``, each with
       its count and the pairs that follow on ``m_axis_tlast``.
   * - F3
     - Sign-off holds every net to a fanout of 8 and no repair may run.
       Five spare resets on the bridge's core reset leaf take it to 9 to
       13 loads, the read decode feeds about nine pins, and the fault
       terms gain loads.
     - serious
     - The resets hang on one spare ``buf_4``, the fault terms are tapped
       beside their drivers, the decode is split over two drivers, and the
       ECO checks every touched net's fanout against 8 before routing and
       stops on one over it.
     - Sign-off ``electrical`` of ``dde_top_faults``; the ECO's fanout
       check, which ``make check-fanout-faults`` sees fail on a planted
       ninth load.
   * - F4
     - A fault at cycle c-1 and a clearing write at c: LAST is cleared,
       FAULTS becomes 1 one cycle later, and a release 2.1 driver that
       compares the whole word with 0 sees a fault it has already
       handled.
     - minor
     - The interface states the one-cycle lag and its effect on a release
       2.1 driver.
     - Bench of release 2.2: a fault followed at once by an ERRORS read
       and a second read, and a sweep of one fault over a read, in
       ``malformed``; interface, section 4.5.
   * - F5
     - Joining a net at another point still touches it, every wire of a
       touched net is routed again, Metal5 included, and the incremental
       global route moves untouched neighbours aside.
     - minor
     - Before the ECO, the script lists every net it will touch with the
       layers of its wire in release 2.1's DEF, and the change uses only
       nets with no wire above Metal4; moved neighbours are read from the
       result. The frozen check's ``layers`` holds Metal5 and above.
     - Sign-off ``frozen`` of ``dde_top_faults``; the ECO's net and layer
       list, its check of the routed layers and the GDS layer comparison
       (``make mask-list-faults``, which fails on a planted Metal5 box).
   * - F6
     - Added loads on the fault terms slow the existing paths from the
       tile ports, the input register's clock gate enable among them, and
       registering the fault protects only the new path.
     - minor
     - Each fault term is tapped through a buffer beside its driver. The
       terms already pass two repeaters beside their drivers on their way
       to ERRORS, and the count taps the second of them.
     - Sign-off ``slack`` of ``dde_top_faults``; the slack of those paths
       before and after (``make port-slack-faults``, specification
       section 12.4).
   * - F7
     - A fresh synthesis of the patched RTL restructures and renames
       gates, so its difference from release 2.1's netlist cannot serve as
       the change list.
     - minor
     - The gate-level change is written by hand from the RTL difference,
       and the equivalence proof against the patched RTL's synthesis
       checks it.
     - Sign-off ``equiv`` and ``rtl`` of ``dde_top_faults``.

The review also found these sound: the gate count (about 28 cells by its
own mapping onto the spare types, against the plan's 36 before the fanout
buffers), five core_clk spare flops within reach with Q and Q_N outputs
and clock pins on the ungated core_clk, hold from the tile ports to the
registered fault at the fast corner, a read decode qualified by the
synchronized request and free of hazards, and the stated effect of a
register port reset on a read in flight.

Runs 21 and 22 and the bench of release 2.2 cover the rows of Table 5.
The bench fails on release 2.1's RTL and on four wrong models, among them
one that clears the count on writes (F1) and one that counts a beat with
both faults twice. The ECO's fanout check stopped on the planted ninth
load (F3), the net and layer list showed no touched net above Metal4 and
the GDS comparison found only Metal1 to Metal4 and Via1 to Via3 changed
(F5), the tile-port paths lost 11 and 13 ps once the count tapped the
existing repeaters, against 76 and 92 ps with spare taps on the fault
terms (F6), and equivalence to the patched RTL's synthesis was proved
(F7).

7. Review of the compact outline
================================

The plan of release 3.0, the 150 MHz grade with release 2.2's function on
a partition die of at most 1.10 mm2 and a top die of at most 6.50 mm2, was
reviewed against the requirements, release 2.1's and 2.2's specification,
the outline, lane strip and region scripts of both levels and the
placed-design checks. The review worked the outline's rounding to rows,
the lane band at the compact height, the regions' life through the flow
and the checks' rules on spare cells through concrete cases. Findings C1
and C2 concern the budgets, C3 operation. The plan and the specification
(section 13) carry every fix. Table 6 lists the findings and the test or
run that covers each.

.. list-table:: Table 6. Review findings of the compact outline
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 173 core rows the band between the SRAM rows, halos and capture
       bands is 378.58 um. A lane of about 1,915 cells is about 37,000 to
       38,400 um2 after the scan swap and needs a 13-row strip at
       LANE_DENSITY 0.5. Eight strips of 49.14 um exceed 378.58 um, and
       the floorplan stops (FLW 116). Even 12-row strips leave under one
       row between them, and the fences stay through the flow, so the
       write, read and drain logic (about 42,000 um2) and the later tree
       and repair buffers (about 48,000 um2) have no legal row. The
       placement of this partition in continuous integration fails too.
     - serious
     - The lane strips are derived again for the compact band from the
       lane areas of the first synthesis and placement: strip density,
       rows between strips, and whether the fences stay after global
       placement. The specification gives the arithmetic.
     - Run 23: partition trials p1 to p3 at placement and global route,
       read against the strips. The compact partition's placement in
       continuous integration (``make ci-flow-compact``). The floorplan
       check.
   * - C2
     - The outline script rounds the core to whole rows. A die of
       1.10e6 um2 at 1620.48 um allows at most 173 rows (1,096,449 um2).
       64% utilization gives a core of about 661 um, 175 rows and
       1,108,700 um2, over the goal, and the top built on it has 413 rows
       and 6.511 mm2. With 173 rows the top has 409 rows and 6.449 mm2,
       the strips may widen by only about 32 um, and the west logic
       region loses about 38,000 um2.
     - serious
     - The partition core is set as at most 173 rows. The strips widen by
       at most about 32 um together or are rebalanced. The floorplan
       check in continuous integration holds the row count and the strip
       widths.
     - Sign-off's ``die_area_um2`` goals at both levels. The floorplan
       check, shown failing on a 175-row core (``make
       check-outline-faults``, ``tests/cases/outline_rows_fault.tcl``).
   * - C3
     - The rule that no cell drives nothing fails on every spare gate,
       whose output is open by design (11 in each cluster).
     - minor
     - The rule covers the design's own clock and data cells. Spare gates
       are told apart by their cluster names.
     - The placed-design check (``scripts/check_drivers.tcl``, ``make
       check-drivers-LEVEL``) with planted cases: a clock buffer without
       loads fails, an open spare gate passes (``make
       check-drivers-faults-LEVEL``).

Run 23 and run 24 cover the rows of Table 6. In
run 23, release 2.1's strips with the named cells only (p1) and whole
lanes under one strip height (p2) both stopped global placement, and
strips sized for each lane at LANE_DENSITY 0.7 with 3.8 rows between
them, held through global placement only (p3 and p4), placed and routed the
partition with 0 DRC violations (C1). The partition was laid out on 173
rows in a die of 1,096,449 um2 and the top on 409 rows in a die of
6,449,239 um2, with release 2.1's strip widths, after a west strip of
384 um overflowed 582 gcell edges (C2). The floorplan check fails on the
planted 175-row core, naming the core of 175 rows and the die of
1,108,700 um2 over the goal (``make check-outline-faults``, C2). The
driver check fails on the planted clock buffer and data cell and passes
the planted open spare gate, counting it among the spares, at both
levels (``make check-drivers-faults-LEVEL``, C3), and passes on both
final layouts.

8. Review of the power recovery
===============================

The plan of release 3.1, release 3.0 with an engine power of at most
97.0 mW on the same workload, was reviewed against the requirements,
release 3.0's specification, interface, RTL, bench and sign-off reports.
The review recomputed the SRAM power from the workload's access counts and
the Liberty energies, and worked each proposed measure through the
function, the register semantics and the clock tree budgets. Findings L1,
L3 and L4 concern the budgets, L2 and L5 operation. Table 7 lists the
findings and the test or run that covers each.

.. list-table:: Table 7. Review findings of the power recovery
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan put about 78 mW of release 3.0's 103.01 mW in the SRAMs
       and a goal of 95.0 mW left too little for logic, clock and repair,
       with the spare cells and the 1.0 ns slew limit that release 2.0
       lacked.
     - serious
     - The goal is derived from the breakdown: the table's port A read
       once a subband and about a sixth of the power beside the SRAMs, at
       most 97.0 mW. The breakdown comes first and corrects the estimate.
     - Sign-off's ``goals`` (``power_mw``) at the top, which fails at
       98.558 mW and stands in the pending list. Specification, section
       14.1 to 14.3 (breakdown, SRAM share, budget).
   * - L2
     - A table write returns the entry that the loading port read last.
       A read left out because the address is unchanged returns a stale
       entry after ENABLE is cleared in mid-pair, and beat 0 uses the old
       K(0) after TABLE[0] is rewritten while idle.
     - serious
     - A read is left out only when the output holds the entry at that
       address and port A has not been accessed since; the first read
       after a table write, after ENABLE is set and after a core reset
       stays.
     - Bench cases of ``lowpower/tb.patch`` in the ``stop`` and ``odd``
       runs, passing on releases 3.0 and 3.1. The check of every read
       left out against the table (``make bench-hold-check``), seen to
       fail on a planted fault (``make bench-hold-check-faults``).
   * - L3
     - The top's leaf padding holds the spare flops' early leaves within
       the top's skew share. Padding only where hold needs it brings the
       early leaves back and the clock checks fail.
     - serious
     - Each padded leaf is judged against the 0.35 ns share and the
       port-register window.
     - Run 25: trial 4 aimed the padding at the 99th percentile and
       left the top's registers spread over 0.371 ns, so the release keeps
       the padding. Own per-level and flat clock tree checks; sign-off's
       ``clocks``.
   * - L4
     - Tree and repair measures do not exist at placement, and placement
       reads long nets light, so a trade of buffers for drivers looks
       better at placement than routed.
     - minor
     - RTL measures are judged at placement, tree and repair measures on
       the routed and extracted layout, each against release 3.0 at the
       same stage.
     - Run 25 and specification Table 28 (``make power-placed-LEVEL`` at
       placement, sign-off on the routed layouts).
   * - L5
     - ``taken`` in the partition's drain survives a mutant only because
       the top pops without a break; the partition's interface allows a
       pause.
     - minor
     - ``taken`` stays.
     - The partition bench's random pops. Release 3.1 leaves the drain as
       it is.

Run 25 covers L1, L3 and L4. The partition's power fell from 20.603 to
19.746 mW and the engine's from 103.010 to 98.558 mW, so the goal of
L1 is missed after three attempts. Trial 4 of the top is the case of L3.
The placed and routed figures of Table 28 in the specification cover L4.
The bench cases and the check of L2 pass on release 3.1's RTL, and the
cases pass on release 3.0's RTL too.
