=====================================================
Rebuild on a new machine: cluster-r21 and tq-14
=====================================================

The build folder of the earlier runs did not exist on this machine, so every database of
cluster-r20e and tq-10b-2 was gone, and both levels were built again from the committed files.
Their records stand as they were written; flat timing and the hand-off views could not be run on
them again.

How the two runs were made
==========================

* **cluster-r21**: ``make cluster-final`` on commit 6ea1782 (the flow of cluster-r20e: placement,
  tree and global route on 4 threads, detailed routing on 8, with the routing ECO on). It had not
  finished its fourteen detailed-route passes when this record was written.
* **tq-14**: commit 5abbd0c, which changes two things at two different causes: the core clear
  synchronizer takes the fabric's released reset in place of the raw ``fab_rst_n`` (the bound
  miss of top-sdc2), and slew and capacitance are repaired again after the global route's hold
  buffers (the 1,113 slew pins of tq-10b). So that the top could start beside the cluster's route,
  the cluster's views were written from cluster-r21's clock-tree database
  (``make cluster-views CLUSTER_VIEW_ODB=.../4_cts.odb``, mean register clock arrival 2.828 ns at
  ss, 1.594 ns at tt and 1.078 ns at ff), not from its routed database as ``make signoff`` does.
  ``make top-orfs-grt`` and ``make top-orfs-finish`` then ran on 7 threads. Finishing stopped at
  the GDS merge, which needs the cluster's GDS, so the top has ``6_final.odb`` but no GDS.

Global route
============

Both levels' global routes::

    cluster-r21  met1 to met4 at 69.8% (met2), 73.2% (met3), 42.1% (met4), no overflow,
                 wire length 2,631,597 um, design area 320,695 um2
    tq-14        overflow 72 (met1 5, met2 45, met3 15, met4 5, met5 2), wire length 6,178,039 um

After the hold buffers, the new repair step of tq-14 found 65 slew and 12 capacitance pins and
put in 16 buffers (``repair_design -slew_margin 20 -cap_margin 20``). A probe with the functional
constraints at ss on tq-14's ``5_1_grt.odb`` (global-route parasitics) read setup -0.06 ns (TNS
-0.15 ns; ``u_ramunit1/load_valid_q`` and the input FIFO's read pointer), hold +0.34 ns and 16 pins
over the slew limit, all output ports. The same probe on cluster-r21's global route read setup
-1.36 ns (TNS -31.18 ns), from ``cfg_addr[2]`` through a ``mux2i_1`` with 2.74 ns of output slew
into ``g_alu[0]``'s context read word, and ``trk_out[10]`` -1.11 ns against its budget.

Detailed route
==============

Violations after each pass::

    tq-14        53,018  26,751  24,613  10,806  6,477  4,280  2,938  2,333  2,084  1,514
                 (ten passes, 1 h 41 min on 7 threads; tq-10b left 2,401)
    cluster-r21  58,803  43,243  39,754  22,792  16,335  13,662  11,486  10,543  8,929  7,817
                 5,924  4,486 ... (not finished)

cluster-r21 did not repeat cluster-r20 (54,357 ... 5,753 after the tenth pass, 3,491 after the
eleventh): it ran 30 to 70% behind it from the eighth pass on, and its later passes took 40 to 55
minutes each beside the top's route. Which input differs from cluster-r20's run was not found.

Sign-off of tq-14
=================

Runs tq-14-pre (routing, antenna, slack, clocks, electrical), tq-14-rest (every other check but
bench, coverage and mutants, which run rda.function passed on the same RTL, and drc and lvs, which
need the GDS) and tq-14-cross (crossings after the crossing list was mended). All three judge the
cluster by the views of its clock-tree database.

.. list-table::
   :header-rows: 1

   * - Check
     - tq-14
     - tq-10b-2 (record of the earlier machine)
   * - routing
     - 1,407 markers, 352 net shorts
     - 2,212 markers, 587 net shorts
   * - antenna
     - 2,300 nets
     - 2,351 nets
   * - setup at ss, func
     - -1.692 ns (68 endpoints, TNS -26.78 ns)
     - -0.785 ns (39 endpoints)
   * - setup at ss, shift
     - -2.794 ns (61 endpoints, TNS -62.52 ns)
     - met
   * - hold
     - met in func; -0.188 ns at ss in shift (one endpoint)
     - +0.003 ns
   * - fab_rst_n removal and bound
     - met; the bound's path is gone
     - -0.341 ns and -1.062 ns (top-sdc2)
   * - slew and capacitance at ss
     - 293 and 14 pins
     - 1,113 and 217 pins
   * - clock slew at tt
     - 24 pins, up to 361 ps
     - 12 pins, up to 468 ps
   * - crossings, equiv, rtl, gatesim, structure, placement, macros, grid, sdc, constrained,
       exceptions, corners, parasitics, size
     - pass
     - pass
   * - power, ir
     - could not run: the cluster's GDS does not exist yet
     - open in the record of tq-10b-2
   * - goals
     - die 7,985,400 um2 and aspect 2.00 pass; bench_macs_per_cycle is measured by the bench run
       (16 in rda.function), not by tq-14-rest
     - pass

The crossings check first failed (run tq-14-rest): the fabric release register into the capture
flop of the core clear synchronizer was listed as a synchroniser and matched nothing. Listed as a
reset crossing it passes, 16 of 16 (run tq-14-cross, commit aa10ecf).

Cause of the setup misses
-------------------------

The worst path in func, ``u_in_fifo/rd_bin[0]`` into ``rd_gray[1]`` at ss::

    u_in_fifo/rd_bin[0]/Q (sdfrtp_4)           1.308   7.454
    ... read-side count and valid logic                 11.232
    u_in_fifo/place8098/X (buf_16, 561 fF)      0.530  12.338
    u_in_fifo/_518_/Y (inv_8)                   1.349  13.687
    u_regbank/_1314_ ... _1402_                         14.656
    _2_/X (or2_4)                               0.730  15.387   in_fifo_ready = io_pop || load_fifo_pop
    u_in_fifo/wire13559/X (buf_16, 513 fF)      1.126  16.980
    u_in_fifo/_888_/Y (a31oi_4)                 1.387  18.367
    u_in_fifo/rd_gray[1]/D                              19.280   required 17.588, slack -1.692

The input FIFO's cells lie in the north (median at x 2,352, y 1,880 um), while the register bank,
whose FIFO-load pop enters the read handshake, lies in the south band (median at x 1,907,
y 373 um). The read valid flag goes about 1.4 mm south and the pop (``load_fifo_pop``, from the
bank's FIFO load) 1.4 mm back in the same cycle,
and three cells on those wires take 1.35, 1.13 and 1.39 ns. In tq-10b the read pointer missed by
0.509 ns (rd_bin). In shift the same wires follow ``fab_rst_n`` through the scan bypass of both reset
synchronizers, behind 3.39 ns of hold buffers that the flow put on ``fab_rst_n`` to repair its
removal (the repair that closed tq-10b's -0.341 ns), and miss the 12.5 ns bound by 2.794 ns.

The fix belongs in the top's placement: the FIFO's read side and the load pop have to sit together,
next to the sequencer and the register bank in the south band, with the Gray pointers crossing the
die instead (each has a whole cycle under the 12.5 ns bound of the crossings). It was not made in
this session, because a new top run takes longer than the time that was left.

What this run gained and what it lost
=====================================

* The slew repair after hold buffering took the slew misses at ss from 1,113 to 293 and the
  capacitance misses from 217 to 14. The remaining slew misses are mostly the crossing-bus outputs
  (up to 3.228 ns on ``xbus_out[106]``) and SRAM address pins at the kit's 0.04 ns limit.
* The route ended at 1,514 violations against 2,401 after the same ten passes.
* The fabric reset's removal and its bound into the core clear synchronizer are closed.
* Setup at ss got worse (-1.692 ns in func against -0.785 ns), at the placement of the input FIFO
  against the register bank, and shift gained a miss on the same wires.

Routing ECO with setup repair on tq-14
======================================

The ECO's new setup repair (``ECO_REPAIR_SETUP = 1``: ``repair_timing -setup`` with buffering,
cloning and buffer removal off, so that only cell sizes change) was first probed on tq-14's routed
database with the ECO's extracted parasitics, under the flow's constraints. Called before the
incremental global route had started, it crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``); with the incremental route started
first it resized 96 cells in 10 s and took setup TNS from -88.3 to -24.1 ns, the worst setup
(-2.78 ns at ``u_cluster2/scan_in[3]``, a scan input that the flow constraints time at the core
period) unchanged, and worst hold from -0.552 to -1.440 ns. The ECO now starts the incremental route
before any edit and resizes before it chooses its hold cells.

The whole ECO stage then ran on a copy of tq-14 (variant eco, ``ECO_REPAIR = 1``,
``ECO_REPAIR_SETUP = 1``, ``ECO_ROUTE_PASSES = 1``, 6 threads)::

    ECO before: worst setup slack -2.780 ns, worst hold slack -0.552 ns, setup TNS -88.316 ns
    ECO: after resizing, worst setup slack -2.780 ns, setup TNS -24.120 ns
    ECO: 14 endpoints get a hold cell
    ECO: 224 nets to route again, 201 on changed cells and the rest for 23 straddling pins
    [INFO DRT-0199]   Number of violations = 4408.
    [INFO DRT-0199]   Number of violations = 2661.
    ECO after: worst setup slack -2.783 ns, worst hold slack -0.546 ns, setup TNS -33.039 ns

One router pass left 2,661 violations against the 1,514 that the route had before the ECO, so at
the top the ECO needs more passes than one, and it stays off in the top's flow.

Sign-off's routing, slack and electrical checks on the ECO's copy (run tq-14e-pre, same cluster
views) against tq-14:

.. list-table::
   :header-rows: 1

   * - Check
     - tq-14e (ECO, one pass)
     - tq-14
   * - setup at ss, func
     - -1.723 ns (27 endpoints, TNS -15.65 ns), now from ``wr_gray_late[4]``
     - -1.692 ns (68 endpoints, TNS -26.78 ns)
   * - setup at ss, shift
     - -1.449 ns (10 endpoints, TNS -11.06 ns)
     - -2.794 ns (61 endpoints, TNS -62.52 ns)
   * - hold in shift at ss
     - -0.181 ns (one endpoint)
     - -0.188 ns
   * - router markers, net shorts
     - 2,116 and 625
     - 1,407 and 352
   * - slew and capacitance at ss
     - 292 and 14 pins
     - 293 and 14 pins

Resizing cut the number of failing endpoints and their total, but not the worst path, which is
set by the wires of the input FIFO's read handshake, and the one router pass undid part of the
route. tq-14 stays the top of this rebuild.
