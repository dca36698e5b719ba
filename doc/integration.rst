=================
Integration notes
=================

``rda`` is a hard block of about 4.0 x 2.0 mm in sky130hd, with routing on met1 to met5. It was
placed at 3,857.6 x 1,928.9 um in run tf-4, and the larger cluster of run cluster-r16 makes it
3,996.4 um wide, so the final size follows the routed cluster. It contains four instances of the hardened cluster ``rda_cluster``, six SRAMs from the kit
and the analog team's ``dual_adc12``. It connects to the SoC through an AHB-Lite slave, two
32-bit streams and the fabric's crossing bus, all on ``fab_clk``, and takes ``core_clk`` for the
array. This note says what you receive and what the chip must provide around the block.

Hand-off views
==============

``make handoff`` builds all views from the routed databases into ``build/handoff/``, with one
folder for each level. The cluster's views are needed only for flat analysis, because the top's
views already contain the clusters.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - Corners or modes
   * - GDS
     - full layout of ``rda`` with clusters and SRAMs merged, the ADC cell left for the analog
       team's layout at chip merge
     -
   * - LEF
     - abstract with pins and obstructions on met1 to met5
     -
   * - Liberty
     - timing model of the block at its ports
     - ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C
   * - Netlist
     - Verilog of the routed block, with and without supply pins
     -
   * - SPEF
     - extracted parasitics of each level
     - min, nominal and max RC
   * - SDC
     - the block's constraints
     - ``func`` and ``shift``

The ADC views are written by this team from the analog team's figures and kept in ``views/``. They
are a Liberty model with the arcs at the pin, a LEF abstract of 420 x 360 um and a Verilog model
for simulation. Note that the kit's SRAM Liberty is typical only. Timing through an SRAM is derated
by 10%, and every figure that rests on it is an estimate.

Pins and placement
==================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - North
     - ``core_clk``, ``fab_clk``, ``core_rst_n`` and ``fab_rst_n`` at the centre, AHB-Lite,
       streams, ``irq`` and scan around them
   * - West
     - ``xbus_in``, in the crossing-bus band about 62 to 178 um below the north edge
   * - East
     - ``xbus_out``, at the same height as ``xbus_in``
   * - South
     - ``adc_ain0``, ``adc_ain1`` and ``VDDA``, at the ADC near the west end, facing the chip's
       analog pads

Place the block so that its south edge and the ADC lie next to the analog pads and the analog
inputs take the shortest path to them. The crossing bus enters and leaves at the same height, so
the fabric's wires on both sides can stay straight.

The constraints assume that a ``sky130_fd_sc_hd__buf_4`` drives each input and that each output
carries 20 fF, clocks included. Inputs and outputs of the AHB-Lite port and the streams take 10 ns
of external delay against ``fab_clk``, and the crossing bus 8 ns. Scan ports take 10 ns against the
50 ns shift clock.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Supply
     - Voltage
     - Pins and feed
   * - ``VDD``
     - 1.8 V
     - met5 pins at the west and east ends of the met5 straps, met4 pins at the north and south
       ends of the met4 straps except at the ADC. Feed it from every edge.
   * - ``VSS``
     - 0 V
     - as ``VDD``, and shared with the ADC
   * - ``VDDA``
     - 1.8 V
     - one met5 pin on the south edge, for the ADC alone, 12 mW

The block's IR-drop figures take its edge pins as the only sources, so the chip's grid must reach
every pin with no more than the chip's share of drop on top. ``VDDA`` must come from a quiet analog
supply. Nothing else in the block draws from it.

ADC placement rules
===================

The ADC sits against the south edge of the block at about x = 200 um. Keep these rules if you move
it or route near it.

* No standard cell within 40 um of the ADC.
* No top-level wire over the ADC below met5, signals and power alike.
* ``VDDA`` reaches the ADC on met5 only, from its south-edge pin.
* The clock tree reaches the ADC's ``clk`` pin 1.2 ns ahead of the capture flops, using the
  clock tree path of the ADC Liberty. A tree built without that view misses the ADC hold time.

Clocks and resets
=================

``core_clk`` runs at 80 MHz and ``fab_clk`` at 50 MHz, asynchronous to each other. In ``shift``
both run at 20 MHz. The block contains no clock generation and no divided clock, and it expects
clean clocks. The constraints take a setup uncertainty of 0.4 ns on ``core_clk`` and 0.6 ns on
``fab_clk``, which must cover the chip's jitter and the skew at the clock pins.

``core_rst_n`` and ``fab_rst_n`` are active low and can be asserted at any time, each alone or
both together. Each must be held low for at least four ``fab_clk`` cycles (80 ns), or a stream
FIFO can repeat words. ``core_rst_n`` is synchronized inside the block, so you may drive it from
any domain. ``fab_rst_n`` is the AHB-Lite HRESETn and must be released in step with ``fab_clk``,
because the AHB-Lite response flops leave reset at the first ``fab_clk`` edge with it high. Both
clocks must run while either reset is asserted, because part of the clearing is synchronous.

An AHB-Lite transfer sampled at the first or second ``fab_clk`` edge with ``fab_rst_n`` high gets
ERROR, and so does one sampled at the first to third edge with ``core_rst_n`` high. Let the first
transfer after a fabric reset be sampled at the third edge or later, and after a core reset at the
fourth or later. The exact behaviour of every port in the first cycles after each reset, and the
words that a core reset can lose on the input stream, are given in *Ports and registers*, section
Resets.

Scan
====

The block has full scan with 22 chains. In ``shift`` mode hold ``scan_mode`` and ``scan_en`` at 1
and run both clocks at 50 ns. ``scan_mode`` bypasses the reset synchronizers, so the reset pins
reach the flops directly, and it holds the ADC control inputs at 0. Each chain stays in one clock
domain and holds at most about 1,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chain
   * - 4c + k (c = 0 to 3, k = 0 to 3)
     - ``core_clk``
     - chain k of ``u_cluster`` c
   * - 16 to 19
     - ``core_clk``
     - top-level core chains 0 to 3
   * - 20, 21
     - ``fab_clk``
     - top-level fabric chains 0 and 1, including the crossing-bus stages

The chains are stitched by the flow, so their order and length are given by the scan reports of
each build. In the placed cluster each chain holds 738 flops.

Status
======

The design is not signed off. It is signed off when one full run of ``make signoff`` gives SIGNOFF
PASS at both levels and the project's own checks pass. Until then each open item stands in
``signoff/pending`` with its figure and cause, and views taken before that point come from the best
routed database and carry the same open items.

Both levels have been placed but not routed. The testbench passes on the RTL, the filter reaches
16.0 MACs per cycle (``+test=fir_adc``), and the scan shift simulation passes on the placed cluster
and top. Setup timing at placement still fails at both levels (WNS -1.91 ns in cluster-r6 and
-5.75 ns in top-r5). Routing, flat timing with extracted parasitics, static IR drop, DRC and LVS
have not been run yet. The results are listed in *Reconfigurable DSP array: the plan*, section
Results.
