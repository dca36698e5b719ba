===================================================
Cluster placement from the data flow: three probes
===================================================

The cluster's detailed route does not converge (cluster-r20: 1,893 violations after fourteen
passes, in a hub of about 340 x 180 um in the middle). These probes looked for a placement that
spreads the hub, each judged by the same derated global route that found it (met1 0.5, met2 0.3,
met3 0.05, met4 0 of adjustment, 30 congestion iterations, 4 threads, RTL of commit 3a0459d).
None of them was taken to detailed routing.

What fills the hub
==================

Net bounding boxes of cluster-r20's placement that cross the hub (x 240 to 580 um, y 280 to
460 um) were summed by the unit that drives each net, buffers traced back to their source. Of
338,003 um of such demand, 31.0% comes from the track segments and 7.1% from the west
multiplexers, 11.0% and 8.5% from the MAC and ALU results, 8.9% from the memory port and 12.0%
from the register files' read ports. These are the operand sources of the cluster: 128 segment
bits, 64 memory bits and 64 register-file bits, each read by up to 24 sinks (for example
``g_track[1]`` bit 11: two inputs in each ALU, both taps and one more input in each MAC, both
register-file source multiplexers, the memory port and its own track register). The operand
multiplexers are placed where their sources meet, so all of them gather in one band.

Timing-driven global placement had added 1,240 buffers (+9.2% of cell area, 26,448 um2), most of
them five to a segment, and their nets make up 26% of the placed wire length.

Probes
======

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 14 14

   * - Probe
     - Placement
     - Stage
     - Overflow
     - Wire length (um)
   * - A
     - cluster-r20 as placed by the flow
     - placed
     - 794
     - 2,811,598
   * - A
     - cluster-r20
     - after the tree and repair
     - 1,879
     - 2,967,903
   * - free
     - global placement from r20's pin placement, without timing-driven mode
     - placed
     - 454
     - 2,782,990
   * - strips
     - each unit in a full-height strip in data-flow order (west multiplexers and segments, ALU 0
       to 3, MAC 0 to 3, register files, track registers with drive multiplexers and memory port),
       widths by cell area, decode and configuration free in a 40 um south band
     - placed
     - 8,422
     - 3,199,674
   * - columns
     - only the 19 operand multiplexers in 14 um full-height columns 40 um apart, from x 60 to
       780 um, the rest free
     - placed
     - 2,411
     - 2,990,632
   * - clB
     - the flow with GPL_KEEP_OVERFLOW = 0 (timing-driven buffers not kept)
     - placed
     - 433
     - 2,747,586
   * - clB
     - the same
     - after the tree and repair
     - 3,409
     - 2,992,730

The strips and columns were fences (inclusive regions) in the global placer, which placed them
but whose detailed placement then crashed with the regions in place, so they were removed before
legalization. Stretching a unit over the full height lengthens every net between its datapath,
its context registers at the south edge and its neighbours, and the columns pull the units apart
from their operand multiplexers; both raised the wire length by 7 to 15% and the overflow several
times over.

Without the timing-driven buffers (clB) the placer inflated the hub by 29% in place of 19% and the
placed probe fell from 794 to 433 overflow. But repair_design then put in 1,030 buffers, the slack
after the tree was -0.15 ns against -0.10 ns, and after the tree the probe read 3,409 overflow
against 1,879. The flow is left as it was.

What remains
============

The hub is the crossbar between 256 operand bits and 19 readers, which the pin plan (tracks in
order of track, then bit, on both edges) spreads over the whole height. With the pin plan fixed
during closure, none of these placements relieves it, and the cluster stays at cluster-r20 with
its listed misses. A bit-sliced pin order (bit b of all eight tracks side by side) would make
each operand multiplexer local to one band, but it changes the cluster's abstract and the top's
channels, so it is left for a later change of the pin plan.

Routing ECO (cluster-r20e)
==========================

The routing ECO had stopped in cluster-r19 and cluster-r20 with::

    [ERROR DRT-1231] Pin g_mac\[3\].u_context/u_contexts/g_context\[4\].u_context/value\[6\]$_DFF_PN0_/RESET_B does not have access point

A plain one-pass detailed route of cluster-r20's routed database, with no edit at all, stopped on
the same pin, so the ECO's cells were not the cause. The pin's met1 bar reaches x = 338.155 um,
55 nm past the edge of one of the router's first-pass windows (7 gcells of 6.9 um), while all its
access points lie west of that edge, and its old wire ends exactly on the edge. The ECO now drops
the wires of every such pin before its route (22 to 26 RESET_B pins of sdfrtp cells in the
cluster), keeps the flow's padding in its legalization, and puts up to three buffers in series
where a delay cell would break setup. On cluster-r20 it put in 74 hold cells and ran five passes
(2,855, 2,070, 2,017, 1,899 and 1,849 violations) in 18 minutes on 4 threads:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - cluster-r20b (no ECO, old budgets)
     - cluster-r20e (ECO, derived budgets)
   * - Router markers
     - 1,809
     - 1,771
   * - Deck DRC
     - 620
     - 591
   * - LVS shorts
     - 72
     - 74
   * - Setup at ss (func)
     - -1.571 ns (cw_in[62], 272 endpoints)
     - -1.390 ns (register file into a MAC accumulator, 328 endpoints)
   * - Output budget at ss
     - -0.837 ns (cfg_rdata)
     - -0.462 ns (trk_out)
   * - Hold
     - -0.026 ns at ff, -0.012 ns at tt
     - +0.023 ns at ff, +0.062 ns at tt

Flat timing of cluster-r20e with tq-10b-2 shows what the hold cells cost: they sit on
``mem_rdata1`` into ``u_mem_port`` in every instance, and ``u_cluster0``'s memory read now misses
setup by 0.163 ns (+0.046 ns before) and its forwarded update sum by 0.634 ns (-0.322 ns before),
while the cluster's own run with its 10.6 ns budget on those inputs saw room for them. That budget
is itself broken flat at ``u_cluster0`` (make budget-check), so the hold repair there and the
memory read path of ``u_cluster0`` need to be closed together.
