=======================================
Cluster routing hub and the first GDS
=======================================

Runs cluster-p1 to p5 and cluster-r18 looked for a placement of the cluster of commit 34c6810 that
detailed routing can finish, and r18 took it to GDS. Placement, tree and global routing ran on 4
threads, detailed routing on 8.

Where the router fails
======================

Global routing of r16 and r17 ended without overflow, but detailed routing kept over 36,000
violations after four or five passes. To see where the global router's estimate was too kind, the
placement of r17 was routed again with met1 and met2 derated further (0.5, 0.3, 0.05 and 0 on met1
to met4, run cluster-p1). It then overflows::

    met1             71889         62938           87.55%             3 /  2 / 525
    met2            106017         91226           86.05%             1 /  3 / 418
    met3            102938         84179           81.78%             4 /  1 / 1252
    met4             79728         50506           63.35%             1 /  3 / 502
    Total           360572        288849           80.11%             9 /  9 / 2697

The overflow, summed in 20 um squares, lies in the middle of the cluster, between x of 240 and 580
um and y of 280 and 460 um, with a tail to the south. The west and east thirds have none. The
wires there are those of the operand taps, the track segments and the drive multiplexers. Of the
wire demand estimated from net bounding boxes in that window of r16's placement, 24% comes from the track segments' outputs, 10% from the
west multiplexers and 14% from the MAC units' operand taps. Most of the cells there are only
40% to 60% dense, so the hub is short of routing tracks rather than of sites. Horizontal demand is
the larger share, since met1 and met3 carry 1.3 times the demand of met2 and met4.

Placement trials
================

Each trial was judged by the same derated global route and by the slack after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - After the tree, WNS / hold (ns)
     - Derated global route
   * - p1
     - r17 (one site of padding, density 0.70)
     - -0.21 / +0.01
     - 2,697 overflow, 2,898,234 um
   * - p2
     - routability-driven held to 0.70, no timing-driven placement
     - -0.17 / -0.08
     - 5,265 overflow, 3,157,881 um
   * - p3
     - routability-driven held to 0.80
     - -2.29 / -0.02
     - stopped
   * - p4
     - routability-driven with the global router as its estimate
     - placement crashed (signal 8)
     -
   * - p5
     - timing-driven only, no routability mode
     - -0.24 / +0.05
     - stopped
   * - r18
     - routability-driven held to 0.70, one site of padding in detailed placement
     - -0.05 / -0.02
     - 1,770 overflow, 2,936,157 um

In r18 the placer inflated the cells of the hub by 18% and stopped when its target density passed
the cap::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.4640
    [INFO GPL-0053] Target density 0.7074 exceeds the maximum allowed 0.7000.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Without a cap (cluster-r9) it had packed the rest to 0.90. At 0.80 (p3) it reached a congestion of
1.32 but the slack after the tree fell to -2.29 ns. r18 is committed (commit c1cbf4c).

With the committed adjustments (0.35, 0.25, 0 and 0), r18's global route ends without overflow at
83%, 70%, 71% and 40% use and 2,592,495 um.

Detailed routing and GDS (r18)
==============================

The router now stops after iterations 0 to 5, so that the first full pass reaches GDS. r18's
violations fell faster than r16's from the start, and each pass took 11 to 17 minutes::

    [INFO DRT-0199]   Number of violations = 52202.
    [INFO DRT-0199]   Number of violations = 36791.
    [INFO DRT-0199]   Number of violations = 36511.
    [INFO DRT-0199]   Number of violations = 21702.
    [INFO DRT-0199]   Number of violations = 15383.
    [INFO DRT-0199]   Number of violations = 12685.

The last pass left 9,101 shorts (6,914 on met1, 1,910 on met2), 3,516 spacing violations and 59
cut-spacing violations. Counted in 100 um squares (west to east, north row first), they still lie
in the hub:

.. code-block:: text

       0     0     0     0     0     0     0     0     0     0
       0     2     0     9    18     0     5     0     0     0
       0     5   429   431  1095  2011  1389    87    15     0
       1    47   327   395  2280  1385   122    71    70     0
      46   353   103    79   734   550   103   152    71     0
      12     6    43   102     0     0    17     0     0     0
       0     0     0     8    34     6    63     0     9     0

Fill, the final report and the GDS followed without error. The timing ECO stage read the extracted
routed database before fill::

    ECO before: worst setup slack 0.880 ns, worst hold slack -0.043 ns, setup TNS 0.000 ns

so setup looked met with routed wires, and hold missed by 43 ps (its repair was still off).

Whole sign-off runs of r18
==========================

Three whole runs of ``signoff run signoff/rda_cluster.toml`` were made on r18's GDS, each in both
modes at ss, tt and ff. The first found the cluster's ``scan_mode`` port unread, which is by design
(the top holds the cluster's reset in scan mode, and the clock gates take ``scan_en``), and the port
is now listed with its reason. Between the runs the routing ECO changed twice:

.. list-table::
   :header-rows: 1

   * - Item
     - ECO extracts in the flow's session, no repair (commit c1cbf4c)
     - ECO in a session of its own, flow's rules, 10 hold cells (73143b3)
     - ECO with the kit's maximum and minimum rules, 15 hold cells (ba1ac1a)
   * - Router markers
     - 13,062
     - 12,017
     - 12,028
   * - Deck DRC
     - 3,906
     - 2,748
     - 2,739
   * - LVS shorts
     - 137
     - 143
     - 143
   * - Setup at ss (ns)
     - -3.63
     - -3.63
     - -3.63
   * - Worst hold (ns)
     - -0.092 (tt)
     - -0.095 (tt)
     - +0.020 (ff)

The 1,191 m3.6 minimum-area violations of the first run came from extraction in the session that
wrote the database, which drops the router's patches. The ECO's own reading agreed with sign-off
only once it used the kit's maximum rules for ss and minimum rules for ff: -3.626 ns and -0.086 ns
against +0.880 ns and -0.043 ns with the flow's rules.

The last run (``build/so/cluster_whole4``, figures in ``runs/signoff.csv``) ends::

    SIGNOFF OPEN rda_cluster (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings,
placement, grid, power (17.3 mW), ir (0.011%, 0.19 mV on VDD), corners, parasitics, sdc,
constrained and exceptions. Each open item has its row in ``signoff/pending``. The worst setup path
(g_rf[0]'s read select to ALU 3's result) has two single-drive cells on long routed nets, an
a222oi_1 into 52.9 fF and an a22oi_1 into 87.2 fF, at about 2.4 ns each. The flow runs no repair
after global routing. The ECO's optional slew and capacitance repair (ECO_REPAIR_DESIGN) resized
48 cells and added 38 buffers, which took setup to -3.16 ns but the router's count from 12,732 to
14,426, so it is off.

Routing again from the routed wires
===================================

To see whether the router can go on from a saved route, r18's routed database was given to the
detailed-routing stage again as its input (decap hook off, 8 threads). The router kept the wires
and went on from the same count. The first three passes, which rip up every net of a window, changed
little, and the following ones again removed 10 to 15% a pass::

    [INFO DRT-0199]   Number of violations = 12686.
    [INFO DRT-0199]   Number of violations = 12674.
    [INFO DRT-0199]   Number of violations = 12682.
    [INFO DRT-0199]   Number of violations = 10781.
    [INFO DRT-0199]   Number of violations = 9816.

It was stopped there, since at that rate the hub would still hold violations after the session.
This is not part of the committed flow.

A tree trial for the clock-slew misses (p6)
===========================================

Sign-off read clock slews of up to 376 ps at tt on the routed r18 (limit 150 ps, 849 of 3,311
clock pins) and a spread of 0.78 ns in the registers' clock arrival at ss. One leaf net,
``clknet_3_6__leaf_core_clk_regs``, drives 12 flops from one clkbuf_8 over 267 x 210 um. p6 built
the tree again on r18's placement with at most 20 sinks a buffer and a cluster diameter of 50 um.
With placement parasitics at tt:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock slew
     - Clock pins over 150 ps
     - Register arrival, min to max
     - After the tree, WNS / hold
   * - r18 (30 sinks a buffer)
     - 294 ps
     - 759
     - 1.50 to 2.28 ns
     - -0.05 / -0.02 ns
   * - p6 (20 sinks, 50 um)
     - 269 ps
     - 16
     - 1.50 to 2.28 ns
     - -0.09 / 0.00 ns

The smaller sink clusters remove nearly all slew misses but not the spread of arrival. The
earliest registers are entries of a register file (1.50 ns), the latest ALU 1's result flops
(2.28 ns). Why the tree leaves them that far apart has not been traced yet. p6 is not routed, so
the committed flow keeps r18's tree for now.
