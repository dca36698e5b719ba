===================================
Cluster with kit-cell prefix adders
===================================

Run cluster-r7 is the cluster placement of a rehearsal of CI on a clean checkout (cluster RTL of commit
81f13f2, the first with prefix networks, shifter and signed compare built from kit cells, and drive
selects replicated per track). The flow settings are those of cluster-r6.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-r6
     - cluster-r7
   * - WNS (ns)
     - -1.91
     - -1.63
   * - TNS (ns)
     - -180
     - -52.4
   * - capture half, after the pin (ns)
     - 8.78
     - 8.55
   * - launch half (ns)
     - 4.17
     - 3.87
   * - register to register, slack (ns)
     - -1.35
     - -0.83
   * - area (um2), utilization
     - not recorded
     - 307,422, 59%

The adders are no longer the limit. The worst capture path now runs through the ALU's MIN/MAX
compare, whose select drives sixteen result bits, and through four buffers that placement added on the
way::

    a21o_4 segment 0.46, a221oi_1 tap 0.62, buf_2 0.46, nand4_1 0.80, buf_4 0.59, nor2/inv 0.38,
    compare tree 1.90, o21ai_1 0.47, mux2_4 take_a (fanout 16) 0.95, a222oi_1 0.63, nand3_1 0.78,
    buf_4 0.61

Trial synthesis of the same RTL without wires gave 5.40 ns after the pin, so about 3 ns go to the
placed wires and their buffers. The next changes are a MIN/MAX select that enters the result merge
last and a placement that keeps each ALU next to the west edge, where its segments come in. This is
still 1.0 ns outside the 5% of the period that the trial netlist aims at. Hold, clock trees and routing
were not part of this run.
