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

Own clock tree and the nets across the cluster row
==================================================

Runs tp-1 and tp-2 (commit e1ab6c6) built the plan's own core tree: a root buffer at the north
clock pin, a trunk through the gap between ``u_ram1`` and ``u_ram2``, a spine in the RAM-unit band
and a pair of equal taps above each cluster clock pin. SRAM clock pins were taken off before the
tree and hung on the register tree after it, and the top registers were balanced to the cluster
registers with delay cells. With the placed cluster's abstract, the four cluster pins arrived
within 9 ps of each other at ss (7.574 to 7.583 ns), against 0.30 ns with the stock tree. The
abstract gives the clock pin 4.43 pF, so the absolute arrivals are too late and the balance has to
be measured again with the routed cluster's views.

Global routing still overflowed (58,018 in the congestion report at iteration 10 of tp-2). The
overflow lay beside the cluster row and in the south band, and 486 nets crossed the cluster row
between the south band and the bands north of it. Commit a977000 changed the top RTL so that the
RAM units take the register bus from the bridge, merge their read answers in their band and take
load words from the input FIFO, which cut the crossing nets to 224 by count of the RTL ports.

Runs tf-1 to tf-4 then changed the floorplan, judged by a global-route probe of the placed top (10
congestion iterations, the flow's layer adjustments):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, congestion report
     - Placed WNS (ns)
   * - tp-2
     - own tree, RAM units and stages moved into boxes after placement
     - 58,018
     - -11.35
   * - tf-1
     - new top RTL, 100 um end strips, control SRAMs 200 um apart, routability mode off
     - 37,514
     - -6.51
   * - tf-2
     - south band 440 um, 80 um channel below the cluster row, register bank kept south
     - 40,605
     - -11.15
   * - tf-3
     - bridge and FIFOs kept north of the SRAMs (reverted)
     - 41,753
     - -11.22
   * - tf-4
     - each RAM unit's box takes the gap west of its SRAM
     - 24,968
     - -5.90

The overflow of tf-4 by layer is 8,214, 18,025, 4,006, 2,446 and 482 on met1 to met5. Most of it
lies beside the centre channel of the cluster row, where the register bus and the RAM units' merged
answer cross into the register bank (DR-23), then round the control SRAMs and in the RAM-unit band
at RAM units 0 and 3, whose cells the placer still leaves outside their boxes. Not run on these
floorplans: the clock tree, detailed routing, antennas and DRC.
