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
belong to which release.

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
requirement is a write no later than five cycles after acceptance, so one
cycle is spare. Assertions in the RTL hold each step.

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
E4, four cycles after acceptance against the limit of five, and the RTL
assertion holds it as before. The partitions are those of release 1.0.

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
through a two-flop chain that the raw ``core_rst_n`` clears at once. Each
crossing is bounded by a maximum delay of at most 7.5 ns.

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

=============================  ========  ===========================  =====================
Ports                          Budget    Top side needs               Partition side needs
=============================  ========  ===========================  =====================
Inputs (write, read, reset,    3.0 ns    1.50 ns: clock to output     0.50 ns: buffer and
res_pop, scan)                 max,      0.50, wire up to 400 um      wire 0.35, setup 0.15
                               0.1 ns    0.65, boundary skew 0.35
                               min
Outputs (res_valid, res_data,  3.5 ns    1.50 ns: wire 0.65, grant    0.80 ns: clock to
scan_out)                      max,      multiplexer 0.35, setup      output 0.50, wire 0.30
                               0 min     0.15, skew 0.35
=============================  ========  ===========================  =====================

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

The budgets and limits of this document hold for both releases. Every
measured figure in this document, the cell counts of Table 1 among them,
was taken on the design of release 1.0.

