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
80 seconds at the top's pinned four threads, and a second build gave the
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

FIGURES_OF_RUN_11

Not run or not applicable
=========================

The stage-margin check does not apply to the ECO, which has no placement,
clock tree or global route stage of its own: its only stage is the routed
database. The partition is unchanged, so its sign-off is release 1.0's.
