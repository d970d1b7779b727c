.. ===========================================================================
.. verification.rst
.. Benches, mutant draws and their survivors, CI and sign-off runs
.. ===========================================================================

=======================
Senlis-DDE verification
=======================

This document gives the benches of every release, the mutant draws with the
reason each survivor is left, and what ``make ci`` and ``make signoff``
run. The figures of mutants and coverage per release are in the targets
table of ``README.md``; the releases are described in
``doc/release_notes.rst``.

1. Benches
==========

The top bench (12 runs) and the partition bench (5 runs at the partition's
pins) check every output against the reference model. Release 1.1's bench
is release 1.0's with a patch: each run's release 1.0 part is unchanged,
with EXCISE.ENABLE at 0, apart from the INFO and 0x010 checks, and the new
cases follow it (masked workload with its own rate figure in ``workload``,
every subband and the group edges excised in ``extremes``, changes between
pairs and EXCISE while busy in ``stop``, read-back and the read data of
EXCISE reads and writes among table accesses in ``ahb``, a malformed tile
in an excised subband in ``malformed``, both resets in ``reset_min``, and
EXCISE and CTRL accesses inside a core reset and at the first four hclk
edges after it in ``core_reset``). Releases 2.0 and 2.1 run the same bench
at core_clk 6.666 ns.

Release 2.2's bench is release 1.1's with a further patch that checks
FAULTS on every ERRORS access of every run, and adds to the existing runs,
since sign-off allows 12: the three cases of pairs lost to a fault, a beat
with both faults, discarded beats, 15, 16 and 40 faults, writes and ERROR
responses between a fault and a read, a read at once after a fault and a
sweep of one fault over a read in ``malformed``; long random runs of
faults, reads and writes whose read counts sum to the faults driven (194
and 231 faults) in both ``stalls`` runs; the core reset, the register port
reset alone and swept over a read in flight, and both together in
``core_reset``, ``ahb_reset`` and ``reset_min``; and INFO at 0x0000_0028 in
``ahb``. It fails on release 2.1's RTL and on four wrong models (clear on
write, a double count, a wrapping count, counted discarded beats).

Release 3.0's bench, a further patch on release 2.2's, is given in
section 6.

2. Survivors of the default draw
================================

Four mutants of the default draw survive, the same on every release,
because no port sequence that the interface allows reaches them:

- Partition, bit 5 of ``5 + wr_offset`` stuck at 0 in the write keep logic.
  That bit is 1 only for window offsets of 27 or more; the interface limits
  the offset to 13, and the partition bench drives every offset from 0 to
  13.
- Top, ``u_part1.u_drain.taken`` stuck at 0. It leaves partition 1's
  ``res_valid`` at 1 after its last word until the next pair reaches its
  last lane. The top pops partition 1 only after partition 0 has given 31
  words of the same pair, by which time partition 1 has started that pair,
  so the extra pop finds its index at zero and changes nothing. The
  partition bench checks at the partition's pins that ``res_valid`` falls
  after the last word.
- Top, ``u_drain.part`` without its reset. The drain loads ``part`` with 0
  at each ``sum_start`` before its first take, and between a reset and that
  start the pops it has seen are 0, so no word is taken whatever ``part``
  holds.
- Top, ``u_read_relay_east.relay_valid`` without its reset. The core reset
  holds the sequencer's ``trunk_valid`` at 0, so the register differs only
  between the reset's assertion and the first clock edge during it, and the
  reset synchronizer keeps the internal reset low for two edges after
  ``core_rst_n`` rises.

3. Draws with seeds 2 and 3
===========================

Two further draws on release 1.1's patched RTL (seeds 2 and 3, outside the
sign-off configuration) give 29 of 30 and 18 of 20 (2 set aside), and 29 of
30 and 20 of 20. Of their five survivors in release 1.0 logic, one
(``u_ahb_slave.u_core_ready_sync.stage1`` stuck at 1) is now caught by
``core_reset``, once the interface states that a transfer at the first or
second hclk edge after the core reset ends with ERROR (interface, section
5.1). No port sequence reaches the other four:

- ``u_core_reset.stage1`` stuck at 1 ends the internal core reset one edge
  early. The shortest allowed reset still gives every partition ten edges
  in reset, the core logic is idle afterwards (CTRL.ENABLE is 0), and the
  first register request arrives at the fourth hclk edge, by which time
  both versions have settled.
- ``u_sequencer.active`` stuck at 1 keeps the subband counter running
  between pairs. The counter drives only table port B's address while that
  port is disabled and a subband tag that is captured only while a pair is
  read, and it is loaded with 0 at every sum start.
- The register bridge's state constant (IDLE after the acknowledge becomes
  SETTLE) reaches IDLE one core_clk cycle later. The request cannot rise
  again in that cycle, because the hclk side first waits for the falling
  acknowledge through its two-flop synchronizer.
- ``u_drain.pop_seen`` without its reset copies ``res_pop``, which the core
  reset clears at once, so it holds 0 from the first edge in reset, and
  everything it feeds is held by the same reset before that edge.

4. The grade's draw
===================

The grade's draw (run 14) also drew partition 1's write valid stuck at 1 in
the write enable of its half-1 scratchpad, which release 1.1's draw
contains too but caught only by the chance of its stall rates. At 6.666 ns
both ``stalls`` runs drew sink stall rates of 91% or more, so every pair
was loaded in full before the other half was summed, and the mutant
survived (19 of 20 in control logic). Both ``stalls`` runs now end with a
case that pauses the source after beat 0 of a subband while the other half
is summed, which catches it (commit 93af78d). Run 14 ran the bench before
that case; runs 16 and 18 ran the current bench in every whole sign-off and
give 20 of 20 in control logic for the grade, release 1.1 and release 2.1.

5. Verdicts that differ between runs
====================================

Two mutant verdicts in run 18 differ from run 16 with the same draw. In
release 1.0's top, mutant 30 (bit 1 of a comparison in
``u_input.half_state_next``) was proved equivalent in run 16, but
sign-off's proof did not decide within its time in run 18, so it counts as
a survivor (26 of 30, bar 26). The proof's limit is on processor time,
which grows with the load beside it, and a mutants check run alone proves
mutant 30 (run 19, ``runs/19_mutant_proof.rst``). In run 22, with the
mutants steps alone and the whole runs holding the machine's heavy work
lock, release 1.0's whole run proved mutant 30 and set mutant 17 aside (28
of 30).

In release 2.1's partition, whose whole run now applies the release bars,
partition mutant 19 survives: only the partition's own bench catches it
(its ``stalls`` run), and the release bars leave that extra bench out of
the count, so the figure is 28 of 30 (29 of 30 in run 16). No port
sequence at the top reaches it:

- Partition, bit 2 of ``offset`` stuck at 0 in the keep term of window byte
  7 (``7 + offset``) in the write keep logic. The term differs from the
  true one only at offset 12, where byte 7 would then take sample 3 of beat
  0 in place of sample 19. At eight lanes the top forms offsets up to 11
  (floor(48 K / 2^16) for partition 3, with K at most 16,383). The
  partition bench drives offset 12.

6. Release 3.0's bench
======================

Release 3.0's bench is release 2.2's with a further patch
(``compact/tb.patch``), still in 12 runs. Every ERRORS access of every run
now checks the fault count's rule at the core_clk edge R that carries the
access out, which the bench derives from port timing (the request's hclk
edge and the wait cycles): a fault accepted at R - 2 or earlier is in the
value returned, one at R - 1 is left in the count, and one at R or later
goes to a later read (interface, section 2.6). ``malformed`` sweeps one
fault over each edge from R - 5 to R. The rule was seen to fail with the
boundary moved one edge either way (BENCH FAIL in ``malformed``). The
patch also adds: a table write cut by the register port reset with other
data on the bus (``ahb_reset``), five result beats in consecutive cycles
after two stalls (both ``stalls`` runs), BUSY in the cycle after the last
beat of a pair in half 1 (``stop``), ERROR with one wait cycle for a
transfer at the first hclk edge of a core reset and a core reset over a
held last beat (``core_reset``), and ``m_axis_tlast`` and ``m_axis_tuser``
at 0 during every core reset (interface, section 5.1).

7. Draws with seeds 4 and 5
===========================

Mutant draws with seeds 4 and 5 on release 2.2's RTL, which release 3.0
keeps, scored 26 of 30 and 17 of 20, and 23 of 30 and 17 of 20, with
release 2.2's bench; with release 3.0's they score 28 of 30 and 18 of 20,
and 24 of 30 and 18 of 20
(``signoff run signoff/dde_top_compact.toml --only mutants --seed N``, not
in a whole run). Table 1 gives the scores.

.. list-table:: Table 1. Scores of the draws with seeds 4 and 5 on release 2.2's RTL
   :header-rows: 1
   :widths: 10 30 30

   * - Seed
     - Release 2.2's bench
     - Release 3.0's bench
   * - 4
     - 26 of 30 and 17 of 20
     - 28 of 30 and 18 of 20
   * - 5
     - 23 of 30 and 17 of 20
     - 24 of 30 and 18 of 20

Five survivors are now caught: ``u_ahb_slave.launch`` stuck at 1, the
transpose's ``in_flight`` term, ``halves_busy``,
``u_ahb_slave.u_core_ready_sync.stage2`` without reset, and
``m_axis_tlast`` without reset. **Seed 5 stays under the bar of 26** (24 of
30); the default draw, which sign-off judges, scores 27 of 30 and 20 of 20.
No port sequence that the interface allows reaches the survivors that stay:

- ``u_core_reset.stage1`` without reset (seed 4) releases the core reset
  one edge early, while everything it frees is idle and the first register
  transfer comes over six core_clk cycles later.
- Bit 0 of the drain's pop mask inverted (seed 4) leaves ``res_pop[0]`` set
  after partition 0's last word; the extra pops meet ``res_valid`` at 0 and
  are ignored (interface, section 7.3).
- Flops without reset that load from a source that is itself reset (seed
  4's lane 0 ``out_valid`` of ``u_part1``, seed 5's
  ``u_read_relay_west.relay_half`` and ``u_sequencer.tag0_half``) clear at
  the first edge of the reset; until then their readers are held in reset
  or are data registers that the next pair loads again.
- ``~|pop_seen`` stuck at 0 in ``drain_idle`` (seed 4) raises it one cycle
  early while ``transpose_busy`` already keeps BUSY, so only a waiting
  pair's results leave a cycle earlier, for which the interface gives no
  timing.
- ``u_part1`` ``taken`` stuck at 1 (seed 5) changes nothing, since the top
  pops each partition without a break from its first word to its last.
- The held request also loaded in START cycles that raise no request (seed
  5): the core side does not read it then, and the real launch loads the
  same values.
- ``u_part0.u_write.keep[13]`` stuck at 1 (seed 5) writes window position
  13, which the read port never captures (it keeps 12 samples at L = 8).
- ``scan_mode`` inverted in ``port_hold_n`` (seed 5) clears the port
  enables two edges earlier at a core reset; the only access it can stop is
  a table write cut by that reset, which ends with ERROR and may leave the
  entry written or not (interface, section 5.1).
- The clock inverted at lane 4's sum gate of ``u_part0`` (seed 5) loads the
  same sums half a cycle early from inputs stable since the edge before;
  the drain reads them several cycles later.
- ``u_delay_gen.port_control_rst_n`` stuck at 1 (seed 5): the table access
  sequence is already idle by the fourth edge, where the reset would clear
  it.

8. Release 3.1's bench and draws
================================

Release 3.1's bench is release 3.0's locked bench with ``lowpower/tb.patch``,
written from the interface and the design review by an author who did not
write the RTL. It adds two cases of finding L2 to existing runs, since the
top bench already holds the 12 runs that sign-off allows:

- In the ``stop`` run, ENABLE is cleared three times in mid-pair, the
  engine finishes the pair, and two table writes are made as the first
  register accesses. Both must return TABLE[0], the entry last read by the
  loading port (interface, Table 5).
- In the ``odd`` run, TABLE[0] is rewritten while the engine is idle, and a
  pair with samples only in subband 0 is streamed after ENABLE is set, so
  every result shows the new K(0). This is done twice.

Both cases pass on release 3.1's RTL and on release 3.0's. They were seen
to fail on scratch copies of the RTL: one that stops reading once ENABLE
is cleared fails case A on the write data alone, and one that clears the
held entry only at the port hold fails case B on results.

Two checks read names inside the design, which sign-off's bench may not
(its design check fails a bench that reaches inside the design), so they
are built only with ``TABLE_HOLD_CHECK`` defined, in a build of their own
(``make bench-hold-check``, all 12 runs at 6.666 ns):

- Whenever the delay generator leaves a wanted beat read out, port A's
  output must equal the table's entry at that address in the SRAM model.
  The runs check 1,184 to 59,701 such reads each.
- Whenever a partition writes a beat, its gated write register must have
  loaded at the edge before, the gate's enable being high. The runs check
  2,048 to 203,972 writes each.

``make bench-hold-check-faults`` plants a read left out whatever the
address and a write register gated by ``wr_valid & wr_beat``. Each fails
its check by name before any result is compared.

The register port's view of the core reset (interface, section 5.1) is
checked in the ``core_reset`` run, in 48 rounds: a table read or write
whose address phase ends at hclk edge 1 to 6 after ``core_rst_n`` falls,
then one at the same edge after it rises, with each edge of
``core_rst_n`` placed at four phases, 3 to 15 ns after an hclk edge. After
the fall a transfer at edge 1 or 2 must be accepted and end with ERROR
from edge 3 or 4, one at edge 3 refused at once or accepted, and one at
edge 4 or later refused at once. After the rise a transfer at edges 1 to 3
must be refused, one at edge 4 may go either way, and one at edge 5 or
later is carried out. The table is read back after each round. The
bench's register-side monitor checks the two-cycle ERROR of section 4.1 on
every hclk edge of every run. In zero-delay simulation each "either" edge
shows one outcome only (edge 3 after the fall refused, edge 4 after the
rise carried out), so the other outcome is allowed but not exercised.
``make bench-core-reset-faults`` (in CI) runs ``core_reset`` on two
planted faults: release 3.0's view of the core reset, which fails the
windows, and HRESP raised in every wait state, which fails the monitor.
The default mutant draw on this RTL gave 27 of 30 (2 proved equal) and 20
of 20, as before.

Zero-delay simulation cannot show a race between hclk registers, so
``make reset-step-dde_top_lowpower`` simulates the routed top and its four
partitions with the kit's cell models and SDF written from the extracted
layouts (slow corner by default, ``RESET_STEP_CORNER=fast``), with timing
checks off so that each flop takes the value present at its clock edge.
It steps the fall of ``core_rst_n`` in 20 ps steps from 2.0 ns before an
hclk edge to 0.5 ns after it, 126 steps in a wait state of a table read
and 126 at the edge that ends an address phase, and checks on every hclk
cycle that HREADYOUT and HRESP are known and that every ERROR has the two
cycles of interface section 4.1, and that each stepped transfer ends with
ERROR. It fails when the simulator does not report every SDF file as
annotated. ``make reset-step-start-dde_top_lowpower`` runs it on the top
as first laid out, where it must fail (25 steps give a one-cycle ERROR at
the slow corner, run 27). Both run in release 3.1's ``make signoff``
steps, not in CI, since they need the routed top.

The test's SDF files are written in one session with the slow and fast
corners loaded. ``make sdf-corners-dde_top_lowpower`` writes each level's
SDF again in a session of each corner alone, from the same constraints
without their ``set_driving_cell`` lines (which name the slow library, so
that a fast session cannot read them), and requires each file to equal,
byte for byte, that corner's file from the session with both. It passed on
the layouts of run 27 (partition 140,151 and top 48,797 delay lines a
corner, equal at both corners), and ``make sdf-corners-fault-dde_top_lowpower``
shows it failing on one planted delay. The files that the test reads keep
the driving cells: they differ from the stripped ones only in the
interconnect delays at the level's input ports (659 lines in the partition,
up to 0.10 ns at the fast corner, and 575 in the top, up to 0.08 ns). Inside
the simulated top the partitions' inputs are driven by the top's cells, so
their port wires carry that driving cell's delay on top of the top's own
wire delay where the simulator applies it; the simulator reports 1,913 of
the top's 24,615 interconnect entries as not applied, and 1,376 of the
entries begin or end at a partition pin. The crossing under test lies in
the top, and this was not changed.

``make core-reset-step-dde_top_lowpower`` simulates the same routed top
for the reset crossings inside core_clk that reach the delay table
(specification, Table 30). hclk runs at exactly three core_clk periods
(19.998 ns), so that every register transfer crosses to core_clk at the
same edge. A reference transfer without reset finds the core_clk edge at
which a table write reaches the macro (its port A pins), and then the
latest earlier edge at which a fall of ``core_rst_n`` still stops the
write (the deciding edge, two periods earlier). The fall is stepped in
20 ps steps from 2.0 ns before to 0.5 ns after each of the two edges, 252
steps in all, with a register-port write of a new word to a different
entry in each. After each reset the whole table array is read by
hierarchical reference: the addressed entry must hold its old or its new
word, every other entry its word from before, and no bit may be unknown.
Streaming is stepped the same way across the edge of a port A beat read
and the edge before it that decides it (252 steps), and the array must
then be unchanged. ``s_axis_tready`` and ``m_axis_tvalid`` must be 0 in
reset, and one table entry read through the register port after the
release must end OKAY with its word. A monitor on the macro's pins
reports any unknown enable, address or mask at an enabled clock edge,
which the kit's model would skip. ``make
core-reset-step-fault-dde_top_lowpower`` writes a wrong word into another
entry at each write step, and the test must then fail.

Table 2 gives the results on run 27's layouts. At both corners every step
passed. Across the write edge every write went through, so the race lies
at the deciding edge, where a fall 0.04 ns or more after the edge let the
write through and an earlier one stopped it. Every stepped write ended
with ERROR at the register port, as interface section 5.1 allows.

.. list-table:: Table 2. Core reset steps at the table, run 27's layouts
   :header-rows: 1
   :widths: 22 26 26 26

   * - Situation, edge
     - Slow corner
     - Fast corner
     - Rule
   * - Table write, write edge
     - new word in 126 of 126
     - new word in 126 of 126
     - old or new word
   * - Table write, deciding edge
     - old 102, new 24
     - old 102, new 24
     - old or new word
   * - Streaming, read edge
     - read in 126 of 126, no write
     - read in 126 of 126, no write
     - table unchanged
   * - Streaming, deciding edge
     - read in 25 of 126, no write
     - read in 26 of 126, no write
     - table unchanged
   * - Other entries, unknown bits
     - none changed, none unknown
     - none changed, none unknown
     - unchanged, known

The run takes about 35 s of simulation a corner. The test keeps timing
checks off, as the hclk test does, so metastability and the SRAM's own
setup and hold windows are not modelled. It exercises one phase between
the clocks, and keeps the reset's release 0.3 ns from core_clk edges, so a
race on the release is not tested. Port A's undetermined read cannot be
seen in the array, and the read data that a table write returns after it
(interface, Table 5) is not checked. No result is in flight in the stepped
streaming rounds, so ``m_axis_tvalid`` at 0 there says little; one round
that is not stepped resets while a result beat is offered. The planted
fault writes into the array directly, so it shows the array check failing,
not the pin monitor. Both targets run in release 3.1's ``make signoff``
steps, as do the two SDF targets, and not in CI, since they need the
routed top. The figures above come from the targets run alone on run
27's build, and run 28's ``make signoff`` repeated them at the slow
corner.

The three terms that drop the held entry (the port hold of a core reset,
a cleared ENABLE, a register access through port A) back each other up:
table accesses are refused while ENABLE is set, and a core reset clears
ENABLE. No test at the ports can therefore show the three rules of L2
apart, and case B fails only when both the ENABLE and the access terms are
removed. The compare with the next subband after an odd beat
(``a_addr == subband_now + 1``) is never true in a reachable state, since
reads are left out only within a subband; it was kept, and its mutant
(seed 6) is proved equivalent.

Table 3 gives the mutant draws on release 3.1's RTL (``make
mutants-dde_top_lowpower MUTANTS_SEED=N``). New logic means the held
entry, the beat read and its compare in the delay generator and the new
terms of the input stage.

.. list-table:: Table 3. Mutant draws of release 3.1
   :header-rows: 1
   :widths: 10 22 16 12 40

   * - Seed
     - All, caught of 30
     - Control, caught of 20
     - Verdict
     - In the new logic
   * - default
     - 27 (2 proved equal)
     - 20
     - pass
     - none
   * - 2
     - 29
     - 18 (2 set aside)
     - pass
     - ``table_read`` stuck at 0 in the beat read: caught
   * - 3
     - 29 (1 set aside, 1 proved equal)
     - 20
     - pass
     - none
   * - 4
     - 28 (3 set aside, 1 proved equal)
     - 18 (1 set aside)
     - pass
     - the held flag inverted: caught
   * - 5
     - 25
     - 18 (2 proved equal)
     - under the bar of 26
     - the port hold term of the held clear stuck at 0: proved equal
   * - 6
     - 29 (1 set aside, 2 proved equal)
     - 18
     - pass
     - ``a_addr[2]`` stuck at 1 in the +1 compare: proved equal; the
       beat read inverted: caught
   * - 7
     - 26 (1 set aside)
     - 20 (2 proved equal)
     - pass
     - ``table_read`` inverted in the beat read: caught; the held term
       stuck at 0: caught

Seven mutants landed in the new logic, five caught and two proved
equivalent. Seed 5 scores 25 of 30 on release 3.1 (24 on release 3.0),
under the bar; its survivors are those of section 7. The survivors of the
other draws are in release 1.0 to 2.2 logic, most of them of section 7's
classes. Four are new, each a flop without reset that loads from a source
that the core reset clears, whose readers are held in reset until then:
``u_part1.u_read.last`` and ``u_part1.u_drain.pop`` (seed 6),
``u_reg_bridge.u_request_sync.stage2`` and ``u_transpose.valid_a`` (seed
7). Seed 6's ``u_ahb_slave.answer`` stuck at 1 reloads ``ahb_hrdata``
every hclk cycle, which changes it only in cycles where the interface
leaves it undefined, and seed 7's mutant of the ``scan_mode`` arm of
``port_control_rst_n`` shows only in shift mode. No test was added for
these. The draws were run on the RTL patch of commit a081e0f before the
write-gate check joined the bench patch; the check is outside sign-off's
bench, so the draws' verdicts do not depend on it.

9. CI and sign-off runs
=======================

``make ci`` is the test command named in ``README.md``, and what
``.ci/run`` calls. It runs the sign-off command's lock, design, bench and
coverage checks on release 1.0 and on the patched sources of releases 1.1,
2.2, 3.0 and 3.1, its mutants on releases 1.0, 2.2, 3.0 and 3.1, release
3.1's bench checks of the reads left out and the gated write registers
(and their planted faults), the planted faults of the core reset windows
(``make bench-core-reset-faults``), the lock and design checks of the grade's and
release 2.1's configurations, the partition bench, synthesizes both levels
of release 1.0, the grade, release 3.0 and release 3.1 and the patched
tops of releases 1.1 and 2.2, takes release 3.1's partition through global
placement with the placed-design, floorplan and outline checks (and their
planted faults, a 175-row core among them), the spare-cell checks and
their planted faults and the equivalence proof of the placed partition
(and its planted fault), routes that partition for its views and holds
its clock tree to the driver check (and its planted faults), places
release 3.1's top and holds its west strip after legalisation (with a
planted fault), runs the early sign-off on both release 3.1 levels and on
the tops of releases 1.0, 2.0, 2.1 and 2.2, the four-state reset check,
the release digest check's planted fault and the power breakdown's planted
faults, and prints ``CI: N passed, N failed`` with its time. The platform,
the patched sources and the syntheses that several steps read are built
first, then the four mutants steps run alone, since their proofs have a
limit on CPU time, and the other steps run in two lists side by side,
each taking the first outputs as built.

What moved: CI's flow through global placement and its early sign-off,
which took release 3.0's levels, now take release 3.1's. Release 3.0's
placements with their placed-design, floorplan, outline, spare-cell and
equivalence checks, and its early sign-off of both levels, moved to ``make
signoff``, which runs them in release 3.0's chain. At commit ``cba0857``
its 61 steps passed in 13 min 0 s on a fresh clone with HOME unset, alone
on the machine, the mutants steps taking 8 min 44 s of it (14 min 36 s at
``c80e1fa``). Run one after another, the 55 steps before took 21 min 19 s
at ``fbdb8f4``. The mutants steps run alone with 8 jobs, and wait for a
``make signoff`` on the same machine to end, so CI is run before ``make
signoff``, not beside it.

``make signoff`` builds the shared steps once (platform, release 1.1's
patched sources, the sources of the grade and of releases 2.1, 2.2, 3.0
and 3.1, every synthesis), runs release 1.1's mutants alone, and then runs
three chains side by side: releases 1.0 and 1.1, releases 2.0, 2.1 and
2.2, and releases 3.0 and 3.1, whose steps ``eco/faults/faults.mk``,
``compact/compact.mk`` and ``lowpower/lowpower.mk`` define. Each release
is laid out from a clean checkout to GDS, compared with its recorded
digests (``signoff/release_digests.txt``; the final DEF and hand-off SDC
of releases 1.0 to 2.0, and the final DEF, GDS and hand-off SDC of
releases 2.1 to 3.1, the GDS with its write dates zeroed), signed off, and
checked by the project's own checks (flat timing and clock tree, RC
correlation, stage margins, IR split, scan shift, strict antenna deck,
four-state reset, for the grade's, 2.1's, 3.0's and 3.1's tops the west
strip and spare-cell checks on the final layouts, and for 3.0 and 3.1 the
driver check). Release 1.0's chain ends with the own checks' planted
faults (``owncheck-planted``), and release 3.1's with the power breakdown
of releases 3.0 and 3.1 and the placed power of both tops. Each chain
runs one step at a time, so at most three whole sign-off runs go at once,
each with 5 jobs; those of releases 2.1 to 3.1 apply the release bars,
except release 3.1's top, whose power goal is open. Every step holds the
machine's heavy work lock (``/tmp/senlis-dde.heavy.lock``) shared, which
the mutants steps take alone. Each step runs even when one before it
fails, and each chain prints its summary. ``make signoff-3.1`` (or
``signoff-1.0``, ``-1.1``, ``-2.0``, ``-2.1``, ``-2.2``, ``-3.0``) runs one
release. It runs outside CI, and needs ``HOME`` set: the layout extractor
that sign-off runs for LVS crashes without it (run 22's first start). Run
28 ran it from a fresh clone of ``cba0857`` and an empty build folder in
1 h 47 min, with the table's reset step test and the SDF corner comparison
in release 3.1's steps (run 27 at ``b46ea73``, with the register port ECO
and the hclk reset step tests: 2 h 7 min; run 26: 1 h 53 min; run 24,
with two chains and without release 3.1: 2 h 2 min). Every release's files
matched their recorded digests, and of 149 steps only the seven RC
correlation steps failed (``runs/28_closing_run.rst``).
