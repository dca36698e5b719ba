=============
Top placement
=============

Runs top-r1 to r5 took the top (commit 529af85, with the cluster as its placed abstract from cluster-r5)
through synthesis, floorplan and placement. Synthesis gave 22,415 standard cells and 4,436 flops. The die
is 3,757.2 x 1,741.2 um (2.16:1), wider and taller than the plan's 3,350 x 1,675 um because the cluster
is 886.8 x 594.2 um instead of 765 x 515 um.

Four runs stopped on the way, each on a check of the flow:

- r1 and r2: ``[ERROR FLW-0923] SCAN_CHAIN_CLOCKS names 5 clocks for 6 chains``. The top's core flops
  (3,336) need four chains, so the scan port became 22 bits. The stitching hook now reads the open
  chains from the database.
- r3: ``[WARNING DPL-0004] Placed in rows check failed (942)``. Tap cells stood in the channels between
  clusters and in the ADC keep-out under hard placement blockages. The macro hook now removes the rows
  under those blockages before the taps go in.
- r4: ``There are 2 unconstrained endpoints. scan_out[21], u_out_fifo/rd_gray[3]`` and
  ``[ERROR FLW-0956] 1 placement checks failed``. The netlist's constraint copy predated the 22-port
  scan budgets, and was refreshed.

Run r5 passed the placement checks with WNS -5.75 ns and TNS -1,359 ns at ss:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``u_ramunit2/u_ag0`` stride to ``offset_sum[5]`` (17.3 ns of logic)
     - -5.75
   * - hop through the cluster views, ``trk_out`` to the next ``trk_in``
     - -4.29
   * - ``ahb_hreadyout`` under the crossing bound
     - -1.07
   * - ``mem_rdata1[15]`` into ``u_cluster0``
     - -0.92
   * - fab_clk
     - +3.42
   * - crossing bus, west stage and ``xbus_out``
     - +5.53, +8.91

The floorplan check passed 14 items and failed two. The 40% utilization floor was wrong for a top with
macros and now applies to the cluster alone. Two ``xbus`` pins sat 0.5 um below the SRAM tops, and the pin
script now keeps them 2 um inside the crossing-bus band; that fix has not been through placement yet.
The address generator, the AHB-Lite outputs and the memory read path are being changed in the RTL.
Not checked in these runs: hold, routing and clock trees.
