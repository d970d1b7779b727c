.. ===========================================================================
.. 05_top_route.rst
.. Top clock tree, routing and first sign-off
.. ===========================================================================

==============================================
Run 05: top clock tree, routing and sign-off
==============================================

The top was taken through the clock tree, routing, antenna repair, fill and
GDS on the routed partition's views (run 04), first with the flow of commit
740914d and then, after the read relay stages, with that of commit d85e430.

First routed top
================

The flow of commit 740914d missed setup by 0.14 ns at 6_final, from
``u_sequencer.trunk_subband[5]`` in the west strip to ``u_read_p3.rd_addr[5]``
beside partition 3. The path was almost all wire: a buf_1 on 0.92 mm, an
inv_2 on 2.45 mm (0.53 pF, 1.33 ns) and an inv_2 on 2.19 mm (0.41 pF,
3.06 ns), with 0.36 ns of skew against it. Repair's estimates read these
wires 20 to 50% light, since they see a Steiner tree straight across the
partitions while the route detours through the south strip. Keeping every
buffer (-2.4 ns) and a 0.7 ns repair margin (-1.46 ns) made it worse. A
relay register on each side of the die (``u_read_relay_west`` and
``u_read_relay_east``, commit e49c49e) now halves the run and keeps the four
partitions in step.

Along the way the clock pin moved to the south edge below the vertical
channel (partition pin arrival from 2.5-2.7 ns to below 2.0 ns), the west
strip grew from 300 to 360 um for the 510 nets that pass the table, the
horizontal channel was closed to signals, and 1,076 antenna diodes were put
at the partitions' pins before global routing.

Second routed top
=================

Table 1 gives the stages of the run with the relays (flow's own reports,
setup at the slow corner and hold at the fast corner).

==========  =============  ========  ==========  ========  =======
Stage       Setup WNS/TNS  Hold WNS  Skew        DRC       Cells
==========  =============  ========  ==========  ========  =======
3_place     +0.47 / 0      n/a       n/a         n/a       7,441
4_cts       +0.53 / 0      +0.05     0.341 ns    n/a       7,952
5_1_grt     +0.15 / 0      +0.02     0.571 ns    n/a       9,414
6_final     +0.11 / 0      +0.11     0.409 ns    0         9,520
==========  =============  ========  ==========  ========  =======

A repair on the extracted routes took the routed top from -0.163 ns to
+0.113 ns. Insertion to the partitions' clock pins is 1.52 ns at most,
3.36 ns with the partition's own, against the 5.1 ns limit. The skew of the
top's registers, 0.409 ns, is over the level's 0.35 ns budget; it sits
behind two clock gates whose branches the tree builder starts far from
their registers, and balancing the tree after it is built did not take it
below 0.40 ns.

Sign-off
========

The whole sign-off run of the top on this layout (verdict lines in
``signoff/reports/dde_top_first.txt``) passed 24 checks, among them DRC,
LVS, IR drop (0.07%), antenna, routing, clocks, gate simulation, mutants
and the check that the partition signed off at its own level. It failed on:

* slack: setup -0.514 ns at the slow corner on 37 of 4,880 endpoints, from
  the drain to the transpose. The flow read +0.11 ns on the same layout.
  Sign-off extracts the slow corner with 12% more capacitance than the
  flow's nominal extraction, and the partition shows the same 0.5 ns gap;
* electrical: slew over the limit on 16 pins of long nets, and
  ``scan_in[6]`` without a port buffer;
* crossings and sdc: the register port's crossings and the scan pins'
  functional budgets were not yet listed (fixed in the configuration);
* equiv and rtl: the partitions' scan inputs, tied low in the RTL and
  joined to the chains in the layout (now gated by ``scan_mode``);
* record: no recorded run yet.

Sign-off measured the top's register skew as 0.468 ns and its latency as
3.48 ns, and the partition's as 0.154 ns and 1.84 ns.
