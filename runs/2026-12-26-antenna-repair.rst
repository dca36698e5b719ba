========================================================
Antenna gate areas and the top's antenna repair (tq-25n)
========================================================

Runs of the session of 2026-12-26, on a new machine whose build folder started empty. The cluster
was built to its clock tree from the files of commit f96633d (4 threads) and its views written from
that database; the top was built from synthesis to global route on 4 threads and routed on 10.
The cluster was not routed, so no GDS with the cluster's layout exists on this machine, and drc,
lvs, power, ir and the other GDS and whole-run checks were not run on the new top.

Inputs without an antenna gate area
===================================

A measurement of tq-23's GDS that counts the metal and the gates inside the macros found nets over
the antenna rule that check_antennas did not report, for example ``u_in_fifo/wr_gray_synced[3]``
at ``u_in_fifo/_830_/B`` (524 on met1 against 400) and ``clknet_leaf_31_core_clk_north_out_regs``
at a flop's clock in ``u_ramunit1`` (516 on met1). check_antennas protects a net only where the
view of each gate on it gives an ``ANTENNAGATEAREA``.

Every LEF that the top reads was searched for signal inputs without one (a script outside the
repository, run on the flow's copies in the build folder). It found 1,747 signal inputs and four
without a gate area: ``DIODE`` of ``sky130_fd_sc_hd__diode_2`` and ``sky130_ef_sc_hd__fakediode_2``
and the well pins ``VNB`` and ``VPB`` of ``sky130_ef_sc_hd__decap_12``, none of them a gate. The same
script on the kit's SRAM LEF found all 59 inputs without one, which the flow's copies add; on the
committed ADC abstract of commit f96633d it found ``ain0`` and ``ain1``. The ADC abstract now gives
both analog inputs 0.06 um2 on met2, like its other inputs (commit 782b5df).

In tq-25n, check_antennas reads both nets named above within the rule on every layer
(``u_in_fifo/_830_/B``: 43.6 on met1 against 400); the clock leaf of that name drives other flops
than in tq-23.

Order of the repair
===================

Since tq-23 the repair at the start of the detailed-route stage placed diodes only, because with
jumpers its reroute stopped with GRT-0183 on ``clknet_leaf_44_fab_clk``. Probes on tq-25n's saved
global route, each in a session loaded from it (4 threads):

.. list-table::
   :header-rows: 1

   * - Repair
     - Diodes
     - Jumpers
     - Nets over the rule after
   * - diodes, five rounds
     - 19,614
     - 0
     - 45
   * - jumpers, one round, then diodes, same session
     - (2,337 before the stop)
     - 2,591
     - GRT-0183 on ``clknet_leaf_44_fab_clk``
   * - jumpers, two rounds, a global route start and end, then diodes, same session
     - (2,312 before the stop)
     - 2,605
     - GRT-0183
   * - jumpers saved, then diodes in a new session
     - 9,644
     - 2,605
     - 46
   * - diodes, five rounds, then jumpers, two rounds (committed)
     - 19,614
     - 87
     - 7

``clknet_leaf_44_fab_clk`` itself has no antenna violation. 94 nets, the tree's roots, carry a
non-default rule and the leaf does not; taking those rules off did not stop the error. Jumpers put
in at the end of the flow's global-route stage, in that stage's session, saved 44,666 guides marked
congested, and the next session read no global route from them (GRT-0045), so jumpers cannot go in
there. The committed order puts the diodes first and the jumpers after, in the detailed-route
stage's session (commit 782b5df).

tq-25n
======

tq-25n is the top of the files of commit f96633d with commit 782b5df's flow. Its global route ended
at 103 overflow before the repairs, as tq-23's. The repair at the start of the detailed-route stage
put in 11,051, 3,684, 2,382, 1,517 and 980 diodes and 87 jumpers and left 7 nets over the rule.
The detailed route took 1 h 9 min on 10 threads and left after each pass::

    75,416  43,910  40,252  13,480  6,290  4,110  2,881  2,025  1,762  1,439     (tq-23: ... 1,639)

check_antennas then read 642 nets over the rule on the routed wires. Of their 673 failing layers,
528 are on met3, 81 on met2 and 44 on met1, and 607 are held to 400, that is, no diffusion joins
the gate's metal below the failing layer. The repair's estimate on the global route did not see
them.

Sign-off run tq-25n-pre (routing, antenna, slack, clocks, electrical):

.. list-table::
   :header-rows: 1

   * - Check
     - tq-25n
     - tq-23
   * - antenna
     - 642 nets (worst net11369 on met3, 7,596.5 against 4,547.2)
     - 713
   * - routing
     - 1,461 markers, 310 shorts
     - 1,645, 321
   * - setup, func ss
     - -1.263 ns, 74 endpoints, TNS -27.6 ns (core clear into u_ramunit0/load_valid_q)
     - -1.391 ns, 76
   * - hold, func ff
     - -0.036 ns (u_adc_capture/en_q into u_adc/en)
     - -0.050 ns
   * - shift, recovery, removal
     - met (shift setup +1.952 ns, hold +0.038 ns; removal +0.149 ns at ff)
     - met
   * - slew at ss / tt
     - 864 / 170 pins (worst 2.503 ns at place5475/A and its diode)
     - 374
   * - clock slew at tt
     - 14 pins, 545.6 ps
     - 14 pins, 522 ps

The slew misses rose with the diodes, which load long nets after the last slew repair (19,614
against 17,117). The routed picture is ``runs/pictures/top_routed_tq25n.png``.

The antenna ECO on the routed wires (tq-25)
===========================================

The fill stage's ECO (``flow/scripts/eco_repair.tcl``) can now put diodes on the nets that
check_antennas finds on the routed wires, a round at a time (``ECO_ANTENNA_ROUNDS``). On tq-25n's
routed database:

* In the fill stage's session the repair's reroute ran for over 20 minutes, single-threaded, in the
  global router's maze route; it was stopped. With five congestion iterations, ``-allow_congestion``
  and the flow's layer adjustments it took 40 s (probes P1 and P2, with and without the
  adjustments).
* It put in 1,819 diodes for the 873 violations that the repair found, and the router's first pass
  then stopped with DRT-1231 on 16 reset pins. The nets on new or moved cells (873, the nets that
  got diodes) and on straddling pins (37) now lose their wires before the router's passes, as in
  the hold repair: 910 nets.
* Five passes then left 48,062, 17,571, 15,753, 11,986 and 10,881 violations, against 1,439 before
  the round, and 408 nets over the antenna rule.

A probe that kept the wires of the diodes' nets and dropped only the 37 straddling pins' wires
(variant eco2) gave the same counts pass for pass (48,062, 17,571, 15,753) and was stopped after
three passes: the rise comes from the router's passes on the unconverged route, which start again
from its first pass's schedule, not from the dropped wires.

The sign-off of tq-25 (run tq-25-pre, made on variant base before its files were moved aside) read
408 antenna nets, 10,500 router markers and 1,750 shorts, setup -1.404 ns and 906 slew pins at ss.
The round is therefore off at the top (``ECO_ANTENNA_ROUNDS = 0``), and tq-25n (the same route,
filled and finished without the round as variant noeco, then copied to variant base) is the judged
layout.

Not run
=======

* The cluster's route and finish, so no merged GDS: drc, lvs, power, ir, macros and the rest of
  the top's sign-off were not run on tq-25n, and their figures stay tq-23's.
* Flat timing, the scan shift simulation and the project's own checks on tq-25n.
* The burn-down table, whose generator reads the report of every earlier run named on its command
  line, and those reports are not on this machine.
