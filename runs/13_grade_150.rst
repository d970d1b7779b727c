.. ===========================================================================
.. 13_grade_150.rst
.. 150 MHz grade: both levels laid out and signed off at 6.666 ns
.. ===========================================================================

=======================================
Run 13: the 150 MHz grade (release 2.0)
=======================================

Run 13 lays out both levels of the 150 MHz grade (specification, section
10) from release 1.1's sources, synthesized again at 6.666 ns with the
grade's own constraints (``constraints/*_150.*.sdc``). The partition keeps
release 1.x's floorplan and settings. The top was laid out once with
release 1.x's floorplan as a trial route, and then with a west logic
region and a tighter clock tree, in eighteen layouts in all (t1 to t19
below; t2 and t9 repeated earlier ones), each judged on its global route
or on the extracted wires of its final stage. The layout that the grade
keeps is t19. The platform set-up
was taken unchanged: ``make platform-digest`` gives the digests of
Table 3 of run 09's record for all nine setting files and all seven
written files.

Release 1.1's top at 6.666 ns
=============================

Run 12's sign-off of release 1.1 gives +0.208 ns as the top's worst
setup slack, on the tile trunk from ``u_broadcast.trunk_data[21]`` to
``u_bcast_p2.wr_data[21]``. Of its 6.07 ns from clock pin to D pin, 0.38
ns is the register's clock to output and 5.45 ns are twelve repeaters,
eleven of them sg13g2_buf_2 and one sg13g2_buf_1 placed by the long-wire
repair at about 500 um spacing, each taking 0.35 to 0.64 ns on 80 to
150 fF. Repair at 7.518 ns had no reason to size them up. The ECO's gate
adds 0.30 ns at the end. The result path of run 06 reads +0.309 ns in run
12: ``u_drain.part[0]`` (0.72 ns to output on 86 fF) fans out through six
inverters to the partition select (1.7 ns), whose a22oi_1 output then
runs on an inv_4 into 544 fF and an inv_16 into 801 fF (1.21 ns) and ends
on a nand2_1 that takes 1.92 ns at 0.57 ns of slew. Both paths are made of
repeaters that were sized for the slack they needed at 133 MHz, and
neither has a cell that the grade's period could not speed up.

Partition
=========

Synthesis at 6.666 ns gives 17,793 cells (3,490 flip-flops, 27 clock
gates, 13,612 logic cells, 660 buffers) against release 1.0's 17,866. At
53% the outline is 1620.48 x 820.26 um, 1.329 mm2, inside the locked range
of 1.26 to 1.40 mm2. Placed at the slow corner with scan flops, clock
gates, OCV and uncertainty, the worst setup slack is +0.51 ns (``make
timing-dde_partition_150 CHECK_STAGE=3_place``), inside 5% of the period.
The layout takes 75 seconds to GDS and its three timing views.
Sign-off gives SIGNOFF PASS with 29 checks: setup +0.379 ns, hold +0.077
ns, 19.74 mW.

Top trials
==========

``make cross-die-timing-dde_top_150 CHECK_STAGE=...``
(``flow/scripts/cross_die_timing.tcl``) reports the worst slack of each
cross-die path group at the slow corner on a stage: on estimated wires at
placement, on global routes at global route and on the extracted wires of
the final stage, scaled to the slow corner as sign-off scales them. Table 1
gives the trials that decided the floorplan.

.. list-table:: Table 1. Top trials at 6.666 ns
   :header-rows: 1

   * - Trial
     - Floorplan
     - Outcome
   * - t1
     - release 1.x's, unchanged
     - routed; sign-off setup +0.081 ns (table read path), hold +0.102 ns;
       every first-stage register in the west strip, by chance
   * - t3
     - region of the input register, E1 and the delay generator in the
       table's column
     - routed; extracted trunk -0.453, result path -1.002, tile input
       -0.413 ns: E1 stood up to 1.2 mm from the trunk's turn into the
       south strip, and detailed routing took three times as long
   * - t4
     - region over the west strip, overlapping the west stage regions
     - detailed placement fails (DPL-0036)
   * - t5, t6
     - region between the west edge and a 110 um west stage band
     - global route overflows: 1,581 and 1,514 nets must leave the west
       strip on 1,250 tracks
   * - t7
     - region of all west logic, by module name, in the room the stage
       regions leave
     - global route overflows: 1,595 nets must cross the strip's east edge
       on 603 tracks
   * - t8
     - t7, region dropped after global placement
     - overflows: 855 nets on 603 tracks
   * - t10
     - t8, with the gates between the named cells joined by connectivity
     - overflows: 740 nets on 603 tracks, 97 of them tile inputs whose
       port buffers were pushed east of the region
   * - t11
     - t10, with a 10 um band left for port buffers
     - routed; every cross-die path better than t1, but sign-off setup
       -0.108 ns on table port B's read data into
       ``u_sequencer.trunk_step``, whose registers stood up to 500 um
       from their pins
   * - t12
     - t11, west stage regions narrowed to 150 um to make a capture band
       beside the table's pins
     - routed; extracted trunk to the west copies -0.120, tile input
       -0.183 ns
   * - t13
     - t11, with a table capture region of both ports' capture registers
       below the table
     - routed; sign-off setup +0.143 ns, hold +0.070 ns, SIGNOFF PASS; but
       the top's registers spread over 0.562 ns on the flat clock tree,
       against the top's share of 0.35 ns (latest: the table capture,
       whose leaf buffers the capture region kept out)
   * - t14
     - t13, capture region dropped before repair as well
     - sign-off setup +0.087 ns; top skew 0.412 ns (latest: the input
       register in the west column)
   * - t15
     - t14, tree skew limit 0.10 ns in place of 0.15 ns
     - top skew 0.300 ns; sign-off setup -0.116 ns on the transpose SRAMs'
       read paths, which lost the skew the looser tree had given them
   * - t16
     - t14, slew repaired to 1.0 ns before and after routing
       (``SLEW_MARGIN`` 60)
     - sign-off setup -0.014 ns, top skew 0.354 ns; the routed repair
       counts pins against the library's limit only, and second-stage
       copies kept slews up to 2.2 ns
   * - t17
     - t16 with t15's tree, and the clock pins of the table and transpose
       SRAMs tapped one level up the tree
     - sign-off setup +0.196 ns, hold +0.127 ns, top skew 0.341 ns;
       copies still at 2.24 ns of slew
   * - t18
     - t17 with ``set_max_transition 1.0`` in the grade's constraints
     - copies at 0.92 ns, but sign-off's electrical check fails on 15
       scan-mode pins at 1.47 ns, and top skew 0.366 ns
   * - t19
     - t17 without the slew repair of t16
     - sign-off setup +0.174 ns, hold +0.100 ns, top skew 0.283 ns; kept

The cause that runs through t3 to t10 is the flat netlist. A placement
region keeps every cell outside its group out of its area, and only the
registers and clock gates carry a module's name. A region given by module
names alone therefore holds the registers of the west logic and pushes the
gates between them, and the port buffers that the flow inserts when global
placement starts, out of the west strip. In t13 a gate joins the region
when every named cell it meets belongs to it (through nets of fanout 16 or
less), which adds 346 gates to 1,253 named cells, and a 10 um band along
the die edge stays free for the port buffers. The region holds its cells
through global placement only: the repair that follows adds about 1,250
buffers in the west strip, which join no group and would be pushed out of
it (``flow/scripts/place_repair_150.tcl``).

The top's clock tree is the second part of the floorplan work. The west
strip is the farthest from the clock pin on the south edge, and with
release 1.x's tree settings the grade's top registers spread over 0.36 ns
(t1) to 0.56 ns (t13) against the top's share of 0.35 ns. A skew limit of
0.10 ns brings the registers within 0.30 ns, but leaves the SRAMs clocked
with their capture registers and takes the useful skew of their read
paths. ``flow/scripts/macro_clock_taps.tcl`` joins each clock pin of the
table and transpose SRAMs to the input net of its leaf buffer, one level
up the tree. The SRAMs are no registers of the tree, their write side has
over 5 ns in hand and gains hold from the earlier clock, and their read
paths regain 0.29 ns (t15 to t17).

The table's read data leave along its east edge, which faces the west
stage regions across a 5 um halo, so no capture band can stand at the pins.
The capture registers of both ports (``u_delay_gen.capture``,
``u_sequencer.trunk_step``) stand in a 60 um band right below the table,
where its pin edge begins, as they did by chance in t1.

Cross-die paths
===============

Table 2 gives both cross-die paths of t1 and t19 on each stage. Placement
and global route are read without the stage margins, so that they compare
with the extracted column.

.. list-table:: Table 2. Cross-die slack at the slow corner (ns)
   :header-rows: 1

   * - Path group
     - t1 placed
     - t1 global route
     - t1 extracted
     - t19 placed
     - t19 global route
     - t19 extracted
   * - Trunk, E1 to east copies
     - +0.715
     - +0.516
     - +0.673
     - -0.407
     - +1.154
     - +0.750
   * - Table capture to east copies
     - +0.275
     - +0.176
     - +0.268
     - -3.115
     - +0.389
     - +0.446
   * - Result path, west partitions to transpose
     - -0.711
     - +0.193
     - +0.228
     - +0.287
     - +0.354
     - +0.255
   * - Partition select to transpose
     - -0.226
     - +0.083
     - +0.197
     - +0.880
     - +0.604
     - +0.919
   * - Tile input port to input register
     - -0.028
     - +0.013
     - +0.227
     - +0.020
     - -0.023
     - +0.191

Placed slack is read before the long-wire repair has cut the trunk, so it
swings both ways (t19's -3.1 ns is an unbuffered 3.9 mm net at
placement). The extracted column is the one judged. Both cross-die paths
close in one cycle on the extracted wires of both trials, the result path
with +0.26 ns in t19. No relay stage is needed, so the grade
has no RTL change of its own and the bench is release 1.1's.

Trunk and result repeaters at 6.666 ns are the long-wire repair's, sized
by setup repair: the worst trunk path of t13 runs on repeaters of drive 4
to 16 where release 1.x's ran on drive 2.

Slew at the copies
==================

Run 11 traced the ECO's 0.18 ns gap between flow and sign-off to a path
whose last trunk net ended in slews of 1.1 to 1.6 ns. The grade has such
nets too: the second-stage copies' data pins see up to 2.36 ns in t19
(``make cross-die-timing-dde_top_150 CHECK_STAGE=6_final``, line
``copies slew``), on nets from the shared excise gate in the west strip
across the south strip. Two attempts to hold them to 1.0 ns failed (t16,
t18 in Table 1): the flow's slew margin does not reach the routed repair,
and a design-wide transition limit in the constraints fails sign-off on
the scan-mode nets. The grade therefore still has gates on long nets with
slews over 1 ns. Its worst such paths keep +0.25 ns or more at sign-off,
and the routed repair keeps the level's 0.15 ns of setup in hand; this is
listed as a weakness, not closed.

Sign-off of t19
===============

``signoff run`` of ``signoff/dde_partition_150.toml`` and
``signoff/dde_top_150.toml`` with ``--record`` gives SIGNOFF PASS at both
levels: partition 29 checks (setup +0.379 ns, hold +0.077 ns, 19.74 mW),
top 30 checks (setup +0.174 ns, hold +0.100 ns). Their figures are the
grade's rows of ``runs/signoff.csv``. The closing run of the grade is run
14 (``14_release_2_0.rst``).
