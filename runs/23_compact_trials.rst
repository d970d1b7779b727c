.. ===========================================================================
.. 23_compact_trials.rst
.. Trial layouts of release 3.0, the compact outline
.. ===========================================================================

=====================================
Run 23: trials of release 3.0
=====================================

Run 23 lays out release 3.0, release 2.2's function on a partition die of
at most 1.10 mm2 and a top die of at most 6.50 mm2, in four partition
trials, p1 to p4, and four top trials, t1 to t4, on commit 6ea55fd and
the commits before it. The partition's synthesized netlist is release
2.0's partition netlist byte for byte (17,793 cells: 3,490 flip-flops, 27
clock gates, 13,612 logic cells, 660 buffers and 4 SRAMs). Each partition
run took about 1 to 3 minutes on 8 threads, and each top run about 7
minutes on 4 threads. The trials were judged on the flow's own reports at
each stage, and the routed ones by sign-off (``signoff run`` whole, or
``--only slack,electrical,clocks``).

Outline
=======

Both outlines are set as whole rows (specification, section 13.1). The
partition core is 1600.32 x 653.94 um in 173 rows, in a die of 1620.48 x
676.62 um, 1,096,449 um2. The netlist's area at the floorplan is
677,960 um2, so utilization starts at 64.8% (release 2.1: 53%, die
1620.48 x 820.26 um, 1.329 mm2). The top puts these partitions in the
2x2 array with 40 um channels and release 2.1's strips (west 360 um, east
450 um, south 150 um), a core of 4091.04 x 1546.02 um in 409 rows and a
die of 4111.20 x 1568.70 um, 6,449,239 um2 (release 2.1: 7.630 mm2).

Lane strips
===========

The band between the SRAM rows, their halos and the capture bands is
378.58 um high at 173 rows. Sized for whole lanes at release 2.1's
LANE_DENSITY of 0.5, a lane needs a strip of 13 rows, and eight such
strips exceed the band, so the floorplan stops (FLW 116).

p1 kept release 2.1's strips, which hold the named cells only, at
LANE_DENSITY 0.6, with strips of 8 rows. Global placement stopped
(GPL-0301) with 171,568 um2 of cells outside the strips for 164,473 um2 of
rows outside them. The netlist is
flat, so the strips held only the 5,676 cells named for their lane, and
the 8,577 unnamed gates between them, which belong to the lanes by their
connections, had to sit in the rows between the strips with the write,
read and drain logic.

p2 joined those gates to their lanes by connectivity, as the top's west
logic region joins its gates, and took one strip height from the largest
lane, 45,545 um2 at 0.7, 11 rows (41.58 um). Global placement stopped
again, with 91,319 um2 of cells outside the strips for 67,686 um2 of
rows.

p3, adopted (``flow/scripts/partition_lanes.tcl``), sizes each strip for
its own lane at 0.7 and shares the rows left over evenly. The strips hold
their lanes through global placement only, and
``flow/scripts/place_repair_compact.tcl`` removes them before repair, so
that the repair's and the tree's buffers, which join no group, can use
every row. Table 1 gives the strips of p3.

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
======  ============  ====  =======

The strips take 264.60 um of the band and leave 14.25 um (about 3.8 rows)
between strips. Lane 0 is larger because it also takes the gates between
the tile pins and its input register, and lane 7 smaller because its last
handoff gates join lane 6. Global placement completed with the region
outside the strips at 51.7%.

Partition layout
================

p3 ran through to the routed layout. Placement (3_place) read WNS
+0.54 ns at the slow corner with the placement stage's margin, TNS 0. The
spare step made 25 clusters (release 2.1: 32), with every cell within
250 um of one (worst 209.6 um), and the control units u_write, u_read and
u_drain have 46, 50 and 42 spare flops and 253, 275 and 229 spare gates
within reach (target 4 and 20). The eight tie cells that the scan stitch
leaves without loads at the scan outputs were removed after global
placement (FLW 409). Release 2.1's partition holds them too.

At global route 4 gcell edges were one track over their adjusted capacity,
each with free tracks (release 2.1: 1 edge), and the tightest area read
91% at (504, 216) to (532.8, 244.8) um. The design area was 781,579 um2,
75% of the core. The tree builder gave 1.454 to 1.724 ns of latency and
0.270 ns of skew. The routed layout has 0 DRC violations, flow WNS
+0.54 ns, and no hold, slew, capacitance or fanout violation.

Its whole sign-off run failed one check:

    FAIL  electrical   18 of 19 items passed, 111 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: wr_data[111], wr_data[28], wr_data[46], wr_data[47], wr_data[50]

The placement repair had taken out the port buffers of those inputs. p4
buffers every input again after the repair and holds the nets from the
ports to their buffers (``PORT_BUFFER_CELL`` and ``PORT_BUFFER_HOLD``, as
at the top), which put 54 buffers back. Its global route has 2 edges over
their reserve after the repairs (11 in the final report), tightest 92%,
2,064,060 um of wire and +0.59 ns of slack, and its routed layout 0 DRC
violations. p4 is release 3.0's partition: its whole sign-off run passes
every check but the record, which was then written (setup +0.576 ns, hold
+0.083 ns).

Top trials
==========

t1 takes release 2.1's settings of the top on p3's views. The west logic
region holds 1,258 named instances and 297 gates between them (release
2.1: 1,253 and 347), and the table capture band 92 registers. The final
global route report has 14 gcell edges over capacity (18 after the
repairs, release 2.1: 9). The tightest, 113% at (129.6, 460.8) um, lies
beside the table capture band's north-east corner, where the table's
east-edge pins meet the west stage region, and the others in the channel
between the transpose buffers. Slack at global route is +0.04 ns setup
and +0.13 ns hold. The tree reaches all sinks, the partitions' clock pins
included, 1.51 to 3.51 ns after the root at the tree builder. The routed
top has 0 DRC violations, flow WNS +0.15 ns, and no hold, slew,
capacitance or fanout violation. Sign-off read one endpoint short:

    fail setup/func/slow_1p08V_125C: -0.057115 ns (at least 0), u_part0/res_data[54] to u_transpose.buffer_wdata[54]$_DFF_P_/D; 1 of 5038 endpoints miss, by 0.05711 ns in all

The partition's output drives 142 fF of top wire to the first buffer at
0.90 ns of slew, and sign-off's extraction reads the path 0.21 ns worse
than the flow's. t3 keeps 0.25 ns of setup in hand in the routed repair
(0.15 ns before), on p4's views.

t2 widened the west strip to 384 um (die 6.487 mm2, within the goal).
Global route overflowed on 582 gcell edges, tightest 147% at (403.2,
158.4) um at the south-west partition's corner, and the trial was
rejected.

t3 cleared the result path, but the new tree left the table's port A
clock, one level up from its leaf, 0.31 ns after the clock of its capture
registers behind their gate (3.22 ns against 2.91 ns in the flow):

    fail setup/func/slow_1p08V_125C: -0.030473 ns (at least 0), u_table.u_macro/A_DOUT[24] to u_delay_gen.capture[24]$_DFF_P_/D; 1 of 5038 endpoints miss, by 0.03047 ns in all

t4 moves the clock pins of the top's SRAMs two levels up the tree
(``MACRO_TAP_ROUNDS`` 2). Its global route has 17 edges over capacity in
the final report (14 after the repairs), tightest 113% at (3614.4, 158.4)
um below the south-east partition's corner, 3,238,804 um of wire, and
+0.05 ns setup and +0.10 ns hold of slack. The unloaded buffer step
removed 13 tree buffers after the gate taps, 4 after the SRAM taps and
none after the leaf padding. The routed top has 0 DRC violations, flow
WNS +0.29 ns and no hold, slew, capacitance or fanout violation. Sign-off
gives setup +0.276 ns and hold +0.006 ns, and its whole run passes every
check but the record and the partition's level, which wait for the
records. t4 is release 3.0's top. No timing ECO stage was needed.

Table 2 gives the adopted layouts, p4 and t4, beside release 2.1's.

==============================  ===================  ===================
Figure                          Release 2.1          Release 3.0, run 23
==============================  ===================  ===================
Partition die                   1.329 mm2            1.096 mm2
Top die                         7.630 mm2            6.449 mm2
Partition starting utilization  53%                  64.8%
Partition spare clusters        32                   25
Partition overflow, edges       1                    2
Partition wire length (um)      2,305,058            2,064,060
Partition slack, global route   +0.199 ns            +0.59 ns
Top overflow, edges             9                    14
Top wire length (um)            3,436,408            3,238,804
Partition setup / hold          +0.365 / +0.082 ns   +0.576 / +0.083 ns
Top setup / hold                +0.127 / +0.080 ns   +0.276 / +0.006 ns
==============================  ===================  ===================

Wire length, overflow after the repairs and the partition's slack at
global route are the global router's readings, the last two rows
sign-off's. The partition's wire is 10% shorter than release 2.1's and
its slack at global route 0.39 ns larger. The top's hold slack is thin:
the table's port A write data reach the SRAM 6 ps over its hold time at
the fast corner.

Not checked
===========

The own checks, the placed-design checks with their planted faults, the
cluster lists and the closing figures are those of run 24. p1 and p2
stopped in global placement and t2 was rejected at global route, so they
have no later figures. No hold margin was tried on the top beyond
release 2.1's 0.05 ns in the routed repair.
