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
