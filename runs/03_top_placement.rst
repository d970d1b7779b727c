.. ===========================================================================
.. 03_top_placement.rst
.. Top floorplan and placement
.. ===========================================================================

===================================
Run 03: top floorplan and placement
===================================

The top was placed on the placed partition's abstract (LEF and Liberty from
``3_place``), so its figures are estimates until the routed views exist.
The core is 4031.04 x 1833.30 um with the partitions in a 2x2 array, 40 um
channels, and west, east and south strips of 300, 450 and 150 um.

Fixes along the way
===================

Table 1 gives the runs that changed the design or the floorplan, each
judged at placement.

==========================================  ==========  ==========
Change                                      Before      After
==========================================  ==========  ==========
Transposes side by side, facing             -0.93 ns    +0.27 ns
Long-wire buffering in placement repair     -2.59 ns    +0.51 ns
ahb_hrdata from an hclk register (68e8f63)  -4.0 ns     met
Table read enable off the tile valid        -0.38 ns    -0.22 ns
==========================================  ==========  ==========

The read data of the register port came straight from the core-side held
response, so the 7.5 ns crossing bound met the 11 ns output budget with no
time left. It is now taken into an hclk register at the edge at which the
acknowledge ends the wait. The table read enable followed the next value of
tile ready, 21 gates behind ``s_axis_tvalid`` and its 3.4 ns input delay;
it now follows the registered ready and the enable bit.

Result
======

After placement, WNS is -0.22 ns and TNS -0.26 ns. The two failing
endpoints are ``u_read_p3.rd_phase[15:14]``: K(s) leaves the table capture
register in the west strip, crosses the die to the read register beside
partition 3 and passes a 48K adder on the way. After global placement and
before the repair step's long-wire buffering, the one-cycle result path
from the partitions to the drain showed -19.47 ns; it meets once buffered.
Both paths are candidates for an added transport stage if they fail after
routing.

Not run: the top's scan chain threading, clock tree, routing.
