.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ===========================================================================

============================
Senlis-DDE integration notes
============================

Senlis-DDE is delivered as one hard block, ``dde_top``, which holds four
placements of the hardened partition ``dde_partition`` and the table and
transpose SRAMs. These notes give what the chip needs to place, power and
time the block. Port behaviour is defined in the Senlis-DDE interface
document and the structure in the Senlis-DDE specification.

1. Hand-off views
=================

``make views`` writes the views of both levels to ``build/views/dde_top/``
and ``build/views/dde_partition/`` from the signed-off databases of run 10,
and release 1.1's views of the top to ``build/views/dde_top-1.1/`` (section
9).
None of them is committed. The top's views come from the 6_final stage of
the ``eco`` variant, which is the routed layout after its timing ECO stage.
The partition's views come from the 6_final stage of the ``base`` variant
and are the views that the top was built and signed off on.

Table 1 lists the views of each level, where LEVEL stands for the level's
name.

==================  ================  ===============  ==========================================
View                File              Corner           Source
==================  ================  ===============  ==========================================
Layout              LEVEL.gds         n/a              6_final GDS, merged with the SRAM
                                                       layouts and at the top with the
                                                       partition's
Abstract            LEVEL.lef         n/a              6_final
Timing, slow        LEVEL_slow.lib    slow_1p08V_125C  6_final, extracted capacitance x 1.12
Timing, typical     LEVEL_typ.lib     typ_1p20V_25C    6_final, nominal parasitics
Timing, fast        LEVEL_fast.lib    fast_1p32V_m40C  6_final, extracted capacitance x 0.88
Gate netlist        LEVEL.v           n/a              6_final
Parasitics, slow    LEVEL_slow.spef   slow_1p08V_125C  6_final extraction, capacitance x 1.12
Parasitics, typ.    LEVEL_typ.spef    typ_1p20V_25C    6_final extraction, nominal
Parasitics, fast    LEVEL_fast.spef   fast_1p32V_m40C  6_final extraction, capacitance x 0.88
Constraints, func   LEVEL.func.sdc    n/a              6_final, func mode
Constraints, shift  LEVEL.shift.sdc   n/a              committed shift-mode constraints
==================  ================  ===============  ==========================================

Each Liberty view is written in a session of its own with one corner
loaded, because with several corners loaded the fast view took the slow
corner's clock-to-output. The session reads a copy of the 6_final
constraints without ``set_driving_cell``, which would otherwise add the
driving cell's delay to every arc, and the extracted parasitics scaled to
its corner.

The flow extracts at nominal RC. Sign-off scales extracted capacitance by
1.12 at the slow corner and by 0.88 at the fast corner and keeps resistance
nominal, so the SPEF of each corner is the nominal extraction with its
capacitance unit scaled by that factor.

The functional SDC holds the functional mode with its reference registers
resolved on the final layout. The shift-mode SDC is the committed
constraint file of that mode, which finds its reference registers through
the sign-off command's clock arrival helper, so it can only be read where
that helper is installed.

2. Outline
==========

Table 2 gives the outline of both levels as read from the routed layout.
Each core is inset from the die by 10.08 um at the sides and 11.34 um at
the top and bottom.

=============  ===================  ===================  ==========
Level          Die (um)             Core (um)            Area (mm2)
=============  ===================  ===================  ==========
dde_top        4111.20 x 1863.54    4091.04 x 1840.86    7.661
dde_partition  1620.48 x 824.04     1600.32 x 801.36     1.335
=============  ===================  ===================  ==========

The top is the 2x2 array of partitions with 40 um channels, a 360 um west
strip, a 450 um east strip and a 150 um south strip (specification, section
7.3). The west partitions are placed R0 and the east ones MY, so each
partition's pin edge faces an outer strip.

Table 3 gives the edge and layer of the top's pins. The pin placer sets the
position of each pin along its edge, except for core_clk and core_rst_n,
so positions are taken from the abstract.

=============================  ======  =========  ==========================
Pins                           Edge    Layer      Position
=============================  ======  =========  ==========================
``s_axis_*``                   west    Metal3     along the edge
``m_axis_*``                   east    Metal3     along the edge
``ahb_*``, hclk                south   Metal2     along the edge
``scan_*``                     south   Metal2     along the edge
core_clk                       south   Metal2     2010.72 um from the west end
core_rst_n                     south   Metal2     2030.40 um from the west end
VDD, VSS                       face    TopMetal2  stripes (section 3)
=============================  ======  =========  ==========================

core_clk enters below the vertical channel between the partitions, where
the clock tree starts, and core_rst_n enters about 20 um east of it, above
the core reset synchronizer. Inside the top, every signal pin of a
partition is on its pin edge between the two SRAM rows, on Metal3.

3. Power and routing
====================

3.1 Supply pins
---------------

Table 4 gives the supply pins of both levels. VDD and VSS stripes
alternate, and at the top the lowest VSS stripe starts at y = 21.44 um and
the lowest VDD stripe at y = 31.44 um.

=============  =========  ==========  ==========  ==========  ===========================
Level          Layer      Direction   Width (um)  Pitch (um)  Extent
=============  =========  ==========  ==========  ==========  ===========================
dde_top        TopMetal2  horizontal  5.0         50.4        the die, x = 0 to
                                                              4111.20 um
dde_partition  TopMetal1  vertical    4.0         50.4        the core height
=============  =========  ==========  ==========  ==========  ===========================

Inside the top, TopMetal1 stripes of the same pitch join the Metal1 rails
to TopMetal2 and stop at the partitions, whose TopMetal1 pins are reached
from TopMetal2 by vias. The SRAMs' Metal4 supply pins are reached from
TopMetal1 at the top and from Metal5 stripes in the partitions.

TopMetal2 is the kit's top metal, so nothing can reach the block's stripes
from above. The chip's grid joins them on TopMetal2 at the west and east
edges of the outline, which the stripes reach, with stripes on the same
tracks.

3.2 IR drop
-----------

Sign-off measures static IR drop at the typical corner with the power of
the workload run, feeding each level at its own supply pins. Table 5 gives
the budgets and the figures measured in run 10.

=============  ========  ========
Level          Budget    Measured
=============  ========  ========
dde_top        1.0%      0.08%
dde_partition  2.0%      0.02%
Total          3.0%      0.10%
=============  ========  ========

The block takes 3% of the supply behind its TopMetal2 pins. The chip's grid
must hold its own drop to those pins within what is left of the chip's
total after that 3%.

3.3 Routing blockages
---------------------

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the
chip routes no signal and no supply across the block and reaches its pins
only at the edges. Inside, signals are routed on Metal2 to TopMetal1 at the
top and on Metal2 to Metal5 in the partitions, and TopMetal2 carries only
the supply.

4. Clock arrival
================

The tile fetcher and the boxcar block take core_clk without retiming, so
their registers that face the block must see each edge when the block's
port registers do. The chip's tree must therefore reach the block's
core_clk pin earlier than those registers by the block's mean arrival. The
AHB-Lite fabric must be balanced against the hclk arrival in the same way.

Table 6 gives the arrivals at the slow corner with the 5% late derate, on
the routed top of run 10 with its capacitance scaled by 1.12
(``make clock-tree-dde_top CHECK_STAGE=6_final``). The mean is taken over
every register of the clock, halfway between early and late arrival, with
clock gates and macros left out. Sign-off holds every register on a port
path within 0.5 ns of that mean.

=========  =====================================  =====================================
Clock      Mean arrival at the registers (ns)     Largest port register offset (ns)
=========  =====================================  =====================================
core_clk   3.322                                  -0.067
hclk       0.638                                  +0.014
=========  =====================================  =====================================

The insertion of core_clk from the pin to the latest register, the
partitions' own trees included, is limited to 5.1 ns (specification,
section 7). The Liberty views carry the block's clock insertion at each
corner for the chip's tree builder.

Port budgets count from the mean arrival. The constraints take as their
reference the register whose arrival lies nearest the mean at every corner.
The budget of a port is the time
left to the chip's side of the path, counted from the edge at the mean
arrival. For an input, the data must be valid at the pin no later than the
maximum after that edge and must not change earlier than the minimum after
it. For an output, the chip's path from the pin to its capturing register,
setup included, may take up to the maximum before the next edge, and the
output changes no earlier than the minimum after the edge.

5. Port budgets
===============

Table 7 gives the budgets in func mode, with core_clk at 7.518 ns and hclk
at 20 ns.

==========================================  ========  =========  =========  ==========  ==========
Ports                                       Clock     Input max  Input min  Output max  Output min
                                                      (ns)       (ns)       (ns)        (ns)
==========================================  ========  =========  =========  ==========  ==========
Tile stream (``s_axis_*``)                  core_clk  3.4        0.2        3.4         0.0
Result stream (``m_axis_*``)                core_clk  3.0        0.2        3.0         0.0
Register port (``ahb_*``)                   hclk      11.0       0.5        11.0        0.0
``scan_en``, ``scan_mode``, chains 0-7      core_clk  3.0        0.2        3.0         0.0
Chain 8 (``scan_in[8]``, ``scan_out[8]``)   hclk      3.0        0.2        3.0         0.0
==========================================  ========  =========  =========  ==========  ==========

The register port's budget includes ``ahb_hresetn``, which is released in
step with hclk. The scan pins are static in func mode and ``scan_out`` is
0, and their budgets are the project's own, since the specification gives
none outside shift. core_rst_n has no budget. It is asynchronous, and the
block bounds its spread from the pin to the reset synchronizers to 7.5 ns.
Every output is driven from a register of its own clock, except
``scan_out``, which is gated by ``scan_mode`` (interface, section 1).

Table 8 gives the budgets in shift mode, with both clocks at 40 ns.

================================================  ========  =========  =========  ==========  ==========
Ports                                             Clock     Input max  Input min  Output max  Output min
                                                            (ns)       (ns)       (ns)        (ns)
================================================  ========  =========  =========  ==========  ==========
Streams, ``scan_en``, ``scan_mode``, chains 0-7   core_clk  10.0       0.5        10.0        0.0
Register port, chain 8                            hclk      10.0       0.5        10.0        0.0
================================================  ========  =========  =========  ==========  ==========

core_rst_n and ``ahb_hresetn`` are held at 1 in shift mode and are not
timed there.

Table 9 gives the port environment under which both levels were timed in
both modes.

============  ===================================
Item          Assumption
============  ===================================
Input driver  sg13g2_buf_2, output pin X
Output load   20 fF
============  ===================================

A driver weaker than sg13g2_buf_2, or a load above 20 fF, comes out of the
chip's side of the budget.

6. Resets
=========

Table 10 gives the reset pins, their shortest pulse with both clocks
running (interface, section 5.3) and what each reset does alone.

===========  ==========================  =======================  ==========================================
Pin          Assertion and release       Minimum length           Effect alone
===========  ==========================  =======================  ==========================================
core_rst_n   asynchronous, released      8 core_clk and 4 hclk    Clears CTRL, STATUS, ERRORS and, in
             through a synchronizer in   cycles, whichever is     release 1.1, EXCISE, sets STATUS.ALIGN
             the block                   longer (80 ns in func    and drops every pair in the engine. The
                                         mode)                    delay table keeps its contents.
                                                                  ``s_axis_tready`` and ``m_axis_tvalid``
                                                                  are 0 while it lasts, and register
                                                                  transfers end with ERROR while the
                                                                  register port sees it.
ahb_hresetn  asynchronous, released in   2 hclk cycles            Resets the AHB-Lite slave alone. While it
             step with hclk                                       is 0, ``ahb_hreadyout`` is 1 and
                                                                  ``ahb_hresp`` is 0, and the engine keeps
                                                                  streaming with its last configuration.
===========  ==========================  =======================  ==========================================

After a core reset, ``s_axis_tready`` stays 0 until software sets
CTRL.ENABLE, and the engine discards beats up to the next pair boundary, so
a source that restarts at a pair boundary loses its first pair. In release
3.1 the register port sees the core reset from the second or third hclk
edge after core_rst_n falls up to the third or fourth after it rises,
through a synchronizer of its own (interface, section 5.1). A transfer
whose address phase ends at the first to third hclk edge after the rise
ends with ERROR, and one that ends at the fifth edge or later is carried
out. In releases 1.0 to 3.0 the register port sees the core reset at once
and its end at the second or third hclk edge after ``core_rst_n`` rises, so
a transfer whose address phase ends at the fourth edge or later is carried
out. A register write under way when ``ahb_hresetn`` is asserted may or may
not take effect.

The two resets may overlap in any way or not at all, in either order, and
after both are released the engine is as after a core reset alone. The
logic of each reset is undefined until that reset has been applied once,
so the chip must apply both after power-up.

7. Latencies and throughput
===========================

Table 11 gives the latencies at the streams at L = 8, in core_clk cycles.

======================  =======================================  =====================================
Figure                  Value                                    Basis
======================  =======================================  =====================================
Tile write latency      4 cycles from the edge that accepts a    Limit of 5 cycles from the beat's
                        beat to its write into the scratchpad    arrival at the port, from the
                        of every partition, 4.55 cycles from     fetcher's credit pool, held by RTL
                        the beat's arrival 3.4 ns after the      assertions (specification, section
                        fetcher's edge                           3.2)
First result latency    407 cycles from the edge that accepts    Testbench, core reset run, from an
                        the last beat of a pair to the edge      idle engine with a sink that never
                        that accepts its first result beat       stalls
Throughput              1 output sample per cycle                Sustained-workload run, 1000 samples
                        (L/8 in general)                         per 1000 cycles against at least 990
======================  =======================================  =====================================

A pair of 512 tile beats gives 128 result beats of four samples. With a
source and a sink that never stall, ``s_axis_tready`` never falls and the
engine takes one beat every cycle. When the sink stalls, backpressure
reaches the tile stream only at a pair boundary, and no data is dropped.

8. Test
=======

Scan uses mux-D flip-flops in nine chains. Chain j (0 to 7) runs on
core_clk through the top's own registers and chain j of each partition, and
chain 8 holds the hclk registers. In shift mode ``scan_en`` and
``scan_mode`` are 1, both clocks run at 25 MHz and both resets are held at
1. In scan mode both resets come straight from their pins. In func mode
``scan_en`` and ``scan_mode`` must be held at 0. ``scan_out`` is 0
whenever ``scan_mode`` is 0, so it can share pins with functional outputs.

9. Release 1.1
==============

Release 1.1 adds subband excision (interface, sections 3.4 and 4.2) as an
ECO on release 1.0's routed top. The partition and its views are those of
release 1.0. Table 12 lists what changed for the chip.

==============================  ==============================================
Item                            Release 1.1 against release 1.0
==============================  ==============================================
Registers                       EXCISE at 0x010 added, INFO[7:4] REVISION
                                reads 1 (INFO = 0x18 at L = 8)
Ports, pins and pin order       unchanged
Outline, supplies, power grid   unchanged
Routing blockages               unchanged
Clock tree                      unchanged but for one new register on an
                                existing core_clk leaf of the register bridge
Port budgets and constraints    unchanged
Views of the top                ``build/views/dde_top-1.1/``, from the 6_final
                                stage of the ``excise`` variant
Views of the partition          unchanged
==============================  ==============================================

Sign-off's ``frozen`` check holds the ports, pin shapes, pin order, outline,
placement and clock tree of release 1.1 to those of release 1.0's final
layout, and its ``grid`` check holds the supply connections. The mean
core_clk arrival at the registers that sign-off measures at the slow corner
moved from 3.2556 ns to 3.2564 ns, and hclk's stayed at 0.6297 ns, so the
clock arrival of section 4 holds for both releases. A release 1.0 driver
runs on release 1.1 unchanged as long as it reads LANES as INFO[3:0]
(interface, section 4.4).


10. Release 2.0, 150 MHz grade
==============================

Release 2.0 is the engine with release 1.1's function at 150 MHz
(specification, section 10). Both levels are laid out afresh, so the chip
takes new views of both. Table 13 lists what differs for the chip from
release 1.1.

==============================  ==============================================
Item                            Release 2.0 against release 1.1
==============================  ==============================================
core_clk                        6.666 ns in func; 40 ns in shift as before
Registers and ports             unchanged (INFO[7:4] REVISION reads 1)
Port delays at the top          unchanged in nanoseconds (tile stream 3.4 ns,
                                result stream 3.0 ns, AHB-Lite 11 ns)
Crossing and reset bound        6.666 ns in place of 7.5 ns
Outline and pins                4111.20 x 1855.98 um (7.630 mm2), pins on
                                the same edges
Partition                       1620.48 x 820.26 um, laid out afresh; its
                                result outputs budgeted at 4.0 ns
Clock arrival (slow corner)     core_clk mean 3.195 ns, largest port
                                register offset +0.166 ns; hclk mean
                                0.724 ns, offset +0.021 ns
Power, workload                 95.5 mW with the partitions
Views of the top                ``build/views/dde_top-2.0/``
Views of the partition          ``build/views/dde_partition-2.0/``
Constraints in the views        ``constraints/*_150.*.sdc``
==============================  ==============================================

The clock arrivals are those of the routed top of run 13, read as in
section 4. The chip's tree must meet the grade's core_clk mean arrival,
0.13 ns earlier than release 1.x's (Table 6). The views of release 1.x
stay in their own folders and are built from release 1.x's layouts, which
make rebuilds bit for bit.

11. Release 2.1, ECO-ready base
===============================

Release 2.1 gives SIGNOFF PASS at both levels under the release bars
(run 18) and, like every release, is not signed off, on RC correlation
(README, open items). Release 2.1 is release 2.0 laid out again with spare cells at both levels
and every data net held to 1.0 ns of slew (specification, section 11).
Function, registers, ports, pins, outlines and port budgets are release
2.0's. Both levels are laid out afresh, so the chip takes new views of
both. Table 14 lists what differs for the chip from release 2.0.

==============================  ==============================================
Item                            Release 2.1 against release 2.0
==============================  ==============================================
Cells                           spare clusters: 544 in each
                                partition, 1,417 at the top
Slew limit in the constraints   ``set_max_transition 1.0`` in both modes
Clock arrival (slow corner)     core_clk mean 3.690 ns, largest port
                                register offset 0.085 ns; hclk mean
                                1.501 ns, offset 0.029 ns
Power, workload                 104.26 mW with the partitions
Views of the top                ``build/views/dde_top-2.1/``
Views of the partition          ``build/views/dde_partition-2.1/``
Constraints in the views        ``constraints/*_spare.*.sdc``
==============================  ==============================================

The clock arrivals are those of release 2.1's routed top, rebuilt bit for
bit in run 18, read as in section 4 (``make clock-tree-dde_top_spare
CHECK_STAGE=6_final``). The chip's tree must meet release 2.1's core_clk
mean arrival, 0.50 ns later than release 2.0's (3.195 ns), since its top's
tree is longer: its leaves carry the spare flops and the padding that
holds the top's registers within the level's share of skew.

11.1 Spare cells for a metal-only change
----------------------------------------

Each cluster's cells are named ``spare_NN_`` after the cluster number NN,
which counts from 00 at each level:

- gates ``spare_NN_<cell>_<k>`` (``inv_2``, ``nand2_2``, ``nor2_2``,
  ``a21oi_2``, ``o21ai_1``, ``mux2_2``, ``xor2_1``, ``buf_4``), with their
  inputs on the cluster's tie nets and their outputs open;
- flip-flops ``spare_NN_flop_<clock>_<k>`` (``sg13g2_sdfrbp_1``), with the
  clock pin on a leaf of that clock, ``D`` on a tie-low net, ``RESET_B``
  on a tie-high net, ``SCE`` on ``scan_en``, and ``SCD`` and ``Q`` in a
  scan chain of the same clock;
- tie cells ``spare_NN_tie_high_<k>`` and ``spare_NN_tie_low_<k>``, with
  their nets ``spare_NN_tie_high_<k>_net`` and ``spare_NN_tie_low_<k>_net``.

``doc/spare/dde_partition_spare_clusters.csv`` and
``doc/spare/dde_top_spare_clusters.csv`` list every cluster of the final
layouts with its place (the centre of its cells, in um from the level's
origin), its cell count, and each flip-flop with its clock and chain.
``make spare-lists`` writes them from the final layouts.

A change uses the spares in this way:

1. Choose clusters within 250 um of the logic that changes, and flip-flops
   of the clock of the registers they join. A spare never changes clock.
2. Clear ``dont_touch`` on the gates to be used. Take each used input off
   its tie net and connect it to the new logic's net, and connect the
   output. Gates that stay unused keep their ties.
3. For a flip-flop, take ``D`` off its tie net and connect the new data.
   Where the new register must reset, take ``RESET_B`` off its tie net
   and connect the reset net that the registers it joins use. ``Q`` already drives the next register's ``SCD`` in the chain;
   new loads are added to that net, so the chain and the scan checks keep
   the flop.
4. Route only the touched nets again (incremental global route, then
   detailed route of the nets whose wires were taken out), and leave the
   cells where they stand. A change inside the partition changes the one
   partition layout that all four placements share.

The layers below Metal1 (active, gate poly, implants and contacts) stay
as they are, so no cell is added, removed or moved. A change that
needs more than its nearest clusters can also use the next ones along
the strip, at the cost of wire.

12. Release 2.2, fault count
============================

Release 2.2 adds ERRORS.FAULTS and INFO revision 2 (interface, sections
2.6 and 4.5) as a metal-only change of release 2.1's top (specification, section
12). The chip keeps release 2.1's base layers and partition, and takes
new masks for the top's Metal1 to Metal4 and Via1 to Via3 alone. Table 15
lists what differs for the chip from release 2.1.

==============================  ==============================================
Item                            Release 2.2 against release 2.1
==============================  ==============================================
Masks                           Metal1, Via1, Metal2, Via2, Metal3, Via3 and
                                Metal4 of the top (GDS layers 8, 19, 10, 29,
                                30, 49 and 50, datatype 0); every other layer
                                as release 2.1
Cells and places                release 2.1's; 32 spare cells in use
Ports, pins, LEF, outline       release 2.1's
Clock tree and arrival          release 2.1's (core_clk mean 3.690 ns)
Partition views                 ``build/views/dde_partition-2.1/``
Views of the top                ``build/views/dde_top-2.2/``: GDS, Liberty,
                                netlist, SPEF and SDC new; the LEF equals
                                release 2.1's
Constraints in the views        ``constraints/dde_top_spare.*.sdc``,
                                unchanged
==============================  ==============================================

The mask list comes from a layer-by-layer and cell-by-cell comparison of
the two tops' GDS files (``make mask-list-faults``). Only the top cell's
wires and its via cells of the four lower metals differ.

``doc/spare/dde_top_faults_clusters.csv`` lists the top's clusters as
release 2.2 leaves them, with the spare cells in use in its last column:
clusters spare_00, spare_17, spare_42 and spare_43. The other 73 clusters
and the unused cells of those four are as release 2.1 placed them, and
the spare check of ``make check-spare-faults`` holds them to release
2.1's rules. The partition's spares are all free.

13. Release 3.0, compact outline
================================

Release 3.0 is release 2.2's function laid out afresh at both levels on
smaller outlines, with release 2.1's spare cells, slew limit and
constraints (specification, section 13). Registers and ports are release
2.2's, and INFO reads 0x0000_0028 as in release 2.2 (interface, section
4.6). The chip takes a new footprint and new views of the top, and every
mask is new. Both levels give SIGNOFF PASS under the release bars (run 24).
Table 16 lists what differs for the chip from release 2.2.

==============================  ==============================================
Item                            Release 3.0 against release 2.2
==============================  ==============================================
Outline of the top              die 4111.20 x 1568.70 um (6.449 mm2), core
                                4091.04 x 1546.02 um, insets as in Table 2
Partition                       die 1620.48 x 676.62 um (1.096 mm2), laid out
                                afresh, in the same 2x2 array and
                                orientations
Pins                            the same edges and layers as Table 3,
                                every position, core_clk's and
                                core_rst_n's included, from the abstract
Function, registers, ports      release 2.2's
Port budgets and constraints    release 2.1's, ``constraints/*_spare.*.sdc``
Cells                           new layouts at both levels, spare
                                clusters in ``doc/spare/``
Clock arrival (slow corner)     core_clk mean 3.121 ns, largest port
                                register offset -0.122 ns; hclk mean
                                1.252 ns, offset -0.047 ns (release 2.2:
                                Table 6's method on its own top)
Power, workload                 103.01 mW with the partitions (release
                                2.2: 104.26 mW)
Views of the top                ``build/views/dde_top-3.0/``
Views of the partition          ``build/views/dde_partition-3.0/``, for
                                reference
Masks                           every layer new
==============================  ==============================================

``make views`` writes both folders from release 3.0's final layouts, with
the views of Table 1. The top's views come from the routed layout itself,
because release 3.0's top needs no timing ECO stage. The chip places the
top alone, from its LEF, GDS and Liberty views, and needs the partition's
views only to read the partition inside the top. The pin placer sets
the position of each pin along its edge, so the chip's floorplan takes
every position from the new LEF and none from release 2.2's. The chip's
tree must meet release 3.0's core_clk mean arrival, read as in section 4.
Release 2.2's views stay in their own folders.

``doc/spare/dde_partition_compact_clusters.csv`` and
``doc/spare/dde_top_compact_clusters.csv`` list every cluster of release
3.0's final layouts in the form of section 11.1 (``make
spare-lists-compact``). Every spare is free. The clusters are new, so the
cluster numbers of release 2.1 and 2.2 (spare_00, spare_17, spare_42 and
spare_43 among them) name other places in release 3.0. The partition
holds 25 clusters (425 cells) and the top 65 (1,201 cells), every
register and gate within 212.2 um of one.
A later change in metal uses the procedure of section 11.1, as release
2.2's change did on release 2.1 (section 12), and takes the masks that
its layer comparison names.

14. Release 3.1, power recovery
===============================

Release 3.1 is release 3.0 with less power on the same workload
(specification, section 14). Its footprint, pins, function, registers and
port budgets are release 3.0's, and INFO reads 0x0000_0028 (interface,
section 4.7). Its register port takes the core reset through a
synchronizer of its own, so that it sees the reset one or two hclk edges
later (section 6). Both levels are laid out again on release 3.0's outlines, so
the chip takes new views of the top and every mask is new. The partition
gives SIGNOFF PASS under the release bars. The top gives SIGNOFF OPEN: the
engine draws 98.56 mW against the goal of 97.0 mW, which stands in the
pending list, and every other check passes (runs 26 and 27). Table 17
lists what differs for the chip from release 3.0.

==============================  ==============================================
Item                            Release 3.1 against release 3.0
==============================  ==============================================
Outline of the top              release 3.0's, die 4111.20 x 1568.70 um
Partition                       release 3.0's outline, laid out again
Pins                            the same edges and layers; positions from
                                the new abstract
Function, registers, ports      release 3.0's, but for the register
                                port's view of the core reset
Port budgets and constraints    release 2.1's, ``constraints/*_spare.*.sdc``
Cells                           new layouts at both levels, spare
                                clusters in ``doc/spare/``
Clock arrival (slow corner)     core_clk mean 3.419 ns, largest port
                                register offset +0.124 ns; hclk mean
                                1.255 ns, offset +0.182 ns (release 3.0:
                                3.121 ns and 1.252 ns)
Power, workload                 98.56 mW with the partitions (release 3.0:
                                103.01 mW), partition 19.75 mW
Views of the top                ``build/views/dde_top-3.1/``
Views of the partition          ``build/views/dde_partition-3.1/``, for
                                reference
Masks                           every layer new
==============================  ==============================================

``make views`` writes both folders from release 3.1's final layouts. The
top's views come from the layout after its timing ECO and the metal-only
ECO of the register port's reset synchronizer, which uses one spare flop
(``spare_47_flop_hclk_1``) and changes no cell's place. The core_clk mean
arrival at the top's registers is 0.30 ns later than in release 3.0,
since the leaf clusters are built from smaller buffers and padded, so the
chip's tree must be balanced again against release 3.1's views.
``doc/spare/dde_partition_lowpower_clusters.csv`` and
``doc/spare/dde_top_lowpower_clusters.csv`` list the clusters of the final
layouts (``make spare-lists-lowpower``).
