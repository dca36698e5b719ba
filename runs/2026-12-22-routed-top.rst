============================================
Routed top, cluster route passes and the ECO
============================================

The machine was replaced again, so both levels were rebuilt from committed files: the cluster as
cluster-r20 and the top as tq-6. Placement, trees and global routing ran on 4 threads, detailed
routing on 8 (cluster) and 7 (top) threads side by side.

ADC ground bars (commit bd7f58e)
================================

tq-5 stopped in the supply check before detailed routing. After the macro-grid fix of 15bb529,
pdngen and ``check_power_grid`` on the top floorplan still read::

    [WARNING PSM-0038] Unconnected shape on net VSS at (200.100um, 170.880um) - (620.100um, 180.880um), layer: met5.
    [WARNING PSM-0038] Unconnected shape on net VSS at (200.100um, 250.880um) - (620.100um, 260.880um), layer: met5.
    [WARNING PSM-0038] Unconnected shape on net VSS at (200.100um, 330.880um) - (620.100um, 340.880um), layer: met5.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The ADC's VSS pin is three met5 bars across the macro. The core's met5 VSS straps at y 165.68,
247.28 and 328.88 um lie within pdngen's spacing of those bars, so pdngen cut them 7 um short of the
ADC on both sides, and no strap touched a bar. ``top_supply_pins.tcl`` now joins each bar at both
ends to the nearest cut VSS strap with a met5 patch, and stops with an error if a patch would come
within 1.6 um of a VDD or VDDA shape. On the same floorplan ``check_power_grid`` then read VDD, VSS
and VDDA connected, and tq-6's supply check before detailed routing passed.

Cluster: fourteen route passes (cluster-r20, flow of commit 4cde840)
=====================================================================

cluster-r20 repeated cluster-r19 exactly up to the end of the eighth pass (registers 3.039 to
3.813 ns after the balance, global route 2,602,521 um without overflow, repair to -0.075 ns). The
router then went on to fourteen passes::

    [INFO DRT-0199]   Number of violations = 54357. 38656. 36590. 21150. 15283. 12164. 10185. 8855.
                                             7475. 5753. 3491. 2728. 2170. 1893.

The route took 3 h 21 min: about an hour for the first eight passes and 2 h 20 min for the last six
(the fourteenth alone 38 minutes).

The routing ECO then read -1.529 ns setup and -0.043 ns hold with its own extraction, chose 50
endpoints for hold cells (13 more kept their misses for want of setup slack), and, with the change
of commit 4cde840, dropped the wires of 551 nets: those of the new cells and of 273 unchanged cells
within 3 um of them, clock nets aside. Its detailed route stopped again, on the same pin as in
cluster-r19::

    [ERROR DRT-1231] Pin g_mac\[3\].u_context/u_contexts/g_context\[4\].u_context/value\[6\]$_DFF_PN0_/RESET_B does not have access point

So the old wires around the pin are not what blocks it. The run was finished from the same routed
database with ``ECO_REPAIR=0`` (variant ``noeco``, whose results were copied to the base results),
and the ECO's fault stays open: it has yet to find what takes that pin's access points, or to drop
that cell's own nets and retry.

Top: placement to GDS (tq-6, flow of commit 4cde840)
====================================================

The top was placed with cluster views written from cluster-r20's clock-tree database, one corner a
session (the abstract is the same file as the placed one). Its tree put the four cluster clock pins
at 2.847 to 2.850 ns at ss with placement estimates, the cluster registers at 5.795 ns (the view's
insertion 2.947 ns), the north top registers at a mean 5.781 ns and the south ones at 5.300 ns.
The tree and its repair took 4 min 53 s.

Global routing (20 congestion iterations and the restarts, 30 min 46 s) left::

    met1 3,825  met2 5,475  met3 861  met4 580  met5 871  total 11,612 overflow, 6,580,495 um

Repair after it ended at -3.205 ns on ``scan_out[4]`` (the flow's SDC still times scan ports in
func mode) with hold +0.053 ns. Binned in 200 um squares, 7,549 of the congestion report's overflow
lie in x 1,400 to 2,600 um and y 0 to 1,100 um: around and over the east control SRAM
(``u_seq/u_cwmem1``, x 2,148 to 2,627, y 51 to 449 um), in the gap between the control SRAMs, and
up the centre channel of the cluster row. The window x 2,000 to 2,400, y 0 to 600 um holds 1,021
sequencer and 939 register-bank cells, while the south band east of the east control SRAM holds
almost none: the register bank's group move (``top_bands.tcl``) keeps it beside the sequencer.

Detailed routing with six passes (the committed setting) took 39 minutes::

    [INFO DRT-0199]   Number of violations = 84387. 42628. 40710. 18780. 13857. 11861.

Of the 11,861, 2,402 are met5 shorts, 2,309 met3, 2,062 met4, 1,667 met1 and 1,557 met2 shorts, and
1,810 spacing violations. 10,100 of them lie in x 1,800 to 2,600, y 0 to 600 um, the same window
as the overflow. A trial with twelve passes (variant ``long``, same database) reached 10,891,
10,326, 10,094, 9,552 and 8,292 in passes 7 to 11, each taking 10 to 14 minutes, and was stopped
for time; it is not used. The routed top's slack with its own extraction before fill (the flow's
SDC, scan ports timed) was -3.944 ns setup, TNS -93.67 ns, and hold +0.036 ns.

The fix for the next run is in the floorplan: give the register bank the empty south band east of
the east control SRAM and keep the sequencer in the gap, so that the window's two 1,000-cell groups
no longer share it.

Sign-off of cluster-r20
=======================

``signoff run signoff/rda_cluster.toml`` (both modes, every corner, 11 minutes on 8 jobs) ends
SIGNOFF OPEN with every miss on the pending list. Against cluster-r19:

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-r19 (8 passes)
     - cluster-r20 (14 passes)
   * - Router markers in sign-off
     - 8,392
     - 1,809 (855 met1 and 216 met2 shorts, 607 met1 and 122 met2 spacing)
   * - Net shorts in the routing check
     - not recorded
     - 401
   * - Deck DRC violations
     - 1,935
     - 620 (m1.2 510, m2.2 82)
   * - LVS shorts
     - 103
     - 72
   * - Antenna nets
     - 87
     - 83
   * - Setup at ss
     - -1.571 ns, 276 endpoints
     - -1.571 ns, 272 endpoints (cw_in[62] to u_decode)
   * - Output budget at ss
     - -0.825 ns
     - -0.837 ns (cfg_rdata[8])
   * - Hold at ff
     - -0.026 ns, 16 endpoints
     - -0.026 ns, 16 endpoints (mem_rdata1 into u_mem_port, no ECO)
   * - Clock port skew at ss / clock slew at tt
     - 0.564 ns / 298 ps
     - 0.564 ns / 298 ps

IR drop (0.010% on VDD, 0.009% on VSS, fed at the met4 pins), power (18.65 mW on the filter run at
tt), bench (16 MACs a cycle), coverage, mutants, equivalence, gate simulation and the timing
constraints checks pass.

Sign-off of tq-6
================

``signoff run signoff/rda.toml`` on tq-6's GDS, with cluster-r20's views (written one corner a
session from its final database) and GDS, ran 35 minutes on 8 jobs and ended SIGNOFF FAIL, the
top's first run at layout. Its items were not on the pending list, and are now::

    SIGNOFF FAIL rda (not signed off): 18 passed; failed: structure, crossings, routing, antenna,
    drc, lvs, slack, clocks, electrical, sdc, constrained, levels

- Passed: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, placement, macros,
  grid (with the ADC's VSS patches), parasitics, corners, exceptions, power (129.5 mW on the filter
  run) and IR drop (0.54% on VSS at a RAM-unit SRAM, 0.53% on VDD, 0.035% on VDDA at the ADC).
- Routing 11,121 markers and 1,608 net shorts, DRC 2,461 deck violations (m1.2 835, m5.2 466, m3.2
  465, m2.2 343), LVS 80 shorts and 1,202 wires touching the inner metal of the control SRAMs and
  clusters at their edges, 2,258 antenna nets: all from the unconverged route around the east
  control SRAM, with the top's antenna repair off.
- Setup at ss: -1.783 ns in func (83 of 11,838 endpoints, from the core clear synchroniser into
  ``u_seq/in_reserved[5]``), -1.247 ns in shift (``fab_rst_n`` into the same register); hold met.
- Electrical: 1,086 slew and 171 capacitance pins over at ss.
- clocks, sdc and constrained could not run::

      [[timing.analog_port]] adc_ain0 matches no port that meets only macros or pads

  Port buffering had put ``sky130_fd_sc_hd__buf_4 input989`` between ``adc_ain0`` and the ADC,
  and ``input990`` on ``adc_ain1``. A new hook before global placement (``top_analog_ports.tcl``)
  marks both nets dont-touch. On tq-6's database before global placement ``buffer_ports`` then
  left both ports on ``u_adc``, and without the mark it buffered them; the top has not been run
  again with it.
- structure: 9 AHB-Lite inputs that the slave does not read were not listed under [[allow]]. They are
  now (burst, protection, lock and HTRANS bit 0, as the bridge decodes HTRANS bit 1 only), and
  ``signoff run signoff/rda.toml --only structure`` on tq-6 then passes; with only the first three
  listed it still failed on ``ahb_htrans[0]``.
- crossings: 3,720 crossings without a [[crossing]] entry; the schemes (synchronisers for the
  FIFO pointers, the bridge handshake and the interrupt, reset synchronisers, qualified FIFO and
  bridge words) are still to be written from the run's drafts.
- levels: the cluster's own run is OPEN.

Flat timing (``make flat-timing`` on both sign-off runs)
========================================================

Both final netlists, linked, with each level's sign-off extraction (the cluster's read once for
each of the four instances), in func at ss:

- Bus hop: -0.130 ns (cluster 0 to 1), -0.256 ns (1 to 2) and -0.133 ns (2 to 3), each on
  ``g_alu[2].u_alu/result[4]`` into the next cluster's ``g_mac[0]`` accumulator; hold across the
  channels +2.35 to +2.44 ns at ss, and met at ff.
- Control word: the entry registers of the four clusters meet setup by 2.54 to 3.55 ns, the
  distribution stage by 6.08 to 7.36 ns and the control SRAM read by 3.56 ns.
- core_clk: WNS -1.872 ns, TNS -658.9 ns over 1,098 endpoints, worst from the register bank's
  ``cfg_addr[0]`` into a cluster context's ``read_word``; fab_clk +2.255 ns; hold met at ss and ff.
- Clock: cluster pins 2.783 to 2.807 ns, cluster registers 5.65 to 6.80 ns (mean 6.24 to 6.26 ns),
  top core registers 5.39 to 6.39 ns (mean 5.86 ns), skew over all 16,882 core registers 1.413 ns.
- Shift at ss: one path misses by 1.247 ns, ``fab_rst_n`` into ``u_seq/in_reserved[5]``.

Own checks and scan shift
=========================

``make scan-shift`` flushed a pattern through the cluster's 4 chains (3,311 flops) and the top's 22
chains (17,880 flops with the four clusters): PASS. ``make own-checks`` on both final databases:
control-word latency 4 cycles, channel widths 29.7 um, 384 track nets straight across the channels
on met3, ADC keep-out and no signal or supply shape on met1 to met4 over the ADC (29,141 routed
nets), floorplan and scan targets pass. It fails on the crossing-bus stages (136 bits with a stage
up to 274 um from its edge, limit 100), on the cluster's port registers (347 track and 93 control
registers more than 0.1 ns from the mean at ss), and the top clock report crashed (signal 11 in
OpenSTA's pin arrival on the final database), which counts as a failure. The utilization check
counted the routed database's filler and decap spacers (100%); it now leaves spacer cells out and
reads 63.4% for the cluster and 11.7% for the top.
