=====================================================
Top placement with the larger cluster (tq-1 to tq-3)
=====================================================

Runs tq-1 to tq-3 placed the top of commit 8774b7c, which answers RAM reads at the bridge, with
the abstract of the placed cluster of cluster-r18 (921.6 x 617.4 um). Both ran on 4 threads.

tq-1: the committed flow
========================

The die is 3,996.36 x 1,998.18 um (2.00:1) and the top has 22,553 synthesized cells. Two faults
showed up:

- Detailed placement stopped on the tie-cell padding, because the placement improver had left two
  conb_1 cells one site apart (DPL-0033). The improver is now off (``ENABLE_DPO = 0``), which
  costs about 3% of wire length.
- The cluster's width is no whole number of sites, so rounding each cluster to the site grid
  widened two channels to 30.15 um, over the specification's 30 um. Each cluster after the first
  now takes the last site that keeps its channel within 30 um, and all three channels are 29.69 um
  (tq-2, floorplan check passed).

Placed, ``core_clk`` misses setup by 10.80 ns (TNS -562 ns). The worst path runs inside RAM unit
0's address generator, whose cells the band hook had moved back into their box and clamped at its
edge. The hook moved 2,393 of 3,629 cells of RAM unit 0 and 2,933 of 3,643 of RAM unit 3, and the
clamped cells reached 84% and 93% density in 50 um squares.

The global-route probe (met1 to met5, adjustments 0.25, 0.25, 0.1, 0.1 and 0.1) with 30
congestion iterations ran 72 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - g2 (earlier cluster)
     - tq-1
   * - Nets with pins on both sides of the cluster row
     - 283
     - 249
   * - Congestion report at 10, 20, 30 iterations
     - 24,600, 24,796, 25,299
     - 46,239, 43,461, 33,049
   * - Router's final table, met1 to met5
     - 51,079
     - 97,233

Every opening of the cluster row stays under a budget of 75% of its tracks (centre channel 64
nets against 73), but the approaches to them are congested: the piled RAM-unit cells and the area
round the control SRAMs.

tq-2: the pile fix, not kept
============================

tq-2 moved the stray cells by a reflected random offset of up to 250 um instead of clamping them.
The peaks fell to 77% and 64%, but the address generators of RAM units 0 and 3 were torn apart.
Placed setup read -7.58 ns with a TNS of -599 ns, 91% of it in those address generators. At 10
congestion iterations the congestion report fell from 46,239 to 38,396, while the router's final
table rose from 51,903 to 54,832 and the wire length by 11%. The change was not kept.

Global placement alone, without the hook, puts the stray parts of RAM units 0 and 3 towards the
centre, each as a compact group. They are the far end of every net they share with the bridge's
register bus (42 nets), the input FIFO's data (32) and the answer chain (34), so the placer's pull
on those nets falls on them alone. The next change to try moves each stray group as one piece
into its box, or registers the register bus at each RAM unit as the load data already are.

Not run: the top's clock tree, detailed routing and any top sign-off item on these placements.

tq-3: the stray groups moved as one piece
=========================================

The band hook now moves the cells that global placement left outside a RAM unit's box as one group
whenever they are a quarter or more of the unit. The group takes one translation, the least that
brings its outline into the box (or its centre, where it is larger), and its offsets from the centre
are scaled so that no 50 um square it reaches passes 60% where that can be had. Other units keep the
cell-by-cell move. RAM unit 0's group moved by (-499, 0) um at a scale of 1.30 and RAM unit 3's by
(+777, 0) um at 1.05.

.. list-table::
   :header-rows: 1

   * - Figure
     - tq-1
     - tq-2
     - tq-3
   * - Peak of 50 um squares, RAM units 0 and 3
     - 84%, 93%
     - 77%, 64%
     - 58%, 63%
   * - Placed ``core_clk`` setup WNS / TNS (ns)
     - -10.80 / -562
     - -7.58 / -599
     - -1.67 / -39
   * - Congestion report at 10 iterations
     - 46,239
     - 38,396
     - 13,895
   * - Router's final table at 10 iterations
     - 51,903
     - 54,832
     - 12,852 (met1 2,144, met2 8,008, met3 1,009, met4 1,501, met5 190)
   * - Wire length
     - 7.60 m
     - 8.44 m
     - 6.09 m

The address generators no longer appear among the failing paths. The worst path now lies inside
the sequencer (``in_reserved``, 12 levels within 110 x 190 um), followed by the cluster scan ports.
Placement repair ran 67 s against 161 s in tq-2, so part of the drop in wire length and overflow may
come from fewer repair buffers. tq-2's congestion report held exactly 20,000 entries, which looks
like a cap, so its figure may be low. The floorplan check passes. tq-3 is committed.

Detailed routing of tq-3 has not been run.

tq-3 with 30 iterations (q3_30) and its clock tree (tc-2)
=========================================================

The probe of tq-3 with 30 congestion iterations got worse after iteration 20: the congestion report
read 13,895, 10,783 and 21,686 at 10, 20 and 30 iterations, and the router's table ended at 21,564
(met1 6,948, met2 11,741, met3 1,539, met4 1,147, met5 189) with 7.10 m of wire. The final overflow
lies over the east half of ``u_cluster1`` and the west half of ``u_cluster2`` (10,467) and round the
control SRAMs, sequencer and register bank in the south band (9,770). Every opening of the cluster
row stays within its budget; at 30 iterations the router moved nets from the channels into the end
strips (east strip 212 nets against 244).

The clock tree of tq-3 (tc-2, with the placed cluster's views) keeps the four cluster clock pins
within 8 ps at ss and 7 ps at ff. After the tree and repair (326 hold buffers), with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss setup WNS / TNS (ns)
     - ff setup
     - ss hold
     - ff hold
   * - ``core_clk``
     - -3.47 / -54.8 (50 endpoints)
     - -0.12
     - +0.010
     - +0.048
   * - ``fab_clk``
     - +3.59
     - +7.41
     - +0.384
     - +0.052

28 of the 50 failing endpoints, with -54.2 ns of the TNS, are scan ports timed in the func mode at
12.5 ns with 10 ns port delays; their launch takes the top flops' mean arrival. The other 22 miss by
at most 0.089 ns: the bus hop from ``u_cluster1`` to ``u_cluster2`` on two bits and SRAM port-1 reads
into the clusters (typical-only SRAM model, so estimates). The own clock report still fails the
balance: top flops 0.907 ns after the cluster flops at ss and 0.350 ns before them at ff. The placed
cluster views hold no tree, and the balance hook aims at the view's maximum clock path while the
report compares against its midpoint, which accounts for most of the gap. The views written from
the routed cluster have not been used at the top yet.

tc-3: the same tree with the routed cluster's views
===================================================

tc-3 repeated tc-2 with the timing views written from the routed cluster (cluster-r18). The cluster
clock pins stay within 3 ps at ss and 1 ps at ff, but the own balance check fails at both corners:
the top flops arrive 1.07 ns after the cluster flops at ss and 0.39 ns after them at ff. The balance
hook aims at the view's maximum clock path (3.59 ns at ss) while the report compares against the
midpoint of its minimum and maximum, and the south branch overshot by a further 1.3 ns.

With the routed views ``core_clk`` setup at ss reads -2.33 ns (TNS -55.9 ns, 87 endpoints). Without
the scan ports it is -0.76 ns (TNS -15.0 ns, 54 endpoints), 50 of them the bus hop between clusters:
on the worst path the view's arc to ``trk_out`` is 7.08 ns and its setup at ``trk_in`` 5.64 ns,
12.71 ns together before any channel wire, against about 10.3 ns with the placed views. This matches
the cluster's own sign-off run, which misses the ``trk_out`` budget by 0.62 ns. The cause inside the
cluster has not been traced. Hold at ss misses by 0.19 ns on one scan path into the ADC capture.
