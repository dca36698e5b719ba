==================================================================
Load select, FIFO valid, port buffers and hub inflation (tq-21)
==================================================================

Runs of the third session of 2026-12-24, on a new machine whose build folder started empty, so both
levels were built again from the committed files. Place, tree and global route ran on 4 threads,
detailed routing as given with each run.

The cluster rebuilt (cluster-r23)
=================================

cluster-r23 is ``make cluster-final`` on commit 819763e, whose cluster flow is that of cluster-r21.
It reached its clock tree in 20 minutes, and its detailed route on 8 threads repeated cluster-r21's
counts pass for pass (58,803, 43,243, 39,754, 22,792, 16,335 and 13,662 after six passes), so the
route is repeatable across machines at a fixed thread count. It was stopped after the sixth pass,
because it could only repeat cluster-r21's end (no convergence after fourteen passes) and its
threads went to the run below. The top's runs use the views of cluster-r23's clock-tree database
(``make cluster-views CLUSTER_VIEW_ODB=.../4_cts.odb``), as tq-14 to tq-19 did with cluster-r21's.

Hub inflation in the cluster (probes hubA and hubB, cluster-r24)
================================================================

The global placer of this OpenROAD ignores ``set_placement_padding -instances``: with two sites of
padding on the hub's 3,248 operand-multiplexer cells, its ``3_3_place_gp.odb`` was identical to the
unpadded one, and the movable area stayed at 287,458.558 um2 (global padding raises it). Padding in
detailed placement alone left the derated global route at 819 overflow against 815.

In its place, the hub's cells (operand taps, ALU operand selects, register-file and memory-port
source multiplexers, west multiplexers) take the narrowest wider master of their own family, two
sites a side, for global placement only, and get their own masters back after it. The same
derated global route as in the record of the cluster placement probes (met1 0.5, met2 0.3, met3
0.05, met4 0 of adjustment, 30 congestion iterations), on each probe's clock-tree database, 3
threads:

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - base (cluster-r23)
     - hubA (hub cells widened)
     - hubB (as many cells widened elsewhere, seed 1)
   * - Overflow (met1 / met2 / met3 / met4)
     - 2,286 (453 / 334 / 1,164 / 335)
     - 1,884 (329 / 222 / 1,062 / 271)
     - 2,114 (418 / 272 / 1,100 / 324)
   * - Overflow in the hub box (x 240 to 580, y 280 to 460 um)
     - 827
     - 623
     - 838
   * - Wire length
     - 3,032,343 um
     - 2,998,664 um
     - 2,925,462 um
   * - Hub box cell density
     - 0.422
     - 0.396
     - 0.427
   * - Worst register setup / hold (placement parasitics)
     - -0.004 / -0.031 ns
     - -0.054 / -0.019 ns
     - +0.008 / -0.051 ns

At placement the same probe read 815 and 406. The control shows that part of the total gain is
placement noise, but not the hub's: the hub box is 25% lower in hubA than in both others. The
flow took the change in commit 6da92b8 (run cluster-r24, last section), though it does not bring
the derated route near zero.

The register bank's load select (commit 819763e)
================================================

tq-19's worst setup path at ss (-1.403 ns in func, 129 endpoints) started at
``u_regbank/req_addr[5]``, went through the bank's whole region decode into ``load_from_bus`` and
selected the bus word or the FIFO word in 32 multiplexers of each RAM unit, across the cluster row.
A bus load word is a write of the load data register, which is mapped and protected, so the bank
accepts it in its decode state exactly when the sequencer is stopped. The bank now decodes that word
as it takes the request, into a register (``req_load_word``), and the select is the decode state,
that register and the stopped state. ``make rtl-equiv`` proves the bank equal at every port to
commit dca9d63 by k-induction (2 s), and fails on the mutants ``load_running`` (the stopped state
dropped) and ``load_word_1c`` (the load-control word decoded in its place). The sign-off command's
bench, coverage and mutants pass on this RTL (``make bench``: 16 of 16 runs, mutants 2 of 2
items).

Port buffers (tq-20)
====================

tq-20 is commit b7452ea (the load select, and the timing repairs after the tree and the global
route told to keep every buffer). A first attempt made the moved port buffers dont_touch, and
placement's repair then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1334/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net1333

A scratch probe counted, on each of tq-20's databases, the ports whose net holds a buffer of the
flow's port buffering (``input*``, ``output*``) and the distance from each output port to its
driver:

.. list-table::
   :header-rows: 1

   * - Database
     - Port buffers on their ports' nets
     - Crossing-bus ports without one (in / out)
     - Output drivers within 100 um / over 500 um
   * - after global placement
     - 270
     - 57 / 136
     - 78 / 149
   * - after the tree
     - 152
     - 136 / 136
     - 78 / 149
   * - after global routing
     - 152
     - 136 / 136
     - 78 / 149

So buffer removal was not the cause. Timing-driven global placement had already replaced every
crossing-bus output's port buffer with a buffer of its own (``xbus_out[9]`` is driven by
``place5399``, a buf_4), which the hook did not recognise and left where the placer put it; and the
hold repair after the tree put its buffers between the crossing-bus inputs and their port buffers,
which is harmless. The hook now moves whichever buffer the port's net holds: the driver of an
output port's net, or the single load of an input port's net. In tq-21 it moved 480 buffers,
against 268.

The FIFO's valid compare (commit 666783f)
=========================================

A scratch STA on tq-20's placement (flow constraints, ideal clocks, ss) read its worst setup path
at -1.589 ns, from ``u_in_fifo/wr_gray_late[3]`` through the Gray decode of the synchronized write
pointer (an xnor3 and three more gates, 4.2 ns), the valid compare, the register bank's FIFO load
and each RAM unit's ``load_valid_q``. The FIFO now converts the pointer as it registers it
(``wr_bin_late``) and compares two binary registers. The fifo_io proof holds with one more
invariant (``wr_bin_late`` equals the binary of ``wr_gray_late``), and the mutant ``bin_lag``,
which converts a cycle late, fails it. Both stream FIFOs are the same module with the same
parameters, so the proof covers both.

tq-21: routed top and its sign-off
==================================

tq-21 is commit 6da92b8 for the top (the load select, the FIFO's valid compare, every port's buffer
beside its pin, the repairs told to keep buffers), on cluster-r23's clock-tree views. Global routing
ended at 52 overflow (met1 7, met2 31, met3 6, met4 6, met5 2) and 5,366,054 um; 221 output ports
are driven from within 100 um of their pins and 6 from over 500 um, all ``scan_out`` ports, whose
buffers the scan stitch puts in after the hook has moved the others. Detailed routing on 7 threads
(53 minutes) left after each pass::

    70,207  43,161  40,828  10,795  4,071  2,205  1,303  919  714  606      (tq-19: ... 202)

Finishing wrote ``6_final.odb`` and stopped at the GDS merge, which needs the cluster's GDS.
Sign-off runs tq-21-pre (routing, antenna, slack, clocks, electrical) and tq-21-rest (14 checks
passed, goals failed for want of the bench's figure):

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - tq-19
     - tq-21
   * - Router markers, net shorts
     - 205, 33
     - 619, 121
   * - Antenna nets
     - 784
     - 851
   * - Setup at ss, func
     - -1.403 ns (129 endpoints, TNS -104.9 ns)
     - -1.282 ns (63 endpoints, TNS -23.28 ns)
   * - Setup at ss, shift
     - -0.049 ns (one endpoint)
     - -1.277 ns (43 endpoints, TNS -22.27 ns)
   * - Hold
     - met (+0.055 ns at ff)
     - met (+0.054 ns at ff)
   * - Slew pins at ss, tt
     - 312 (worst 3.301 ns at ``xbus_out[10]``), 26
     - 437 (worst 2.38 ns at ``u_seq/wire10742``), 2
   * - Capacitance pins at ss
     - 14
     - 10
   * - Clock slew at tt
     - 499 ps at 11 pins
     - 266 ps at 16 pins (``u_seq/cluster_cw[227]``)
   * - Port-register skew, fab_clk at ss (limit 0.6 ns)
     - 0.661 ns
     - 0.346 ns, passes

The load select is off the failing list and the crossing-bus outputs are off the slew list. Most of
the router's markers lie in three squares of 200 um: the register bank's box in the south band
(x 1,800 to 2,000, y 400 to 600 um, 163), the square over ram_unit0 (x 600 to 800, y 1,200 to
1,400 um, 149) and the north edge at x 1,800 to 2,000 (91).

The worst func path is still the FIFO load, now from ``u_in_fifo/rd_bin[0]`` (launched at 6.46 ns by
the south branch of the core clock) through the valid compare (3.3 ns), three wire buffers (1.7 ns)
to the register bank's load logic (2.0 ns), two more into ``u_ramunit3`` (1.0 ns), the second with
34 loads, and a nor2b_2 (1.5 ns), to ``u_ramunit3/load_valid_q`` at 18.10 ns, captured at 17.54 ns
by the north branch. So 1.42 ns of the miss is the skew between the two branches' leaves, and the
rest is wire and weak cells. The shift miss is new and has a clear cause: the flow's hold repair put
five buffers and delay cells (about 3.0 ns) on ``fab_rst_n`` right after its pin, for the flow
constraints' zero minimum input delay, and the 12.5 ns bound of the raw pin in shift then fails
through the core clear synchronizer's bypass and the FIFO's read pointer (13.15 ns). Neither was
fixed in this session.

What was not run on tq-21: deck DRC, LVS, power and IR (no GDS), flat timing, the hand-off views
and the project's own checks on the routed database.

cluster-r24 and the antenna repair
==================================

cluster-r24 is ``make cluster-final`` with the hub inflation (commit 6da92b8). Its global route
ended without overflow, but the antenna repair that follows (two rounds) stopped in its second
incremental reroute, after 527 diodes::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 1%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its placement, with the units told apart and the hub box outlined, is
``pictures/cluster_units_r24.png`` (``make picture-cluster-units``). The flow without the inflation
passes the same step (cluster-r21, cluster-r23), so commit f14c708
takes the inflation out of the flow again. On hubA's clock-tree database the same stage with
``-allow_congestion`` on the incremental routes was still repeating its congestion iterations
after 45 minutes, in the second round of repair, and was stopped. The inflation lowers the hub's
derated overflow but leaves the cluster without a route, so item 1 of the closure stays open.

Routing ECO on tq-21 (tq-21e)
=============================

The flow's routing ECO (``eco_repair.tcl``, before the fill cells) is off at the top. It was tried
on a copy of tq-21's routed database (variant tq-21e, 7 threads, flow constraints, the ECO's own
extraction at the slow and fast corners):

* With ``ECO_REPAIR_DESIGN = 1`` the slew repair on the routed database stopped at once::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_seq/_2227_/Y' and net 'u_seq/_0778_' ...

* With setup resizing and hold cells only (``ECO_REPAIR = 1``, ``ECO_REPAIR_SETUP = 1``, four
  passes), the flow constraints' setup TNS went from -66.4 to -29.9 ns by resizing (the worst,
  -2.997 ns, is a scan port budget that sign-off does not time in func), 45 endpoints got hold
  cells, and 180 nets were routed again (28 for pins that straddle a router window). The passes
  left 3,255, 1,705, 1,569 and 721 violations, and the fourth stopped::

      [ERROR DRT-1231] Pin u_regbank/rb_rdata\[16\]$_DFFE_PN0P_/RESET_B does not have access point

  so the ECO's DRT-1231 (item 8 of the closure) reaches the top too, on a pin that the ECO's
  straddle search did not list. No sign-off ran on tq-21e, and the top's ECO stays off.
