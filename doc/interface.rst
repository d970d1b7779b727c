.. ===========================================================================
.. interface.rst
.. Ports, registers and transfer rules of the engine
.. ===========================================================================

=============================
Senlis-DDE interface
=============================

Senlis-DDE takes channel-time tiles of 8-bit detected power for 256
subbands, sums every subband along the delay curve of each trial dispersion
measure (DM), and sends 16-bit dedispersed time series. This document gives
what is seen at the ports of ``dde_top`` and of its hardened partition
``dde_partition``, and the outcome wherever two requests meet on one address
or resource. Every figure that verification needs is stated here once. The
sizing parameter ``LANES`` (L) is 8.

This document describes release 2.2. Release 1.1 differs from release 1.0
only in subband excision (section 3.4), which adds the EXCISE register and
the REVISION field of INFO, and releases 2.0 and 2.1 have the function of
release 1.1. Release 2.2 adds a count of tile stream faults to ERRORS
(section 2.6) and raises the revision. Where releases differ, the text
gives what the earlier ones do, and sections 4.4 and 4.5 sum up what a
release 1.0 or a release 2.1 driver sees. Release 3.0 is release 2.2 on a
smaller layout, with the same function and registers (section 4.6).

1. Top ports
============

Table 1 lists the ports of ``dde_top``.

=================  =====  ======  ==========  ==================================
Port               Dir    Width   Clock       Use
=================  =====  ======  ==========  ==================================
core_clk           in     1                   engine clock, 133 MHz in
                                              releases 1.0 and 1.1, 150 MHz
                                              in releases 2.0 to 3.0
hclk               in     1                   register port clock, 50 MHz
core_rst_n         in     1       async       engine reset, active low
s_axis_tvalid      in     1       core_clk    tile stream valid
s_axis_tready      out    1       core_clk    tile stream ready (registered)
s_axis_tdata       in     128     core_clk    tile beat
s_axis_tlast       in     1       core_clk    last beat of a tile
s_axis_tuser       in     1       core_clk    tile group (0 or 1)
m_axis_tvalid      out    1       core_clk    result stream valid (registered)
m_axis_tready      in     1       core_clk    result stream ready
m_axis_tdata       out    64      core_clk    four 16-bit sums of one DM
m_axis_tlast       out    1       core_clk    last beat of a tile pair
m_axis_tuser       out    7       core_clk    DM index
ahb_hresetn        in     1       hclk        register port reset, active low
ahb_hsel           in     1       hclk        AHB-Lite select
ahb_haddr          in     12      hclk        byte address
ahb_htrans         in     2       hclk        transfer type
ahb_hwrite         in     1       hclk        write
ahb_hsize          in     3       hclk        transfer size
ahb_hwdata         in     32      hclk        write data
ahb_hready         in     1       hclk        bus ready
ahb_hreadyout      out    1       hclk        slave ready
ahb_hresp          out    1       hclk        response (1 = ERROR)
ahb_hrdata         out    32      hclk        read data
scan_en            in     1       static      scan shift enable
scan_mode          in     1       static      scan mode
scan_in            in     9       shift       scan chain inputs
scan_out           out    9       shift       scan chain outputs
=================  =====  ======  ==========  ==================================

Every output is driven from a register of its own clock, except
``scan_out``, which is gated by ``scan_mode``.

2. Tile stream
==============

2.1 Tile format
---------------

The tile fetcher sends tiles of 128 subbands by 32 time samples, in pairs.
The first tile of a pair carries subbands 0 to 127 (group 0,
``s_axis_tuser[0]`` = 0) and the second carries subbands 128 to 255
(group 1, ``s_axis_tuser[0]`` = 1), over the same 32 samples. A tile is 256
beats in subband order. Beat 2s + b of a tile holds samples 16b to 16b + 15
of subband s of that tile, with sample 16b + i in bits 8i + 7 to 8i.
``s_axis_tlast`` is 1 on beat 255 and on no other beat. A transfer takes
place at a rising edge of core_clk at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1, and ``s_axis_tvalid`` follows the AXI4-Stream
rules.

The pair index is s = 128 g + (beat >> 1) for a beat of group g, so that
x(s, j) denotes sample j (0 to 31) of subband s (0 to 255) in the pair.

2.2 Acceptance
--------------

``s_axis_tready`` is registered. It is 1 while a pair is being loaded, and
while the engine discards beats to find a pair boundary (section 2.4). It
never falls within a pair. It falls at a pair boundary, that is in the
cycle after the last beat of a pair is accepted, when no scratchpad half is
free for the next pair or ``CTRL.ENABLE`` is 0. It falls at once when
``CTRL.ENABLE`` is cleared while the engine aligns (section 2.5), and at
the edge that accepts a faulty beat while ``CTRL.ENABLE`` is 0. It is 0
while the core_clk logic is in reset and while ``CTRL.ENABLE`` is 0 at a
pair boundary. ``s_axis_tready`` follows a CTRL write one core_clk cycle
after the edge that carries it out (section 2.6), so a beat accepted at the
next edge is taken under the old value of ENABLE. In steady state, with a
source and a sink that never stall, it never falls, so the engine takes one
beat every cycle.

Each accepted beat is written into the scratchpad of every partition at
the fourth core_clk edge after the edge that accepts it. The fetcher's
credit pool allows at most five cycles from the beat's arrival at the port
to that write. A beat arrives 3.4 ns after the fetcher's clock edge and is
accepted at the next edge, so the write comes 4.55 cycles after arrival at
7.518 ns and 4.49 cycles after it at 6.666 ns. No cycle is spare.

2.3 Malformed tiles
-------------------

Each accepted beat of a pair is checked against the beat count. Table 2
lists the faults that are detected.

===============================  =================  ========================
Fault                            Seen on            Status bit set
===============================  =================  ========================
tlast = 1 before beat 255        the early beat     ``ERRORS.LAST``
tlast = 0 on beat 255            beat 255           ``ERRORS.LAST``
group 1 where group 0 is due     the first such     ``ERRORS.GROUP``
group 0 where group 1 is due     the first such     ``ERRORS.GROUP``
===============================  =================  ========================

A beat with both faults sets both bits. In release 2.2 each faulty beat is
also counted in ``ERRORS.FAULTS`` (section 2.6). On a fault, the pair being
loaded is dropped: it gives no result, and the scratchpad half that it was
loaded into becomes free again. Pairs already loaded are not affected. The
engine then aligns to the next pair boundary as described in section 2.4,
starting with the faulty beat itself.

2.4 Alignment
-------------

After a core reset, and after a malformed tile, the engine does not know
where the next pair starts, because the fetcher is not reset with it and may
hold a beat from the middle of a tile. ``STATUS.ALIGN`` is then 1. While it
is 1 and the engine is enabled, every beat is accepted and discarded, up to
and including the first beat with ``s_axis_tlast`` = 1 and
``s_axis_tuser[0]`` = 1, which ends a pair. ``STATUS.ALIGN`` then clears
and the next beat is taken as beat 0 of a new pair. Discarded beats are not
checked, and they set no error bit. Note that a source that restarts at a
pair boundary after a core reset loses its first pair, because that pair is
discarded while the engine aligns.

2.5 Enable and idle
-------------------

``CTRL.ENABLE`` starts and stops the engine. Clearing it stops the engine at
the next pair boundary: a pair whose first beat has been accepted is loaded
to its end, ``s_axis_tready`` then stays 0, and the pairs already loaded are
consumed, drained and sent. Clearing it while the engine aligns stops the
discarding at once. The engine is idle when ``CTRL.ENABLE`` is 0 and no pair
is being loaded, waits in the scratchpad, is being summed, waits to drain or
waits to be sent, and the last result beat has been accepted by the sink.
``STATUS.BUSY`` is 1 whenever the engine is not idle, so it is 1 while
``CTRL.ENABLE`` is 1 even with no pair in flight. Setting
``CTRL.ENABLE`` again before the engine is idle resumes it at the pair
boundary, with no pair lost.

2.6 Fault count
---------------

From release 2.2 on, ``ERRORS.FAULTS`` counts the faults seen since the
last ERRORS read, so that software can judge the health of the tile link
from one read. A fault is an accepted beat that sets ``ERRORS.LAST``,
``ERRORS.GROUP`` or both (Table 2), so a beat with both faults counts once.
Beats discarded while the engine aligns are not checked and are not
counted. The count stops at 15 and holds there until it is read.

FAULTS counts faults, not pairs lost. Because the engine aligns to the end
of a pair after a fault, one fault can cost no pair, one pair or two.
Table 3 gives three cases, each starting at a pair boundary with
``CTRL.ENABLE`` at 1. Pairs that reach the result stream are counted there
by ``m_axis_tlast``.

======  ==========  =============================================
Faults  Pairs lost  Beats from a pair boundary
======  ==========  =============================================
1       2           a pair with tlast = 0 on beat 255 of group 1,
                    then a whole pair
2       1           tlast = 1 and group 1 on beat 100 of group 0,
                    then the beats of group 1
n       0           n beats with tlast = 1 and group 1
======  ==========  =============================================

In the first case the faulty pair is dropped, and the engine discards the
next pair while it aligns, up to its last beat. In the second the faulty
beat itself ends the alignment, so the first beat of group 1 is taken as
beat 0 of a new pair and is a second fault. The engine then aligns to the
end of group 1. In the third each beat is a fault that ends its own
alignment, and no pair is in flight.

The faulty beat is registered before it is counted, so FAULTS rises one
core_clk cycle after ``ERRORS.LAST`` or ``ERRORS.GROUP`` is set. A read can
therefore return a LAST or GROUP bit whose fault only the next read
returns in FAULTS.

Every ERRORS read that the core side carries out returns FAULTS as it
stands, and sets it to the number of faults registered in that same cycle, 0
or 1. Only such a read and the core reset clear FAULTS. A write to ERRORS
returns FAULTS in its read data, as the register before the write (Table 5),
and leaves it, since an AHB-Lite master may ignore the read data of a write.
Bits 7 to 4 of the written word are ignored, and LAST and GROUP keep their
write-one-to-clear rule.

The core side carries out a register transfer at one core_clk edge, two to
three cycles after its request has crossed from hclk. Every fault is
returned by exactly one ERRORS read, provided that the count was below 15
when the fault came and that no register port reset cuts off the read
(below). A fault whose beat is accepted four or more core_clk edges before
the edge that carries out a read is returned by that read. One accepted at
one of the three edges before it can be returned by that read or by the
next, and one accepted at that edge or later is returned by a later read.
Software sees that edge only as a point between the end of the read's
address phase and its answer, so a fault whose beat arrives in that time can
be returned by either read.

A transfer that ends with ERROR (Table 6) is not carried out, so it leaves
FAULTS unchanged. This covers an ERRORS access while the register port
sees a core reset, and one with the wrong size or alignment. The core reset clears
FAULTS with the rest of ERRORS (section 5.1), also when the register port
reset is applied with it. The register port reset alone leaves the count
(section 5.2), except for a read that is under way when ``ahb_hresetn`` is
asserted. If the core side has already carried out that read, its answer
is discarded and the faults that it returned are lost, so the next read
returns only the faults counted after it. Otherwise the read is not carried
out and the count is kept.

3. Processing
=============

3.1 Delay model
---------------

Table entry s holds K(s) in bits 13 to 0, the delay step per trial DM in
units of 2^-16 sample, and the excise bit of subband s in bit 31. Bits 30
to 14 are stored and read back, and have no effect. The delay of trial DM d
(0 to 8L - 1) in subband s is

   D(d, s) = floor(d K(s) / 2^16)

and output sample t (0 to 7) of DM d for a pair is

   y(d, t) = sum over s = 0 to 255, s not excised, of x(s, t + D(d, s))

as an unsigned 16-bit number. Subband s is excised when ``EXCISE.ENABLE``
is 1 and bit 31 of TABLE[s] is 1. In release 1.0 no subband is excised, so
bit 31 has no effect and the sum runs over all 256 subbands. The sum never
overflows, since 256 x 255 is below 2^16. Because K(s) is below 2^14,
D(d, s) is at most 17 and t + D(d, s) stays within the 32 samples of the
pair.

3.2 Result stream
-----------------

Each pair gives 16L result beats, two for each DM, sent in order of DM and
then of time. Table 4 gives the beat format.

==================  ==========================================================
Field               Value
==================  ==========================================================
m_axis_tdata        y(d, 4h + i) in bits 16i + 15 to 16i, i = 0 to 3
m_axis_tuser        d, the DM index, 0 to 8L - 1
m_axis_tlast        1 on beat h = 1 of DM 8L - 1, which ends the pair
==================  ==========================================================

Here h is 0 for the first beat of a DM and 1 for the second. Results of a
pair leave in the order in which the pair was accepted. Once
``m_axis_tvalid`` is 1, the beat is held unchanged until it is accepted.
Every pair that is loaded without a fault is sent whole, also when no pair
follows it.

3.3 Throughput
--------------

The engine takes one beat per cycle and a pair is 512 beats, so it gives 64L
output samples every 512 cycles, which is L/8 samples per cycle (one sample
per cycle at L = 8). The sustained-workload test measures the rate at the
output over at least eight pairs after the first result, with a source and a
sink that never stall, and reports it as ``FIGURE results_per_kcycle N``,
where N is the number of 16-bit output samples per 1,000 core_clk cycles.
The required rate is at least 99% of 125 L in release 1.x and exactly
125 L in release 2.0, with and without excision.

3.4 Excision
------------

Radio-frequency interference can corrupt some subbands for hours at a
time, and the subband stage ahead of the engine has no per-subband mask.
Release 1.1 therefore lets software leave such subbands out of every sum.
Bit 31 of a table entry selects the subband for excision, and
``EXCISE.ENABLE`` switches excision on for every selected subband at once.
An excised subband contributes nothing to any sum (section 3.1).
``EXCISE.ENABLE`` is 0 after a core reset, and excision stays off until
software sets it.

A beat of an excised subband is accepted, counted and checked for
``s_axis_tlast`` and group faults like any other beat, and it is written
into the scratchpad of every partition as zeros. K(s) of an excised subband
still sets its window offsets, which then address zeros. The result beats,
their order, ``m_axis_tuser`` and ``m_axis_tlast``, the rate of one beat
per cycle, backpressure, alignment and the error bits are as without
excision.

The table and EXCISE can be changed only while the engine is idle (section
4.3). Every pair is therefore loaded under one mask, and a change made
while the engine is idle takes effect from the next pair loaded.

4. Register port
================

4.1 Transfers
-------------

The register port is an AHB-Lite slave on hclk. A transfer is started by an
address phase with ``ahb_hsel`` = 1, ``ahb_htrans`` = NONSEQ or SEQ and
``ahb_hready`` = 1. IDLE and BUSY transfers get a zero-wait OKAY response.
Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses are
accepted. Every register lives on the core_clk side and is reached through a
four-phase request and acknowledge handshake, so each accepted transfer has
wait states (``ahb_hreadyout`` = 0) until the core side has answered. An
ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` = 1
with ``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with
``ahb_hreadyout`` = 1.

The core side returns a word for every transfer that it carries out, write
or read, and ``ahb_hrdata`` holds it in the cycle in which
``ahb_hreadyout`` is 1 with an OKAY response. A register write returns the
register as the core side read it in the cycle of the write, that is before
the write takes effect. Table 5 gives the word for each kind of transfer.

==================================  ==========================================
Transfer ending OKAY                ``ahb_hrdata``
==================================  ==========================================
read                                the register or table entry read
write to CTRL, ERRORS or EXCISE     the register before the write
write to STATUS or INFO             the register, as a read returns it
table write                         the word that port A read last, as
                                    read: the entry of the last table read
                                    if CTRL.ENABLE has not been set since,
                                    else TABLE[0], or the next beat's entry
                                    if a core reset cut a pair off
==================================  ==========================================

In every other cycle, ERROR responses and IDLE or BUSY transfers included,
``ahb_hrdata`` is undefined and must not be relied on.

Table 6 lists the cases that end with ERROR. Such a transfer changes nothing.

======================================================  =======================
Case                                                    Effect
======================================================  =======================
``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` != 0  none
address that is not in Table 7                          none
table read or write while ``STATUS.BUSY`` = 1           none
EXCISE read or write while ``STATUS.BUSY`` = 1          none
any transfer while the register port sees a core reset  none
======================================================  =======================

4.2 Registers
-------------

Table 7 gives the register map. Offsets are byte addresses on
``ahb_haddr``. Writes to read-only registers are ignored and end OKAY.

=============  ========  ========  =======================  =====================
Offset         Name      Access    Reset (core reset)       Fields
=============  ========  ========  =======================  =====================
0x000          CTRL      RW        0x0000_0000              [0] ENABLE
0x004          STATUS    RO        0x0000_0002              [0] BUSY, [1] ALIGN
0x008          ERRORS    RW1C      0x0000_0000              [0] LAST, [1] GROUP,
                                                            [7:4] FAULTS (2.2)
0x00C          INFO      RO        0x10 + L,                [3:0] LANES,
                                   2.2: 0x20 + L            [7:4] REVISION
0x010          EXCISE    RW        0x0000_0000              [0] ENABLE
0x400 - 0x7FC  TABLE[s]  RW        unchanged                [31:0], K = [13:0],
                                                            excise = [31]
=============  ========  ========  =======================  =====================

TABLE[s] is at 0x400 + 4s. Offsets 0x014 to 0x3FC are not mapped. Unused
bits of CTRL, STATUS, ERRORS, INFO and EXCISE read 0. A write of 1 to a bit
of ERRORS clears it. A fault seen in the same cycle as the clearing write
leaves the bit set. ``ERRORS.FAULTS`` is present from release 2.2 on and is
cleared by an ERRORS read (section 2.6). In earlier releases bits 7 to 4 of
ERRORS read 0.

``INFO.REVISION`` is 0 in release 1.0, 1 in releases 1.1 to 2.1 and 2 in
releases 2.2 and 3.0, so INFO reads 0x0000_0008, 0x0000_0018 and
0x0000_0028 at L = 8. EXCISE is present from release 1.1 on. In release
1.0 a transfer to offset 0x010 ends with ERROR as one to an unmapped
address.

4.3 Requests that meet
----------------------

The delay table has two readers on the core side: the delay generator,
which reads K(s) when a beat of subband s is loaded, and the sequencer,
which reads it again when the pair is summed. Because a pair reads each
entry twice, table accesses from the register port are carried out only
while the engine is idle, and end with ERROR otherwise. A table access
therefore never meets a read by the engine. EXCISE is accessed under the
same rule (section 3.4). A write to CTRL that sets ENABLE while a table or
EXCISE access is waiting for the core side is carried out after it, because
transfers are answered in order, one at a time.

A write to CTRL while the engine stops takes effect at once. Clearing
ENABLE a second time has no further effect, and setting it resumes the
engine as in section 2.5. Reading STATUS at the same time as the engine
goes idle returns either value of BUSY.

The scratchpad halves and the transpose buffers are never shared between
requests: each half is either loaded or summed, never both, and each
transpose buffer is either collecting or sending.

4.4 Release 1.0 compatibility
-----------------------------

A driver written for release 1.0 may hold any value in bits 31 to 14 of
the table entries, since release 1.0 ignores them. On release 1.1 such a
driver sees the following:

* It never writes EXCISE, so ``EXCISE.ENABLE`` stays 0 and every sum is the
  sum of release 1.0, whatever bit 31 of the table holds.
* INFO reads 0x0000_0018 instead of 0x0000_0008 at L = 8. A driver that
  reads LANES as ``INFO[3:0]`` is unaffected, but one that compares the
  whole word is not.
* A transfer to offset 0x010, which ended with ERROR in release 1.0, now
  reaches EXCISE.

Everything else is as in release 1.0.

4.5 Release 2.1 compatibility
-----------------------------

A driver written for release 2.1 sees the following on release 2.2:

* INFO reads 0x0000_0028 instead of 0x0000_0018 at L = 8, which a driver
  that compares the whole word notices.
* Bits 7 to 4 of ERRORS, which read 0 in release 2.1, hold FAULTS. A driver
  that tests LAST and GROUP as bits is unaffected.
* A driver that reads ERRORS, clears LAST and GROUP by writing, and later
  compares the whole word with 0 can find FAULTS at 1 for a fault whose bit
  it has already cleared. This happens when the fault comes in the cycle
  before its read is carried out, because the count rises one cycle after
  the bit (section 2.6). Such a driver must mask bits 7 to 4.

Everything else is as in release 2.1.

4.6 Release 3.0
---------------

Release 3.0 has the function, ports, registers, reset values and port
timing of release 2.2. INFO reads 0x0000_0028 at L = 8 in both, so
REVISION does not tell them apart, and a release 2.2 driver runs on
release 3.0 unchanged. Only the layout differs: the outline of both levels
and the positions of the pins along their edges (Senlis-DDE integration
notes, section 13).

4.7 Release 3.1
---------------

Release 3.1 has the function, ports, registers, reset values and port
timing of release 3.0, and INFO reads 0x0000_0028, except that the
register port takes the core reset through a synchronizer of its own, so
that it sees the reset one or two hclk edges later than release 3.0 does
(section 5.1). Inside, port A of the delay table leaves out a beat read
whose entry its output already holds, and the partitions' write registers
load only with a beat. A table write returns the word of Table 5.

5. Resets
=========

5.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a
synchronizer in the core_clk domain. While the core_clk logic is in reset,
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
are 0. A core reset clears CTRL, STATUS and ERRORS, sets
``STATUS.ALIGN``, and drops every pair in the engine. In release 1.1 it
also clears EXCISE. Results not yet accepted by the sink are lost. The
delay table keeps its contents. Since CTRL.ENABLE is 0 after the reset,
``s_axis_tready`` stays 0 until software sets it again. If ``core_rst_n``
falls within the setup time of a core_clk edge, port A of the table can
read one undetermined entry at that edge, and the read data of a table
write (Table 5) is then undefined until port A reads again.

In release 3.1 the register port takes the core reset through a
synchronizer of its own in the hclk domain, and every hclk register takes
that view at the same edge. Since the pin is asynchronous to hclk, the port
sees the reset from the second or third hclk edge after ``core_rst_n``
falls up to the third or fourth after it rises, and refuses every transfer
in that time with the two-cycle ERROR of section 4.1. A transfer is
accepted or refused on the view as it was before the edge that ends its
address phase. A transfer whose address phase ends at the first or second
hclk edge after ``core_rst_n`` falls is therefore accepted, one that ends
at the third may be accepted or refused, and one that ends at the fourth
edge or later is refused. A transfer whose address phase ends at the first
to third hclk edge after ``core_rst_n`` rises is refused, one that ends at
the fourth may be refused or carried out, and one that ends at the fifth
edge or later is carried out.

In releases 1.0 to 3.0 the register port sees the core reset at once when
``core_rst_n`` falls, and its end at the second or third hclk edge after it
rises. A transfer whose address phase ends while ``core_rst_n`` is 0, or at
the first or second hclk edge after it rises, ends with ERROR, one that
ends at the third edge may end either way, and one that ends at the fourth
edge or later is carried out. Their fault on a transfer under way when
``core_rst_n`` falls is given in the Senlis-DDE release notes, section 1.

A register transfer that is under way when the register port sees the core
reset ends as follows. If its acknowledge had already crossed to hclk,
it ends OKAY with its read data. Otherwise it ends with ERROR. After such an
ERROR, the addressed register or table entry may or may not have been
written, so software must write it again. No other entry or register is
changed. After its reset the core side acts only on a request that follows
an idle request level seen after the reset, so no stale request is carried
out.

5.2 Register port reset
-----------------------

``ahb_hresetn`` is the fabric's HRESETn. It is asserted asynchronously and
released in step with hclk, and is used without a further synchronizer, so
the slave can take a transfer in the first hclk cycle after it rises. While
it is 0, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. A transfer started
right after the release waits (``ahb_hreadyout`` = 0) until the handshake is
idle, and is then carried out. A register write under way when
``ahb_hresetn`` is asserted may or may not take effect. The register port
reset changes no register, CTRL and EXCISE included, since every register
lives on the core_clk side. The one exception is the fault count taken by an
ERRORS read that the reset cuts off (section 2.6). The engine keeps
streaming with its last configuration while the register port is in reset.

5.3 Minimum lengths
-------------------

Table 8 gives the shortest reset pulse that has the effect described, with
both clocks running. The core reset must cover the reset synchronizers of
both clocks and the table port, whose enable is cleared two core_clk cycles
before its address control.

=============  ========================================================
Reset          Minimum length
=============  ========================================================
core_rst_n     8 core_clk cycles and 4 hclk cycles, whichever is longer
ahb_hresetn    2 hclk cycles
=============  ========================================================

The two resets may overlap in any way or not at all, in either order.
After both are released the engine is as after a core reset alone. Before each reset has been applied once,
the state of the logic it clears, and every output that depends on it, is
undefined.

6. Modes and test
=================

Table 9 defines the modes.

=======  ==========  ========  ===================================
Mode     core_clk    hclk      Pins
=======  ==========  ========  ===================================
func     7.518 ns    20 ns     ``scan_en`` = 0, ``scan_mode`` = 0
shift    40 ns       40 ns     ``scan_en`` = 1, ``scan_mode`` = 1
=======  ==========  ========  ===================================

Scan is full scan with mux-D flip-flops. Chain j (0 to 7) runs from
``scan_in[j]`` through the top's own core_clk registers and chain j of each
partition to ``scan_out[j]``. Chain 8 holds the hclk registers. Each
``scan_out`` bit is gated by ``scan_mode``, so it is 0 in func mode. In the
RTL the scan outputs are 0 and the chains are stitched in the layout. In
shift mode both resets come straight from their pins. Shift mode leaves the
contents of every SRAM, the delay table's included, undefined, so the table
must be loaded again after it.

Release 2.0, the 150 MHz grade, runs core_clk at 6.666 ns in func mode.
The hclk period and shift mode are as in Table 9, and the port delays stay
the same in nanoseconds, since they are the neighbour blocks' own wire and
clock-to-output times. Its function and ports are those of release 1.1.

7. Partition ports
==================

The partition is placed four times. Partition p (0 to 3) serves DMs 2Lp to
2Lp + 2L - 1. All its ports are on core_clk. Every input is taken into a
register at the partition's pin edge, and every output comes from a
register. Table 10 lists the ports.

============  =====  =====  ==================================================
Port          Dir    Width  Use
============  =====  =====  ==================================================
core_clk      in     1      engine clock
core_rst_n    in     1      core reset, already synchronized in the top
wr_valid      in     1      write a beat in this cycle
wr_half       in     1      scratchpad half being loaded
wr_addr       in     8      pair subband s = {group, subband in tile}
wr_beat       in     1      beat b of the subband (samples 16b to 16b + 15)
wr_offset     in     5      window offset o(p, s) of this partition
wr_data       in     128    the tile beat, as on s_axis_tdata, or zeros
                            for an excised subband (section 3.4)
rd_valid      in     1      sum a subband in this cycle
rd_half       in     1      scratchpad half being summed
rd_addr       in     8      pair subband s
rd_first      in     1      first subband of the pair (load, not add)
rd_last       in     1      last subband of the pair
rd_phase      in     16     (2Lp K(s)) mod 2^16
rd_step       in     16     K(s)
res_pop       in     1      take the word on res_data
res_valid     out    1      a result word is offered
res_data      out    64     result word
scan_en       in     1      scan shift enable
scan_mode     in     1      scan mode
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs
============  =====  =====  ==================================================

7.1 Write side
--------------

The window offset is o(p, s) = D(2Lp, s), at most 13. The partition keeps
only window samples o to o + 15 of each subband. Scratchpad SRAM (h, w)
holds window samples 8w to 8w + 7 of every subband of the pair loaded in
half h, at address s. A write beat with ``wr_beat`` = b carries samples
16b + i, which land at window position j = 16b + i - o when
0 <= j < 16 and are dropped otherwise. The beat is therefore rotated by o
and written under a bit mask, one word at most into each SRAM of the half.
A beat taken at the partition's input register (edge E3) is written at the
next edge (E4).

7.2 Read side
-------------

The top sends the 256 subbands of a pair on 256 consecutive cycles, with
``rd_first`` on subband 0 and ``rd_last`` on subband 255, and never starts
a pair before every word of the previous one has been popped. ``rd_valid``
may fall between pairs only. Lane k of partition p holds the sums of DMs
2Lp + 2k and 2Lp + 2k + 1.

7.3 Result side
---------------

When every sum of a pair is final, ``res_valid`` rises and the partition
offers 4L words, in order of DM and then of time, as on the result stream.
Word 4k + 2j + h holds y(2Lp + 2k + j, 4h + i) in bits 16i + 15 to 16i.
``res_valid`` rises at the edge L + 3 cycles after the edge at which the
input register takes ``rd_last`` (edge R0 of subband 255).

``res_pop`` is taken into an input register like every other input. A word
is taken at edge N + 1 when ``res_pop`` was 1 at edge N and ``res_valid`` is
1 before edge N + 1; the word taken is the one on ``res_data`` before that
edge, and the next word, or ``res_valid`` = 0 after the last, is offered
from edge N + 1. Holding ``res_pop`` at 1 therefore takes one word in every
cycle, and a pop that meets ``res_valid`` = 0 is ignored.

7.4 Input conditions
--------------------

The partition's function is defined for the input sequences that the top
forms, which the partition bench also drives. Other sequences are outside
this interface.

* ``wr_offset`` and ``rd_phase`` come from the same placement p. Offsets up
  to 13 are allowed, so that the partition serves every lane count from 6
  to 9; at eight lanes the top forms at most 11.
* A half may be summed from the cycle after its last write beat, and
  loaded again from the cycle after its ``rd_last``. It is never loaded and
  summed in the same cycle.
* ``rd_first`` of the next pair may come in the cycle after the edge that
  takes the last word of the previous pair.
* ``core_rst_n`` is low for at least 9 edges of core_clk, which the top's
  reset synchronizer gives from the 8-cycle minimum at the top (section
  5.3), with ``wr_valid``, ``rd_valid`` and ``res_pop`` at 0. ``res_valid``
  is 0 from the first edge in reset.
