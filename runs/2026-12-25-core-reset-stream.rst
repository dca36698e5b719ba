===============================================================
Input stream at a core reset, and fab_rst_n in the flow (tq-23)
===============================================================

Runs of the session of 2026-12-25, on a new machine whose build folder started empty. Both levels
were built again from the committed files. Place, tree and global route ran on 4 threads, the top's
detailed route on 5 and the cluster's on 11.

Words lost on sin at a core reset
=================================

The fabric side learned of ``core_rst_n`` only from its clear synchronizer, a capture flop and two
``fab_clk`` stages, so its clear acted from G3, and the input FIFO's ready flop (the ``sin_ready``
port) followed the clear one edge later. The port took a word at G1, G2 and G3, and the clear then
reset the write pointer and discarded them. The new bench run ``core_reset_stream`` shows it on the
RTL of commit 779bde5::

    core_reset_stream: reset 0, core_rst_n low 0.1 ns after a fab_clk edge, words taken in reset: 36 at G1 37 at G2 38 at G3
    BENCH FAIL core_reset_stream: 3 input words taken while core_rst_n was low, 0 of them in RAM unit 0

The ready flop is now also cleared straight from ``core_rst_n`` (commit 6e92dd1), through
``sin_ready_arst_n = fab_arst_n && (core_rst_n || scan_mode)`` of the reset control, so that it
falls with the pin. It releases while the fabric side's clear still holds its data input at 0. The
pin's path to the flop is bounded to 4 ns in func, and the crossing is declared in the sign-off
configuration. The run takes eight core resets at 0.1 to 19.9 ns after a fabric edge, held 80 to
120 ns, while a FIFO load takes the stream into RAM unit 0. On this RTL no word is taken while
``core_rst_n`` is low, the first word after the release is taken at F5, every word taken after a
release lands in order, and a read sampled at G1 or G2 gets ERROR, at 4 and at 3 MACs a cluster.
It is run together with ``core_reset`` (``+test=core_reset+core_reset_stream``), because the bench
takes at most twelve runs. In that order it first failed, because the earlier run's source was
still enabled and offered a stale word (commit 045d940 stops it). ``make bench`` then passed on
commit 045d940: 16 of 16 runs, coverage 99.2% of lines and 97.8% of branches, mutants 27 of 30 and
19 of 20 in control.

Two limits of the repair are written in the interface. The words that the input FIFO holds when
the core domain enters reset are cleared with it, as the architecture clears both sides of a FIFO
on either reset (two or three words a reset in the run above, taken before the fall). An edge
less than 4 ns after the fall can still take a word, which is then cleared at G3; zero-delay
simulation cannot show that window.

The output stream and the AHB-Lite port were looked at for the same window. From the RTL,
``sout_valid`` shows only words that the core pushed before the reset, until the clear at G3; in
the run above it stays low because nothing is pushed, so the run does not test it. An AHB-Lite
transfer sampled at G1 or G2 waits for the clear and gets ERROR, which the run checks.

fab_rst_n in the flow constraints
=================================

The flow constraints gave ``fab_rst_n`` an input delay of 0 from the ideal ``fab_clk`` edge, where
func gives the AHB-Lite budget from the mean clock arrival (10 ns maximum, 0 minimum). They now
match. Starting tq-23 showed a second cause: with the flow constraints of commit 9c6fce6 plus the
stage exception, the written constraints of the floorplan held::

    set_false_path -from [get_ports {fab_rst_n}]

Scan replacement destroys and rebuilds every flop after the constraints are read, so an exception
on a flop's pin loses its pins and is kept as one from its start point to everything. That is why
tq-22 saw no path from ``fab_rst_n`` at all. The two exceptions on register pins (the fabric reset
synchronizer's stages and the new 4 ns bound) are now in a file of their own, which func sources
and the flow reads after scan replacement. On tq-23's tree database the flow's hook then read,
without any delay cell::

    u_ahb_bridge/ahb_hresp$_DFF_PN0_/RESET_B     removal  +0.22   recovery  +7.59
    u_reset_ctrl/ahb_released$_DFF_PN0_/RESET_B  removal  +0.22   recovery  +7.59

Shift bound of fab_rst_n
========================

tq-22 missed the shift mode's 12.5 ns bound on ``fab_rst_n`` by 2.963 ns, on a path through the
bypassed clear into the FIFO's ``rd_nonempty_q`` data input. In shift ``scan_en`` selects every
flop's scan input and the pin stays high while the chains shift, so its paths into data inputs
carry no transition that a flop takes. Commit b3caf86 excepted the registers' data inputs; tq-23
then missed the bound by 4.249 ns at the pin of an antenna diode, which the bound on every path
from the pin also reaches. The shift constraints now bound the pin into the registers' reset pins
only (commit f4b600f), and tq-23 meets shift setup at +1.880 ns (run tq-23-slack).

Global route and antennas
=========================

The repair after global routing now lifts the flow constraints' constant on ``scan_mode`` for
itself, so that the net into the clusters is buffered, and moves any new wire repeater that lies
over a cluster into the nearer channel (commit 9e70dad). In tq-23 it found no repeater to move.
The main global route ended at 103 overflow (met2 76), against tq-22's 709 after its repairs; the
overflow after the repairs' incremental routes was not read.

At the start of the detailed-route stage the antenna repair first put in 2,591 jumpers on 2,109
nets and 2,337 diodes, and its reroute then stopped::

    [ERROR GRT-0183] Net clknet_leaf_44_fab_clk: heap underflow during 3D maze routing.

``-allow_congestion`` stopped the same way on the same saved global route. Diodes only took the
2,441 nets to 94 in three rounds (17,117 diodes, 106 s on 4 threads), and the top now repairs so
(commit d79a3ee). The diodes load long nets after the last slew repair, and the slew misses rose
from 42 to 374.

A second trial, tq-24, boxed the core clear synchronizer beside the FIFO's read side in the south
band. It sat at 1,654 x 552 um against 2,920 x 1,320 um in tq-23, but the flow's repair after
global routing met -5.479 ns at ``u_ramunit0/load_valid_q`` (TNS -642.6 ns over 241 endpoints,
against -28.5 ns over 22 in tq-23), so the run was stopped and the change was not committed.

The top's flow had to start again once from synthesis: the flow constraints were edited while its
detailed route was pending, and the flow rebuilds the clock period file, and so synthesis, from
them. The second pass repeated the first to the same global-route wire length and setup TNS.

tq-23: routed top and its sign-off
==================================

tq-23 is the top of commit 6e92dd1 (RTL and flow constraints) with the flow of commit d79a3ee, on
cluster-r26's clock-tree views. Detailed routing on 5 threads (1 h 21 min) left after each pass::

    74,676  43,398  38,418  14,044  6,462  3,982  2,678  1,881  1,700  1,639     (tq-22: ... 1,311)

Finishing wrote ``6_final.odb`` without a GDS, which needs the cluster's. Sign-off runs tq-23-pre
(routing, antenna, slack, clocks, electrical), tq-23-slack (slack again with the shift constraints
of the next commit), tq-23-rest (crossings, equiv, rtl, gatesim, structure, placement, macros, grid,
sdc, constrained, exceptions, corners, parasitics, size, goals) and tq-23-cross (crossings and
exceptions with the final configuration):

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - tq-22
     - tq-23
   * - Global-route overflow
     - 709 (after the repairs)
     - 103 (before the repairs)
   * - Router markers, net shorts
     - 1,294, 303
     - 1,645, 321
   * - Antenna nets
     - 845
     - 713
   * - Setup at ss, func
     - -1.227 ns (46 endpoints, TNS -14.89 ns)
     - -1.391 ns (76 endpoints, TNS -35.8 ns)
   * - Setup at ss, shift
     - -2.963 ns (105 endpoints)
     - -4.249 ns (283 endpoints) with the bound on every path but the registers' data inputs;
       +1.880 ns with the bound on reset pins only (tq-23-slack)
   * - Recovery and removal in func
     - removal -0.411 ns at ss
     - met at ss, tt and ff (removal +0.419, +0.180, +0.140 ns)
   * - Hold
     - met (+0.028 ns at ff)
     - -0.050 ns at ff, one endpoint (``u_adc_capture/en_q`` into ``u_adc/en``)
   * - Slew pins at ss
     - 42 (worst 8.04 ns at ``u_cluster3/scan_mode``)
     - 374 (worst 2.087 ns at ``place5451/A`` and its diode)
   * - Capacitance pins at ss
     - 0
     - 0
   * - Clock slew at tt
     - 501 ps at 11 pins
     - 522 ps at 14 pins (``u_seq/in_reserved[4]`` CLK)

The worst func path starts at ``u_reset_ctrl/u_core_clear_sync`` in the RAM-unit band, goes through
five wire buffers to the FIFO's valid gate (``u_in_fifo/_569_``, 10.42 ns), through eight more to
the register bank's load logic in the south band (14.6 ns) and through eight to ``u_ramunit0``
(19.0 ns). tq-23-rest passed twelve checks; crossings failed because the generic reset entry for
``core_rst_n`` took the new crossing into ``u_in_fifo.wr_ready`` before its own entry, and
exceptions on the shift constraints' first form (a false path without a reason right above it, and
exceptions that matched no path). With the entries reordered and the shift constraints of the
next commit, tq-23-cross passes crossings (17 of 17) and exceptions (3 of 3). goals has no throughput
figure, because the run leaves out the bench.

Routing ECO on tq-23 (tq-23e)
=============================

The top's routing ECO (``ECO_REPAIR=1``, off in the committed flow) was run on a copy of tq-23's
routed database with two router passes and a hold margin of 0.08 ns. Its extraction read the same
hold miss as sign-off (-0.050 ns), and it put in 33 hold cells and routed 85 nets again, 37 of them
for pins that straddle a router window. Hold rose to +0.055 ns in its own extraction, but the
router's violations rose from 1,639 to 2,333 (3,126 and 2,397 after its passes). A second copy
(tq-23f) with a margin of 0.01 ns put in one cell, at ``u_adc/en``, and routed 39 nets again, 37 of
them for straddling pins; hold rose to +0.041 ns and the violations to 2,178. The router's passes
on the unconverged route add violations whatever the size of the change, so neither ECO was taken
and tq-23 stays the judged layout.

cluster-r26
===========

cluster-r26 is the cluster built from the files of commit 779bde5 (RTL of commit 3a0459d), with
its detailed route on 11 threads. Its clock-tree database gave the views on which tq-23 was built
and judged. The route repeats cluster-r21 and cluster-r25 pass for pass and ended after fourteen
passes (5 h 8 min)::

    58,803  43,243  39,754  22,792  16,335  13,662  11,486  10,543  8,929  7,817  5,924  4,486  3,396  2,841

The routing ECO of the committed flow then took the route to 3,899, 2,968, 2,934 and 2,829 in its
four passes; its run was stopped during fill, so it has no GDS. A copy of the detailed route was
filled and finished without the ECO (variant noeco, ``ECO_REPAIR=0``), which gave the cluster's
GDS. Its whole sign-off, run cluster-r26, ended SIGNOFF FAIL with 21 checks passed (bench, coverage,
mutants, equiv, gatesim, crossings, power and the rest); open were routing, antenna, drc, lvs,
slack, clocks and electrical, and the record check failed because the figures differ from those
recorded for cluster-r20e:

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - cluster-r20e (earlier machine, with the ECO)
     - cluster-r26 (without the ECO)
   * - Router violations at the end
     - 1,849
     - 2,841
   * - Deck DRC
     - 591
     - 891 (m1.2 708, m2.2 111, m1.7 24, m1.1 22, ct.2 14, m3.2 10, m2.1 2)
   * - LVS shorts
     - 74
     - 72
   * - Antenna nets
     - 83
     - 102
   * - Setup at ss, func
     - -1.390 ns (328 endpoints)
     - -2.833 ns (349 endpoints, ``cfg_addr`` into an ALU context's read word); ``trk_out`` budget -1.863 ns
   * - Hold
     - +0.023 ns at ff
     - -0.488 ns at ss, -0.199 ns at ff (``scan_in[0]`` into a context register's scan input, 3 to 7 endpoints)
   * - Slew and capacitance pins at ss
     - 421 and 41
     - 591 and 88
   * - Port-register spread at ss, clock slew at tt
     - 0.563 ns, 298 ps
     - 0.940 ns, 306 ps
   * - Power
     - 18.6 mW
     - 18.8 mW

The routed cluster without the ECO is drawn in ``runs/pictures/cluster_routed_r26.png``
(``make picture-cluster``), and the routed top in ``runs/pictures/top_routed_tq23.png``.

GDS of tq-23
============

With the cluster's GDS, the top's finish merged tq-23's GDS (178.6 MB), and run tq-23-gds judged
it with cluster-r26's GDS: macros (19 of 19), power and IR drop pass (VDD 0.52%, VSS 0.54%, VDDA
0.03%). LVS is open with 41 shorts, between nets and with VDD and VSS at a tap, and 14 faults at
the cluster instances' edges, where a top wire touches a cluster's inner met2. The deck's DRC is open with 1,230 violations (m1.2 841, m2.2 203,
m3.2 64, m1.7 32, m1.1 28, via3.2 20, ct.2 17, via2.2 10, m2.7 7, via4.2 4, m5.2 2 and m2.1 2 in
the cluster), most at the register bank and the input FIFO's read side in the south band, at the
FIFO's storage and the AHB-Lite bridge near the north pins, and at the clusters' edges, where
the detailed route did not converge (tq-10b: 1,160). Power at the workload is 126.1 mW.

Flat timing of cluster-r26 and tq-23
====================================

``make flat-timing-routed SIGNOFF_CLUSTER_OUT=build/so/cluster-r26 SIGNOFF_TOP_OUT=build/so/tq-23-pre``
linked both levels with the extracted parasitics of those runs. Worst figures by group at ss in
func:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ns)
   * - Bus hop, cluster 0 to 1, 1 to 2, 2 to 3
     - -1.725, -1.840, -1.732 (capture required 3.9 ns against the planned 6.8)
   * - Control word into each cluster
     - +0.635 (u_cluster0)
   * - Memory read, clusters 0 to 3
     - +0.031, +0.180, -0.503, -0.626
   * - Memory write
     - +1.818 or more
   * - ADC capture and control
     - setup +2.796 or more; hold -0.050 at ff at ``u_adc/en``
   * - Crossing bus in, between the stages, out
     - +8.478, +14.992, +4.030 (hold +0.393 or more)
   * - ``core_clk`` setup, all endpoints
     - -2.445 (1,114 endpoints, TNS -701.1)
   * - ``core_clk`` hold
     - -0.161 at ss, -0.091 at ff in func; -0.665 at ss in shift (the cluster without its ECO)

The script's judge "fab_rst_n to core_clk bound" fails at every corner with no path found: since
the core clear synchronizer takes the fabric reset from the fabric's release synchronizer, no
path runs from the pin into ``core_clk`` registers, and the judge was not changed to time the
synchronizer's register instead. Its failure stays listed.

Project checks on tq-23
=======================

The scan shift simulation on tq-23's netlist, with cluster-r26's clock-tree database for the
clusters' chains (``scripts/scan_shift.sh``), passed: 22 chains, 17,886 scan flops.

The project's own checks on tq-23 with cluster-r26's clock-tree database (``scripts/own_checks.sh``,
report ``build/own_checks/tq23``) passed 39 and failed 4: every top check passed (floorplan,
crossing bus, control-word stages and latency, channels, ADC keep-out and wires, top clocks), and
the four failures are the cluster's port-register clock spread at ss and ff (350 and 97 registers
more than 0.1 ns off the mean at ss, worst -0.448 ns), as on the pending list.

Not run
=======

* The budget check, the hand-off views and the release run.
* The views of the routed cluster were not written, so tq-23 stays judged on the clock-tree views.
