.. ===========================================================================
.. 11_eco_excision.rst
.. ECO 1, subband excision, on the routed top
.. ===========================================================================

=============================================
Run 11: ECO 1, subband excision (release 1.1)
=============================================

Release 1.1 adds subband excision (specification, section 3.5) to release
1.0 as an ECO on its routed top. The start is release 1.0's final top
database as ``make route-dde_top`` rebuilds it from commit fb4051a's design
(bit for bit the layout of run 10). ``eco/excise.tcl`` edits a copy and
writes the flow variant ``excise``; ``make route-excise`` runs it in about
15 seconds at the top's pinned four threads, and a second build gave the
same final DEF digest. The sign-off configuration is
``signoff/dde_top_excise.toml``.

Choice of the gate's place
==========================

Both options were built on the routed database and timed on the extracted
wires, with sign-off's extraction rules scaled to the slow corner's
capacitance, by ``make eco-timing`` (``eco/excise_timing.tcl``). Table 1
gives the worst slack from each group of start points to the data inputs
of the second-stage copies.

.. list-table:: Table 1. E1-to-E2 slack at the slow corner (ns)
   :header-rows: 1

   * - Start points
     - Release 1.0
     - Gates at the source (128)
     - Gates in the copies (512)
   * - ``u_broadcast.trunk_data``
     - +0.442
     - +0.261
     - +0.285
   * - ``u_delay_gen.capture[31]``
     - none
     - -2.141
     - +0.453
   * - ``u_reg_bridge.excise_enable``
     - none
     - -2.150
     - +0.414

The source option fails because eight of the 128 first broadcast
registers lie in the east half of the die (the placer put them between the
west input stage and the east copies). Their gates wait for the excise bit,
which crosses the die to reach them, and their beats then cross it again
back to the west copies:

::

  u_reg_bridge.excise_enable/Q  ->  3.5 mm of repeaters  ->  eco_trunk_gate
  ->  trunk repeaters  ->  u_bcast_p0.wr_data[39]/D      slack -2.150

In the copies option the excise bit and the beat travel side by side, and
each gate costs its path about 0.16 ns at the end of the trunk. The copies
option is the layout of release 1.1, and the RTL patch gates in the copies
to match.

The eight east registers are a weakness of release 1.0's top, which the
source option brought to light. The specification places the first
broadcast stage in the west strip, but no placement region holds it there,
so the placer was free to pull registers toward the copies. The copies
option meets timing with them where they are, and release 1.x's layout is
frozen, so they stay. The 150 MHz grade places the input register, E1 and
the table capture in the west strip by region.

What failed on the way
======================

The first builds of the copies option read well in the flow and worse at
sign-off:

- The new cells and their nets took the names of each other
  (``eco_excise_access``), which the netlist reader of sign-off refused, so
  ``equiv`` and ``frozen`` could not run. Nets now carry a ``_net`` suffix.
- The copies sit in fences (``stages_0`` to ``stages_3``), which the
  detailed placer keeps clear of other cells, so 606 of the 630 new cells
  were placed up to 345 um from their registers. Each gate then drew its
  old trunk net out to it and a new net back, wire length rose by 138 mm
  and trunk paths read -0.013 to -0.828 ns on the extracted wires. Each
  new cell now joins the fence of the cell it is placed beside; wire length
  rose by 24 mm (0.9%).
- The routed die fills the global router's gcells past the reserves that
  routing kept for pin access (an overflow of 7,646 tracks against the
  reserves), so each changed net was routed round its neighbours. The
  ECO's session routes with the layers' whole capacity.
- A routed repair confined to the new cells could not mend the trunk paths
  that the gates slowed. It may now also size start cells where they
  stand, with every start cell locked in place; on the final build it
  sized none.
- Sign-off read one trunk path 0.18 ns worse than the routed repair had
  (-0.020 against +0.159), at a gate whose input slew is near 1 ns. The
  ECO's repair keeps 0.3 ns of setup in hand instead of the level's
  0.15 ns.

ECO figures and goals
=====================

The synthesized difference between release 1.0's netlist and the patched
one is one flip-flop (``u_reg_bridge.excise_enable``), 144 logic cells and
17 buffers. Synthesis shares one AND gate per bit among the four copies;
on the routed die each copy gets its own, since the copies lie at the four
corners of the partition array. The ECO therefore adds 512 copy gates, 13
cells of register decode (address decode, CTRL hold, EXCISE next state,
read-back, refusal while busy and the INFO revision), the flip-flop, the
excise bit's tree at a fanout of 8 (64 leaf and 8 branch buffers, against
at least 4 x 18) and the repeaters that the repair puts on the branches
that cross the die. Table 2 gives the goals of the ECO's configuration
against the sign-off figures of run 11.

.. list-table:: Table 2. ECO goals
   :header-rows: 1

   * - Figure
     - Goal
     - Basis
     - Run 11
   * - cells_added
     - at most 640
     - 512 + 13 + 1 + 72, and up to 40 repeaters
     - 630
   * - cells_removed
     - 0
     - gates are inserted, nothing is swept
     - 0
   * - cells_moved
     - 0
     - start cells locked
     - 0
   * - nets_rerouted
     - at most 1,400
     - two nets a gate, the tree's and the decode's, and a fifth more for
       nets moved aside
     - 1,262

The ``[frozen]`` check keeps ports, pins, pin order, outline, placement and
the clock tree, with ``u_reg_bridge.excise_enable`` as the one exception (a
new sink on the clock leaf of CTRL.ENABLE). It passed in run 11 with
cells_resized 0.

Sign-off of run 11
==================

The whole sign-off of the ECO's configuration, with ``--record``, gave
SIGNOFF PASS (31 checks, 15 minutes). The lines of its report that bear on
the ECO:

::

  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  goals        9 of 9 items passed
  PASS  drc          3 of 3 items passed, 898 s
  SIGNOFF PASS dde_top_excise: 31 passed; not applicable: rebuilt, faults, record

Table 3 compares the top's sign-off figures with release 1.0's (run 10).

.. list-table:: Table 3. Top sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 11)
   * - Setup slack, slow corner
     - +0.252 ns
     - +0.208 ns
   * - Hold slack, fast corner
     - +0.108 ns
     - +0.109 ns
   * - Placed cells
     - 9,860
     - 10,490
   * - Cell area
     - 199,646 um2
     - 205,481 um2
   * - Wire length
     - 2,648,478 um
     - 2,672,649 um
   * - Power, workload, with the partitions
     - 100.85 mW
     - 100.57 mW
   * - Mean core_clk arrival, slow corner
     - 3.2556 ns
     - 3.2564 ns
   * - Clock skew at the registers
     - 0.3105 ns
     - 0.3120 ns

The own checks on the ECO's layout (``make owncheck-excise``) passed but
for RC correlation: flat timing func slow +0.209 / +0.212 ns, func fast
hold +0.088 ns, shift met at both corners; flat clock tree insertion
3.577 ns, skew 0.343 ns, top level skew 0.328 ns; IR split 0.02% + 0.08%;
scan shift of nine chains holding all 15,918 scan flops (one more than
release 1.0's 15,917: chain 0 grew from 1,976 to 1,977 flops, with EXCISE.ENABLE behind CTRL.ENABLE), strict antenna deck
with no violation, four-state reset. RC correlation of the top's wire
capacitance reads 43.0% (release 1.0 43.6%) and stays listed.

The first whole run of this configuration was stopped in DRC after 30
minutes: the partition's sign-off beside it was an older failing report,
so the top's DRC took the partition's inside as well (a checked layout of
160 MB and 209 cells against 130 MB and 53), and the kit's extra rules ran
for over half an hour on it. With the partition's passing sign-off in
place, the DRC took 15 minutes. This is also the likely cause of the long
DRC of an aborted run noted in the record of runs 09 and 10.

Slew at the copy gates
======================

The trunk path that sign-off read at -0.020 ns belongs to the first build
of the copies option, the one with the gates outside the fences. The next
build overwrote its results, but the layout and parasitics that sign-off
read were still in the build folder and were timed again for this record.
The path runs from ``u_broadcast.trunk_data[78]`` to
``u_bcast_p3.wr_data[78]``. Its last trunk net, ``net10886``, is driven by
one sg13g2_inv_4 (``rebuffer11101``) in the south strip and feeds the gates
of copies 2 and 3 at the east edge (fanout 2). The slew near 1 ns is the
one at the driver (1.07 ns). At the gate's input it is 1.63 ns.

In release 1.0 and in the final build this net is 2.65 mm long, 1,095 um
of it on TopMetal1, with about 1.4 kohm of wire. In the first build the
gates of bit 78 stood about 160 um east of their registers, and the net
was routed anew on Metal2 to Metal5 alone (751, 860, 633 and 435 um, 68
vias). With 2.5 kohm and 588 fF its wire took 0.64 ns to the gate.
Table 4 gives the path as the router's extraction and sign-off read it.

.. list-table:: Table 4. Path from trunk_data[78] to copy 3 at the slow corner (ns)
   :header-rows: 1

   * - Figure
     - First build, router
     - First build, sign-off
     - Final build, sign-off
   * - Slew at ``rebuffer11101/Y``
     - 1.066
     - 1.075
     - 1.027
   * - Slew at ``eco_copy_gate_3_78/A``
     - 1.597
     - 1.626
     - 1.291
   * - Wire delay to the gate
     - 0.622
     - 0.638
     - 0.418
   * - Launch clock arrival
     - 3.506
     - 3.462
     - 3.448
   * - Data path from the clock pin
     - 6.386
     - 6.482
     - 5.245
   * - Capture clock arrival
     - 3.110
     - 2.982
     - 3.004
   * - Setup slack
     - +0.159
     - -0.020
     - +1.303

The slow net and its gate account for 0.02 ns of the 0.18 ns between the
two readings. Sign-off reads the data path 0.10 ns slower, most of it at
the three repeaters ahead of the net, and the clocks 0.08 ns worse. Its
extraction gives the clock nets of copy 3 15 to 22% less capacitance (99
against 117 fF at ``clkbuf_0__0500_``), so the capture clock arrives
0.13 ns earlier and the launch clock only 0.04 ns earlier. The router's
column is a new extraction of that layout with the repair's scaled rules,
and its +0.159 ns matches the repair's log. The repair's own path reports
of that build were not kept, so the figures it worked from cannot be
compared net by net.

In the final build the largest input slew of any copy gate is 2.499 ns, at
``eco_copy_gate_2_69`` on ``net3448``. One sg13g2_inv_4 (``rebuffer3457``)
drives 2,994 um of Metal2 to Metal5 (891, 529, 465 and 1,108 um, 117
vias, 3.7 kohm, 667 fF) to copies 2 and 3 (fanout 2). Its slew is 1.13 ns
at the driver and is set at the far end by the wire, whose delay is
1.17 ns at sign-off against 1.14 ns in the router's extraction (slew
2.455 ns there). Release 1.0 had 2.374 ns on nearly the same route at the
register's D pin. The path keeps +2.24 ns, but the pin is 0.008 ns under
the library's limit of 2.507 ns and breaks the 5% slew margin of the
flow's repair. The ECO's repair holds every start net, so it left the net
alone. Of the 512 copy gates, 244 see more than 1 ns at their data input.
The worst path of the final build, through ``eco_copy_gate_2_21``, sees
0.52 ns from a sg13g2_buf_1 and reads +0.208 ns at sign-off against
+0.285 ns in the router's extraction.

Not run or not applicable
=========================

The stage-margin check does not apply to the ECO, which has no placement,
clock tree or global route stage of its own: its only stage is the routed
database. The partition is unchanged, so its sign-off is release 1.0's.
