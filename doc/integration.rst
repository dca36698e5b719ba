=================
Integration notes
=================

``rda`` is a hard block of 3,996.4 x 1,998.2 um in sky130hd, routed on met1 to met5. It contains
four placements of the hardened cluster ``rda_cluster`` (921.6 x 617.4 um, met1 to met4), six SRAMs
from the kit and the analog team's dual ADC ``dual_adc12``. It connects to the SoC through an
AHB-Lite slave, two 32-bit streams and the fabric's 136-bit crossing bus, all on ``fab_clk``, and
takes ``core_clk`` for the array. These notes give what you receive and what the chip must provide
around the block.

The design is not signed off. Both levels are routed to GDS, but neither has passed a whole
``signoff`` run, and every open item is listed under Open items below. Figures come from the
sign-off runs cluster-r20b (cluster) and tq-10b-2 (top), or from the project's own checks on those
two databases, unless another run is named. Every figure that passes through an SRAM rests on the
kit's typical-only SRAM Liberty with a 10% derate, so it is an estimate.

Pins
====

Every signal pin of the top is on met2 along the north and south edges and on met3 along the west
and east edges. The abstract obstructs li1 and met1 to met5 over the whole outline, so nothing of
the chip may be routed over the block. Positions are pin centres from the south-west corner of the
block, taken from the hand-off LEF of tq-10b.

.. csv-table::
   :header: "Interface", "Pins", "Edge", "Layer", "Position (um)"
   :widths: 16 38 8 8 30

   "Scan", "``scan_en``, ``scan_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``", "north", "met2", "x 26.0 to 564.2"
   "AHB-Lite", "``ahb_*`` (inputs and ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``)", "north", "met2", "x 576.2 to 1,927.6"
   "Clocks and resets", "``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``", "north", "met2", "x 1,998.5, 2,007.7, 2,016.9, 2,026.1"
   "Input stream", "``sin_valid``, ``sin_ready``, ``sin_data[31:0]``", "north", "met2", "x 2,049.1 to 2,975.1"
   "Output stream and interrupt", "``sout_valid``, ``sout_ready``, ``sout_data[31:0]``, ``irq``", "north", "met2", "x 3,003.1 to 3,957.2"
   "Crossing bus in", "``xbus_in[135:0]``", "west", "met3", "y 1,820.7 to 1,912.5"
   "Crossing bus out", "``xbus_out[135:0]``", "east", "met3", "y 1,820.7 to 1,912.5, the same y as ``xbus_in`` bit for bit"
   "ADC analog inputs", "``adc_ain0``, ``adc_ain1``", "south", "met2", "x 390.3 and 429.9"
   "Analog supply", "``VDDA``", "south", "met5", "x 300.1 to 310.1 and 510.1 to 520.1"
   "Supplies", "``VDD``, ``VSS``", "west and east", "met5", "see Supplies"

Place the block so that its south edge and the ADC face the chip's analog pads. The crossing bus
enters and leaves at the same height, so the fabric's wires can stay straight on both sides.

The constraints assume that a ``sky130_fd_sc_hd__buf_4`` drives each digital input and that each
output carries 20 fF, clocks included. The analog inputs take no driving cell and reach the ADC
without a buffer. External delays are counted from the clock edge at the register nearest the
block's mean clock arrival, so the block's own insertion delay (see Clocks) is not part of your
share.

.. csv-table::
   :header: "Ports", "Clock", "Input and output delay (ns)"
   :widths: 40 20 40

   "AHB-Lite, ``irq``, both streams, ``fab_rst_n`` release", "``fab_clk``", "10.0"
   "``xbus_in``, ``xbus_out``", "``fab_clk``", "8.0 in ``func``, 10.0 in ``shift``"
   "``scan_in``, ``scan_out`` bits 0 to 19", "``core_clk``", "10.0, in ``shift`` only"
   "``scan_in``, ``scan_out`` bits 20 and 21", "``fab_clk``", "10.0, in ``shift`` only"
   "``scan_en``, ``scan_mode``", "``core_clk``", "10.0"
   "``core_rst_n``", "none", "12.5 ns bound from the pin (4.0 ns to the flop behind ``sin_ready``), no clocked budget"

The cluster's pins matter only for flat analysis. Its tracks enter on the west edge and leave on the
east edge on met3 (``trk_in`` and ``trk_out``, 128 each, y 14.6 to 532.8 um, the same y bit for
bit). The clock, reset and memory ports are on met2 along the north edge, and the control word,
configuration bus and scan ports on met2 along the south edge. Its ``VDD`` and ``VSS`` pins are the
full height of its met4 straps.

Supplies
========

.. csv-table::
   :header: "Supply", "Voltage", "Pins", "Where to join"
   :widths: 10 10 40 40

   "``VDD``", "1.8 V", "48 met5 pins on the west edge and 48 on the east edge, each 3.2 um high, y 29.68 um and every 40.8 um to 1,947.28 um", "Join every pin on both edges with your met5."
   "``VSS``", "0 V", "As ``VDD``, y 43.28 um and every 40.8 um to 1,960.88 um. Shared with the ADC.", "Join every pin on both edges with your met5."
   "``VDDA``", "1.8 V", "Two met5 pins on the south edge, 10 um wide, x 300.1 and 510.1 um", "Join both from a quiet analog supply below the south edge. Nothing else in the block draws from it."

Inside the block, ``VDD`` and ``VSS`` run on met1 rails, vertical met4 straps (1.6 um, pitch
40.48 um) and horizontal met5 straps (3.2 um, pitch 40.8 um) that reach both edges, and the clusters
and SRAMs are joined from met5. The met4 straps carry no pins, so the block is fed only at the
ends of its met5 straps. ``VDDA`` runs on its own two met5 straps from the south-edge pins to the
ADC's met5 pin, and the ADC's ``VSS`` bars are joined to the core grid in met5.

Static IR drop is limited to 2.5% per rail, shared as 1.0% inside the cluster and 1.5% at the top,
because the drops of the two levels add. The analysis takes the block's edge pins as ideal sources,
so any drop in your grid up to those pins comes on top of these figures. It takes 8 mW for each
512x32 SRAM, 5 mW for each 256x32 SRAM and 12 mW for the ADC on ``VDDA``, and it gives each drop as a
share of 1.8 V.

.. csv-table::
   :header: "Rail", "Cluster (limit 1.0%), cluster-r20b", "Top (limit 1.5%), tq-10b-2", "Both levels (limit 2.5%)"
   :widths: 13 29 29 29

   "``VDD``", "0.01% (0.18 mV)", "0.59% (10.6 mV)", "0.60%"
   "``VSS``", "0.01% (0.17 mV)", "0.59% (10.5 mV)", "0.60%"
   "``VDDA``", "none", "0.03% (0.63 mV)", "0.03%"

Power at the workload
---------------------

The power is taken at tt with the activity of the testbench's sustained workload (the 32-tap filter
on both ADC channels). In tq-10b-2 the block draws 205.6 mW, of which 152.7 mW is counted in the
macros, 16.8 mW in the clock network, 15.6 mW in the registers and 20.4 mW in the other logic. The
cluster draws 18.6 mW in its own run (cluster-r20b), 5.9 mW of it in its clock network. The ADC's
12 mW on ``VDDA`` is the analog team's figure and is not measured.

ADC
===

The ADC ``u_adc`` (420 x 360 um) is placed in R0 against the south edge, with its lower-left corner
at x 200.1 um, y 10.9 um. It keeps these rules, and you must keep them if the block is changed:

* No standard cell within 40 um of the ADC.
* No top-level wire over the ADC below met5. Met1, met3 and met4 are blocked over the whole ADC, and
  met2 except 2 um strips along its north and south edges, where its pins are.
* ``VDDA`` reaches the ADC on met5 only, from its south-edge pins.

Its digital pins (``clk``, the eight control inputs ``en``, ``strobe``, ``cal``, ``gain[1:0]``
and ``trim[2:0]``, the outputs ``dout0[11:0]``, ``dout1[11:0]`` and ``drdy``) are on met2 along its
north edge and connect only to the ADC capture logic. ``ain0`` and ``ain1`` are on its south edge and
run straight down to ``adc_ain0`` and ``adc_ain1``.

The ADC views are written by this team from the analog team's figures and kept in
``views/dual_adc12``. Each file's header names the figures that it carries.

.. csv-table::
   :header: "View", "Content"
   :widths: 30 70

   "``dual_adc12_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib``", "Arcs at the ``clk`` pin: a clock tree path of 1.2 ns (the internal insertion), outputs valid 5.7 ns after ``clk``, and 1.8 ns setup and 1.7 ns hold on the control inputs (3.0 ns and 0.5 ns against the internal edge). The three corners carry the same figures, so the constraints derate the ADC by 10%."
   "``dual_adc12.lef``", "Outline 420 x 360 um, pins as above, ``VDDA`` on met5 from its south edge, ``VSS`` on met5, met1 to met4 obstructed over the outline."
   "``dual_adc12_model.sv``", "Behavioural model with the same clock-to-output delay, which reports a control change inside the setup or hold window."

``make adc-views-check`` reads the three views back and compares them with these figures. It
passes on the views of this checkout and fails on a view that differs (for example, a setup of
2.0 ns). It also runs in CI.

The clock tree uses the ADC's clock tree path, so the ADC's ``clk`` pin is clocked early. In flat
timing, ``clk`` arrives at 4.998 ns at ss against a mean of 6.147 ns at the top's core
registers. A tree built without that view misses the ADC's timing. The flat ADC figures are given
under Flat timing.

Clocks
======

``core_clk`` runs at 80 MHz (12.5 ns) and ``fab_clk`` at 50 MHz (20 ns), asynchronous to each
other. In ``shift`` both run at 20 MHz (50 ns). The block contains no clock generation and no
divided clock. The constraints take a setup uncertainty of 0.4 ns on ``core_clk`` and 0.6 ns on
``fab_clk`` and a hold uncertainty of 50 ps on both, which must cover the chip's jitter and its skew
at the clock pins.

The core tree runs a trunk from ``core_clk`` on the north edge down the gap between ``u_ram1`` and
``u_ram2`` to a spine between the SRAM row and the cluster row, with one tap at each cluster's clock
pin. The four cluster pins get the same arrival, and the top's own core registers are clocked at the
arrival of the cluster registers, which is the pin arrival plus the cluster's own insertion. The
fabric tree serves the north band and the two crossing-bus stages.

The table gives the late arrivals at the rising edge from flat timing of cluster-r20b with
tq-10b-2 (see Flat timing), and the clock tree paths of the hand-off Liberty written from the
same databases (``build/handoff-try``). The Liberty figures are for the rising edge, and the
falling-edge figures are up to 0.34 ns lower.

.. csv-table::
   :header: "Figure (ns)", "ss", "tt", "ff"
   :widths: 46 18 18 18

   "``core_clk`` at the four cluster clock pins", "2.683 to 2.721", "1.527 to 1.542", "0.999 to 1.003"
   "``core_clk`` insertion inside the cluster", "3.455", "1.861", "1.192"
   "``core_clk`` at the cluster registers, mean of each cluster", "6.137 to 6.176", "3.388 to 3.403", "2.191 to 2.195"
   "``core_clk`` at the top's registers, mean (range)", "6.147 (5.703 to 6.781)", "3.453 (3.205 to 3.827)", "2.280 (2.120 to 2.500)"
   "``core_clk`` skew over all 16,882 registers", "1.227", "0.754", "0.506"
   "``core_clk`` at the ADC ``clk`` pin", "4.998", "2.793", "1.833"
   "``fab_clk`` at the top's registers, mean (range)", "3.265 (3.008 to 3.495)", "1.858 (1.712 to 1.986)", "1.230 (1.130 to 1.314)"
   "``fab_clk`` skew over all 998 registers", "0.487", "0.274", "0.183"
   "``rda`` Liberty, ``core_clk`` clock tree path, min / max", "3.839 / 2.609", "2.159 / 2.612", "1.421 / 1.714"
   "``rda`` Liberty, ``fab_clk`` clock tree path, min / max", "2.510 / 2.973", "1.441 / 1.703", "0.955 / 1.130"
   "``rda_cluster`` Liberty, ``core_clk`` clock tree path, min / max", "2.712 / 3.797", "1.462 / 2.041", "0.941 / 1.302"

Note that the ss ``core_clk`` figures of the top's Liberty are not consistent. The max path is below
the min path, and both are below the flat arrivals. Until the views are rewritten, balance the
block's ``core_clk`` pin at ss with the flat figures.

The clusters' clock pins differ by at most 38 ps at ss, 15 ps at tt and 4 ps at ff, so the bus hop
between neighbours sees almost no skew at the pins. The cluster's own tree is less even. Its port
registers spread 0.564 ns at ss against the plan's 0.3 ns (see Open items), and the 1.227 ns over
all core registers is listed there as well.

Resets
======

Both resets are active low and may be asserted at any time, alone or together, without a clock.
Each must be held low for at least four ``fab_clk`` cycles (80 ns), and both clocks must run while
either is asserted, because part of the clearing is synchronous. What each reset clears, and what
every port shows in the first cycles after each release, is given in *Ports and registers*,
section Resets.

.. csv-table::
   :header: "Reset", "Assertion", "Release"
   :widths: 14 36 50

   "``core_rst_n``", "Asynchronous. It reaches the reset synchronizers of both domains and clears the flop behind ``sin_ready``.", "Free of any clock. It is synchronized inside the block, so you may drive it from any domain. The raw pin is bounded to 12.5 ns and has no hold check. The core domain runs from the second or third ``core_clk`` edge after the release."
   "``fab_rst_n``", "Asynchronous. It clears the fabric registers at once.", "In step with ``fab_clk``, because it is the AHB-Lite HRESETn and the slave's response flops leave reset at the first ``fab_clk`` edge after it. The release takes the AHB-Lite input budget (10.0 ns max, 0.0 ns min) and is timed by recovery and removal at every flop that it releases in step. The reset synchronizers that it feeds are excluded from that check."

``scan_mode`` bypasses the reset synchronizers, so in ``shift`` both reset pins reach the flops
directly. Hold both high while the chains shift.

In tq-23 the ``fab_rst_n`` release meets recovery and removal at ss, tt and ff, with the worst
removal slack +0.140 ns at ff (run tq-23-pre). In ``shift`` the pin is bounded to 12.5 ns into the
registers' reset pins, and shift meets setup (+1.880 ns) and hold (+0.042 ns) at every corner (run
tq-23-slack).

Scan
====

The block has full scan with 22 chains, each within one clock domain and none longer than 1,000
flops. The bits of ``scan_in`` and ``scan_out`` are mapped as follows, with the lengths found by the
scan shift simulation of the routed top tq-10b (17,880 flops in all).

.. csv-table::
   :header: "``scan_in`` and ``scan_out`` bits", "Clock", "Chain", "Length (flops)"
   :widths: 26 14 34 26

   "4c + k (c = 0 to 3, k = 0 to 3)", "``core_clk``", "chain k of ``u_cluster`` c", "828, 828, 828, 827 in each cluster"
   "16 to 19", "``core_clk``", "top-level core chains 0 to 3", "910, 910, 910, 908"
   "20, 21", "``fab_clk``", "top-level fabric chains 0 and 1, with the crossing-bus stages", "499, 499"

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and both resets at 1, and run each clock at
50 ns. ``scan_mode`` also holds the ADC's control inputs at 0. Change ``scan_in`` after the falling
edge and sample ``scan_out`` before the rising edge. A chain of n flops shows its first bit after n
rising edges of its own clock. The clock gates are opened by ``scan_en``.

``scripts/scan_shift.sh`` (``make scan-shift``) runs this procedure in Icarus on the final
netlists. It shifts the ``core_clk`` chains and then the ``fab_clk`` chains with the other clock
held, 2,464 cycles each, flushes every chain with a marker and random bits, and fails unless every
scan flop of the netlist is found on a chain and the ADC control pins stay at 0. It passed on the
routed top tq-10b. Only the shift is simulated, and no capture patterns are part of the hand-off.

Crossing bus
============

``xbus_out`` repeats ``xbus_in`` two ``fab_clk`` edges later in ``func`` and during either reset.
In ``shift`` the two register stages shift as part of the ``fab_clk`` chains on scan bits 20 and
21 (see Scan). The stages are placed beside the west pins (``u_xbus_west``) and the east pins
(``u_xbus_east``), and the 136 wires between them run on met3 in their own band, clear of the ADC
and the SRAMs. The flops have no reset, so ``xbus_out`` is unknown for the first two cycles after
power-up.

With 8 ns of external delay on each side, the block has 12 ns from ``xbus_in`` to the west stage,
20 ns between the stages and 12 ns from the east stage to ``xbus_out``, each less 0.6 ns of
uncertainty. The flat figures are under Flat timing. Two of the 136 bits have a stage more than
100 um from its edge (own check xbus_placement on tq-10b).

Per-cluster budgets
===================

The cluster's ports are budgeted from the clock edge at its mean register arrival, and
``constraints/rda_cluster.budgets.sdc`` holds those budgets. It is the per-cluster budget to hand
over. The cluster's ``func`` constraints read it, and its ``shift`` constraints repeat the chain
budgets. The budgets were derived from flat timing of cluster-r20b with tq-10b-2 at ss. The outside
of each port keeps its flat use plus 0.5 ns, or half the flat slack where that is less, rounded up
to 0.1 ns, so that a flat miss is shared evenly by both levels.

.. csv-table::
   :header: "Group", "Ports", "Input or output delay, max / min (ns)"
   :widths: 20 45 35

   "``trk_in``", "``trk_in``", "4.1 / 0.0"
   "``trk_out``", "``trk_out``", "8.2 / -0.3"
   "``cw``", "``cw_in``, ``cw_valid``", "3.9 / 0.0"
   "``cfg_in``", "``cfg_we``, ``cfg_addr``, ``cfg_wdata``", "3.5 / 0.0"
   "``cfg_rdata``", "``cfg_rdata``", "5.5 / -0.3"
   "``mem_rdata``", "``mem_rdata0``, ``mem_rdata1``", "10.6 / 0.0"
   "``mem_write``", "``mem_wdata``, ``mem_wvalid``, ``mem_wacc``", "10.6 / 0.0"
   "``core_rst_n``", "``core_rst_n``", "5.0 / 0.0"
   "``scan_in``", "``scan_in``", "12.1 / 0.0"
   "``scan_out``", "``scan_out``", "17.7 / 0.0"

The bus hop takes 3.9 ns to launch, 0.2 ns in the channel, 8.0 ns to capture and 0.4 ns of
uncertainty, 12.5 ns in all. Flat at ss it takes 4.260 ns, 0.029 ns and 8.341 ns, so the hop misses
by 0.530 ns counted from mean arrivals, and each cluster half is about 0.27 ns over its share.

``make budget-check`` compares every budget with the flat figures at each of the four instances at
ss and ff, and fails where one is broken. The table is its output on the run of Flat timing. Times are
in ns from each instance's mean clock arrival, late for setup and early for hold. Each cell gives the
flat arrival, the flat required time and the margin. The margin is the budget less the flat arrival
for an input, and the flat required time less the cluster's share of the period for an output, so
a negative margin is a broken budget.

.. csv-table::
   :header: "Group", "Mode", "Corner", "Check", "Budget", "``u_cluster0``", "``u_cluster1``", "``u_cluster2``", "``u_cluster3``"
   :widths: 11 7 7 7 8 15 15 15 15

   "``trk_in``", "func", "ss", "setup", "4.10", "2.986 / 3.486 / +1.114", "4.266 / 3.759 / -0.166", "4.289 / 3.759 / -0.189", "4.264 / 3.759 / -0.164"
   "``trk_in``", "func", "ss", "hold", "0.00", "1.206 / -1.316 / +1.206", "1.182 / -1.253 / +1.182", "1.202 / -1.151 / +1.202", "1.180 / -1.254 / +1.180"
   "``trk_in``", "func", "ff", "setup", "4.10", "1.151 / 9.542 / +2.949", "1.234 / 9.513 / +2.866", "1.228 / 9.475 / +2.872", "1.232 / 9.514 / +2.868"
   "``trk_in``", "func", "ff", "hold", "0.00", "0.465 / -0.353 / +0.465", "0.362 / -0.361 / +0.362", "0.356 / -0.324 / +0.356", "0.360 / -0.362 / +0.360"
   "``trk_out``", "func", "ss", "setup", "8.20", "4.260 / 3.753 / -0.147", "4.260 / 3.730 / -0.170", "4.260 / 3.755 / -0.145", "4.257 / 10.340 / +6.440"
   "``trk_out``", "func", "ss", "hold", "-0.30", "1.177 / -1.258 / +1.608", "1.177 / -1.177 / +1.527", "1.177 / -1.258 / +1.608", "1.173 / 0.226 / +0.124"
   "``trk_out``", "func", "ff", "setup", "8.20", "1.230 / 9.509 / +5.609", "1.230 / 9.478 / +5.578", "1.230 / 9.512 / +5.612", "1.229 / 11.674 / +7.774"
   "``trk_out``", "func", "ff", "hold", "-0.30", "0.359 / -0.365 / +0.715", "0.359 / -0.321 / +0.671", "0.359 / -0.363 / +0.713", "0.357 / 0.245 / +0.105"
   "``cw``", "func", "ss", "setup", "3.90", "2.404 / 4.466 / +1.496", "1.792 / 4.484 / +2.108", "2.765 / 4.449 / +1.135", "3.342 / 4.381 / +0.558"
   "``cw``", "func", "ss", "hold", "0.00", "0.736 / -0.508 / +0.736", "0.290 / -0.586 / +0.290", "0.594 / -0.541 / +0.594", "0.640 / -0.507 / +0.640"
   "``cw``", "func", "ff", "setup", "3.90", "0.840 / 10.319 / +3.060", "0.640 / 10.322 / +3.260", "0.944 / 10.313 / +2.956", "1.280 / 10.288 / +2.620"
   "``cw``", "func", "ff", "hold", "0.00", "0.309 / -0.069 / +0.309", "0.163 / -0.069 / +0.163", "0.264 / -0.069 / +0.264", "0.273 / -0.069 / +0.273"
   "``cfg_in``", "func", "ss", "setup", "3.50", "4.927 / 2.097 / -1.427", "4.025 / 2.098 / -0.525", "3.805 / 2.058 / -0.305", "4.464 / 2.059 / -0.964"
   "``cfg_in``", "func", "ss", "hold", "0.00", "1.897 / -0.087 / +1.897", "0.958 / -0.069 / +0.958", "0.913 / -0.052 / +0.913", "1.559 / 0.040 / +1.559"
   "``cfg_in``", "func", "ff", "setup", "3.50", "1.635 / 9.049 / +1.865", "1.355 / 9.050 / +2.145", "1.303 / 9.046 / +2.197", "1.493 / 9.046 / +2.007"
   "``cfg_in``", "func", "ff", "hold", "0.00", "0.698 / 0.010 / +0.698", "0.364 / 0.017 / +0.364", "0.346 / 0.021 / +0.346", "0.530 / 0.046 / +0.530"
   "``cfg_rdata``", "func", "ss", "setup", "5.50", "6.866 / 7.037 / +0.437", "6.846 / 8.048 / +1.448", "6.846 / 8.053 / +1.453", "6.906 / 6.372 / -0.228"
   "``cfg_rdata``", "func", "ss", "hold", "-0.30", "1.013 / -0.780 / +1.130", "1.009 / -0.247 / +0.597", "1.010 / -0.228 / +0.578", "1.035 / -1.088 / +1.438"
   "``cfg_rdata``", "func", "ff", "setup", "5.50", "1.782 / 10.613 / +4.013", "1.776 / 11.037 / +4.437", "1.776 / 11.031 / +4.431", "1.796 / 10.349 / +3.749"
   "``cfg_rdata``", "func", "ff", "hold", "-0.30", "0.337 / -0.068 / +0.418", "0.336 / 0.157 / +0.193", "0.336 / 0.152 / +0.198", "0.343 / -0.099 / +0.449"
   "``mem_rdata``", "func", "ss", "setup", "10.60", "10.935 / 10.329 / -0.335", "9.798 / 10.180 / +0.802", "9.660 / 10.162 / +0.940", "9.434 / 10.208 / +1.166"
   "``mem_rdata``", "func", "ss", "hold", "0.00", "1.222 / -0.009 / +1.222", "0.820 / -0.041 / +0.820", "1.087 / -0.014 / +1.087", "1.143 / -0.006 / +1.143"
   "``mem_rdata``", "func", "ff", "setup", "10.60", "7.961 / 11.549 / +2.639", "7.789 / 11.512 / +2.811", "7.825 / 11.508 / +2.774", "7.715 / 11.518 / +2.885"
   "``mem_rdata``", "func", "ff", "hold", "0.00", "0.481 / 0.050 / +0.481", "0.333 / 0.047 / +0.333", "0.411 / 0.054 / +0.411", "0.418 / 0.052 / +0.418"
   "``mem_write``", "func", "ss", "setup", "10.60", "1.888 / 1.294 / -0.206", "1.888 / 2.361 / +0.861", "1.888 / 2.681 / +1.181", "1.888 / 2.749 / +1.249"
   "``mem_write``", "func", "ss", "hold", "-0.40", "0.790 / -0.026 / +0.477", "0.790 / -0.360 / +0.810", "0.790 / -0.126 / +0.576", "0.790 / 0.341 / +0.109"
   "``mem_write``", "func", "ff", "setup", "10.60", "0.581 / 9.191 / +7.691", "0.581 / 9.445 / +7.945", "0.581 / 9.541 / +8.041", "0.581 / 9.546 / +8.046"
   "``mem_write``", "func", "ff", "hold", "-0.40", "0.256 / 0.181 / +0.269", "0.255 / 0.057 / +0.393", "0.255 / 0.141 / +0.309", "0.255 / 0.231 / +0.219"
   "``core_rst_n``", "func", "ss", "setup", "5.00", "4.476 / 6.155 / +0.524", "3.408 / 6.256 / +1.592", "3.436 / 6.259 / +1.564", "4.337 / 6.203 / +0.663"
   "``core_rst_n``", "func", "ss", "hold", "0.00", "4.032 / -1.373 / +4.032", "3.065 / -1.283 / +3.065", "3.091 / -1.285 / +3.091", "3.906 / -1.337 / +3.906"
   "``core_rst_n``", "func", "ff", "setup", "5.00", "1.617 / 10.043 / +3.383", "1.263 / 10.047 / +3.737", "1.260 / 10.046 / +3.740", "1.560 / 10.043 / +3.440"
   "``core_rst_n``", "func", "ff", "hold", "0.00", "1.454 / -0.458 / +1.454", "1.133 / -0.455 / +1.133", "1.131 / -0.455 / +1.131", "1.402 / -0.458 / +1.402"
   "``scan_in``", "shift", "ss", "setup", "12.10", "11.294 / 47.867 / +0.806", "11.162 / 47.788 / +0.938", "11.599 / 47.750 / +0.501", "11.526 / 47.711 / +0.574"
   "``scan_in``", "shift", "ss", "hold", "0.00", "0.263 / 0.003 / +0.263", "0.316 / -0.138 / +0.316", "0.429 / -0.129 / +0.429", "0.333 / -0.152 / +0.333"
   "``scan_in``", "shift", "ff", "setup", "12.10", "10.444 / 49.041 / +1.655", "10.467 / 49.036 / +1.633", "10.591 / 49.015 / +1.509", "10.589 / 48.990 / +1.511"
   "``scan_in``", "shift", "ff", "hold", "0.00", "0.118 / 0.064 / +0.118", "0.135 / 0.046 / +0.135", "0.175 / 0.053 / +0.175", "0.141 / 0.051 / +0.141"
   "``scan_out``", "shift", "ss", "setup", "17.70", "1.615 / 36.624 / +4.724", "1.612 / 33.651 / +1.751", "1.615 / 36.196 / +4.296", "1.647 / 32.426 / +0.526"
   "``scan_out``", "shift", "ss", "hold", "0.00", "0.852 / -0.927 / +0.977", "0.852 / -2.155 / +2.205", "0.859 / -0.819 / +0.869", "0.859 / -3.139 / +3.189"
   "``scan_out``", "shift", "ff", "setup", "17.70", "0.478 / 38.574 / +6.674", "0.477 / 37.712 / +5.811", "0.478 / 38.439 / +6.539", "0.493 / 37.336 / +5.436"
   "``scan_out``", "shift", "ff", "hold", "0.00", "0.271 / -0.292 / +0.342", "0.271 / -0.612 / +0.662", "0.271 / -0.273 / +0.323", "0.271 / -1.122 / +1.172"

Thirteen budgets are broken, all at ss: ``trk_in`` at ``u_cluster1`` to ``u_cluster3`` (by up to
0.189 ns), ``trk_out`` at ``u_cluster0`` to ``u_cluster2`` (up to 0.170 ns), the configuration
inputs at all four (up to 1.427 ns), ``cfg_rdata`` at ``u_cluster3`` (0.228 ns), and ``mem_rdata``
and the memory write at ``u_cluster0`` (0.335 ns and 0.206 ns). The budgets are therefore not
confirmed by flat timing. Note also that the table was made with a ``-min`` output delay of -0.4 ns
on the memory write, where the file now gives 0.0 ns, and that row has not been checked again.

Flat timing
===========

``make flat-timing-routed FLAT_CLUSTER_RUN=build/so/cluster-r20b FLAT_TOP_RUN=build/so/tq-10b-2``
times both levels as one netlist, each cluster placed four times with its own extracted parasitics
and the top's around them, in ``func`` and ``shift`` at ss, tt and ff. ``make flat-timing`` does the
same on the outputs of ``make signoff``. The figures below are from that run, worst over the four
clusters or the three channels where a group has several, and any negative figure is a miss.

.. csv-table::
   :header: "Group", "Check", "ss", "tt", "ff"
   :widths: 40 12 16 16 16

   "Bus hop, ``u_cluster0`` to ``u_cluster1``", "setup", "-0.137", "5.890", "8.379"
   "Bus hop, ``u_cluster1`` to ``u_cluster2``", "setup", "-0.260", "5.828", "8.347"
   "Bus hop, ``u_cluster2`` to ``u_cluster3``", "setup", "-0.133", "5.892", "8.381"
   "Bus hop, all three channels", "hold", "2.359", "1.165", "0.704"
   "Control word, distribution stage", "setup", "6.614", "9.210", "10.366"
   "", "hold", "0.726", "0.302", "0.145"
   "Control word, entry into the cluster", "setup", "1.546", "7.117", "9.158"
   "", "hold", "1.435", "0.710", "0.455"
   "Control word, SRAM read", "setup", "2.994", "4.126", "4.573"
   "", "hold", "7.636", "7.105", "6.914"
   "Memory read, SRAM into the cluster", "setup", "0.046", "2.462", "3.652"
   "", "hold", "7.370", "7.030", "6.924"
   "Memory write, cluster into the SRAM", "setup", "0.833", "6.619", "8.973"
   "", "hold", "0.643", "0.231", "0.093"
   "Memory forward, write to a read of the same word", "setup", "-0.322 (``u_cluster0``)", "5.929", "8.706"
   "", "hold", "1.586", "0.759", "0.453"
   "ADC capture, ``dout0``, ``dout1`` and ``drdy``", "setup", "5.645", "5.767", "5.778"
   "", "hold", "4.019", "4.435", "4.635"
   "ADC control inputs", "setup", "1.501", "5.669", "7.295"
   "", "hold", "4.374", "1.437", "0.340"
   "Crossing bus, ``xbus_in`` to the west stage", "setup", "6.200", "8.670", "9.706"
   "", "hold", "0.858", "0.500", "0.316"
   "Crossing bus, between the stages", "setup", "14.001", "16.218", "17.291"
   "", "hold", "2.257", "1.265", "0.821"
   "Crossing bus, east stage to ``xbus_out``", "setup", "3.507", "7.176", "8.801"
   "", "hold", "2.527", "1.437", "0.935"
   "``func``, ``core_clk``", "setup", "-1.390", "2.462", "3.652"
   "", "hold", "0.180", "0.003", "0.024"
   "``func``, ``fab_clk``", "setup", "2.964", "6.075", "7.439"
   "", "hold", "0.356", "0.112", "0.030"
   "``func``, reset recovery", "setup", "1.679", "6.452", "8.425"
   "``shift``, ``core_clk``", "setup", "18.796", "21.212", "22.402"
   "", "hold", "0.180", "0.003", "0.024"
   "``shift``, ``fab_clk``", "setup", "31.507", "35.176", "36.801"
   "", "hold", "0.356", "0.112", "0.030"

The ``core_clk`` miss at ss in ``func`` covers 990 endpoints (TNS -592.4 ns), and the worst lies
inside ``u_cluster1``, from a register-file entry into a MAC accumulator, which is the cluster's own
routed miss. The bus hop misses on the path from ``g_alu[2]``'s result into the next cluster's
``g_mac[0]`` accumulator. This run was made before the reset synchronizers were excluded from
the removal check, so it shows a removal miss of -0.412 ns at ss at the fabric release
synchronizer. Every pin of the ADC is timed.

Hand-off views
==============

``make handoff`` runs ``make signoff`` and then writes and checks the views, so it rebuilds both
levels from the checkout and takes hours. To write the views again from sign-off runs that already
exist, give their folders:

.. code-block:: sh

   make handoff-views handoff-check HANDOFF=build/handoff-try \
     SIGNOFF_CLUSTER_OUT=build/so/cluster-r20b SIGNOFF_TOP_OUT=build/so/tq-10b-2

``handoff-views`` writes one folder for each level and one for the ADC, and a ``MANIFEST.tsv`` that
lists every file with its size, SHA-256, commit and source. ``handoff-check`` reads each view back
with OpenROAD, OpenSTA and KLayout and fails on a missing, truncated or unreadable view. On
cluster-r20b and tq-10b-2 both steps passed and wrote 29 files into ``build/handoff-try``.

.. csv-table::
   :header: "View", "Files for each level", "Content"
   :widths: 12 38 50

   "GDS", "``rda.gds``, ``rda_cluster.gds``", "The top with the four clusters and the SRAMs merged. The ADC is an empty cell, to be replaced by the analog team's layout at chip merge."
   "LEF", "``rda.lef``, ``rda_cluster.lef``", "Abstract with its signal pins (507 at the top, 504 in the cluster) and supply pins, obstructed over the whole outline."
   "Liberty", "``rda_<corner>.lib`` and the same for ``rda_cluster``", "Timing model at the ports in ``func``, with the clock tree paths of Clocks, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95."
   "Netlist", "``rda.v``, ``rda.pg.v`` and the same for ``rda_cluster``", "Verilog of the routed block, without and with supply pins."
   "SPEF", "``rda_<corner>.spef`` and the same for ``rda_cluster``", "Extracted parasitics of each level at each of the three corners, from its sign-off run."
   "SDC", "``rda.func.sdc``, ``rda.shift.sdc`` and the same for ``rda_cluster``", "The block's constraints in each mode, written out in full."
   "ADC", "``dual_adc12`` folder", "The ADC views of ``views/dual_adc12``."

The cluster's views are needed only for flat analysis, because the top's views already contain
the clusters. Note that the views in ``build/handoff-try`` were written before the current
constraints (the exclusion of the reset synchronizers and the memory-write hold budget), so write
them again before you use them.

Open items
==========

Each open item stands in ``signoff/pending`` with its figure, its cause and the run that gave it.
The lines below give each one in short, grouped by kind, with the figure and run that pending
holds.

Routing and layout:

* ``cluster_routing``: the cluster's detailed route stops after fourteen passes at 1,893 violations
  where tracks, operand taps and drive multiplexers meet (cluster-r20).
* ``top_routing``: the top's detailed route leaves 1,514 violations after ten passes, mostly over
  ``ram_unit0``, whose cells are piled against its SRAM (tq-14).
* ``routing_eco``: the routing ECO repairs hold and setup but not slew or capacitance on the routed
  database, and it is off at the top, because its single router pass on tq-14 left 2,661
  violations against the 1,514 that it started from.
* ``rda_cluster:routing``, ``rda:routing``: 2,841 violations after fourteen passes in the middle of
  the cluster (cluster-r26), and 1,461 router markers with 310 shorts between nets at the top
  (tq-25n).
* ``rda_cluster:drc``, ``rda:drc``: 891 deck violations in the cluster's GDS (cluster-r26) and
  1,230 in the top's (tq-23), where the detailed routes did not converge.
* ``rda_cluster:lvs``, ``rda:lvs``: 72 shorts in the cluster (cluster-r26), and 41 shorts and 14
  faults at the cluster instances' edges at the top (tq-23), from the same routes.
* ``rda_cluster:antenna``, ``rda:antenna``: 102 nets in the cluster (cluster-r26), whose repair
  after detailed routing is off while its route is unconverged, and 642 at the top (tq-25n), which
  the repair on the global route had taken to 7 and the detailed route took over the rule again.

Timing:

* ``flat_timing``: with cluster-r26 and tq-23, the bus hop misses setup at ss by 1.725, 1.840 and
  1.732 ns, ``core_clk`` by 2.445 ns over 1,114 endpoints inside the clusters, and the memory reads
  of ``u_cluster2`` and ``u_cluster3`` by 0.503 and 0.626 ns; hold misses by up to 0.161 ns in func
  and 0.665 ns in shift at ss inside the clusters, and by 0.050 ns at ff at the ADC's ``en``; the
  judge of ``fab_rst_n``'s bound into ``core_clk`` finds no path.
* ``budgets``: on the same flat run 18 budgets break, among them the configuration inputs by up to
  1.427 ns and the memory write's hold budget of 0.0 ns by up to 0.291 ns at ss.
* ``rda_cluster:slack``: setup misses at ss by 2.833 ns (``cfg_addr[2]`` into an ALU context's read
  word) and the ``trk_out`` output budget by 1.863 ns, and hold by 0.488 ns at ss and 0.199 ns at
  ff on ``scan_in[0]``, which the routing ECO would repair (cluster-r26).
* ``rda:slack``: setup misses at ss by 1.263 ns from the core clear synchronizer's output through
  the FIFO's valid flag into ``u_ramunit0/load_valid_q``, and hold by 0.036 ns at ff at the ADC's
  ``en`` (tq-25n).

Clocks and electrical:

* ``top_clock_tree``: the 16,882 core registers spread 1.227 ns at ss, though the cluster pins
  agree within 38 ps (tq-10b with cluster-r20b).
* ``rda_cluster:clocks``: the cluster's port registers spread 0.940 ns at ss, and 97 clock pins
  reach up to 306 ps of slew at tt (cluster-r26).
* ``clock_cluster``: the project's own check finds 347 track and 93 control and memory port
  registers more than 0.1 ns from the mean arrival at ss (cluster-r20).
* ``rda:clocks``: 14 clock pins reach up to 545.6 ps of slew at tt (tq-25n).
* ``rda_cluster:electrical``, ``rda:electrical``: 591 slew and 88 capacitance pins at ss in the
  cluster (cluster-r26), on wires lengthened by its unconverged route, and 864 slew pins at ss at
  the top (tq-25n), on long nets that the antenna diodes load after the last slew repair.

Levels:

* ``rda:levels``: the cluster's own run is not signed off (cluster-r26: SIGNOFF FAIL), so the top's
  levels item cannot pass.
