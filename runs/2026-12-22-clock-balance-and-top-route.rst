=========================================
Cluster clock balance and the routed top
=========================================

This session rebuilt the cluster from the placement of cluster-r18 with a finer tree, a balance of
the gated clock branches and timing repair after global routing (c60, c60b), tried data-flow
fences in the cluster (c61), and took the top through a new placement (tq-4), its tree and global
routing to detailed routing. Placement, trees and global routing ran on 4 threads.

Cluster tree and gated branches (c60, c60b)
===========================================

c60 built the tree of r18's placement again with at most 20 sinks a buffer within 50 um (the
settings of trial p6). The register clock pins then arrived from 2.67 to 4.02 ns at ss with
placement parasitics. The tree builder gives the 142 clock gates a tree of their own and balances
each gated net alone, so whole gated groups sat apart from the 1,103 ungated registers (mean
3.544 ns)::

    G g_rf\[0\].u_rf/g_entry\[2\].u_clock_gate/u_cell      16 2.676
    G g_mac\[1\].u_context/.../g_context\[7\]...            13 2.835
    G free                                                1103 3.544
    G g_alu\[1\].u_alu/u_clock_gate/u_cell                  16 3.993

The new hook ``cluster_clock_balance.tcl`` runs after the tree and before timing repair. It puts
clock buffers in front of each gate whose registers land more than 0.15 ns early, and hangs a gate
whose registers land more than 0.15 ns late one level higher in the tree. The top's hook does the
same with 0.3 ns, so both now share ``clock_procs.tcl``. In c60b it added 167 buffers and left the
registers at 3.04 to 3.81 ns (mean 3.53 ns), against 2.67 to 4.02 ns.

Timing repair after global routing
==================================

The flow had skipped repair after global routing since cluster-r11, whose congested grid made each
incremental route take over 20 minutes. On r18's placement global routing ends without overflow in
under a minute, so the repair is on again. With global-route parasitics the slack before and after
it was:

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
     - Cells resized / buffers added
     - Global route after repair
   * - c60
     - -1.577 ns
     - -0.058 ns
     - 668 / 96
     - 0 overflow, 2,591,929 um
   * - c60b (with the clock balance)
     - -1.409 ns
     - -0.075 ns, hold -0.056 ns
     - 678 / 73
     - 0 overflow, 2,602,521 um

r18 went to detailed routing with about -2.15 ns at this stage and no repair, which left the weak
cells on long nets that sign-off later read as a 3.63 ns miss.

Data-flow fences (c61, not kept)
================================

c61 tried exclusive fences that keep each ALU, MAC (with its product rows) and register file
compact, as the plan's data flow places them, and left the track logic, decode and configuration
free. Judged by the same global-route probe on the placed database (30 iterations):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, no fences
     - fences at 60%
     - fences at 48%, contexts free
   * - Placed setup WNS / TNS at ss
     - -1.32 / -43.1 ns
     - -3.64 / -200.5 ns
     - -2.99 / -365.0 ns
   * - Probe, 0.5/0.3/0.05/0: overflow
     - 794
     - 18,677
     - 6,376
   * - Probe, committed 0.35/0.25/0/0: overflow
     - 0
     - 4,141
     - 107
   * - Probe wire length (committed)
     - 2,448,271 um
     - 3,292,024 um
     - 2,902,595 um

Every one of the 16 operand taps takes all 128 track segments, their inverted copies and the
register-file and memory words, so compact units only push that crossbar's wires out between the
fences: the track segments grew by 58,000 um, the configuration nets by 38,000 um and the memory
read words by 23,000 um, against 94,000 um saved inside the MACs and ALUs. The unfenced placement
gets its short crossbar wires by forming the hub. Two flow faults showed up on the way: global
placement kept its repair buffers outside every fence unless ``GPL_KEEP_OVERFLOW = 0``, and the
placement improver left padding violations at fence edges (DPL-0011). The fences are not in the
flow.

Top placement, tree and global route (tq-4, tc-4)
=================================================

tq-3's global-route probe overflowed on met2 between the two control SRAMs and where the sequencer
(762 cells) and the register bank (415 cells) piled up at 88% of their bins. tq-4 placed them 300 um
apart, not 200, and moved the sequencer and the register bank as groups, as the RAM units already
were (the register bank by (0, -708) um at a scale of 1.20). The peak bin density fell to 75%.

Its tree (tc-4) used the balance of ``clock_procs.tcl``, aimed at the centre of the cluster view's
minimum and maximum clock path and not its maximum. The four cluster clock pins arrived at 2.845 to
2.850 ns for a target of 5.768 ns at the registers (the view's centre 2.92 ns), the north registers
at 5.803 ns with three buffers; the south branch's coarse buffer overshot and was undone (5.359 ns),
and the ADC clock pin came at 4.308 ns for 4.250. After the tree and repair, ``core_clk`` setup at ss
with placement parasitics read -3.07 ns, all of it on scan ports in the flow's single SDC; without
them -0.764 ns, every such endpoint on the bus hop (``trk_out`` to ``trk_in``); hold was met.

Global routing, capped at 20 congestion iterations, ran 24 minutes (77 extra iterations with the
non-default-rule restarts) and left::

    overflow 9,003: met1 2,976, met2 4,255, met3 522, met4 362, met5 888; 6,477,388 um

The hot spots lie around the east control SRAM (x 2,100 to 2,500 um, y 0 to 600 um) and in the
cluster row next to the centre channel. The flow's repair_design then took 13.6 minutes (543
buffers) and repair_timing 3 minutes. Antenna repair placed 5,298 diodes, and its incremental
reroute then ran over an hour inside the router's congestion update (``getCongestionNets`` and
``updateDirtyRoutes`` in a stack sample) and was stopped. The top therefore leaves antenna repair
out (``ANTENNA_REPAIR_ITERATIONS = 0``), and sign-off's antenna check counts what remains. The flow's
SDC still times the scan ports in func mode, so its repair spends buffers on them; the func-mode
sign-off SDC now declares them false paths.

tq-4 ran on a machine that was then replaced, so its databases are gone. The same flow is run again
from the committed files below.

Rebuild from the committed flow (cluster-r19, tq-5)
===================================================

On the new machine both levels were run again from commit 98bad21 (``make cluster-final``; the top
from ``make top-orfs-place`` onwards with cluster views written from cluster-r19's global-route
database). The cluster repeated c60b up to global routing (registers 3.039 to 3.813 ns, 167 delay
cells; global-route repair to -0.075 ns, hold -0.056 ns; 0 overflow, 2,602,521 um). Detailed routing
ran eight passes in 2 h 16 min on 8 threads::

    [INFO DRT-0199]   Number of violations = 54357. ... 21150. 15283. 12164. 10185. 8855.

The routing ECO then stopped::

    [ERROR DRT-1231] Pin g_mac\[3\].u_context/.../value\[6\]$_DFF_PN0_/RESET_B does not have access point

and the run was finished with ``ECO_REPAIR=0`` on the command line, so its hold is not repaired.
The whole sign-off run of cluster-r19 (``signoff run signoff/rda_cluster.toml``) ends SIGNOFF OPEN,
with setup -1.571 ns at ss (against -3.63 ns in cluster-r18), hold -0.026 ns at ff, 8,392 router
markers (12,028), 1,935 deck DRC violations (2,739), 103 LVS shorts (143) and 87 antenna nets (84);
IR drop, power, bench, equivalence and gate simulation pass.

tq-5 placed the top with the floorplan of tq-4 and built its tree (cluster pins 2.853 to 2.856 ns,
north registers 5.823 ns, south 5.302 ns, ADC pin 4.203 ns for 4.203; after the tree -3.01 ns at
ss, all scan ports in the flow SDC). Global routing left 11,373 overflow (met1 3,928, met2 5,015)
and 6,620,970 um, and repair ran to -3.054 ns (scan ports), hold +0.052 ns; with antenna repair off,
2,097 nets break the rule. Detailed routing then stopped in its supply check (PSM-0069): the macro
grids' own met5 straps were islands, so no cluster or SRAM supply pin reached the core grid. The
fix in ``top_pdn.tcl`` was run through pdngen and check_power_grid on tq-5's floorplan only.
