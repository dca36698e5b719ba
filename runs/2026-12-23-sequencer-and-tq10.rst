=====================================================
Top timing after the tree, and the route of tq-10
=====================================================

tq-9 was the first top run of the floorplan of commit fb36f29 (control SRAMs 700 um apart, a
120 um channel below the cluster row). Its placed flat timing still missed by 2.049 ns in the
sequencer, and its detailed route had not finished when the last session ended. This record
covers why the flow never repaired the sequencer, the run that follows (tq-10), and a probe of
the cluster's global route.

Why the sequencer stayed slow
=============================

The setup repair after the tree and after global routing in tq-9 worked on one endpoint only::

    Iter | Removed | Resized | Inserted | ... |   WNS   |  StTNS  |  EnTNS  | Viol | Worst
       0 |       0 |       0 |        0 | ... |  -3.697 |  -153.5 |   -74.9 |   70 | scan_out[14]
    final|      31 |     100 |        1 | ... |  -3.123 |  -134.7 |   -49.8 |   37 | scan_out[12]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 16 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 ...

and the same at global route (``scan_out[4]``, -3.676 ns, 28 s). The flow's constraints time
the scan outputs at the 12.5 ns core period with the 10 ns output budget of the shift mode, so a
chain whose last flop sits in a cluster on the far side of the die had 2.5 ns to reach its port.
Neither sign-off mode times that path at 12.5 ns: the func mode leaves ``scan_out`` untimed and
the shift mode runs at 50 ns. The repair spent its effort on those ports and resized 100 cells.

The placed path itself (tq-9, ideal clocks, estimated wires, ss) ran from ``in_reserved[0]``
through the reservation's adder and compare, the issue decision, and then a multiplexer, two
XOR gates and a NOR into ``in_reserved[1]``: synthesis had merged the final selection of commit
3ab9310 back into the decrements, so the decision still passed four gates (3.3 ns) before the
flop. Every gate was of the smallest size, with slews near 1 ns, because placement does not
repair timing.

Changes (commit de98d69)
------------------------

* The sequencer keeps both outcomes of each reservation count as nets (Yosys ``keep``), so that
  one multiplexer follows the decision, and forms the decision from the loop head's room alone
  (an issued word at a waiting head is the same condition). A Yosys equivalence proof of the old
  and new sequencer proved all 1,123 points; the same proof fails on a copy whose reservation
  ignores the room. signoff bench passes 16 of 16 items.
* The flow's constraints time ``scan_out`` at four core periods and two fabric periods, at or
  below the 50 ns shift period, with hold at the launching edge.

Result (tq-10, committed flow of de98d69, 6 threads to global route)
--------------------------------------------------------------------

The repair after the tree now reaches the sequencer::

       0* | ... |   -3.248 |  -179.5 |  -95.7 |  101 | u_seq/in_reserved\[5\]$_SDFFE_PP0P_/D
    final |      24 |      56 |        8 | ... |   -1.712 |  -133.1 |  -14.7 |   20 | u_cluster3/scan_in[3]
    [INFO RSZ-0032] Inserted 132 hold buffers.

The 20 endpoints left are scan inputs of clusters and of top flops, which the flow's
constraints time at the core period; flat timing in the func mode (below) reports no miss on
them, and the shift mode times them at 50 ns. Flat timing of tq-10 after the tree with
cluster-r20 after its tree (``scripts/flat_timing.sh``, estimated wires, ss, func)::

    core_clk  setup WNS  0.009 ns  0 violating endpoints, worst inside u_cluster0 (read_select0 to g_alu[1] result)
    core_clk  hold  WNS  0.057 ns
    fab_clk   setup WNS  3.807 ns, hold 0.380 ns
    bus hop   setup +0.724, +0.622, +0.724 ns across the three channels, hold +2.2 ns or more
    control word: entry +5.103 ns or more, distribution +7.503 ns or more, SRAM read +3.088 ns

On the worst hop (``u_cluster0`` register file to ``u_cluster1``'s ALU result), the launch half
takes 3.788 ns from the register's clock pin to ``trk_out``, against the 4.2 ns that the cluster's
8.3 ns output budget leaves, and the capture half 6.751 ns from ``trk_in`` to the result register;
the capturing register is clocked 0.389 ns before the launching one.

At ff the func mode misses hold by 0.078 ns on 8 endpoints, all scan inputs inside
``u_cluster2``, which the cluster's routing-stage repair had not yet seen in the tree database
read here. Before the repair, at placement (3_place, ideal clocks), the same top misses by
2.904 ns (``u_regbank/io_cfg_q[17]`` into ``u_seq/in_reserved[5]``, 16 gates of the smallest
sizes): the placed figure of the top is not within 5% of the period, and the figure after the
tree is.

Global routing of tq-10 ended at::

    met1 3  met2 14  met3 20  met4 4  met5 0  total 41 overflow, 6,186,119 um

(tq-9: 144). The remaining overflow lies in the crossing-bus band north of the middle clusters
(x 1,400 to 2,400 um, y 1,800 um) and south of them near the register bank (y 400 um).

Cluster global-route probe
==========================

The cluster's detailed route (cluster-r20) leaves 1,893 violations, 1,145 shorts and 742 spacing,
nearly all on met1, binned in 100 um squares between x 300 and 700 um and y 200 and 500 um.
Cell area there is 34 to 46% of the squares, below the rows along the edges (58 to 77%), so it
is not a dense placement. Global routing of cluster-r20 ended without overflow at 83% of met1's
derated capacity and 41% of met4's. Standalone global routes of its tree database with other
layer adjustments (one thread, no repair):

.. list-table::
   :header-rows: 1

   * - Adjustments met1, met2, met3, met4
     - Overflow
     - Use met1 / met2 / met3 / met4
     - Wirelength
   * - 0.35, 0.25, 0.0, 0.0 (committed)
     - 0
     - 83% / 70% / 71% / 40%
     - 2,590,970 um
   * - 0.5, 0.35, 0.0, 0.0
     - 99 (met3 72)
     - 90% / 87% / 83% / 65%
     - 2,915,795 um

Met1 and met3 carry the horizontal direction, and the tracks cross the cluster west to east on
that direction. Taking met1 capacity away moves its load to met3, which then overflows, and the
wires grow 12%. The cluster is short of horizontal tracks in its middle, where the tracks meet
the control words from the south and the memory words from the north; more derating does not
cure that, and no cluster run was started from it.

Control-word stages
===================

The new own check ``cw_stages`` measures each stage of the control-word pipeline on the top
database. On tq-10 after the tree::

    read           64 paths, longest   733.9 um, u_seq/u_cwmem0/u_macro to u_seq/cw_s2[3]
    distribution  256 paths, longest  2216.0 um, u_seq/cw_s2[16] to u_seq/cluster_cw[208]
    entry         260 paths, longest   759.8 um, u_seq/cluster_cw_valid[0] to u_cluster0/cw_valid
    FAIL cw_stages: ... distribution stage 2216.0 um

The distribution stage to ``u_cluster3``'s copy is 0.9 mm over the plan's 1.3 mm (DR-25), with
+7.5 ns of setup slack. ``make checks-faulty`` sees the check fail on a copy whose
``u_cluster0`` valid register is moved to the east end of the die (entry stage 3,860.6 um).

Routing ECO on the top (trial on tq-7)
======================================

The top's flow runs the routing ECO's extraction before fill but leaves its repair off. A trial
on tq-7's routed database (variant ecotry, repair and slew repair on, three route passes)::

    ECO before: worst setup slack -3.500 ns, worst hold slack 0.038 ns, setup TNS -106.040 ns
    ECO: 0 endpoints get a hold cell
    [INFO RSZ-0034] Found 386 slew violations.   [INFO RSZ-0038] Inserted 96 buffers in 401 nets.
    ECO: 1689 nets to route again, with those of 580 neighbouring cells
    [ERROR DRT-1231] Pin u_seq/cluster_cw\[132\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_sout_stage/skid_data\[8\]$_DFFE_PN0P_/RESET_B does not have access point

as in the cluster's ECO (cluster-r19 and r20). Both flops are ``sdfrtp_1`` in R0 just east of a
tap cell; neither they, their neighbours within 2 um nor their RESET_B nets were changed or
dropped by the ECO. A second trial that also dropped the wires of every net crossing a changed
cell on met1 or in a via (422 more nets) stopped on the same two pins, so the change was not
kept. The wires around the first pin (within 0.3 um) belong to its own net, to a clock leaf
0.155 um below the pin and to nets on met2 to met4, with no overlap on met1. The cause is not
found; the ECO stays off at the top, and the electrical and hold misses it was to repair stay
listed.

Cluster sign-off repeated (cluster-r20b)
========================================

The cluster's database is cluster-r20's; its RTL is unchanged since then, but the top's
sequencer changed twice, so the whole cluster run was repeated on the RTL of commit 6117604
(``signoff run signoff/rda_cluster.toml -j 7 --record``, 10 minutes). It ends as before::

    SIGNOFF OPEN rda_cluster (not signed off): 20 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical

with the same figures (setup -1.571 ns at ss, 1,809 router markers, 620 deck violations, 72 LVS
shorts, 83 antenna nets), so ``runs/signoff.csv`` did not change.

Detailed route of tq-10
=======================

Fifteen passes on 7 threads, violations after each pass::

    54,028  26,530  24,812  10,149  6,200  4,487  3,557  3,220  2,995  2,401  1,757  1,497
    1,043 (pass 13)

Passes 0 to 8 took about 45 minutes. Each later pass took longer (28, 38 and 48 minutes for passes
11 to 13), with the machine's load near one, as one worker held the last hard regions. The run
was still in its fourteenth pass when this record was written, so tq-10 has no GDS, no sign-off
run, no flat timing of routed wires and no layout picture yet. Against tq-9 (1,186 after twelve
passes) the route is no closer to converging, although global routing left 41 overflow instead of
144.
