.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ===========================================================================

==================================
Senlis-DDE integration notes
==================================

Senlis-DDE is delivered as one hard block, ``dde_top``, which holds four
placements of the hardened partition ``dde_partition``. These notes give
what the chip must provide around it. Port behaviour is in the Senlis-DDE
interface document and the structure in the specification.

1. Clocks and resets
====================

Table 1 lists what the block expects at its clock and reset pins.

==============  ============================================================
Pin             Requirement
==============  ============================================================
core_clk        133 MHz, shared with the tile fetcher and the boxcar block
                without retiming; insertion inside the block at most 5.1 ns
hclk            50 MHz fabric clock, asynchronous to core_clk
core_rst_n      asynchronous, at least 8 core_clk and 4 hclk cycles long
ahb_hresetn     the fabric's HRESETn, released in step with hclk, at least
                2 hclk cycles long
==============  ============================================================

Because the fetcher and the boxcar block take core_clk without retiming,
the chip's clock tree must balance them against the block's insertion,
which the block's timing views give for each corner.

2. Port timing
==============

Port budgets count from the mean clock arrival at the block's port
registers. Table 2 gives them as the block's constraints state them.

===========================  ========  ===========  ===========
Interface                    Clock     Input delay  Output delay
===========================  ========  ===========  ===========
Tile stream (``s_axis_*``)   core_clk  3.4 ns       3.4 ns
Result stream (``m_axis_*``) core_clk  3.0 ns       3.0 ns
Register port (``ahb_*``)    hclk      11.0 ns      11.0 ns
Scan, shift mode             both      10.0 ns      10.0 ns
===========================  ========  ===========  ===========

Every input is taken into a register close to its pin, and every output
comes from a register, so the block presents one flip-flop stage at each
port. The ports assume a driver no stronger than sg13g2_buf_2 and a load of
20 fF.

3. Floorplan and power
======================

The block is a rectangle of about 4.1 by 1.86 mm. The tile stream pins are
on its west edge, the result stream pins on its east edge, and the AHB-Lite
pins and hclk on its south edge. core_clk and core_rst_n enter on the south
edge below the vertical channel between the partitions, where the clock
tree and the reset synchronizer start. Signals use Metal1 to TopMetal1. The
block's power grid ends on TopMetal2, which the chip's grid joins. The
static IR drop inside the block is budgeted at 1.0% for the top level and
2.0% for each partition, so the chip may add no more than its own share to
reach the chip's total.

4. Test
=======

Scan uses mux-D flip-flops in nine chains. Chains 0 to 7 are on core_clk
and chain 8 on hclk. In shift mode, ``scan_en`` and ``scan_mode`` are 1
and both clocks run at 25 MHz. ``scan_out`` is 0 whenever ``scan_mode`` is
0, so it can share pins with functional outputs.

5. Hand-off views
=================

``make views`` builds the hand-off views of both levels under
``build/views/``: GDS, LEF, Liberty for the slow, typical and fast corners,
gate netlist, SPEF and SDC. None of them are committed. The partition's
Liberty views are written one corner per session, from constraints without
driving cells, and are the views that the top was built and signed off on.
