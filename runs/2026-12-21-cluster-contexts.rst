========================================
Cluster context blocks and the 50% start
========================================

Runs cluster-r8 to cluster-r10 placed the cluster after the configuration store was split into one
context block per unit (commits 3c8eeb7 and 34c6810). All started at the specification's 50%
utilization. r8 and r9 used the flow settings of cluster-r7, and r10 changed the placement and
clock-tree settings (commit 7a5b2ac).

The routing record showed the cause of the overflow: about 3,000 context bits and a 100-word read
multiplexer ran from one configuration module into the decode stage. In r8 every ALU, MAC unit,
register file, the drive decode and the memory-write decode kept their own eight contexts, field
select, context select and decode registers. The global-route probe on the placed database then
gave 2,262 overflow, more than the 1,152 of r6. The congestion report named the new blocks::

    violation type: Horizontal congestion
      srcs: net:net7600 net:g_alu\[0\].u_context/context_word\[7\] ...
            net:g_mac\[3\].u_context/u_contexts/word\[107\] ... net:cw_in[0]
      bbox = (179.4000, 96.6000) - (186.3000, 103.5000)

The placer had packed the ALU and MAC context blocks along the south edge, next to the
control-word and configuration pins, because each block still took all 64 bits of the registered
control word and the 41-bit configuration bus. In r9 the entry register selects each unit's 4-bit
field of the word, so a block takes 4 bits and the valid bit. The field maps change only while the
sequencer is stopped, so the array sees the same words. The configuration inputs now arrive 3.5 ns
after the clock instead of 5.0, because in r8 they missed by 2.45 ns through the address fan-out to
twelve blocks.

r8 also kept a second ALU result register for the track drive multiplexers. The placer drew that
copy to the east edge, so the capture half carried the cluster's width (-2.36 ns after the clock
tree). It was dropped in r9.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-r7
     - cluster-r8
     - cluster-r9
   * - Cells after synthesis
     - 28,185
     - not recorded
     - 27,649
   * - Placed area (um2), utilization
     - 307,422, 59%
     - 303,363
     - 304,286, 59%
   * - Placed WNS at ss (ns)
     - -1.63
     - -2.45
     - -1.05
   * - Worst path
     - capture half, MIN/MAX compare
     - ``cfg_addr`` to a read word
     - capture half, ALU adder
   * - Global-route probe overflow, met1 / met2 / met3 / met4
     - 1,152 (r6)
     - 283 / 705 / 843 / 431
     - 0 / 0 / 0 / 0
   * - Layer usage, met1 / met2 / met3 / met4
     - 87% / 82% / 81% / 57% (r6)
     - 84% / 83% / 77% / 57%
     - 83% / 73% / 73% / 46%

The probe is ``global_route -allow_congestion`` on a copy of the placed database with the flow's
layer adjustments (0.25, 0.25, 0.1 and 0.1 on met1 to met4). Before r9 the testbench passed its 12
runs at 16.0 MACs per cycle and the control-word latency check passed at four cycles with the
units' field registers as the entry point.

The clock tree then broke r9's routing. The stock tree put 497 ``clkbuf_16``, 236 ``clkbuf_8`` and
142 dummy-load inverters into the placed rows, legalization moved cells by up to 194 um and raised
the wire length by 11%, and the flow's global route stayed above 12,000 overflow, most of it in the
south-west corner (ALUs, their context blocks and the configuration pins)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    total displacement     135190.5 u
    max displacement          193.6 u
    delta HPWL                   11 %

Routability-driven placement had packed cells to a density of 0.90 in places to meet its own
congestion estimate (``GPL-0057 Target density at minimum routing congestion: 0.9029``, inflation
+54%), so the tree had no room. Two changes followed, judged on probes after the tree:

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree cells
     - Wire length after legalization
     - WNS / hold after the tree (ns)
     - Probe overflow after the tree
   * - r9, stock tree
     - 875
     - +11%
     - -0.89 / +0.02
     - about 12,000 (stopped)
   * - r9, clkbuf_4 and clkbuf_8, 30 sinks a buffer, no dummy loads
     - 591
     - +6%
     - -0.40 / -0.21
     - not converged at 50 iterations
   * - r10: same tree, timing-driven placement without routability mode
     - 591
     - +2%
     - -0.12 / -0.00
     - 0
   * - same tree, routability mode with one site of padding
     - not counted
     - 0%
     - -0.19 / -0.09
     - 19

r10 is placed with WNS -0.70 ns and TNS -9.5 ns at ss (placement estimates, ideal clocks), 297,011
um2 of cells at 57.8% utilization, and 59.3% after the tree. Its global routing and detailed routing
follow in the flow run of commit 7a5b2ac.

Global routing and antennas of cluster-r10 and r11
==================================================

With the clock nets in, the flow's global route of r10 ended with 45 overflow after 60 congestion
iterations and stopped the run (``GRT-0116``). r11 built the tree without double-spaced clock wires
and ended with 87, scattered over single gcells of the MAC region::

    met1             98072         76119           77.62%             1 /  1 /  8
    met2            109034         81939           75.15%             0 /  1 /  2
    met3             94060         68855           73.20%             2 /  0 / 57
    met4             63155         34657           54.88%             0 /  1 / 20
    Total           364321        261570           71.80%             3 /  3 / 87

r11 was then let through with ``-allow_congestion`` for the detailed router to resolve, a departure
from the rule of starting detailed routing only without overflow, taken because the overflow was
small and scattered. Two things stopped it before detailed routing. The flow's incremental global
routes after its own repair ran over 20 minutes each on the congested grid, so that repair was
skipped (timing after the tree was -0.12 ns). Then the antenna repair inserted 1,124 diodes and
277 more in its first two rounds (581 violations before, 105 after the second round), but each of
its incremental reroutes again took over 20 minutes, and the run was stopped in the third round.

Not reached: detailed routing, the final stage, GDS and the cluster's whole sign-off run. The next
run needs a global route without overflow before the antenna repair, for example by giving the
MAC region more room or fewer antenna rounds with a larger margin.

Run cluster-r12 took the same clock-tree database through the flow's global route with the layer
adjustments lowered to 0.2, 0.2, 0.05 and 0.05 on met1 to met4. It ended without overflow after 22
congestion iterations, at 73.8%, 65.5%, 65.1% and 42.2% use, and its antenna repair inserted 1,036
diodes in the first round.

Detailed routing of r12's database was started on 8 threads and ended with the session after its
first pass, which left 83,119 violations (``[INFO DRT-0199] Number of violations = 83119.``) in about
25 minutes. Whether the later passes converge is not known; the run is to be repeated on 4 threads.
