=====================================
ram_unit0's box, and tq-12 and tq-13
=====================================

Most of tq-10b's routing, DRC and LVS misses lie over ram_unit0, whose cells the placement hook
moves west as one group and legalizes at up to 99% against the SRAM's south edge. Two ways of
placing the unit in its box were tried at placement and global routing (7 threads, cluster views
of cluster-r20).

Fences in the global placer
===========================

The four RAM units were given inclusive regions in the global placer, first over their SRAM and
both gaps (boxes overlapping at the gaps), then as disjoint bands under each SRAM from the middle
of one gap to the middle of the next. Both times the placer warned that each region's target
density was too low for its free area and then diverged::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

as fences did in the earlier top runs (GPL-0304), so the box stays a step of the placement hook.

A wider box (tq-12)
===================

The port 1 address pins of each SRAM are on its east edge and its read word runs down the gap east
of it, while ram_unit0's box ended at the SRAM's east edge. tq-12 (RTL of commit de98d69) let
each unit's box run east to its cluster's east edge. The hook then moved 853 of ram_unit0's cells
one by one instead of 2,020 as one group, and the pile was gone: 25 um squares over the unit peak
at 98% and stay under 80% elsewhere, against 100 to 108% in tq-10. But global routing over the
same square got worse, since the unit now sits at the mouth of the gap that its port 1 wires and
ram_unit1's port 0 logic share:

.. list-table::
   :header-rows: 1

   * - Global route
     - tq-10
     - tq-12
   * - Overflow after 15 iterations, whole die
     - 76
     - 161
   * - of it in x 800 to 1,000 um, y 1,200 to 1,400 um
     - 3
     - 48
   * - Restarts that drop a clock net's non-default rule
     - 2
     - 9
   * - Global route time
     - 7 min
     - 32 min
   * - Final overflow of the first route
     - 76 (41 after repair)
     - 171

Its detailed route also ran behind tq-10b's at every pass (54,142, 27,641, 26,115, 11,611 and
7,704 against 54,028, 26,530, 24,812, 10,149 and 6,200), so it was stopped after five passes and
the box was put back as it was.

tq-13
=====

tq-13 keeps tq-10's box and adds two changes: the RTL of the sequencer's reservation and of the
stream FIFOs' read side, which re-timing of tq-10b showed to be logic-bound (proved equal to the
old RTL by k-induction in commit ee7b06e), and a repair of slew and capacitance after the hold
buffers of the global-route stage, with 20% of margin. Both were reverted (commit 51d2a34) after
its sign-off, below. Its global route ended at 135 overflow
and the final repair fixed 70 slew violations with 34 buffers. The flow's own report after it read
setup -3.06 ns and hold -0.61 ns, on a cluster scan input and the ADC capture's scan path, which
the flow times at the core period since it leaves scan_en free.

Its detailed route started behind tq-10b's and overtook it after the fourth pass; ten passes took
1 h 19 min on 7 threads (with the cluster's ECO and sign-off beside it):

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - tq-10b
     - 54,028
     - 26,530
     - 24,812
     - 10,149
     - 6,200
     - 4,487
     - 3,557
     - 3,220
     - 2,995
     - 2,401
   * - tq-13
     - 60,044
     - 29,451
     - 27,805
     - 12,604
     - 5,829
     - 3,432
     - 2,730
     - 2,340
     - 1,972
     - 1,678

Sign-off of tq-13 (build folder tq-13, constraints of commit f04213a) against tq-10b-2:

.. list-table::
   :header-rows: 1

   * - Item
     - tq-10b-2
     - tq-13
   * - Router markers, net shorts
     - 2,212, 587
     - 1,553, 380
   * - Deck DRC
     - 1,160
     - 961
   * - LVS shorts
     - 68
     - 78
   * - Antenna nets
     - 2,351
     - 2,371
   * - Slew, capacitance pins at ss
     - 1,113, 217
     - 352, 25
   * - Clock slew at tt
     - 468 ps, 12 pins
     - 302 ps, 18 pins
   * - Setup at ss, func
     - -0.785 ns (39 endpoints)
     - -1.725 ns (110 endpoints, TNS -40.76 ns)
   * - Hold, shift
     - met
     - -0.169 ns at ss (scan_in[16] into the ADC capture's strobe flop)

The worst path of tq-13 is the new one::

    12  224.5938    0.7117    2.1045   10.0046 v u_seq/in_needed[4]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
    ...
    22  320.2415    1.3685    1.4836   16.5834 ^ u_seq/place8197/X (sky130_fd_sc_hd__buf_4)
     2   41.3781    0.5949    1.0929   17.6763 ^ u_seq/_2667_/X (sky130_fd_sc_hd__or4_1)
     1   53.4920    1.2751    1.2740   18.9502 v u_seq/_2669_/Y (sky130_fd_sc_hd__nand3_1)
     1   40.5534    1.3515    1.6485   20.5987 ^ u_seq/_2671_/Y (sky130_fd_sc_hd__a21oi_1)
                                      -1.7253   slack (VIOLATED)

The room check now compares the needed registers and its result selects their own next values,
through a reserve signal of fanout 22 and three single-drive gates, so the change that was to
save three gates added a loop of compare, fanout and multiplexer that the routed top could not
close. The module-level estimate (ideal wires) had missed this. The better routing and slew of
tq-13 cannot be credited to the slew repair alone, since the netlist changed too, so the flow went
back with the RTL; the repair is to be tried again on its own.
