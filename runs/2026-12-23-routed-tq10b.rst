=============================================
The routed top of tq-10b and its sign-off
=============================================

tq-10 (flow of commit de98d69) ended global routing at 41 overflow, but its detailed route had not
finished when the previous session ended. This record covers where that route spent its time, a
placement fix that was tried and reverted (tq-11), the ten-pass route that reached GDS (tq-10b),
and the whole sign-off run, flat timing and own checks of that GDS.

Where the detailed route spent its time
=======================================

The router's own lines for the thirteenth pass of tq-10 (7 threads) show the pattern of every pass
after the tenth: 90% of the work is done in about 18 minutes, and the last tenth takes the rest on
one thread::

    [INFO DRT-0195] Start 12th optimization iteration.
        Completing 90% with 1043 violations.
        elapsed time = 00:18:29, memory = 4102.17 (MB).
        Completing 100% with 1043 violations.
        elapsed time = 00:49:51, memory = 4102.17 (MB).
    [INFO DRT-0267] cpu time = 00:52:34, elapsed time = 00:49:51, ...

The router's report after ten passes (``5_route_drc.rpt-10.rpt``, 1,757 violations: 1,087 shorts,
664 spacing, 6 cut) was binned in 200 x 100 um squares: 1,278 lie at x 800 to 1,000 um and
y 1,300 to 1,400 um, 299 just south of it and 142 more west of it. That is the RAM-unit band under
ram_unit0's SRAM (x 229 to 912 um from y 1,400 um). The placement there, binned in 50 x 25 um
squares from the global-route database, reaches 85 to 99% of the row area at x 750 to 900 um,
where the other three RAM units stay at 40 to 70%. The placement hook's own line says why::

    ram_unit0         3638 cells,  2020 moved as one group by (-217 0) um at scale 1.15, 393 pushed, peak bin 88% at (800 1300)

Global placement put half of ram_unit0 in the gap east of its SRAM, which belongs to ram_unit1's
box, and the hook moved that half west as one group. The cells that had stood beside the SRAM
then landed on it and were pushed to its south edge, where the legalizer packed them.

A fix that was reverted (tq-11)
===============================

Commit 597dfe3 added a step to the hook that moves the cells of a moved group out of 25 um squares
above 60% to the nearest square of the box with room. tq-11 reran placement from tq-10's
``3_2_place_iop.odb``::

    ram_unit0          583 cells spread out of full 25 um squares, 0 found no room, peak 102% before and 60% after

The legalized peak there fell from 99% to 71%, but the tree and its repair brought it back to
86%, and global routing over the same 400 x 700 um square (ram_unit0, its SRAM and the north of
u_cluster0) went from 17 to 7,770 overflow after five congestion iterations, and from 4 to 1,311
after fifteen (whole die after fifteen: tq-10 76, tq-11 1,456). Fifteen of the unit's gated clock
nets lost their non-default rule (``GRT-0273``). The run was stopped in global routing, and commit
c7b9d1c reverts the step. The cells were spread without regard to their nets; the cause of the
overflow was not traced further, and the box of ram_unit0 is still to be reworked.

The ten-pass route (tq-10b)
===========================

Passes eleven to thirteen of tq-10 took 28 to 50 minutes each, and fifteen passes left no time for
a sign-off run in one session. Commit 4e0acf7 stops the router after ten passes. tq-10b ran them
from tq-10's global-route database on 7 threads in 1 h 30 min, with the same counts as tq-10 pass
for pass (54,028 after the first, 2,995 after the ninth)::

    [INFO DRT-0199]   Number of violations = 2401.
    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing          5      0      1      0      0      0
    Metal Spacing        0    495      0    233     10      1
    Short                0   1208      3    438      4      3

A second attempt at fifteen passes (tq-10, 8 threads) ran alongside, reached 953 violations after
fourteen passes and was stopped in its last pass to free the cores for the sign-off of tq-10b.

Whole sign-off of tq-10b
========================

``signoff run signoff/rda.toml --record`` on tq-10b (flow of commit 4e0acf7, RTL of commit de98d69,
cluster-r20's GDS and views) ended::

    SIGNOFF FAIL rda (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs,
    slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

The record item failed because its pending row named figures that the run itself then wrote to
``runs/signoff.csv``; the row was removed, every other row updated, and the run repeated as
tq-10b-2, which ended::

    SIGNOFF OPEN rda (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical, levels; not applicable: frozen, rebuilt, faults, record

The misses, all on the pending list:

* slack: setup -0.785 ns at ss in func (39 of 11,838 endpoints, -13.93 ns in all), in ram_unit0's
  address generator, whose wires detour through the unconverged square; the sequencer's stream
  reservation (out_reserved -0.686 ns, in_reserved -0.636 ns) and the stream FIFO's read side
  (-0.509 ns) follow. Hold +0.003 ns.
* routing: 2,212 router markers (1,106 met1 and 391 met2 shorts, 472 met1 and 219 met2 spacing,
  the rest on met3, met4 and cuts) and 587 net shorts, most in the square over ram_unit0.
* drc: 1,160 deck violations (m1.2 864, m2.2 229, then 67 of nine other rules).
* lvs: 68 shorts, and the cluster macro is not shown clean, since its own run is OPEN.
* antenna: 2,351 nets (repair is off at the top).
* clocks: 12 of 4,636 clock pins at 468 ps of slew at tt (u_in_fifo rd_bin).
* electrical: 1,113 slew and 217 capacitance misses at ss (worst u_cluster3/scan_in[0] 4.81 ns).
* levels: the cluster's own run is OPEN.

IR drop 0.59% (10.6 mV on VDD), power 205.6 mW, cell area 354,494 um2, wire 5,419,942 um.

Flat timing and own checks
==========================

``scripts/flat_timing.sh`` with the SPEF of cluster-r20b's and tq-10b's sign-off runs:

* func, ss: core_clk -1.390 ns over 990 endpoints (TNS -592.4 ns), worst inside u_cluster1 (a
  register-file entry into a MAC accumulator: the cluster's own routed miss); fab_clk +2.964 ns.
* bus hop at ss: -0.137, -0.260 and -0.133 ns (g_alu[2] result into the next cluster's g_mac[0]
  accumulator); hold across the channels +2.359 ns at ss, +0.704 ns at ff.
* control word: setup +2.540 ns or more, hold +0.145 ns or more.
* func at ff, shift at ss and ff: pass (core_clk hold +0.024 ns at ff).
* clock: cluster pins 2.683 to 2.721 ns at ss, all 16,882 core registers within 1.227 ns.

``scripts/own_checks.sh``: 37 passed and 6 failed at first. cw_stages stopped without a verdict
(``can't array set "longest": variable isn't array``): channel_wires, which runs first in the same
scope, leaves a scalar of that name. Commit a45621b gives
the stage its own array; rerun alone, cw_stages fails on the distribution stage at 2,216.0 um (read
733.9 um, entry 759.8 um), as on tq-10 after the tree. The other failures are xbus_placement (2 of
136 bits at up to 103.8 um) and clock_cluster (cluster-r20b's port registers up to 0.488 ns from
the mean at ss), all on the pending list. The scan shift simulation flushed all 22 chains
(17,880 flops) of the routed top.
