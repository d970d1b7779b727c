.. ===========================================================================
.. 01_first_synthesis.rst
.. First synthesis of both levels and the lane count
.. ===========================================================================

=====================================
Run 01: first synthesis and LANES
=====================================

Both levels were synthesized at full size with ``LANES`` = 8, from commit
5c60668 (``make synth-dde_partition synth-dde_top``), at the slow corner
with the project's platform, before scan insertion. The partition is a
black box in the top's netlist.

Table 1 gives the cell counts by class, from ``cell_classes.txt`` of each
run.

==============  ========  ===========  ======  =======  ======  =======
Level           Flops     Clock gates  Logic   Buffers  Macros  Total
==============  ========  ===========  ======  =======  ======  =======
dde_partition   3,490     27           13,464  773      4       17,758
dde_top         1,873     23           1,107   126      7       3,136
==============  ========  ===========  ======  =======  ======  =======

The engine holds 4 x 17,758 + 3,136 = 74,168 synthesized cells. Placement
adds scan multiplexing in the flip-flops, the clock trees and repair
buffers, which the notes for this kit put at 15 to 20% of the area.

Decision
========

A lane costs about 1,915 cells in the partition (accumulators 1,481, window
handoff 345, phase 89, each synthesized alone). At ``LANES`` = 7 a partition
would hold about 15,800 cells and at 9 about 19,700, so 8 is the count
nearest to the planned 17,000 per partition, and ``LANES`` stays 8.

The top's own logic is 3,136 cells against the planned 12,000. The plan
counted on more logic in the input, broadcast and output paths than the
design needs: the top is mostly pipeline registers (1,873 flops), and its
address and control logic is small. Nothing is added to reach the planned
size, and the specification now gives about 3,100 cells for the top, so
about 74,000 synthesized cells for the engine.
