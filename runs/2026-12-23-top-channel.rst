================================================
Top congestion: the control-SRAM gap and channel
================================================

tq-6 left 11,612 overflow after global routing and 11,861 violations after six detailed-route
passes, both around and over the east control SRAM. This record covers the three top runs that
followed it (tq-7 to tq-9), all with the cluster of cluster-r20 and 7 or 8 threads for routing.

Register bank and views (tq-7)
==============================

The placement log of tq-6 showed where the register bank had gone::

    register_bank     1729 cells,   510 moved as one group by (0 -655) um at scale 1.50, 388 pushed, peak bin 119% at (2050 500)

Its box was the whole south band east of the ADC, so the group stayed where global placement had
left it, beside the sequencer in the 300 um gap between the control SRAMs, at 119% of the free
area in one 50 um square. Over 300 of the bank's nets go to the sequencer, so tq-7 keeps the two
together and widens the gap to 700 um instead. Further changes went into the same run:

* The crossing-bus stages are kept within 80 um of their edges (250 um before, which failed the
  own check's 100 um).
* A group's outline ignores its outermost 5% of cells. A first placement of tq-7 moved
  ``ram_unit3`` 156 um north onto its SRAM because a few of its cells stood in a channel, and 489
  cells pushed off the SRAM piled up at 141%. With the percentile outline the worst square of the
  placement was 74% (``ram_unit0``).
* The cluster views are extracted from the routed cluster at each corner's rules, and each view
  records the registers' mean clock arrival. A first try extracted without reading the result
  back, and the slow view's clock tree path fell to 1.434 to 2.205 ns; the committed script
  writes and reads the SPEF (2.712 to 3.795 ns, mean 3.275 ns, against 2.638 to 3.718 ns from the
  nominal SPEF).

Global routing of tq-7 ended at::

    met1 2,487  met2 3,814  met3 491  met4 653  met5 1,010  total 8,455 overflow, 6,476,084 um

Binned in 200 um squares, the overflow now lay over and beside both control SRAMs (x 1,400 and
2,400 um, y 0 to 600 um) and came from the configuration read data, the control words and the
sequencer's own nets, which run west and east from the gap to every cluster's south pins. Below
the cluster row those nets have met1 to met4 only in the 80 um channel and in the 40 um below the
SRAMs, and met5 over them. The antenna repair of the base run put in 4,320 diodes, and its
incremental reroute was still running after 25 minutes and was stopped; the same database without
antenna repair (variant ``noant``) took 22 minutes. Its detailed route took 61 minutes::

    [INFO DRT-0199]   Number of violations = 70968. 34000. 31655. 15077. 9878. 7134. 5985. 5195.
                                             4824. 4498. 3956. 3317. 3161. 3061. 2982.

A sign-off run of ``noant`` with the timing and logic groups only (not the decks) passed
structure, crossings, corners, parasitics, sdc, constrained and exceptions. The top's clocks, sdc
and constrained checks ran for the first time, since the analog inputs were no longer buffered.

Channel probe (tq-8)
====================

tq-8 was tq-7 with a 120 um channel. Its congestion report after fifteen iterations held 142
overflow against tq-7's 2,247 at the same iteration, so it was stopped and its change went into
tq-9.

Sequencer reservation (tq-9)
============================

Flat timing of tq-7's placed levels, with ideal clocks, failed only inside the sequencer at the
top (12 endpoints) and inside the placed cluster before its repair::

    core_clk       setup    WNS   -2.303 ns  TNS   -176.742 ns    316 violating endpoints, worst u_seq/in_reserved[1]$_SDFF_PP0_/Q -> u_seq/out_reserved[4]$_SDFF_PP0_/D

The reservation counts added the loop's word counts after the late reservation decision and then
decremented the sum. Commit 3ab9310 forms both outcomes ahead of the decision and selects between
them. A Yosys equivalence proof of the old and new sequencer proved all 1,317 points, and the
bench passed. Synthesis merged the selection back into the adders, so the path improved to
-2.049 ns only (tq-9, placed, ideal clocks).

tq-9 has the 120 um channel (commit fb36f29) and this RTL. Its tree put the cluster pins at 2.842
to 2.849 ns and aimed at 6.120 ns for the registers, and the balance reached 6.018 ns north and
6.144 ns south. Global routing ended at::

    met1 48  met2 27  met3 61  met4 5  met5 3  total 144 overflow, 6,220,508 um

An antenna variant of the same database put in 5,136 diodes, and its incremental reroute was
still restarting its congestion iterations ten minutes later, so it was stopped, and the top keeps
antenna repair off.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel (um)
     - Overflow
     - Violations after the route
   * - tq-6
     - 80, gap 300 um
     - 11,612
     - 11,861 (6 passes)
   * - tq-7
     - 80, gap 700 um
     - 8,455
     - 2,982 (15 passes)
   * - tq-9
     - 120, gap 700 um
     - 144
     - 1,186 after twelve of fifteen passes (running)

The route of tq-9 is slower per pass than tq-7's once few violations are left, because a single
worker then holds the last hard region (load average 1.0 on 7 threads). It had 1,186 violations
after twelve passes when this record was written::

    [INFO DRT-0199]   Number of violations = 54463. 27471. 25225. 11836. 7437. 5117. 4343. 3686.
                                             2732. 2336. 1420. 1186.

tq-9 therefore has no GDS or sign-off run yet, and the whole sign-off below is of tq-7.

Sign-off of tq-7
================

``signoff run`` on tq-7's final database and GDS (variant ``noant``, with the views and GDS of
cluster-r20) ended SIGNOFF FAIL, not OPEN, because the pending list was written after it. It
passed lock, size, design, structure, equiv, crossings, placement, parasitics, corners, grid,
power (204.6 mW), bench, coverage, constrained, exceptions, sdc, macros, gatesim, rtl, ir and
mutants. The rtl and equiv checks passed with the sequencer RTL of commit 3ab9310 against tq-7's
netlist, which was synthesized from the RTL before it. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - tq-6
     - tq-7
   * - routing
     - 11,121 markers, 1,608 net shorts
     - 3,040 markers, 180 net shorts
   * - drc
     - 2,461
     - 1,111
   * - lvs
     - 80 shorts, 1,202 wires at macro edges
     - 2 shorts, 947 wires at macro edges
   * - antenna
     - 2,258 nets
     - 2,312 nets
   * - slack
     - setup -1.783 ns (func), -1.247 ns (shift)
     - setup -1.584 ns (func, 66 endpoints); hold -0.404 ns (shift, one scan input)
   * - clocks, sdc, constrained
     - could not run
     - sdc and constrained pass; clocks fails on 12 clock pins of the crossing bus's east stage
       at 303 ps (tt)
   * - electrical
     - 1,086 slew pins
     - 1,051 slew pins, worst behind a hold buffer in the register bank that drives 556 fF

levels fails because cluster-r20 is OPEN, and record because runs/signoff.csv still holds tq-6.

Flat timing of tq-7 with cluster-r20 (both sign-off runs' parasitics) gives the bus hop at -0.124,
-0.237 and -0.131 ns, core_clk setup -1.584 ns over 1,039 endpoints, and hold -0.145 ns at ff on 26
endpoints from ``u_cluster3`` into ``u_io``. The cluster pins arrive within 6 ps, the cluster
registers at a mean 6.20 ns and the top's at 6.435 ns, but the top's spread from 5.728 to 7.642 ns.
The own clock report, which crashed on tq-6, passes the top at both corners (+0.150 ns at ss). The
own checks fail on the cluster's port-register clock spread, as before, and on two crossing-bus
bits whose east stage stands 103.8 um from the edge. The floorplan check of the top was not run on
tq-7, because the committed settings (120 um channel) no longer describe it. Scan shift passes.

What is open
============

* Finish tq-9's route, then its GDS, a whole sign-off run with ``--record``, flat timing and the
  own checks.
* The top's antenna repair stalls in its incremental reroute even at 144 overflow.
* Hold repair after the tree leaves weak buffers on long nets, which break the slew limit after
  routing.
