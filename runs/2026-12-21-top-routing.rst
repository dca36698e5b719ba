=================================
Top clock tree and global routing
=================================

Run top-f2 took the top of commit 088fe49 (with the 90 um RAM-unit band of the earlier floorplan, and
cluster views from the cluster's clock-tree database) through the stock clock tree and into global
routing.

The tree builder put the clusters, the ADC and the SRAMs on one macro tree. Arrivals at ss with
placement estimates:

.. list-table::
   :header-rows: 1

   * - Sink
     - Arrival (ns)
   * - ``u_cluster0`` to ``u_cluster3`` clock pins
     - 3.31, 3.46, 3.49, 3.19
   * - cluster flops (pin plus the view's 1.97 to 2.74 ns)
     - about 5.2 to 6.2
   * - top core flops (3,644)
     - mean 6.31, 4.80 to 7.87
   * - ``u_adc/clk``
     - 4.98
   * - SRAM clock pins
     - 6.24 to 8.04
   * - fabric flops (998)
     - mean 2.65

The cluster pins spread over 0.30 ns, which is all of the hop's allowance for channel wire and skew,
the top flops land 0.5 to 0.8 ns after the cluster flops, and the late SRAM clocks cost 600 hold
buffers on SRAM data inputs. Repair after the tree left WNS -2.62 ns and TNS -59.9 ns.

Global routing was stopped at its 27th iteration with overflow still at 31,884 (45,233 at the start).
The overflow lies in the south centre (control SRAMs, sequencer, register bank and configuration buses)
and along the cluster row: the clusters block met1 to met4 and met5 runs east-west only, so every
north-south net must pass the 30 um channels or the 50 um strips at the ends. The plan's own core tree
(trunk between ``u_ram1`` and ``u_ram2``, spine in the RAM-unit band, SRAM clocks on the register tree)
and a floorplan answer for the north-south nets are the next work; the RAM-unit band is already taller
since commit fedacd1. Detailed routing, antennas, DRC and LVS were not run.
