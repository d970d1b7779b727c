.. ===========================================================================
.. 02_partition_placement.rst
.. Partition floorplan and placement
.. ===========================================================================

=========================================
Run 02: partition floorplan and placement
=========================================

The partition was taken from its synthesized netlist through placement with
``make place-dde_partition`` at eight threads, with the project's platform.

Floorplan
=========

The core is two SRAMs plus a 31 um gap wide, and its height follows from
53% utilization of the netlist's area (676,863 um2 with the SRAMs), which
gives a die of 1620.48 x 820.26 um and a core of 1600.32 x 797.58 um. The
plan's estimate was about 1,600 x 890 um. Table 1 gives the SRAM positions.

=============  ======  =====================================  =========
SRAM           Orient  Lower left to upper right (um)         Pins face
=============  ======  =====================================  =========
u_sram_h0_w0   R0      (10.08, 690.14) to (794.56, 808.92)    south
u_sram_h0_w1   R0      (825.92, 690.14) to (1610.40, 808.92)  south
u_sram_h1_w0   MX      (10.08, 11.34) to (794.56, 130.12)     north
u_sram_h1_w1   MX      (825.92, 11.34) to (1610.40, 130.12)   north
=============  ======  =====================================  =========

The capture registers, found from the SRAMs' A_DOUT nets, are held in a
15.12 um band at each pin edge, and the eight lane strips are regions found
by instance name, lane 0 at the north. All 274 pins are on the west edge
between the SRAM rows. Every flip-flop was swapped to its scan twin after
the floorplan, and eight chains of 436 to 437 flops were stitched by
location after the first global placement.

Result
======

Utilization after placement is 59.4%, 21,020 instances. Setup slack is
+1.37 ns and TNS 0; the worst path runs from SRAM A_DOUT (about 5.5 ns after
the clock) into the capture registers. Two runs from the same inputs gave
identical databases. The floorplan check and the placed-design check pass,
and each fails on its planted faults.

Not run: clock tree, routing.
