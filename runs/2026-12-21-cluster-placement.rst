===============================================
Cluster placement: port buffers and scan enable
===============================================

Runs cluster-r3 to r5 placed the same netlist (commit 1532a67, delay script, no adder map) with the
cluster's implementation constraints. The die is 886.8 x 594.2 um at a starting utilization of 50.4%.
All 2,952 flops were replaced by scan flops and stitched by location into four chains of 738.

In r3 the worst path was the capture half of the bus hop::

    trk_in[38] -> input buffer (clkdlybuf4s15_1, 0.70 ns) -> west switch -> ALU tap (one-hot 16:1)
      -> adder -> MIN/MAX select (maj3 fanout 17) -> result mux -> g_alu[2].u_alu/result[5]
    arrival 17.49, required 11.42, slack -6.07

The flow's port buffer was a delay cell that sizing could not replace, so r4 gave every port a
``buf_4``. The capture path improved by 0.8 ns. r4 also tried a fanout limit of 24 during placement
repair, which built a ten-level buffer tree on the reset (recovery -3.97 ns) and chained the scan
enable through six buffers. r5 dropped the limit and builds the scan-enable tree in the stitching hook
(four ``buf_16`` trunks by quadrant, ``buf_4`` leaves for 80 um squares of flops).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Capture half after the pin (ns)
     - Launch half (ns)
     - Scan enable (ns)
     - Reset recovery (ns)
   * - r3
     - -6.07
     - -1,358
     - 12.97
     - 6.04
     - -1.36
     - +2.83
   * - r4
     - -5.25
     - -2,971
     - 12.2
     - 5.66
     - -2.81
     - -3.97
   * - r5
     - -5.32
     - -769
     - 12.2
     - 5.64
     - +1.77
     - +3.08

The budgets are 7.6 ns for the capture half and 3.8 ns for the launch half. The remaining misses are
logic depth in the RTL, which `cluster-hop <2026-12-21-cluster-hop.rst>`_ addresses. The placement
picture of r3 showed the configuration registers in the south half, the MACs in the north-west and the
ALUs and register files in the centre and east, against the plan's west-to-east data flow. No placement
guidance was tried in these runs. The floorplan check passed on r5, and failed as intended on a copy with
``trk_out[37]`` moved by 20 tracks and on a setting of ``met5`` as the top routing layer.
