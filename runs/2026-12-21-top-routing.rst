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

Register bank and bridge at one end (runs th-1 to th-4)
=======================================================

Runs th-1 to th-4 tried to send the bridge's bus through an end strip, judged by the same probe.
Run g2 is the committed placement (commit 00c2307) probed again with 30 congestion iterations: the
congestion report still read 24,600 at iteration 10, 24,796 at 20 and 25,299 at 30, and the router's
final table 51,079 (20,843, 23,650, 4,345, 1,773 and 468 on met1 to met5), so more iterations do
not clear it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from g2
     - Nets across the row
     - Congestion report, 10 iterations
     - Placed WNS (ns)
   * - th-1
     - AHB pins, bridge and output stream at the north-east, register bank boxed at the south-east,
       array input and output logic kept in the end strips
     - 229
     - 54,551
     - -12.29
   * - th-2
     - th-1 with the input FIFO back at the centre and the register bank from the die centre east
     - 233
     - 43,614
     - -13.31
   * - th-4
     - cells moved onto a macro pushed off it inside their box, array input and output logic kept in
       the end strips
     - 246
     - 26,150
     - -5.71

The crossing moved where it was sent, but the register bank has 197 nets to the sequencer and about
75 to each cluster's configuration pins. Away from the sequencer those nets pass a control SRAM
through the channel above it, which gave 10,500 of overflow over the high control SRAM in th-1. The
input FIFO's valid also runs through the register bank and back to its pop, so with the FIFO at one
end and the bank at the other the worst path fell to -12.3 ns. Most buffer nets named ``u_seq/net*``
and ``u_regbank/net*`` that cross the row are buffered parts of nets that cross anyway (bridge
address and read data, FIFO level, done flags, the core reset tree). None of the runs was better than
g2, so the placement hook was left as committed.

Crossing nets of g2 by opening, from the probe's route guides at 30 iterations:

.. list-table::
   :header-rows: 1

   * - Opening
     - Tracks on met2 and met4 (75% budget)
     - Nets
   * - west strip
     - about 325 (244)
     - 76
   * - channel 1
     - 97 (73)
     - 33
   * - channel 2 (centre)
     - 97 (73)
     - 65
   * - channel 3
     - 97 (73)
     - 4
   * - east strip
     - about 325 (244)
     - 15
   * - over a cluster (overflow)
     -
     - 91

The RAM units' read answer crosses the row twice: it is merged toward ``u_ramunit2``, crosses south
into the register bank, and comes back north to the bridge as the bank's read data. Answering RAM
reads at the bridge would take 34 nets off the centre, and RAM units 0 and 3, whose load ports hang
on nets shared by all four units, are still pulled toward the centre by global placement (1,212 and
2,929 cells moved into their boxes). These are the next changes for DR-23. Not run: the clock tree,
detailed routing and DRC of the top.

Own clock tree on the g2 placement (run tc-1)
=============================================

Run tc-1 built the top's own core tree on the g2 placement, with the views of the placed cluster
(no cluster tree inside them), and repaired timing after it: 291 hold buffers, WNS -3.38 ns at ss
with placement estimates, hold -0.00 ns. The project's clock report (``make clock-report-cts``'s
script) read:

.. code-block:: text

    PASS clock_top: ss_100C_1v60, cluster pins 5.920 to 5.926 ns, spread 0.006 ns
    FAIL clock_top: ss_100C_1v60, top flops' mean 7.799 ns, cluster flops' mean 6.841 ns, +0.958 ns apart
    PASS clock_top: ff_n40C_1v95, cluster pins 2.888 to 2.894 ns, spread 0.006 ns
    FAIL clock_top: ff_n40C_1v95, top flops' mean 3.009 ns, cluster flops' mean 3.342 ns, -0.333 ns apart

The four cluster pins stay within 6 ps at both corners. The balance of the top registers against the
cluster registers cannot be judged with these views, whose clock path holds no tree, so it is to be
measured again with the routed cluster's views. Global and detailed routing were not run on tc-1.
