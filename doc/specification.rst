.. ===========================================================================
.. specification.rst
.. Engine specification with floorplan and clocking
.. ===========================================================================

==============================
Senlis-DDE specification
==============================

Senlis-DDE is the brute-force dedispersion engine of the FRB search chip, on
IHP SG13G2. It takes 8-bit detected power for 256 subbands as channel-time
tiles, sums every subband along the delay curve of each trial dispersion
measure (DM), and streams 16-bit dedispersed time series to the boxcar and
candidate block. It runs at 133 MHz (7.518 ns) at the slow corner (1.08 V,
125 C) with 5% on-chip variation.

The ports, registers, stream formats, reset rules and the outcome of
requests that meet are given in the Senlis-DDE interface document, which is
part of this specification. This document gives the function, the
structure, the floorplan, the clocking and the budgets.

This document describes release 1.1, which adds subband excision to
release 1.0 as an ECO on the routed top. Where the two releases differ, the
text also gives what release 1.0 does, and section 9 says which figures
belong to which release. Release 2.0 is a 150 MHz grade with the function
of release 1.1, and section 10 gives where it differs.

1. Sizes
========

The engine is one top, ``dde_top``, holding four placements of one hardened
partition, ``dde_partition``. The sizing parameter is ``LANES`` (L), the DM
lanes in each partition, set in ``dde_pkg``. It may be 6 to 9, and both
releases use 8. Table 1 gives the figures that follow from it.

==============================  ===============  ==========
Figure                          Value            L = 8
==============================  ===============  ==========
Trial DMs per partition         2L               16
Trial DMs per engine            8L               64
Result words per partition      4L               32
Result beats per pair           16L              128
Output samples per pair         64L              512
Throughput                      L/8 per cycle    1.0
SRAM macros                     4 per partition  19 in all
Cells per partition             2,400 + 1,900 L  17,800
Cells of the top's own logic    about 3,100      3,100
==============================  ===============  ==========

The cell counts are those of the first synthesis at the slow corner, before
scan insertion, clock trees and repair. The plan had put the top's own logic
at about 12,000 cells. The top is mostly pipeline registers and small
control, so its figure is corrected here rather than met by added logic.
The sign-off limits give each level a size basis of twice these estimates
(34,000 and 24,000 cells), since synthesis settings alone move the count by
about half; that basis sets the size ceiling, and the planned sizes remain
the ones in Table 1.

2. Function
===========

2.1 Delay model
---------------

Entry s of the delay table holds K(s), the delay step per trial DM in units
of 2^-16 sample. K(s) is below 2^14, a quarter of a sample. Trial DM d is
delayed by D(d, s) = floor(d K(s) / 2^16) samples in subband s, and output
sample t (0 to 7) of DM d is the sum over the 256 subbands of sample
t + D(d, s). The fetcher has already removed the delay of the first trial
DM, and consecutive pairs advance the output time by 8 samples. In release
1.1 a subband can also be excised, and it then adds nothing to any sum
(interface document, section 3.4). Release 1.0 has no excision.

2.2 Partition windows
---------------------

Partition p (0 to 3) serves DMs 2Lp to 2Lp + 2L - 1. Its window in subband s
is the 16 samples from o(p, s) = D(2Lp, s). Since K(s) is below 1/4,
o(p, s) is at most floor(2 x 9 x 3 x (2^14 - 1) / 2^16) = 13 for every L up
to 9, and the last DM of the partition reads at most sample
o(p, s) + 7 + ceil((2L - 1) / 4), which is o(p, s) + 12 at L = 9. The window
therefore holds every sample that the partition needs, and stays inside the
32-sample row.

2.3 Lanes
---------

Lane k of partition p serves DMs d0 = 2Lp + 2k and d0 + 1. It receives from
lane k - 1 the window W, aligned so that W[0] is sample D(d0, s), the phase
f = (d0 K(s)) mod 2^16, and K(s). With e the carry of f + K(s),
D(d0 + 1, s) = D(d0, s) + e, so the lane adds W[t] into the eight sums of
DM d0 and W[t + e] into the eight sums of DM d0 + 1. With c the carry of
f + 2K(s), which is 0 or 1 because 2K(s) is below 1/2, lane k + 1 gets the
window shifted down by c and the phase (f + 2K(s)) mod 2^16. Lane 0 takes
W from the scratchpad and f = (2Lp K(s)) mod 2^16 from the top. On the
first subband of a pair the sums are loaded instead of added. Each sum is
at most 256 x 255, so 16 bits never overflow.

2.4 Pair schedule
-----------------

A pair is 512 beats, loaded in 512 cycles into one half of every
partition's scratchpad while the pair before it is summed from the other
half in 256 cycles. The sums of a pair are drained after its last subband
has left the last lane, in the idle part of the 512-cycle period: at least
240 cycles at full input rate against 16L words (at most 144). The drained
words are collected in one transpose buffer while the other sends the pair
before. Table 2 gives the resource that each step holds.

=====================  ==============================  ======================
Step                   Holds                           Waits for
=====================  ==============================  ======================
Load                   one scratchpad half             a free half
Sum                    the other half, the lanes       drain of the previous
                                                       pair, a free transpose
                                                       buffer
Drain                  the lanes' sums                 its collecting buffer
Send                   one transpose buffer            the sink
=====================  ==============================  ======================

Backpressure therefore runs from ``m_axis_tready`` through the transpose,
the drain and the summing to ``s_axis_tready``, and no step drops data.

3. Structure
============

3.1 Units
---------

Table 3 lists the units of each level.

======================  =====================================================
Unit                    Function
======================  =====================================================
dde_top                 Top level, four partitions, table and transpose
dde_input_stage         Input register, tile checks, alignment, halves
dde_broadcast           First broadcast stage (E1)
dde_broadcast_copy      Second broadcast stage and window offset (E2)
dde_delay_gen           Table port A for loading and register accesses
dde_port_reset          Clocked reset assertion for macro port controls
dde_sequencer           Pair summing schedule and table port B
dde_read_relay          Read trunk register stage between the strips
dde_read_copy           Read-side register and phase of one partition
dde_drain               Result pops from the partitions in turn
dde_transpose           Transpose buffer roles, addresses and readout
dde_out_fifo            Output queue and result stream register
dde_ahb_slave           AHB-Lite slave and hclk side of the handshake
dde_reg_bridge          Core side of the handshake and the registers
dde_partition           Scratchpad, lane chain and drain of 2L DMs
dde_part_write          Write input register, rotation and masks
dde_part_read           Read input register, capture and window registers
dde_lane                Sixteen accumulators of one lane
dde_lane_handoff        Window shift and carries toward the next lane
dde_lane_phase          Phase and step toward the next lane
dde_part_drain          Result word selection and result register
dde_reset_sync          Core reset synchronizer, bypassed in scan mode
dde_sync                Two-flop synchronizer
dde_clock_gate          Latch-based clock gate with scan enable
dde_sram_1p_256x64      Scratchpad and transpose SRAM wrapper
dde_sram_2p_256x32      DM delay table SRAM wrapper
======================  =====================================================

3.2 Tile write path
-------------------

Table 4 gives the stages from acceptance to the scratchpad write. The
requirement allows at most five cycles from the word's arrival at the input
port to its write into every scratchpad. A beat reaches the port 3.4 ns
(the tile stream's input delay) after the fetcher's clock edge and is
accepted at the next edge (E0). At 7.518 ns the write at E4 therefore comes
(5 x 7.518 - 3.4) / 7.518 = 4.55 cycles after arrival, and a write at E5
would come 5.55 cycles after it and miss the limit. At 6.666 ns the figures
are 4.49 and 5.49 cycles. No cycle is spare, and no stage can be added to
the tile path in any release. Assertions in the RTL hold each step.

=====  ====================================================================
Edge   Stage
=====  ====================================================================
E0     beat accepted into the input register at the west edge
E1     first broadcast stage (west strip), delay table read data captured
E2     second broadcast stage, one copy beside each partition's pin edge,
       with the partition's window offset
E3     partition input register
E4     scratchpad write, with rotation and mask between E3 and the pins
=====  ====================================================================

The delay generator keeps port A of the table addressed with the subband of
the next beat to be accepted, and reads it at every edge at which a beat can
be accepted. The edge that accepts beat n therefore also loads the address
of beat n + 1, the whole entry of beat n is captured at the macro pins at
E1, and the four window offsets are formed from its K(s) between E1 and E2
in the copy beside each partition. While the source stalls the address
holds and the macro reads the same entry again. In release 1.1 the beat of
an excised subband is also cleared between E1 and E2 (section 3.5).

3.3 Read path
-------------

The sequencer reads K(s) through port B of the table, forms each
partition's starting phase, and sends the 256 subbands of a pair on
consecutive cycles. In each partition both SRAMs of the half being summed
are read at the same address. SRAM read data is valid 5.2 to 5.4 ns after
the clock at the slow corner, which leaves about 1.5 ns of a 7.518 ns cycle
after derate and uncertainty, so each SRAM output is captured in a register
at its pins and the half select follows in the next stage.

Table 5 gives the read pipeline, counted from edge S at which the
sequencer starts a pair, for subband s.

==========  ==================================================================
Edge        Stage
==========  ==================================================================
S + 1 + s   port B address and enables registered
S + 2 + s   table read
S + 3 + s   K(s) captured at the table pins
S + 4 + s   read relay, one in each of the west and south strips
S + 5 + s   per-partition read registers with (2Lp K(s)) mod 2^16 (R0)
R0 + 1      partition input register to both SRAMs of the half
R0 + 2      capture registers at the SRAM pins
R0 + 3      window register, half select
R0 + 4 + k  lane k accumulates
R0 + L + 3  last lane takes subband 255, ``res_valid`` rises
==========  ==================================================================

Each lane register holds the phase of the DM two above its own, so the next
lane's carries e and c are each one adder from a register. Lane k keeps
only 9 + floor((2L - 1 - 2k)(2^14 - 1) / 2^16) window samples, the most that
its DMs and those after it can read, which is 12 samples for lane 0 at
L = 8.

3.4 Drain and output
--------------------

The top pops the four partitions in turn into the collecting transpose
buffer, at address 4Lp + w for word w of partition p, which is 2d + h for DM
d and beat h. The sending buffer is read at addresses 0 to 16L - 1 into a
small output queue that absorbs the read latency, so ``m_axis_tvalid`` and
``m_axis_tdata`` come from registers and a stalled sink loses nothing. The
pop of the next partition is raised one word early, so the 16L words of a
pair arrive in 16L consecutive cycles. A read of the sending buffer is
issued only while the queue's entries plus the reads in flight are fewer
than five, which is the queue depth plus the output register.

3.5 Excision
------------

Release 1.1 excises a subband by writing its beats into the scratchpads as
zeros. The delay generator's capture register (``u_delay_gen.capture``)
takes all 32 bits of the port A read data at E1, beside the first
broadcast register (``u_broadcast.trunk_data``), and both load on
``beat_valid``. Bit 31 of the capture register, ANDed with
``EXCISE.ENABLE``, is therefore the excise bit of the beat held in
``trunk_data``. Between E1 and E2, an AND gate ahead of each data input of
the four second-stage copies forces the beat to zero while that bit is 1
(512 gates). The excise bit is carried to the copies on a buffered net of
its own, beside the trunk.

The gates add no register stage. The scratchpad write therefore stays at
E4, 4.55 cycles after the beat reaches the port against the limit of five
(section 3.2), and the RTL assertion holds it as before. The partitions are
those of release 1.0.

The alternative was one gate behind each of the 128 first broadcast
registers. Eight of those registers lie in the east half of the die, so the
excise bit would cross the die before their gates and the trunk would cross
it again after them. Both options were built on the routed database and
timed on its extracted wires, and the gates in the copies were taken. The
ECO's run record gives the figures of both.

``EXCISE.ENABLE`` is the only register that release 1.1 adds. It is a scan
flip-flop of the register bridge, clocked from an existing core_clk leaf
net beside the bridge, reset by the core reset tree, and threaded into a
core_clk scan chain.

4. Memories
===========

Table 6 lists the 19 macros.

===================  ================================  =========  ===========
Instances            Macro                             Use        Ports
===================  ================================  =========  ===========
4 in each partition  RM_IHPSG13_1P_256x64_c2_bm_bist   scratch    core_clk
2 in the top         RM_IHPSG13_1P_256x64_c2_bm_bist   transpose  core_clk
1 in the top         RM_IHPSG13_2P_256x32_c2_bm_bist   table      core_clk, 2
===================  ================================  =========  ===========

Every macro sits behind a wrapper that ties A_DLY and B_DLY to 1 and the
BIST inputs off. Address and data inputs come from registers without reset,
and the enables from registers whose reset is synchronous, so a reset never
cuts a write inside the macro's sampling window. The table keeps its
contents through a core reset. Its port A control is reset in two steps
from a reset whose assertion is taken through flops: the enable registers
are cleared first and the address control two core_clk cycles later.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

Table 7 lists the clocks.

==========  ========  ==========  ==========================================
Clock       Period    Source      Domain
==========  ========  ==========  ==========================================
core_clk    7.518 ns  pin         everything but the register-port slave
hclk        20 ns     pin         AHB-Lite slave and its handshake side
==========  ========  ==========  ==========================================

The two clocks are asynchronous. Setup uncertainty is 0.23 ns and hold
uncertainty 50 ps. Every register group that has an enable is clocked
through ``dde_clock_gate``, a wrapper of sg13g2_slgcp_1 whose test enable is
``scan_en``.

5.2 Clock domain crossings
--------------------------

The AHB-Lite slave reaches the core side through a four-phase request and
acknowledge handshake. The request and the acknowledge each cross through a
two-flop synchronizer. The held request (address, write flag, write data)
and the held response (read data, error flag) are stable while the other
side reads them and have no reset. The hclk side also sees the core reset
through a two-flop chain that the raw ``core_rst_n`` clears at once, which
release 3.1 replaces (section 14.4). Each crossing is bounded by a maximum
delay of at most 7.5 ns.

5.3 Resets
----------

Table 8 summarizes the resets. Their behaviour and minimum lengths are in
the interface document, section 5.

=============  ===================================  =========================
Reset          Assertion and release                Clears
=============  ===================================  =========================
core_rst_n     asynchronous, released through a     core_clk logic, partition
               two-flop synchronizer                logic, table port control
ahb_hresetn    asynchronous, released in step       AHB-Lite slave
               with hclk, no synchronizer
=============  ===================================  =========================

5.4 Modes and scan
------------------

The modes are ``func`` (core_clk 7.518 ns, hclk 20 ns, ``scan_en`` = 0,
``scan_mode`` = 0) and ``shift`` (both clocks 40 ns, ``scan_en`` = 1,
``scan_mode`` = 1). Scan is full scan with mux-D flip-flops. Each partition
has eight core_clk chains. The top threads chain j of the four partitions
and its own core_clk registers onto ``scan_in[j]`` (j = 0 to 7), and its
hclk registers onto ``scan_in[8]``. No chain crosses a clock domain or ends
on a synchronizer's first stage. ``scan_out`` is gated by ``scan_mode``.

6. Floorplan
============

6.1 Partition
-------------

The partition core is sized at 53% utilization, cells and macros over core
area, from the first synthesis. Half 0 lies along the north edge and half 1
along the south edge, flipped, so every SRAM's pin edge faces the middle.
Word 0 SRAMs are on the west side and word 1 SRAMs on the east side. The
two SRAMs of a row take 1,569 um of the width, so they are placed flush with
the core edges and the outline leaves a gap between them. The capture
registers sit in a row at each SRAM's pin edge, and the lanes fill the
middle band as horizontal strips, lane 0 at the north and lane L - 1 at the
south, so each handoff is a short vertical hop. All pins are on the west
edge between the two SRAM rows. Signals use Metal1 to Metal5. The power
grid is on Metal5 and TopMetal1, with Metal5 stripes across the SRAMs'
Metal4 supply pins, and the supply pins are on TopMetal1.

6.2 Top
-------

The top is a rectangle with the partitions in a 2x2 array and 40 um
channels. The west placements are R0 and the east placements MY, so each
partition's pin edge faces an outer strip. The west strip holds the input
register, the first broadcast stage, the delay generator and the table. The
east strip holds the transpose and the output register. The south strip,
about 150 um high, holds the AHB-Lite slave and the horizontal transport:
the broadcast trunk to the east placements and the result path from the
west placements, about 340 wires on Metal3 and Metal5. The channels carry
only the clock trunk and power. Tile pins are on the west edge, result pins
on the east edge and AHB-Lite pins on the south edge. Signals use Metal1 to
TopMetal1, and TopMetal2 carries power, joined to the partitions' TopMetal1
pins.

No placement region holds the first broadcast stage in the west strip. In
release 1.0's top layout, eight of the 128 first broadcast registers
(E1, ``u_broadcast.trunk_data``) therefore lie in the east half of the die,
and their beats cross the die to reach the west copies. This is a weakness
of release 1.x, whose layout is frozen and keeps these places. The
150 MHz grade places the input register, E1 and the table capture in the
west strip by region.

7. Budgets
==========

Table 9 splits the limits that span both levels. Insertion is read with
the 5% late derate applied, at the slow corner.

===========================  =========  ===========  ========  =========
Limit                        Top        Partition    Total     Limit
===========================  =========  ===========  ========  =========
core_clk insertion           2.5 ns     2.4 ns       4.9 ns    5.1 ns
core_clk skew                0.35 ns    0.35 ns      0.7 ns    0.7 ns
Static IR drop               1.0%       2.0%         3.0%      3%
===========================  =========  ===========  ========  =========

Sign-off also holds registers on port paths within 0.5 ns of the mean
arrival at each level, which the 0.35 ns skew budget covers.

7.1 Partition port budgets
--------------------------

The partition's ports are timed from the mean clock arrival at its
registers, like the top's. Every partition input comes from a register of
the top placed beside the partition's pin edge (the second broadcast stage
and the read copy), and every output goes to the drain in the outer strip.
Of the 7.29 ns that remain after the setup uncertainty, Table 10 gives each
side what it needs and the budget that follows, which leaves each side at
least 1.5 ns in hand.

.. list-table::
   :header-rows: 1
   :widths: 26 12 34 28

   * - Ports
     - Budget
     - Top side needs
     - Partition side needs
   * - Inputs (write, read, reset, res_pop, scan)
     - 3.0 ns max, 0.1 ns min
     - 1.50 ns: clock to output 0.50, wire up to 400 um 0.65, boundary
       skew 0.35
     - 0.50 ns: buffer and wire 0.35, setup 0.15
   * - Outputs (res_valid, res_data, scan_out)
     - 3.5 ns max, 0 min
     - 1.50 ns: wire 0.65, grant multiplexer 0.35, setup 0.15, skew 0.35
     - 0.80 ns: clock to output 0.50, wire 0.30

The input minimum of 0.1 ns is below the fast-corner clock-to-output time
of 0.13 ns. Shift mode uses 10 ns for every port.

7.2 Stage margins
-----------------

Repair before routing keeps a setup margin, so that no endpoint looks
better at placement, clock tree or global route than at extracted sign-off.
The margins are 0.50 ns at placement, 0.20 ns after the clock tree and
0.10 ns at global route. They are derived in the platform set-up notes
from a 7.1 ns critical path with a quarter of its delay in wire. They cover
the wire estimate before routing (0.18 ns), the detours of detailed routing
(0.09 ns), local clock skew before the tree (0.18 ns) and the derate on the
unshared half of the tree (0.12 ns). Run 07 compared each stage with
extracted sign-off endpoint by endpoint.

The margins cover an estimate whose error is spread thinly along a path.
They do not cover a gate of drive 1 left on a long wire, because the
estimate gives wires in the partition's middle band about half their
extracted capacitance per micron (0.13 against 0.21 to 0.25 fF/um on the
write data) and such a gate doubles that error in delay. Repair after the
tree and at global route therefore keeps the long-wire buffers of
placement, so that no wire over 400 um hangs on one gate.

7.3 Top strips
--------------

The west strip is 360 um wide, the east strip 450 um and the south strip
150 um high. The west strip holds the table, 136.97 um deep once turned,
with the input and broadcast registers beside it and about 510 nets
passing it. The east strip holds the two transpose SRAMs side by side,
2 x 118.78 um plus a 40 um channel, and the output queue. The south strip
holds the AHB-Lite slave and the transport between the west and east
strips, with the east read relay midway along it. The horizontal channel
between the partitions is closed to signals, since a net routed there runs
for 3.9 mm with no place for a repeater, and carries only power. core_clk
and core_rst_n enter on the south edge below the vertical channel, which
halves the clock's run to the farthest partition pin.

7.4 Top clock tree
------------------

The tree builder taps each clock gate of the top too deep for the branch
it builds behind the gate. With 40 to 143 registers behind one gate, that
branch is three to four buffers deep, and its registers arrived up to
0.47 ns after the ungated ones. After the tree, each gate or leaf buffer
whose registers are late by more than 0.03 ns is joined to the net of an
earlier buffer on its own path to the root, chosen by arrival, aiming at
the 20th percentile of the top's register arrivals. The taps only make a
branch earlier, so the aim lies low in the spread. The gates stay beside
their registers and the RTL is unchanged.

7.5 RC correlation
------------------

Estimated net capacitance is judged on a net's wire capacitance, ground
and coupling together, on every net with more than 50 um of routed wire,
at the typical corner. The load of the pins is reported beside it but not
judged, because it is the same in the estimate and the extraction and
would hide the estimate's error in proportion to a net's fanout.

8. RTL freeze
=============

The RTL is frozen at commit e49c49e, which added the read relay stages
that routing of the top called for. Both levels of release 1.0 passed sign-off
on this RTL. From here an RTL change needs a reason from a report, a
review or a failing test, and a change asked for as an ECO is made as a
patch and a script on the routed database, leaving this RTL as it is.

The top's final layout comes from a timing ECO stage on its routed
database, which repairs setup and hold once more on the extracted wires at
the slow corner's capacitance and routes only the nets that it changes. It
changes no function.

Release 1.1 is a change made as an ECO. The RTL, model, testbench and
bench descriptions of release 1.0 stay frozen, and make applies the patch
of release 1.1 to a copy of them. A script on release 1.0's final routed top
database inserts the new gates on the routed nets and routes only the
changed nets again.

9. Releases
===========

Release 1.0 is built from commit fb4051a, and its figures are those of
run 10 at that commit. Release 1.1 changes only the top, by the ECO of
section 8, and its figures are those of the ECO's run, which the run table
lists with its commit. The partition and its four placements are the same
in both releases, and the figures of the partition are those of run 10 in
both.

Release 2.0 is the 150 MHz grade of section 10. It is built afresh from
release 1.1's sources, and both levels are synthesized and laid out again.

The budgets and limits of sections 1 to 8 hold for releases 1.0 and 1.1,
and section 10 gives those of release 2.0 that differ. Every measured
figure in this document, the cell counts of Table 1 among them, was taken
on the design of release 1.0.

10. 150 MHz grade
=================

Release 2.0 runs core_clk at 150 MHz (6.666 ns) with the function of
release 1.1, excision included. Both levels are laid out afresh on the
platform set-up of release 1.x. Throughput per cycle is unchanged, so the
engine delivers 150 million dedispersed samples a second at L = 8.
Sections 1 to 8 hold for release 2.0 except where this section differs.

10.1 Limits
-----------

Table 11 gives the limits of the grade beside those of release 1.x.

============================  ========================  ========================
Limit                         Release 1.x               Release 2.0
============================  ========================  ========================
core_clk, func                7.518 ns                  6.666 ns
hclk, func                    20 ns, asynchronous       20 ns, asynchronous
Both clocks, shift            40 ns                     40 ns
Uncertainty, setup and hold   0.23 ns, 0.05 ns          0.23 ns, 0.05 ns
Tile stream input delay       3.4 ns                    3.4 ns
Result stream output delay    3.0 ns                    3.0 ns
AHB-Lite, each way            11 ns                     11 ns
Crossing and reset bound      7.5 ns                    6.666 ns
core_clk insertion, flat      5.1 ns (top 2.5,          5.1 ns (top 2.5,
                              partition 2.4)            partition 2.4)
core_clk skew, flat           0.7 ns (top 0.35,         0.7 ns (top 0.35,
                              partition 0.35)           partition 0.35)
Static IR drop                1.0% top, 2.0% partition  1.0% top, 2.0% partition
Partition outline             53% of the first          53% of the grade's own
                              synthesis, 1.26 to        first synthesis, 1.26
                              1.40 mm2                  to 1.40 mm2
Top outline                   at most 8.0 mm2,          at most 8.0 mm2,
                              channels at most 40 um    channels at most 40 um
Tile write                    E4, at most 5 cycles      E4, at most 5 cycles
                              after arrival             after arrival
Throughput, steady state      at least 99% of L/8       exactly L/8 per cycle,
                              per cycle                 125 results per 1,000
                                                        cycles per lane, also
                                                        with excision on
============================  ========================  ========================

The crossing and reset bound is the longest maximum delay set on the clock
domain crossings and on the core reset's paths to its synchronizers. The
port delays stay in nanoseconds because they are the neighbour blocks' own
wire and clock-to-output times, which do not shrink with the engine's
period. RC correlation, stage margins, scan, DRC, LVS, antennas, the layer
limits and the cell ceilings are those of release 1.x.

10.2 Budgets at 6.666 ns
------------------------

Of the 6.666 ns period, 6.436 ns remain after the setup uncertainty.

The SRAM read path is the floor of the partition. Read data is valid 5.15
to 5.40 ns after the clock at the slow corner, or 5.41 to 5.67 ns with the
5% late derate, and the capture register's setup takes about 0.1 ns. That
leaves 0.67 to 0.93 ns for the wire from A_DOUT into the capture band and
the local skew between the SRAM's clock pin and the capture register. The
capture band therefore stays at each SRAM's pin edge, with no logic between
A_DOUT and the capture register. Release 1.0's partition closed at
+1.010 ns, which scales to about +0.16 ns at 6.666 ns.

The SRAM write path has more room. Table 12 gives the setup of each input
of the scratchpad and transpose macro (RM_IHPSG13_1P_256x64_c2_bm_bist) to
A_CLK, as the largest value of its slow-corner Liberty table over all clock
and data transitions. It also gives what remains of the 6.436 ns for the
driving register's clock to output, the rotation and mask logic and the
wire.

=============================  ==============  ==================
Input                          Setup (ns)      Remaining (ns)
=============================  ==============  ==================
A_ADDR (address)               -0.073          6.51
A_DIN (data)                   -0.308          6.74
A_BM (bit mask)                -0.308          6.74
A_WEN (write enable)           0.970           5.47
A_MEN (macro enable)           0.974           5.46
A_REN (read enable)            0.646           5.79
=============================  ==============  ==================

The enables are the tightest inputs and still leave over 5 ns. A negative
setup means that the input may settle after the clock edge.

Table 13 gives the partition port budgets at 6.666 ns, derived with the
method of section 7.1.

.. list-table::
   :header-rows: 1
   :widths: 26 12 34 28

   * - Ports
     - Budget
     - Top side needs
     - Partition side needs
   * - Inputs (write, read, reset, res_pop, scan)
     - 3.0 ns max, 0.1 ns min
     - 1.50 ns: clock to output 0.50, wire up to 400 um 0.65, boundary
       skew 0.35
     - 0.50 ns: buffer and wire 0.35, setup 0.15
   * - Outputs (res_valid, res_data, scan_out)
     - 4.0 ns max, 0 min
     - 2.45 ns: cross-die wire of 3.9 mm with repeaters 1.60, partition
       select 0.35, setup 0.15, boundary skew 0.35
     - 0.80 ns: clock to output 0.50, buffer and wire 0.30

On the inputs the partition gets 3.436 ns against the 0.50 ns it needs,
and the top keeps 1.5 ns in hand as in release 1.x. On the outputs the top
gets 4.0 ns against 2.45 ns and the partition 2.436 ns against 0.80 ns, so
each side keeps over 1.5 ns in hand. Shift mode keeps 10 ns for every port.

Table 14 gives the two paths of the top that cross the die.

===============  ===================================  ==================================  ============
Path             From                                 To                                  Relay stage
===============  ===================================  ==================================  ============
Tile trunk       first broadcast stage (E1) in the    second-stage copies beside the      not allowed
                 west strip                           east partitions (E2)
Result path      drain register of a west partition,  transpose write register in the     allowed
                 through the partition select         east strip
                 (``dde_drain``)
===============  ===================================  ==================================  ============

Each path runs about 3.9 mm along the south strip, and both must close in
one cycle. Both are judged on the extracted wires of a trial route, since
estimates before routing read these wires 20 to 50% light. The tile path
may take no relay register because it has no cycle to spare (section 3.2).
The result path has no latency limit and may take a relay register in the
south strip. In that case ``res_valid``, the pop and the data are retimed
together and the drain's early pop moves by one cycle, so that the
transpose still takes the 16L words of a pair in 16L consecutive cycles.
Such a relay is specified and reviewed before it is written.

10.3 Differences from release 1.x
---------------------------------

Release 2.0 has constraints of its own for both modes and both levels,
with the grade's period and crossing bound. Those of release 1.x hold the
7.5 ns crossing bound apart from the 7.518 ns period and go into its
hand-off views, so they stay byte for byte as they are. The partition is
synthesized at 6.666 ns, its outline is set at 53% of that synthesis, and
it is laid out with the floorplan of section 6.1. The platform set-up
(don't-use and clock-cell lists, hold-fix cells, fitted RC and stage
margins) is taken unchanged.

The top keeps release 1.x's outline, strips, channels, macro places, pins
and stage regions, with three changes made from the data flow:

- The input register, the first broadcast stage, the delay generator with
  the table, the sequencer and the register port are held in the west
  strip by a region, in the room that the west stage regions leave (the
  table's column, the strip's south corner and the gap between the stage
  regions). The netlist is flat, so the gates between these registers
  join the region by their connections, and a 10 um band along the die
  edge stays free for the port buffers. The region holds its cells during
  global placement and is removed before repair.
- The capture registers of both table ports stand in a 60 um band right
  below the table, where its pin edge begins, since the edge itself faces
  the west stage regions.
- The clock tree is built with a skew limit of 0.10 ns, and the clock pins
  of the table and transpose SRAMs are joined one level up the tree, so
  that their read paths keep the clock lead that the looser tree of
  release 1.x gave them.

The two cross-die paths close in one cycle on the extracted wires without
a relay stage. Their repeaters are the long-wire repair's, sized by setup
repair at 6.666 ns, on Metal2 to TopMetal1 as the router chooses; the
south strip of 150 um carries them without overflow.

11. Release 2.1, ECO-ready base
===============================

Release 2.1 is the 150 MHz grade laid out again with spare cells at both
levels, so that a later change of function can be made in the metal
layers alone, and with every data net held to 1.0 ns of slew. Its
function, sources, bench, clocks, port budgets, outlines, floorplans and
pins are those of release 2.0, and its netlists are release 2.0's
syntheses. Section 10 holds for release 2.1 except where this section
differs.

11.1 Spare clusters
-------------------

Spare cells stand in clusters. Table 15 gives the contents of a cluster.

=====================  =====  ==================================================
Cell                   Count  Use in a change
=====================  =====  ==================================================
``sg13g2_inv_2``       2      Inversion of any input or output
``sg13g2_nand2_2``     2      With the inverters, any two-input function
``sg13g2_nor2_2``      2      With the inverters, any two-input function
``sg13g2_a21oi_2``     1      AND-OR term of a decode or an enable
``sg13g2_o21ai_1``     1      OR-AND term of a decode or an enable
``sg13g2_mux2_2``      1      2:1 select, or a hold loop on a register
``sg13g2_xor2_1``      1      Compare and parity
``sg13g2_buf_4``       1      Drive for a rerouted long net
``sg13g2_sdfrbp_1``    2      Register bit with asynchronous reset, scanned
``sg13g2_tiehi``       2      Reset pins and about half the gate inputs
``sg13g2_tielo``       2      Data pins and the other gate inputs
=====================  =====  ==================================================

A cluster therefore builds any two-input function, a 2:1 mux, an XOR and a
buffer, and holds two register bits, in 17 cells and 298 um2. Every
register of the design has an asynchronous reset, so the spares do too.
The flip-flops are the scan flop type, so a spare that a change puts to
use stays on its chain. Each tie net takes at most 7 inputs, under the
library's fanout limit of 8, which is why a cluster has two tie cells of
each level. Clusters within reach of the register port (section 11.2)
hold two flip-flops of each clock and three tie cells of each level, 21
cells and 450 um2.

The gate inputs are tied and the gate outputs left open. Gates and tie
cells are marked ``dont_touch``. The flip-flops are not, because a marked
flop cannot take a clock tree leaf. Each flip-flop has its data input
tied low, its reset tied inactive, ``SCE`` on ``scan_en`` and its clock
pin on the clock of the logic it may serve. Every spare is placed FIRM on
legal sites, so that no later placement, repair or sweep moves or removes
it.

The clusters are made in the step that follows the first global
placement, just before the scan chains are stitched. The stitch then
threads the spare flops into the chains of their own clock, by location,
with the design's own registers.

11.2 Count and reach
--------------------

Every register and logic gate of the netlist lies within 250 um
(Manhattan) of a cluster at both levels, measured from the centre of the
cluster's cells. The clusters are placed in three passes:

- a grid of 250 um pitch over the core, where a free pair of rows lies
  within half a pitch of a grid point;
- a cluster at each cell of the first placement that still lies more than
  210 um (partition) or 200 um (top) from one, since a cell moved by up
  to 64 um until it was legal in run 15;
- clusters at each control unit's median until it has the spares of
  section 11.3 within 210 um (partition) or 100 um (top) of its cells.

Clusters within 250 um of the placement region that holds the AHB-Lite
slave and the register bridge (the west logic region of section 10.3)
hold flip-flops of both clocks, so that a change at the register port
never has to move a spare to the other clock. The first placement does
not see the pins, and the slave's cells then move by about 400 um toward
the AHB-Lite pins on the south edge, so the region takes a grid of
clusters of both clocks of its own, at a pitch of 150 um. Moving one would add a
ninth sink to a leaf held to eight, unbalance the tree and leave a flop
of one clock on the other clock's chain.

Table 16 gives the counts of the final layouts (run 16; the top's ECO
steps of run 17 neither add nor move a spare, and run 18 rebuilt the
same layouts).

==============================  ====================  ======================
Figure                          Partition             Top
==============================  ====================  ======================
Clusters                        32                    77, 27 of both clocks
Spare cells                     544                   1,417
Spare flip-flops                64 core_clk           154 core_clk, 54 hclk
Farthest logic from a cluster   212.2 um              193.8 um
Spare area                      9,523 um2, 2.3% of    27,030 um2
                                the cell area
Leakage, typical corner         0.13 uW               0.35 uW
==============================  ====================  ======================

Over the whole engine the spares are 3,593 cells and about 65,000 um2,
0.9% of the die, with under 1 uW of leakage. Their clock power is that of
464 flip-flop clock pins of 2.9 fF each and their leaf wires, about
0.3 mW at 150 MHz and 1.2 V, plus the flops' own clock power. Sign-off's
workload power is 20.83 mW for the partition and 104.26 mW for the top
with its partitions (run 18), against 19.74 mW and 95.50 mW for release
2.0; most of the difference is the slew repair's buffers and the tree's
padding, not the spares.

11.3 Sizing for the next change
-------------------------------

The next change is assumed to need at most 8 register bits and 40 gates
of the top's control logic (register bridge with the registers, AHB-Lite
slave, sequencer, drain), or 4 bits and 20 gates of a partition's control
logic (write, read and drain units), all from clusters within 250 um of
the logic that it changes. A spare counts for a unit when it lies within
250 um of any of the unit's cells, since the units are spread (the top's
drain over three strips) and their places move between layouts by up to
400 um. Table 17 gives the spares within reach of each unit in the final
layouts (runs 16 and 18).

=====================  ===========  ============================  =========
Unit                   Clock        Spare flops, gates in reach   Target
=====================  ===========  ============================  =========
Register bridge        core_clk     19, 107                       8, 40
Register bridge        hclk         17, 107                       8, 40
AHB-Lite slave         hclk         24, 159                       8, 40
AHB-Lite slave         core_clk     29, 159                       8, 40
Sequencer              core_clk     49, 269                       8, 40
Drain (top)            core_clk     56, 305                       8, 40
Partition write        core_clk     48, 264                       4, 20
Partition read         core_clk     64, 352                       4, 20
Partition drain        core_clk     59, 322                       4, 20
=====================  ===========  ============================  =========

Where the grid alone gives a unit less, clusters are added beside it,
which doubles them there.

11.4 Data slew
--------------

Every data net is held to 1.0 ns of slew at the slow corner in both
modes. The limit is set with ``set_max_transition`` in release 2.1's
constraints and named as ``timing.max_slew_ns`` in both of its sign-off
configurations, so that sign-off's constraint and electrical checks hold
it. It is 15% of the 6.666 ns period and below the 1.1 to 1.6 ns at which
run 11 saw the flow's and sign-off's delays part on a trunk net, while
the library allows 2.51 ns.

Release 2.0's second-stage copies saw up to 2.36 ns from the shared
excise gate in the west strip across the south strip. The routed repair
now aims 20% under the limit, since sign-off's extraction read up to
0.2 ns more slew than the flow on single long nets. The scan enable's
distribution is held constant by the functional constraints, so the
routed repair left it out. In a trial with the limit it reached 1.69 ns
at the slow corner (rebuffer pins of the west branch and the transpose
capture gate's ``SCE``). A second repair round, for slew alone, now runs
with the scan pins free.

11.5 Differences from release 2.0
---------------------------------

Besides the spares and the slew limit, release 2.1 differs from release
2.0 in four flow settings, each found in a trial of run 15, and in two
steps of the top's timing ECO on the routed database, found on run 16's
top (run 17):

- The flow repairs hold on the tile inputs and the core_clk scan inputs
  with 0.2 ns over their minimum delay. Flat timing counts the input
  ports' budget from the mean clock arrival over the partitions'
  registers too, about 0.17 ns earlier than over the top's own, and the
  registers in the west strip are clocked late. The hand-off constraints
  are written without this margin.
- The nets from the top's input ports to their buffers are kept from
  repair after placement, which in one trial took ``core_rst_n``'s buffer
  out.
- After the clock tree, each leaf of the top whose registers arrive more
  than 0.20 ns before the top's latest register, on placement parasitics,
  gets one buffer ahead of it. The spare flops' tree left the drain's address registers at the
  east channel mouth 0.41 ns before the input register in the west strip,
  against the top's share of 0.35 ns.
- The routed repair aims 20% under the slew limit and is followed by the
  slew-only round of section 11.4.
- Before the ECO's routed repair, the repeaters that stand within 40 um
  of the one before them on the core reset's relays to the partitions'
  ``core_rst_n`` pins are taken out, all but the last of each run. Repair
  rounds at placement, after the tree and on the routed wires had each
  buffered the 3.6 mm relay to u_part0 again, leaving 18 repeaters of
  which nine stood in such runs, and the path missed setup by 0.024 ns
  at sign-off; with the runs taken out it has 0.60 ns.
- In the same ECO, each leaf of the top whose registers arrive more than
  0.28 ns before the top's latest register on the extracted tree gets one
  buffer ahead of it, unless one of its registers lies within 0.15 ns of
  that latest arrival. The padding after the tree reads placement
  parasitics, and on run 16's extracted tree the top's registers spread
  over 0.379 ns; with the second padding they spread over 0.323 ns.

Outline, strips, channels, regions, macro places, pins, power grid and
clock tree settings are release 2.0's.

12. Release 2.2, fault count
============================

Release 2.2 adds a count of tile-stream faults to ERRORS and raises
INFO.REVISION to 2 (interface, sections 2.6 and 4.2). It is made in the
metal layers of release 2.1's routed top, with the top's spare cells. The
partition, its layout and its views, the top's cells and their places,
the clock tree, pins, outline and power grid, and both modes' constraints
are release 2.1's.

12.1 Function
-------------

A fault is an accepted beat that sets ERRORS.LAST, ERRORS.GROUP or both.
The register bridge registers the OR of the input stage's two fault
terms in one flip-flop and counts the registered faults in FAULTS, four
bits that stop at 15. A register access that the core side carries out
as an ERRORS read loads the response register with FAULTS in bits 7 to 4
and sets FAULTS to the fault registered in that cycle. Writes, ERROR
responses and accesses to the other registers leave it. The core reset
clears both the registered fault and FAULTS. INFO's constant moves from
bit 4 of the read data to bit 5.

The patched RTL lays FAULTS over bits 7 to 4 of the read data for every
ERRORS access, in the way that EXCISE and INFO are laid over the decode,
so that the routed netlist changes only at the response register's data
inputs.

12.2 Gate-level change
----------------------

The change was written by hand from the RTL difference and mapped onto
the spare cell types of section 11.1. Each count bit toggles through an
XOR with its own inverted output (Q_N of the spare flip-flop), the
toggle terms are the increment ANDed with the lower bits, and a read
clears the upper bits with a NOR and loads bit 0 through an OR-AND gate.
Table 18 lists the spare cells in use. Clusters spare_42 and spare_43
lie beside the register bridge, spare_17 and spare_00 within 130 um of
it.

==========  ================  ============================================
Cluster     Cell              Function
==========  ================  ============================================
spare_43    flop_core_clk_0   Registered fault
spare_43    nand2_2_2         Fault, from the two fault terms
spare_43    nand2_2_3         Registered fault and ERRORS read
spare_43    o21ai_1_7         Next value of FAULTS[0]
spare_43    xor2_1_9          FAULTS[2] toggled, inverted
spare_43    nor2_2_4          Toggle of FAULTS[2]
spare_43    nor2_2_5          Next value of FAULTS[2]
spare_43    mux2_2_8          Read data bit 7
spare_43    flop_core_clk_1   FAULTS[2]
spare_42    flop_core_clk_0   FAULTS[0]
spare_42    flop_core_clk_1   FAULTS[1]
spare_42    nand2_2_2         ERRORS access, inverted
spare_42    nand2_2_3         Start of a read, inverted
spare_42    nor2_2_4          ERRORS read
spare_42    o21ai_1_7         Increment, inverted, for bits 0 and 1
spare_42    nor2_2_5          Toggle of FAULTS[1]
spare_42    xor2_1_9          FAULTS[0] toggled, inverted
spare_42    inv_2_0           FAULTS[1:0] both set
spare_42    mux2_2_8          Read data bit 4
spare_42    buf_4_10          Reset of the five flip-flops
spare_17    flop_core_clk_0   FAULTS[3]
spare_17    nand2_2_2         FAULTS[1:0] both set, inverted
spare_17    nand2_2_3         FAULTS[3:2] both set, inverted
spare_17    o21ai_1_7         Increment, inverted, for bits 2 and 3
spare_17    nor2_2_4          Toggle of FAULTS[3]
spare_17    nor2_2_5          Next value of FAULTS[3]
spare_17    xor2_1_9          FAULTS[3] toggled, inverted
spare_17    mux2_2_8          Read data bit 5
spare_00    nand2_2_2         FAULTS[2:0] all set, inverted
spare_00    xor2_1_9          FAULTS[1] toggled, inverted
spare_00    nor2_2_4          Next value of FAULTS[1]
spare_00    mux2_2_8          Read data bit 6
==========  ================  ============================================

Two gates of release 2.1 are rewired. The AND-OR gate of read data bit 4,
which holds INFO's constant, takes the table data of bit 5 in place of
bit 4 and now feeds bit 5's multiplexer; the AND gate of bit 5 takes the
table data of bit 4 and feeds bit 4's. The increment term is made twice,
because one ``o21ai_1`` drove its four loads in three clusters at
1.02 ns of slew, over the limit of section 11.4.

The fault terms are tapped at the second of the two repeaters that
already carry each of them toward ERRORS, beside their drivers, so the
tile-port paths into the input stage gain no load. Spare taps on the
terms themselves (a ``buf_4`` and an inverter pair in spare_43, 40 to
70 um away) cost 76 and 92 ps of setup on those paths. The five resets
hang on one spare ``buf_4`` that takes one load of a core reset leaf of
the bridge, and the read decode is split over the ERRORS access term
(five loads) and the ERRORS read term (five loads). No touched net has
more than five loads.

12.3 Nets and masks
-------------------

The ECO touches 39 nets of release 2.1: the 13 logic nets of Table 19,
the Q nets of the five spare flip-flops, whose scan chain connection
stays and which gain the count's loads, and 21 tie nets of the four
clusters, which lose the inputs of the gates in use. It creates 31 nets.
Every wire of a touched net is removed and the 70 nets are routed again
on Metal1 to Metal4. None of the touched nets had wire above Metal4 in
release 2.1. The router moved three untouched neighbours aside, on
Metal2 to Metal4.

===========  =============================  ==============================
Net          Carries                        Layers in release 2.1
===========  =============================  ==============================
net14209     Last fault, inverted, second   Metal1, Metal2
             repeater
net14200     Group fault, inverted, second  Metal1 to Metal3
             repeater
_0638_       Start of a register access     Metal1 to Metal3
_1550_       Register write, inverted       Metal1 to Metal3
_1497_       Register access (not table)    Metal1 to Metal4
_1502_       Register index 2               Metal1 to Metal3
net7196      Core reset leaf of the bridge  Metal1 to Metal3
_1519_       Read term of bit 4 (now 5)     Metal1 to Metal3
_1520_       Read term of bit 5 (now 4)     Metal1 to Metal4
_1521_       Read term of bit 6             Metal1 to Metal3
_1522_       Read term of bit 7             Metal1 to Metal3
net7609      Table data bit 4               Metal1 to Metal4
net7610      Table data bit 5               Metal1 to Metal4
===========  =============================  ==============================

The detailed router leaves its guides for a free layer above a crowded
one, and Metal5 is nearly empty over the register bridge, so the ECO
blocks the free parts of Metal5 over the change while it routes, three
spacings away from the wires that use the layer, and blocks again the
Metal5 wire of any net that still takes it, for up to five rounds. A
blockage at one spacing made the router move neighbouring wires on
Metal5. The GDS of release 2.2's top differs from release 2.1's on
Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (drawing), and on no
other of its 38 layers, so the change takes those seven masks.

12.4 Timing
-----------

Table 20 gives the slack of the new paths and of the tile-port paths
through the fault terms on the routed layouts, from the flow's timing of
the extracted wires (``make port-slack-faults``). Sign-off's worst setup
and hold slack are release 2.1's, +0.127 ns and +0.080 ns.

==========================================  =============  =============
Path                                        Release 2.1    Release 2.2
==========================================  =============  =============
Last fault term to the input stage, setup   +0.178 ns      +0.167 ns
Group fault term to the input stage, setup  +0.159 ns      +0.146 ns
Tile ports to the registered fault, setup                  +1.328 ns
Tile ports to the registered fault, hold                   +0.149 ns
Count to count, worst hold                                 +0.246 ns
Register port to the count, worst setup                    +2.919 ns
Count to the response register, worst hold                 +0.360 ns
==========================================  =============  =============

13. Release 3.0, compact outline
================================

Release 3.0 is the 150 MHz grade on a smaller outline at both levels. Its
function and registers are release 2.2's, built from release 1.0's RTL
with the patches of releases 1.1 and 2.2 (``eco/*.patch`` and
``eco/faults/*.patch``). Its spare cells, 1.0 ns data slew limit and
constraints (``constraints/dde_*_spare.*.sdc``) are release 2.1's. Both
levels are laid out afresh. The partition's synthesized netlist is release
2.0's partition netlist byte for byte, since neither patch touches the
partition. It holds 17,793 cells: 3,490 flip-flops, 27 clock gates, 13,612
logic cells, 660 buffers and 4 SRAMs. The partition die is at most
1.10 mm2 (release 2.1: 1.329 mm2) and the top die at most 6.50 mm2
(release 2.1: 7.630 mm2). Every other limit of sections 10 and 11 holds,
and sections 10 to 12 hold for release 3.0 except where this section
differs.

13.1 Outline
------------

The partition core is as wide as its SRAM row: two scratchpad SRAMs of
784.48 um and the 31 um gap between them, 1600.32 um on the site grid, in
a die 1620.48 um wide. The area goal therefore sets only the height. A die
of 1.10e6 um2 at 1620.48 um is 678.81 um high, which leaves 656.13 um of
core inside the two insets of 11.34 um, or 173.6 rows of 3.78 um. The core
is set as 173 rows (``CORE_ROWS``, ``flow/scripts/partition_rows.tcl``),
1600.32 x 653.94 um, in a die of 1620.48 x 676.62 um (1,096,449 um2).
The netlist with its SRAMs, 677,960 um2, starts at 64.8% of that core
(release 2.1: 53%).

The outline cannot be set as a utilization, as in releases 1.0 to 2.2,
because the outline script rounds the core height to the nearest whole
row. Only utilizations from 64.6% to 65.0% of this netlist round to 173
rows, and a later synthesis moves the netlist's area. At 64% the core is
about 661 um high and rounds to 175 rows, a die of 1,108,700 um2 over the
goal, and the top built on that partition has 413 rows and a die of
6.511 mm2, over its own goal. The floorplan check holds the partition core
to at most 173 rows and each level's die to sign-off's ``die_area_um2``
goal.

The top is built as in sections 6.2 and 7.3, with the west strip 360 um
wide, the east strip 450 um, the south strip 150 um high and 40 um
channels. Its core is 360 + 2 x 1620.48 + 40 + 450 = 4090.96 um wide,
4091.04 um on the site grid, and 150 + 2 x 676.62 + 40 = 1543.24 um high,
which rounds up to 409 rows (1546.02 um). The die is 4111.20 x 1568.70 um,
6,449,239 um2. At that height the goal allows a die 4143.56 um wide, so
the west and east strips can widen by 32.24 um together once the core is
rounded up to whole sites. The floorplan check holds the two strips to at
most 842.24 um together and the channels to 40 um. Table 21 gives both outlines beside release 2.1's.

======================  =========================  =========================  ================
Figure                  Release 2.1                Release 3.0                Limit of 3.0
======================  =========================  =========================  ================
Partition core          1600.32 x 797.58 um,       1600.32 x 653.94 um,       at most 173 rows
                        211 rows                   173 rows
Partition die           1620.48 x 820.26 um,       1620.48 x 676.62 um,       at most 1.10 mm2
                        1.329 mm2                  1.096 mm2
Top core                4091.04 x 1833.30 um,      4091.04 x 1546.02 um,      strips at most
                        485 rows                   409 rows                   842.24 um together
Top die                 4111.20 x 1855.98 um,      4111.20 x 1568.70 um,      at most 6.50 mm2
                        7.630 mm2                  6.449 mm2
======================  =========================  =========================  ================

13.2 Lane strips
----------------

The lanes fill the band between the two SRAM rows, their halos (3.78 um)
and the capture bands (15.12 um) as horizontal strips, lane 0 at the north
(section 6.1). At 173 rows the band is 653.94 - 2 x (118.78 + 3.78 +
15.12) = 378.58 um high (release 2.1: 522.22 um). The netlist is flat, so
only 5,676 cells of the eight lanes carry a lane's name, and 8,577 unnamed
gates between them belong to the lanes by their connections.

Release 2.1's strip rule does not carry over to the compact band. It
takes one strip height from the largest lane at LANE_DENSITY 0.5, keeps
the fences through the whole flow and holds the named cells only. Sized
for whole lanes, a lane of about 37,000 um2 after the scan swap needs a
strip of 13 rows (49.14 um) at 0.5, and eight such strips (393.12 um)
exceed the band, so the floorplan stops (FLW 116). Strips of 12 rows
would leave under one row between them, and with the fences kept the
write, read and drain logic (about 42,000 um2) and the later tree and
repair buffers (about 48,000 um2) would have no legal row. Held to the
named cells, the strips leave the unnamed gates of every lane to the rows
between them. Table 22 gives the three strip rules tried on the compact
partition (run 23).

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Trial
     - Strips
     - Global placement
   * - p1
     - Release 2.1's rule with the named cells only, LANE_DENSITY 0.6,
       8 rows each
     - stopped (GPL-0301), 171,568 um2 of cells outside the strips for
       164,473 um2 of rows outside them
   * - p2
     - Whole lanes, one height from the largest lane (45,545 um2 at 0.7),
       11 rows (41.58 um) each
     - stopped (GPL-0301), 91,319 um2 of cells outside for 67,686 um2 of
       rows
   * - p3
     - Whole lanes, each strip sized for its own lane at 0.7, the rows
       left over shared evenly between the strips
     - completed, the region outside the strips at 51.7%

In p1 the unnamed gates of every lane had to sit between the strips. In
p2 every strip took the largest lane's height, which left too few rows
between the strips for the cells outside the lanes. The adopted
rule (``flow/scripts/partition_lanes.tcl``, LANE_DENSITY 0.7) joins a gate
to a lane when every named cell that it meets, directly or through gates
that joined before, belongs to that lane, as the top's west logic region
joins its gates (section 10.3). Nets of more than 16 pins (clock, reset,
scan enable, broadcast words) join nothing. Each strip then takes the
whole rows that its own lane needs at 0.7. Table 23 gives the strips.

======  ============  ====  =======
Lane    Area (um2)    Rows  Density
======  ============  ====  =======
0       45,545        11    0.68
1       36,517        9     0.67
2       36,840        9     0.68
3       35,954        9     0.66
4       36,656        9     0.67
5       36,107        9     0.66
6       32,356        8     0.67
7       21,608        6     0.60
All     281,583       70    0.66
======  ============  ====  =======

Lane 0 also takes the gates between the tile pins and its input register,
and the last handoff gates of lane 7 join lane 6, so these two differ
from the others. The strips take 264.60 um of the band and leave
113.98 um, shared as 14.25 um (about 3.8 rows) between strips. At 0.6 the
same lanes would take 81 rows and leave 2.4 rows between strips. The lanes
fill 46.5% of the compact band (281,583 um2 over 378.58 x 1600.32 um),
against 33.7% of release 2.1's band.

The strips hold their lanes through global placement only, which sets
the lane order and the short vertical handoffs. They are removed before
repair (``flow/scripts/place_repair_compact.tcl``), because the repair's
and the tree's buffers join no group and legalization keeps every cell
outside a group out of a region, so kept strips would leave those buffers
only the rows between them. Detailed placement then moves a lane's cells
only to the nearest legal site. The capture rows stay. The flow stops when
the strips leave less than one row between them (FLW 406) and when it
does not remove exactly LANES strips (FLW 405).

13.3 Top strips and regions
---------------------------

The strip widths, channels and the rules that place the top's SRAMs,
stage regions, west logic region and table capture band are release
2.1's. The west and east strips are 287.28 um shorter than in release
2.1, by the height that the two partitions lost. The west strip still
holds the table, 136.97 um deep once turned, with the input and broadcast
registers beside it.

A wider west strip of 384 um, within the goal (die 6.487 mm2), overflowed
582 gcell edges at global route, tightest 147% at (403.2, 158.4) um at the
south-west partition's corner (run 23, t2), so the widths stay. With them
the global route of the first top overflowed on 14 gcell edges in its
final report (release 2.1: 9). The tightest, 113% at (129.6, 460.8) um,
lay beside the table capture band's north-east corner, where the table's
east-edge pins meet the west stage region, and the others in the channel
between the transpose buffers. The final top overflows on 17 edges (14
after the repairs), tightest 113% at (3614.4, 158.4) um below the
south-east partition's corner. Every edge is over its reserve by one to
three tracks with free tracks left, and detailed routing ends with no
violation at both levels.

The west logic region holds 1,258 named instances and 297 gates between
them (release 2.1: 1,253 and 347). Its boxes cover 234,493 um2 (release
2.1: 272,417 um2), read from the region at global placement, and its 1,614
cells of 42,279 um2 fill 18% of them (release 2.1: 1,643 cells, 42,246
um2, 16%). The stage regions cover 139,827 um2 each (release 2.1:
170,415 um2) at 10% density.
The table capture band is 60 um deep below the table, as in section
10.3, and holds 92 registers.

13.4 Clock tree, power and repair
---------------------------------

The budgets of Table 9 hold at each level and flat: core_clk insertion
2.5 ns at the top, 2.4 ns in the partition and 5.1 ns flat, skew 0.35 ns
at each level and 0.7 ns flat, static IR drop 1.0% at the top and 2.0% in
the partition. The tree settings of both levels are release 2.1's. The
tree builder gives the compact partition 1.454 to 1.724 ns of latency and
0.270 ns of skew, and the top 1.51 to 3.51 ns over all its sinks, the
partitions' clock pins included. On the extracted tree, flat
insertion is 3.382 ns (1.522 ns to the partitions' pins and 1.787 ns
inside a partition), flat skew 0.306 ns, and the level skew 0.306 ns at
the top and 0.094 ns in each partition.
The power grids are built by release 2.1's scripts on the new outlines,
and the static IR drop is 0.07% at the top and 0.03% in the partition
(0.10% in all).

Four flow settings of release 2.1 (section 11.5) are kept, because the
causes that they answer do not change with the outline. No trial of run
23 took them out, so their need in release 3.0 rests on these reasons and
not on a run:

- The routed repair aims 20% under the 1.0 ns slew limit and is followed
  by the slew-only round with the scan pins free. The top keeps its width,
  so the cross-die nets of the south strip keep their length, and
  sign-off's extraction still reads more slew than the flow on single long
  nets.
- The nets from the top's input ports to their buffers are kept from
  repair after placement, so that no repair takes out a port buffer.
- Hold on the tile inputs and the core_clk scan inputs is repaired with
  0.2 ns over their minimum delay, since flat timing still counts the
  input budget from the mean arrival over the partitions' registers too.
- Leaves of the top whose registers arrive more than 0.20 ns before the
  top's latest register get one buffer after the tree, since the spare
  flops still add core_clk sinks along every strip.

Three settings are new in release 3.0, each from a sign-off miss of a
routed trial (run 23):

- The partition's placement repair took the port buffers off five
  ``wr_data`` inputs and wired them straight to logic, which sign-off's
  electrical check fails. Every input without a buffer gets one again after
  the repair, and the nets from the ports to their buffers are held
  (``PORT_BUFFER_CELL``, ``PORT_BUFFER_HOLD``), as at the top.
- Sign-off read the result path from u_part0 to the transpose buffer
  0.21 ns worse than the flow's extraction (-0.057 ns against +0.15 ns).
  The partition's output drives 142 fF of top wire to its first buffer at
  0.90 ns of slew, where the delay follows the load closely. The top's
  routed repair keeps 0.25 ns of setup in hand (``ROUTED_SETUP_MARGIN``,
  0.15 ns in release 2.1).
- With that margin the table's port A clock stood 0.31 ns after the clock
  of its capture registers, one level up the tree from its leaf, and the
  read path missed by 0.030 ns. The clock pins of the top's SRAMs are moved
  two levels up the tree (``MACRO_TAP_ROUNDS`` 2 in
  ``post_cts_compact.tcl``). The SRAMs' write sides keep over 5 ns in hand.

The top's timing ECO stage (section 11.5) is not used. Its two steps
answered run 16's routed top, which missed setup on the core reset relay
to a partition and spread its registers over 0.379 ns on the extracted
tree. Release 3.0's routed top meets timing at sign-off (setup +0.276 ns,
hold +0.006 ns) with a level skew of 0.306 ns, so its final layout is the
routed one. Its hold slack is thin: the table's port A write data, from
registers behind their own clock gate, reach the SRAM 6 ps over its hold
time at the fast corner.

13.5 Cells that drive nothing
-----------------------------

No standard cell of the design's own clock and data logic may drive
nothing. The gate tap step of section 7.4 moves a buffer's last loads to
an earlier net, and a tap after the leaf padding can move a padded leaf
off its pad, so the tops of releases 1.0 to 2.2 hold tree buffers that
toggle and drive nothing (15 in release 2.1's). Release 3.0 takes out each
such tree buffer after the gate taps and again after the leaf padding,
with its driver when that is left without loads in turn
(``flow/scripts/post_cts_compact.tcl`` and ``unloaded_buffers.tcl``).
Spare cells, ``dont_touch`` cells and nets, and the buffers on a port's
net are left, and the step runs again after the SRAM clock taps. The
final top lost 13 such buffers after the gate taps and 4 after the SRAM
taps, and none after the padding.

The scan stitch moves each scan output of the partition to its chain's
end, and global placement then takes out the buffer that held the port
low, which leaves its tie cell without loads. The partition's eight such
ties are removed after global placement (FLW 409). Release 2.1's
partition holds them too.

The rule does not cover the spare gates, whose outputs are open by design
(11 in each cluster). The placed-design check (``scripts/check_drivers.tcl``,
``make check-drivers-LEVEL``) tells them apart by their cluster names
(``spare_NN_``), passes them and counts them. It stops on a cell kind or
net type that it does not know, on a missing database, and on a level
with spare clusters that shows none. It reads the clock tree stage, or the
final layout with ``CHECK_STAGE=6_final``. ``make
check-drivers-faults-LEVEL`` applies ``tests/cases/driver_faults.tcl``,
which plants three cases. A clock buffer whose loads move to its input
net must fail as a clock cell, and a data cell with its output on no net
must fail as a data cell. An open spare gate added to a cluster must pass
and be counted among the spares. The target also requires the check to
fail on a stage that was never saved. On the final layouts of release 3.0
the check passes, with 22,789 cells read and 275 open spare gates passed
in the partition and 10,862 cells and 715 spare gates at the top (run
24).

13.6 Figures
------------

Table 24 gives the figures of release 3.0 beside those of release 2.1.
Release 2.1's figures are run 18's and release 3.0's run 24's.
Wire length and overflow are read at global route. Utilization is cells
and macros over the core, the final one from sign-off's cell area and the
four SRAMs of 93,180 um2 each. Lane band density is the eight lanes'
cells at the floorplan (281,583 um2) over the band's area.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Die area
     - partition 1.329 mm2, top 7.630 mm2
     - partition 1.096 mm2, top 6.449 mm2
   * - Core area
     - partition 1,276,383 um2 (211 rows), top 7,500,104 um2 (485 rows)
     - partition 1,046,513 um2 (173 rows), top 6,324,830 um2 (409 rows)
   * - Starting utilization, partition
     - 53%
     - 64.8%
   * - Final utilization, partition
     - 61.8% (cells 416,338 um2)
     - 74.8% (cells 410,223 um2)
   * - Lane band density
     - 33.7% (band 522.22 um)
     - 46.5% (band 378.58 um)
   * - Cells
     - partition 23,574 placed (17,793 synthesized), top 12,767 placed
     - partition 22,789 placed (17,793 synthesized), top 11,961 placed
   * - Spare clusters
     - partition 32, farthest logic 212.2 um; top 77, farthest logic
       193.8 um
     - partition 25, farthest logic 212.2 um; top 65, farthest logic
       200.8 um
   * - Wire length
     - partition 2,305,058 um, top 3,436,408 um
     - partition 2,064,060 um, top 3,238,804 um
   * - Overflow
     - partition 1 gcell edge, top 9
     - partition 11 gcell edges (2 after the repairs), top 17 (14)
   * - Setup slack (WNS)
     - partition +0.365 ns, top +0.127 ns
     - partition +0.576 ns, top +0.276 ns, flat +0.262 ns
   * - TNS
     - 0 at both levels
     - 0 at both levels
   * - Hold slack
     - partition +0.082 ns, top +0.080 ns
     - partition +0.083 ns, top +0.006 ns, flat +0.007 ns
   * - core_clk insertion, flat
     - 4.001 ns
     - 3.382 ns
   * - core_clk skew
     - flat 0.568 ns, top level 0.323 ns, partition 0.152 ns
     - flat 0.306 ns, top level 0.306 ns, partition 0.094 ns
   * - Static IR drop
     - 0.13% (top 0.11%, partition 0.03%)
     - 0.10% (top 0.07%, partition 0.03%)
   * - Power, workload
     - 104.26 mW with the partitions (partition 20.83 mW)
     - 103.01 mW with the partitions (partition 20.60 mW)

14. Release 3.1, power recovery
===============================

Release 3.1 is release 3.0 with less power on the same workload: release
2.2's function at 150 MHz on release 3.0's outlines, with release 2.1's
spare cells and 1.0 ns data slew. The goal is an engine power of at most
97.0 mW on the bench's sustained workload (sign-off's ``power_mw`` of the
top, the four partitions included), against release 3.0's 103.01 mW. Every
other limit of release 3.0 holds. Its sources are release 3.0's with an
RTL patch of its own (``lowpower/rtl.patch``), synthesized at 6.666 ns
with release 2.1's constraints, and its bench is release 3.0's locked
bench with a patch of its own (``lowpower/tb.patch``). INFO stays
0x0000_0028.

14.1 Breakdown of release 3.0
-----------------------------

Sign-off computes power at the typical corner from the simulated activity
of the bench's workload. The top counts each partition copy with the power
of the partition's own run, so the engine's 103.01 mW are 4 x 20.60 mW of
partitions, 1.62 mW of the top's three SRAMs and 18.98 mW of the top's
other cells. ``scripts/power_breakdown.py`` (``make
power-breakdown-compact``) groups sign-off's per-instance list by cell
class and by unit. Buffers that carry no unit name take the unit of the
cells that they connect to, ties going to the first unit by name. Tables
25 to 27 come from run 26 (``make power-breakdown-compact`` and ``make
power-breakdown-lowpower``). Table 25 gives the figures of both levels as
sign-off reports them.

.. list-table:: Table 25. Sign-off power figures, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Partition 3.0
     - Top 3.0
     - Partition 3.1
     - Top 3.1
   * - Total (top: engine)
     - 20.603
     - 103.010
     - 19.746
     - 98.558
   * - Internal
     - 15.788
     - 12.231
     - 15.196
     - 11.251
   * - Switching
     - 4.809
     - 8.366
     - 4.544
     - 8.318
   * - Leakage
     - 0.006
     - 0.004
     - 0.006
     - 0.004
   * - Clock
     - 4.210
     - 6.337
     - 3.812
     - 6.008
   * - Sequential
     - 7.920
     - 7.216
     - 7.474
     - 7.292
   * - Combinational
     - 2.773
     - 5.427
     - 2.759
     - 5.455
   * - Macro (top: partitions and SRAMs)
     - 5.700
     - 84.031
     - 5.700
     - 79.803

Table 26 gives the engine's power by cell class, each partition class
counted four times. Tree buffers include the leaf padding, and repair
buffers are those of slew, timing, hold and port repair.

.. list-table:: Table 26. Engine power by cell class, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 3.0
     - Release 3.1
     - Change
   * - SRAMs
     - 24.420
     - 23.621
     - -0.799
   * - Flip-flops and latches
     - 36.619
     - 34.790
     - -1.829
   * - Clock tree buffers and padding
     - 22.743
     - 20.813
     - -1.930
   * - Clock gates
     - 0.434
     - 0.444
     - +0.010
   * - Repair buffers
     - 10.330
     - 9.884
     - -0.446
   * - Spare cells
     - 2.276
     - 2.399
     - +0.123
   * - Logic
     - 6.188
     - 6.606
     - +0.418
   * - Engine
     - 103.010
     - 98.558
     - -4.452

Table 27 gives the engine's power by unit, with the same counting.

.. list-table:: Table 27. Engine power by unit, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 3.0
     - Release 3.1
     - Change
   * - Partition lanes (4 x 8)
     - 42.505
     - 43.338
     - +0.833
   * - Partition scratchpad SRAMs
     - 22.810
     - 23.003
     - +0.193
   * - Partition write
     - 8.528
     - 4.967
     - -3.561
   * - Partition read
     - 8.140
     - 7.289
     - -0.851
   * - Partition drain
     - 0.427
     - 0.386
     - -0.041
   * - Broadcast trunk and copies
     - 10.637
     - 10.426
     - -0.211
   * - Sequencer and read relays
     - 2.496
     - 2.461
     - -0.035
   * - Transpose and output
     - 3.074
     - 3.264
     - +0.190
   * - Delay generator and table
     - 2.205
     - 1.219
     - -0.986
   * - Input stage
     - 1.591
     - 1.599
     - +0.008
   * - Register port
     - 0.538
     - 0.441
     - -0.097
   * - Resets
     - 0.059
     - 0.163
     - +0.104

The unit of a tree or repair buffer follows its neighbours, so the tree
buffers that moved with the leaf change are counted in different units in
the two releases. The partition write's fall holds both the gated input
register and the tree buffers that its leaves no longer need.

14.2 SRAM share
---------------

The plan estimated about 78 mW of SRAM power, from one read and one write
a cycle in every partition. The bench's workload does not keep the
scratchpads that busy: a partition macro is written in 14.0% to 16.4% of
cycles and read in 11.0%, and the table's port A read in 49.6% of cycles
and port B in 21.9%. With the Liberty energies at the typical corner
(RM_IHPSG13_1P_256x64: 63.4 pJ a write, 49.6 pJ a read;
RM_IHPSG13_2P_256x32: 33.4 pJ and 26.0 pJ) these access counts give
40.9 mW for the 19 macros of release 3.0. Sign-off reports 24.4 mW, about
60% of that, since its power check weights the macros' state-dependent
clock energy with the probabilities of the enable pins taken one by one.
That weighting was not examined further. By either figure the SRAMs are a
quarter to two fifths of the engine, and about 78 mW lies in logic, clock
and repair, not 25 mW.

14.3 Budget and measures
------------------------

Table 28 gives each measure with the saving that the breakdown led to
expect and the saving measured, each against release 3.0 at the stage
where the measure first exists (placement for RTL measures, the routed
and extracted layout for tree and repair measures). The placed figures
come from ``make power-placed-LEVEL``, since sign-off's power check needs
routed nets (section 14.5).

.. list-table:: Table 28. Budget and measured savings, mW of the engine
   :header-rows: 1
   :widths: 34 22 22 22

   * - Measure
     - Expected
     - Measured, stage
     - Measured, sign-off
   * - Table port A read once a subband
     - 0.6
     - 0.56 at placement (top 14.056 to 13.495)
     - 0.80 (table 1.255 to 0.453)
   * - Leaf clusters on buf_4, partition
     - 3.3
     - \-
     - 2.35 (4 x 0.587, run 25 trial 1)
   * - Leaf clusters on buf_4, top
     - 1.2
     - \-
     - about 1.0 before padding, 0.33 after (section 14.4)
   * - Partition write register loaded only with a beat
     - 1.0
     - 1.40 at placement (4 x (17.249 to 16.900))
     - 1.08 (4 x 0.269)
   * - Total
     - 6.1
     - \-
     - 4.45 (103.010 to 98.558)

The goal needed 6.01 mW. The partition write measure came from the
breakdown of the first trial, which showed the 142 registers of the
partition's write input clocked in every cycle (7.3 uW each), while the
port's valid is high in 44% of cycles. The partition's share of the saving
is 3.43 mW (20.603 to 19.746 mW a partition), the top's 1.02 mW (20.598
to 19.574 mW of its own).

14.4 Design changes
-------------------

Table port A. A beat read of TABLE[s] is left out when the macro's port A
output already holds that entry and port A has not been accessed since.
The delay generator keeps a flag that the output holds the entry at
``a_addr``. A register access through port A, the core reset (through the
port hold) and a cleared ENABLE drop it, so the first read after a table
write, after ENABLE is set and after a core reset goes to the macro. Odd
beats and the repeats of a stall are left out. The compare of ``a_addr``
with the next beat's subband is made against the registered beat count,
and the late terms of acceptance only select among three compares (no
move, one subband on, cleared by a fault), because the compare after the
count's carry made the port A read the top's worst path (-0.236 ns at the
tree step of the second top trial).

Partition write. The write address, beat, offset and data registers of the
partition's write port load only while ``wr_valid`` is high, through a
clock gate of their own. Their values are read only in the cycle after a
valid beat (``write_valid``).

Clock tree. Both levels build their leaf clusters from buf_4
(``CTS_LEAF_BUFFER``, the tree builder's ``-sink_clustering_buffer``). A
full cluster on buf_4 reaches its pins at under 0.1 ns of slew. The
partition's tree drew 4.124 mW in release 3.0 and 3.723 mW in release
3.1, with latency 1.42 to 1.67 ns and skew 0.144 ns. At the top the leaves
on buf_4 spread the registers' arrivals. Release 3.0's leaf padding, which
pads every leaf whose earliest register arrives more than 0.20 ns before
the level's latest register, then padded 292 leaves after the tree and
the ECO padded more on the extracted tree, so the top's tree power fell
only from 6.249 to 5.923 mW, with 556 pads in the final layout. The latest registers are spare flops on two
leaves at 3.73 to 3.74 ns, with the 99th percentile of the top's
registers at 3.66 ns. Aiming the padding at the 99th percentile (trial 4)
padded 62 leaves and saved 0.79 mW more, but left the top's registers
spread over 0.371 ns against the 0.35 ns share, so it was not kept.

Top ECO. The first routed top missed setup by 0.43 ns from the core reset
to ``u_part2/core_rst_n`` through a chain of 20 slew repeaters, as
release 2.1's run 16 did. Release 3.1's top takes release 2.1's timing
ECO (``eco.tcl``): side-by-side repeaters are taken out of the reset's
relays to the partitions and the early leaves are padded again on the
extracted tree. After the ECO's routes sign-off read an antenna ratio of
200.93 against 200 on the table's ``B_ADDR[3]``, which the router's
check passes, also with a 10% margin, so the ECO puts a diode beside that
pin (``ECO_DIODE_PINS``). The ECO's gate taps on the extracted tree left 58
tree buffers without loads, which the driver check failed, so they are
taken out after each routed step with the nets that lost a load routed
again (``ECO_REMOVE_UNLOADED``), as after the tree steps. That took
0.26 mW off the top.

Settings kept. The routed slew repair with 20% margin, the held port nets,
the 0.2 ns hold margin on the top's core_clk inputs and the leaf padding
are kept. The margin answers sign-off's extraction reading up to 0.2 ns
more slew than the flow on long nets, and no trial removed it, since every
trial of the top was needed for the tree. The padding is needed, as trial
4 showed.

Register port view of the core reset. Releases 1.0 to 3.0 take the core
reset into hclk through ``u_core_ready_sync``, two flops that the raw
``core_rst_n`` clears, and use its output in the next state of the slave's
state, HREADYOUT, HRESP and request registers and in the enables of the
``u_phase_gate`` and ``u_held_gate`` clock gates. A fall of ``core_rst_n``
shortly before an hclk edge reaches those registers through paths of
different delay, so they can take different decisions at that edge. The
master then sees a one-cycle ERROR, or HRESP high inside a wait state.
Zero-delay simulation and static timing cannot show this, and sign-off's
crossings check judges structure only. In release 3.1 the pin clears only
``core_up``, and ``u_core_ready_sync``, now without reset, carries it into
hclk, so every hclk register takes the reset at one edge. The port sees
the reset one or two hclk edges later than before, and its end one edge
later (interface, section 5.1). A gate-level test steps the fall across
an hclk edge on the routed top with its extracted delays (Senlis-DDE
verification, section 8).

The top had been routed before this change, so it takes it by a
metal-only ECO (``lowpower/reset``), and its layout is made from the
release's sources without the reset patch. The first flop of the old chain
keeps its reset and becomes ``core_up``, the second is taken off the reset
(``RESET_B`` to the tie-high net of ``core_up``'s data input) and becomes
the synchronizer's first stage, and the spare hclk flop
``spare_47_flop_hclk_1``, about 100 um from the slave's logic, becomes the
second stage and drives the three gates that read ``core_ready``. The
spare moves in scan chain 8 to follow the first stage, so that the first
stage's output reaches no flop but the second stage. Six nets are routed
again on Metal1 to Metal4, and no cell is placed, moved or resized. Sign-off's frozen check
compares the result with the routed top, and its equivalence check with
the synthesized RTL.

Table 30 lists every register output that a raw reset or the core reset
clears at once and that reaches a register of another clock or another
reset, and what takes the crossing.

.. list-table:: Table 30. Reset crossings of release 3.1
   :header-rows: 1
   :widths: 24 24 52

   * - From (cleared by)
     - To
     - Taken by, and result
   * - ``u_ahb_slave.core_up`` (``core_rst_n``)
     - hclk slave registers and clock gate enables
     - ``u_ahb_slave.u_core_ready_sync``, two flops without reset: one edge
       for every register
   * - ``u_reg_bridge.acknowledge`` (core reset)
     - hclk slave
     - ``u_ahb_slave.u_acknowledge_sync``, two flops
   * - ``u_ahb_slave.request`` (``ahb_hresetn``)
     - core_clk bridge
     - ``u_reg_bridge.u_request_sync``, two flops
   * - Input stage and bridge registers (core reset), among them the beat
       count, ``table_read`` and ``table_request``
     - Table port A registers (``port_hold_n``) and access control
       (``port_control_rst_n``), both cleared on core_clk edges
     - Nothing. If ``core_rst_n`` falls within the setup time of a core_clk
       edge, port A can read one undetermined entry at that edge, and the
       access control takes its ISSUE step or not (one bit changes). A write
       needs ISSUE and takes address and data from the held request, so the
       table gets the requested write or none, as interface section 5.1
       allows.
   * - core_clk registers (core reset)
     - Address, data and enable registers of the scratchpad and transpose
       SRAMs (synchronous reset or none)
     - Nothing. At that edge one write can go to an undetermined address,
       into memories whose pairs the core reset drops.

The held request and the held response have no reset, and no reset
changes them while the other side reads them.

The two rows inside core_clk that reach the table are simulated on the
routed top with its extracted delays (Senlis-DDE verification, section 8).
The fall of ``core_rst_n`` is stepped across the edge at which a table
write reaches the macro, across the edge two periods earlier that decides
it, and across a beat read of port A and the edge before it. Every step
left the table with the requested write or none, and no other entry
changed.

Hold at the table. Release 3.0's top held hold at the table's port A write
data by +0.006 ns at the fast corner: the write data registers sit behind
their own clock gate, and the SRAM's clock pin, moved two levels up the
tree for the read path, reached the macro early. In release 3.1 the top's
worst hold is +0.066 ns (flat +0.066 ns); the ECO's padding on the
extracted tree delays the early leaves that clock those registers.

14.5 Checks
-----------

Sign-off's power check stops on a placed layout (extraction finds no
routed net) after its simulation has written the activity of the placed
netlist. ``scripts/placed_power.tcl`` takes that activity with wires
estimated from placement at the typical corner, and fails when fewer than
95% of the standard cells' outputs carry activity. It reads 17.249 and
16.900 mW for the placed partitions of releases 3.0 and 3.1, and 14.056
and 13.495 mW for the placed tops without the partitions. Only the
difference between two placed layouts is used. The breakdown script fails
when the per-instance list does not add up to the report's figure, on an
unparsed row, and when the top does not count four copies of the
partition's run (``make power-breakdown-fault``).

14.6 Figures
------------

Table 29 gives the figures of release 3.1 beside those of release 3.0.
Release 3.0's figures are run 24's, release 3.1's run 26's, which run
27's register port ECO left unchanged.

.. list-table:: Table 29. Release 3.1 beside release 3.0
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Engine power, workload
     - 103.01 mW (partition 20.60 mW)
     - 98.56 mW (partition 19.75 mW), goal 97.0 mW missed
   * - Die area
     - partition 1.096 mm2, top 6.449 mm2
     - partition 1.096 mm2, top 6.449 mm2
   * - Cells
     - partition 17,793 synthesized, 22,789 placed; top 3,440
       synthesized, 11,961 placed
     - partition 18,141 synthesized, 23,002 placed; top 3,455
       synthesized, 12,537 placed
   * - Setup slack (WNS)
     - partition +0.576 ns, top +0.276 ns, flat +0.262 ns
     - partition +0.558 ns, top +0.191 ns, flat +0.189 ns
   * - Hold slack
     - partition +0.083 ns, top +0.006 ns
     - partition +0.085 ns, top +0.066 ns, flat +0.066 ns
   * - core_clk latency (sign-off)
     - partition 1.711 ns, top 3.053 ns
     - partition 1.665 ns, top 3.419 ns
   * - core_clk skew (sign-off)
     - partition 0.089 ns, top 0.291 ns
     - partition 0.144 ns, top 0.287 ns
   * - Clock tree buffers
     - partition 638, top 572 (58 pads)
     - partition 741, top 962 (556 pads)
