.. ===========================================================================
.. 15_release_2_1_trials.rst
.. Trial layouts of release 2.1, the ECO-ready base
.. ===========================================================================

=================================
Run 15: trials of release 2.1
=================================

Run 15 lays out release 2.1 (the 150 MHz grade with spare clusters and a
1.0 ns data slew limit) in seven top trials, t1 to t7, from commit a646fcc on. Each trial was judged on sign-off's slack, electrical, clock
and constraint checks (``signoff run --only slack,electrical,clocks,sdc``)
and on the project's flat timing check, which gives the top's level skew
against its 0.35 ns share. The partition took its clusters in the first
build and did not change its figures after the second: setup +0.356 ns,
hold +0.090 ns, every electrical item passed with the 1.0 ns limit.

Table 1 gives the top's trials.

.. list-table:: Table 1. Top trials of release 2.1
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Change
     - Result
   * - t1
     - Release 2.0's settings with 57 clusters from the first placement's
       logic, ``set_max_transition 1.0`` in the constraints
     - sign-off setup +0.126 ns, hold +0.089 ns; electrical fails on six
       pins at the slow corner, four on the scan enable's distribution
       (``rebuffer6122/A`` 1.691 ns) and two data pins (``remap11782/A``
       1.216 ns); flat timing fails hold by 0.081 ns on tile inputs
       straight into the input register; level skew 0.333 ns
   * - t2
     - clusters on every free pair of rows of the grid, both clocks within
       reach of the west logic region (62 clusters, 23 of both clocks);
       routed repair with the scan pins free and 20% slew margin; flow-only
       hold margin of 0.2 ns on the tile inputs
     - slews pass; sign-off setup -0.035 ns on the result path
       (``u_part0/res_data[26]`` to ``u_transpose.buffer_wdata[26]``);
       ``core_rst_n`` drives logic with no buffer; flat hold +0.125 ns;
       level skew 0.407 ns
   * - t3
     - routed repair in func mode as in release 2.0, then a slew-only round
       with the scan pins free
     - sign-off setup +0.148 ns, hold +0.104 ns, slews pass, flat timing
       passes in both modes and corners; ``core_rst_n`` still unbuffered;
       level skew 0.408 ns (earliest ``u_drain.take_addr[6]`` 3.499 ns,
       latest ``u_input.beat_data[45]`` 3.908 ns)
   * - t4
     - port nets held from repair after placement; leaves more than
       0.25 ns before the top's latest register padded with one buffer
       (37 leaves)
     - sign-off setup +0.219 ns, hold +0.119 ns, every electrical item
       passes; flat setup +0.239 ns, hold +0.056 ns, level skew 0.338 ns,
       flat skew 0.665 ns; but the placed-design check after legalisation
       finds one cell 274 um from a cluster and 5 hclk spares within reach
       of the AHB-Lite slave (continuous integration, ``3_place``)
   * - t5
     - clusters placed 70 um closer than the reach at the first placement,
       control units served within 150 um
     - 213 clusters at the top, and the slave still has 4 hclk spares in
       reach after legalisation: its cells move by about 400 um toward the
       AHB-Lite pins once the pins are placed, which the first placement
       does not see; stopped
   * - t6
     - top margin 50 um; the west logic region gets a dual-clock grid of
       its own at 150 um; the partition back at t4's settings
     - placed-design checks pass after legalisation and at the end (81
       clusters, worst reach 196.2 um); sign-off setup +0.184 ns, hold
       +0.083 ns; flat hold +0.004 ns (``scan_in[0]`` into a west spare's
       ``SCD``), level skew 0.367 ns (latest ``u_drain.word[1]``, earliest
       the output queue)
   * - t7
     - padding window 0.20 ns; the flow's hold margin of 0.2 ns extended
       to the core_clk scan inputs
     - level skew 0.311 ns, flat hold +0.292 ns; but sign-off setup
       -0.040 ns from the core reset synchronizer to ``u_part2/core_rst_n``
       (the flow read +0.06 ns), and after legalisation a cell driven by
       ``m_axis_tready``'s buffer stands 274 um from a cluster in the
       south-east corner, and the drain's place of most cells has 5 spare
       flops within reach
   * - t8
     - grid spread evenly over the core so that its outer points stand at
       most half a pitch from the core's edges; a control unit's place is
       the median of its cells in the hook and in the check (it moved by
       up to 130 um to the legal placement, where the place of most cells
       jumped between the drain's groups); top units served within 100 um
     - the units' places still moved (the bridge's median by 200 um, the
       drain's by 190 um), and the checks at a single place failed; the
       check and the hook now count a spare for a unit when it lies within
       reach of any of the unit's cells. Then every placed-design check
       passes after legalisation and at the end (85 clusters), sign-off
       setup +0.154 ns, hold +0.095 ns (partition +0.352 ns, +0.081 ns),
       every electrical item passes, flat timing passes in both modes and
       corners (hold +0.064 ns), level skew 0.318 ns, flat skew 0.525 ns;
       kept

Slew of the scan enable
=======================

In release 2.0 the functional constraints hold ``scan_en`` at 0 in the
routed repair, so its distribution was never repaired against a slew
limit after routing, and sign-off's shift mode reads it switching. With
the 1.0 ns limit, t1's slow corner read 1.69 ns on the west branch
(``net5503``, a ``buf_1`` driving 1.0 mm) and 1.45 ns at the transpose
capture gate's ``SCE`` (``net5087``, an ``inv_4`` driving 2.8 mm to six
loads). Release 2.0's t18 failed on the same nets. The slew-only round of
t3 and t4 repairs them; running the whole routed repair with the scan pins
free (t2) also timed the scan paths against the functional period and
cost the result path 0.18 ns of setup.

Result path and port buffers
============================

t2's worst path ran from a west partition's ``res_data[26]`` over a
228 fF wire (3.64 ns at the pin) through weak repeaters to the transpose.
The flow read it at +0.065 ns; in t3, with the functional routed repair
back, the flow read the same group at +0.269 ns and sign-off at
+0.148 ns. ``core_rst_n`` lost its buffer in the clock tree stage's
repair from t2 on, where the flow's scan-free constraints time
``scan_mode`` to the partitions' reset pins (-1.5 ns); sign-off's
electrical check then fails its port-buffer item. Keeping the net from
each input port to its buffer out of repair (t4) ends that.

Level skew
==========

The spares add core_clk sinks along every strip. In t2 and t3 the tree
builder left the drain's address registers at the east channel mouth
0.41 ns before the input register in the west strip. The leaf padding
step (``flow/scripts/leaf_padding.tcl``) reads the top's register
arrivals on placement parasitics after the tree and puts a clock buffer
ahead of each leaf whose earliest register arrives more than 0.25 ns
before the latest. On t3's tree it raised the earliest register from
3.48 to 3.59 ns on estimates; on t4's extracted wires the level skew is
0.338 ns.

Cross-die paths
===============

Table 2 gives t4's cross-die paths on each stage, from
``make cross-die-timing-dde_top_spare``. Placement and global route are
read without the stage margins.

============================  ======  ============  =========
Path group                    Placed  Global route  Extracted
============================  ======  ============  =========
Trunk, E1 to east copies      +0.366  +0.872        +0.392
Table capture to east copies  -0.147  +0.434        +0.311
Result path, west partitions  -0.565  +0.322        +0.377
Partition select              -0.063  +1.051        +0.416
Tile input port               -0.087  +0.055        +0.179
Slew at the copies (ns)       0.717   0.761         0.769
============================  ======  ============  =========

The largest slew at the second-stage copies fell from 2.36 ns in release
2.0 to 0.77 ns. t1 to t3's placed and global-route databases were
overwritten by the next trial and are not given.
