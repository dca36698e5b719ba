====
Runs
====

Each row is one flow run. Slack is at ss_100C_1v60 with ideal clocks and placement parasitics unless the
stage says otherwise, and area is the standard-cell area without taps. The records named in the last
column give the tool's lines, the diagnosis and the fix. ``signoff.csv`` holds the main figures of the
last whole sign-off run of each level, as ``signoff run --record`` writes them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14 9 9 7 9 7 13 12

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - cluster-r1
     - cluster
     - 1532a67
     - synthesis
     - not timed
     -
     -
     -
     -
     - 297,700
     - `cluster-synthesis`_
   * - cluster-r2
     - cluster
     - 1532a67
     - detailed placement
     - -12.73
     - -3,823
     - not run
     - not run
     - not run
     - 256,764 (synthesis)
     - `cluster-synthesis`_
   * - cluster-r3
     - cluster
     - 1532a67
     - detailed placement
     - -6.07
     - -1,358
     - not run
     - not run
     - not run
     - 257,561 (synthesis)
     - `cluster-placement`_
   * - cluster-r4
     - cluster
     - 1532a67
     - detailed placement
     - -5.25
     - -2,971
     - not run
     - not run
     - not run
     - not recorded
     - `cluster-placement`_
   * - cluster-r5
     - cluster
     - 1532a67
     - detailed placement
     - -5.32
     - -769
     - not run
     - not run
     - not run
     - 298,401
     - `cluster-placement`_
   * - cluster-r6
     - cluster
     - 71c3f86
     - detailed placement
     - -1.91
     - -180
     - not run
     - not run
     - not run
     - 252,500 (synthesis)
     - `cluster-hop`_
   * - cluster-r7
     - cluster
     - 81f13f2
     - detailed placement
     - -1.63
     - -52.4
     - not run
     - not run
     - not run
     - 307,422 (placed, 59%)
     - `cluster-adders`_
   * - top-r1 to r4
     - top
     - 529af85
     - floorplan to placement (stopped)
     -
     -
     -
     -
     -
     -
     - `top-placement`_
   * - top-r5
     - top
     - 529af85
     - detailed placement
     - -5.75
     - -1,359
     - not run
     - not run
     - not run
     - 332,900
     - `top-placement`_
   * - cluster-f1
     - cluster
     - 71c3f86
     - clock tree; global route stopped
     - -1.22 (after tree)
     - -152
     - -0.09
     - 37,577 (stopped)
     - not run
     - 310,585
     - `cluster-routing`_
   * - cluster-f2
     - cluster
     - 71c3f86
     - global placement with fences; detailed placement failed
     - -3.36
     - -238
     - not run
     - congestion 1.82
     - not run
     - not recorded
     - `cluster-routing`_
   * - cluster-f3
     - cluster
     - 71c3f86
     - clock tree; global route failed (40% start)
     - -1.58 (after tree)
     - -169
     - -0.01
     - 46
     - not run
     - not recorded
     - `cluster-routing`_
   * - top-f1
     - top
     - 1bd18b9
     - detailed placement
     - -3.56
     - -158
     - +0.34
     - congestion 1.54
     - not run
     - 4,083,759 with macros
     - `top-routing`_
   * - top-f2
     - top
     - 088fe49
     - clock tree; global route stopped
     - -2.62 (after tree)
     - -59.9
     - +0.05
     - 31,884 (stopped)
     - not run
     - 4,098,604 with macros
     - `top-routing`_
   * - cluster-r8
     - cluster
     - 3c8eeb7
     - clock tree (stopped in global route)
     - -2.45 (placed)
     - -26.2
     - 0.00
     - 2,262 (probe, placed)
     - not run
     - 303,363
     - `cluster-contexts`_
   * - cluster-r9
     - cluster
     - 34c6810
     - clock tree; global route stopped
     - -0.89 (after tree)
     - not recorded
     - +0.02
     - 0 (probe, placed); about 12,000 after the tree
     - not run
     - 304,286
     - `cluster-contexts`_
   * - cluster-r10
     - cluster
     - 34c6810
     - clock tree; global route ended with overflow
     - -0.12 (after tree); -0.70 placed
     - -9.5 (placed)
     - -0.00
     - 45
     - not run
     - 304,842 (after tree)
     - `cluster-contexts`_
   * - cluster-r11
     - cluster
     - 34c6810
     - global route and antenna repair (stopped)
     - -0.12 (after tree)
     - not recorded
     - -0.00
     - 87
     - not run
     - 304,842 (after tree)
     - `cluster-contexts`_
   * - cluster-r12
     - cluster
     - 34c6810
     - detailed routing, first pass (stopped)
     - -0.12 (after tree)
     - not recorded
     - -0.00
     - 0
     - 83,119 after the first pass
     - 304,842 (after tree)
     - `cluster-contexts`_
   * - cluster-r13
     - cluster
     - 34c6810
     - detailed routing, three passes (stopped)
     - -0.12 (after tree)
     - not recorded
     - -0.00
     - 0
     - 62,810 after the third pass
     - 304,842 (after tree)
     - `cluster-detailed-routing`_
   * - cluster-r14
     - cluster
     - 34c6810
     - global route (stopped)
     - -0.13 (after tree)
     - not recorded
     - -0.12
     - 61
     - not run
     - not recorded
     - `cluster-detailed-routing`_
   * - cluster-r15
     - cluster
     - 34c6810
     - global route (stopped)
     - -1.29 (after tree)
     - not recorded
     - -0.03
     - not finished
     - not run
     - not recorded
     - `cluster-detailed-routing`_
   * - cluster-r16
     - cluster
     - 34c6810
     - detailed routing (ended with the session)
     - -0.09 (after tree)
     - not recorded
     - 0.00
     - 0
     - 37,484 after the fifth pass
     - 305,669 (after tree)
     - `cluster-detailed-routing`_
   * - cluster-r17
     - cluster
     - 34c6810
     - detailed routing on 4 threads (ended with the session)
     - -0.21 (after tree)
     - not recorded
     - +0.01
     - 0
     - 36,028 after the fourth pass
     - 301,717 (placed)
     - `cluster-detailed-routing`_
   * - tf-1 to tf-4
     - top
     - a977000
     - detailed placement, global-route probes
     - -5.90 (tf-4)
     - -268
     - not run
     - 24,968 (tf-4, 10 iterations)
     - not run
     - not recorded
     - `top-routing`_
   * - g2, th-1 to th-4
     - top
     - a977000
     - detailed placement, global-route probes
     - -5.90 (g2)
     - -268
     - not run
     - 25,299 (g2, 30 iterations)
     - not run
     - not recorded
     - `top-routing`_
   * - tc-1
     - top
     - a977000
     - clock tree (g2 placement, placed cluster views)
     - -3.38 (after tree)
     - not recorded
     - -0.00
     - not run
     - not run
     - not recorded
     - `top-routing`_

   * - cluster-p1 to p5
     - cluster
     - 34c6810
     - global route with met1 and met2 derated further (p3, p5 stopped; p4 crashed in placement)
     - -0.17 to -2.29 (after tree)
     - not recorded
     - -0.08 to +0.05
     - 2,697 (p1), 5,265 (p2), derated
     - not run
     - not recorded
     - `cluster-routability`_
   * - cluster-r18
     - cluster
     - 34c6810
     - GDS after six detailed-routing passes, whole sign-off runs (OPEN)
     - -0.05 after tree; -3.63 in sign-off at ss
     - -633 (sign-off, ss)
     - +0.020 (sign-off, ff, after the hold ECO)
     - 0 (1,770 derated)
     - 12,685 router after the route; 12,028 markers and 2,739 deck in sign-off
     - 312,054 (final)
     - `cluster-routability`_
   * - tq-1, tq-2
     - top
     - 8774b7c
     - detailed placement, global-route probes
     - -10.80 (tq-1), -7.58 (tq-2)
     - -562, -599
     - -0.22, -0.23 (placed)
     - 33,049 (tq-1, 30 iterations), 38,396 (tq-2, 10 iterations)
     - not run
     - not recorded
     - `top-placement-tq`_
   * - tq-3
     - top
     - 8774b7c
     - detailed placement, global-route probe
     - -1.67
     - -39
     - -0.23 (placed)
     - 13,895 (10 iterations)
     - not run
     - not recorded
     - `top-placement-tq`_
   * - tc-2
     - top
     - 8774b7c
     - clock tree on tq-3 (placed cluster views)
     - -3.47 (after tree; 28 of 50 endpoints are scan ports)
     - -54.8
     - +0.010
     - 21,564 (q3_30, 30 iterations)
     - not run
     - not recorded
     - `top-placement-tq`_
   * - tc-3
     - top
     - 8774b7c
     - clock tree on tq-3 (routed cluster views)
     - -2.33 (after tree); -0.76 without scan ports, on the bus hop
     - -55.9
     - -0.19 (ss, one scan path)
     - not run
     - not run
     - not recorded
     - `top-placement-tq`_
   * - c60
     - cluster
     - 8774b7c
     - global route (r18 placement, new tree, repair after global route)
     - -0.058 (global route)
     - 
     - 
     - 0
     - not run
     - 
     - `clock-balance`_
   * - c60b
     - cluster
     - 8774b7c
     - detailed routing (8 passes), not finished
     - -0.075 (global route)
     - 
     - -0.056
     - 0
     - 21,150 after pass 4
     - 
     - `clock-balance`_
   * - c61
     - cluster
     - 8774b7c
     - global-route probe (fences, not kept)
     - -3.64 / -2.99 (placed)
     - -200.5 / -365.0
     - 
     - 4,141 / 107
     - not run
     - 
     - `clock-balance`_
   * - tq-4, tc-4
     - top
     - 8774b7c
     - global route, antenna repair stopped
     - -3.07 after tree; -0.764 without scan ports
     - 
     - met
     - 9,003 (20 iterations)
     - not run
     - 
     - `clock-balance`_
   * - cluster-r19
     - cluster
     - 8774b7c
     - GDS after eight passes, whole sign-off run (OPEN)
     - -1.571 in sign-off at ss
     - -162.1 (sign-off, ss)
     - -0.026 (sign-off, ff, no ECO)
     - 0
     - 8,855 router after the route; 8,392 markers and 1,935 deck in sign-off
     - 316,730 (final)
     - `clock-balance`_
   * - tq-5
     - top
     - 8774b7c
     - global route; detailed route stopped (PSM-0069)
     - -3.054 at global route (scan ports)
     - -142.1
     - +0.052
     - 11,373 (20 iterations)
     - not run
     - 
     - `clock-balance`_
   * - cluster-r20
     - cluster
     - 8774b7c
     - GDS after fourteen passes (ECO stopped with DRT-1231, finished without it), whole sign-off run (OPEN)
     - -1.571 in sign-off at ss
     - -163.4 (sign-off, ss)
     - -0.026 (sign-off, ff, no ECO)
     - 0
     - 1,893 router after the route; 1,809 markers and 620 deck in sign-off
     - 316,730 (final)
     - `routed-top`_
   * - tq-6
     - top
     - 8774b7c
     - GDS after six passes, whole sign-off run
     - -1.783 in sign-off at ss (func); flat -1.872
     - -34.8 (sign-off, ss)
     - +0.036 (flow extraction)
     - 11,612 (20 iterations)
     - 11,861 router after the route
     - 
     - `routed-top`_

   * - tq-7
     - top
     - 5e1f83b
     - GDS after fifteen passes (variant noant, antenna repair stopped in its reroute), whole sign-off run
     - -1.584 in sign-off at ss (func); flat -1.584
     - -30.6 (sign-off, ss)
     - -0.404 (sign-off, shift, ss)
     - 8,455 (20 iterations)
     - 2,982 router after the route; 3,040 markers and 1,111 deck in sign-off
     - 357,160 (sign-off)
     - `top-channel`_
   * - tq-8
     - top
     - 5e1f83b
     - global route, stopped (channel probe)
     - not timed
     -
     -
     - 142 at iteration 15
     -
     -
     - `top-channel`_
   * - tq-9
     - top
     - 3ab9310
     - detailed route, stopped: after twelve passes in the first session, and again after two passes of a second attempt to free the cores for tq-10
     - -2.049 placed (flat, ideal clocks); -3.123 after the tree (flow's constraints, scan_out)
     - 
     - 
     - 144 (20 iterations)
     - 1,186 router after twelve passes
     -
     - `top-channel`_, `sequencer-and-tq10`_
   * - tq-10
     - top
     - de98d69
     - detailed route (fifteen passes), stopped in both attempts: 1,043 violations after thirteen passes (7 threads), and 953 after fourteen (8 threads, the same counts up to the eleventh pass), stopped in its last pass for the sign-off of tq-10b
     - -2.904 placed (flat, ideal clocks, before repair); +0.009 flat after the tree with cluster-r20 after its tree (estimated wires, func, ss)
     - 
     - 
     - 41 (20 iterations)
     - 953 router after fourteen passes
     -
     - `sequencer-and-tq10`_, `routed-tq10b`_
   * - tq-10b
     - top
     - de98d69 (flow of commit 4e0acf7)
     - GDS and whole sign-off (SIGNOFF FAIL on the record row only, then repeated with the pending list updated as tq-10b-2: SIGNOFF OPEN, 22 passed); tq-10's global route, ten detailed-route passes (1 h 30 min, 7 threads)
     - -0.785 in sign-off (func, ss, u_ramunit0 address generator); flat with cluster-r20b: -1.390 (inside u_cluster1), hop -0.137, -0.260 and -0.133
     - -13.93 in sign-off; -592.4 flat
     - +0.003 in sign-off; flat +0.024 at ff
     - 41 (20 iterations)
     - 2,401 router; 2,212 markers, 587 net shorts, 1,160 deck DRC, 68 LVS shorts, 2,351 antenna nets in sign-off
     - 354,494 in sign-off; 442,934 with fill and decap
     - `routed-tq10b`_
   * - tq-11
     - top
     - de98d69 (flow of commit 597dfe3, reverted in c7b9d1c)
     - global route, stopped: the spreading of ram_unit0's piled cells made the square over it overflow
     - -1.76 after the tree (flow's constraints)
     - 
     - 
     - 1,456 after fifteen iterations (tq-10: 76)
     -
     -
     - `routed-tq10b`_
   * - cluster-strips
     - cluster
     - 3a0459d
     - global placement with each unit in a full-height strip, legalized, derated global route (probe)
     - not timed
     -
     -
     - 8,422 derated (cluster-r20 placed: 794)
     -
     -
     - `cluster-probes`_
   * - cluster-columns
     - cluster
     - 3a0459d
     - global placement with the 19 operand multiplexers in full-height columns, derated global route (probe)
     - not timed
     -
     -
     - 2,411 derated
     -
     -
     - `cluster-probes`_
   * - clB
     - cluster
     - 3a0459d
     - clock tree, derated global route (probe); GPL_KEEP_OVERFLOW = 0
     - -0.15 after the tree
     -
     - -0.06
     - 433 derated placed, 3,409 after the tree (cluster-r20: 1,879)
     -
     - 309,821 after the tree
     - `cluster-probes`_
   * - cluster-r20e
     - cluster
     - 3a0459d (flow of commit b72653b)
     - GDS and whole sign-off (SIGNOFF OPEN, 21 passed, recorded); cluster-r20 with the routing ECO (74 hold cells, five passes)
     - -1.390 in sign-off (func, ss, register file into MAC accumulator); trk_out budget -0.462
     - -170 in sign-off
     - +0.023 at ff in sign-off
     - 0
     - 1,849 router; 1,771 markers, 399 net shorts, 591 deck DRC, 74 LVS shorts, 83 antenna nets in sign-off
     - 316,730
     - `cluster-probes`_
   * - tq-12
     - top
     - de98d69 (ram_unit boxes to the cluster's east edge, not committed)
     - detailed route, stopped after five passes (7,704 violations against tq-10b's 6,200)
     - -1.83 after the tree (flow's constraints)
     -
     -
     - 171 (20 iterations, nine restarts)
     - 7,704 router after five passes
     -
     - `ram-unit-box`_
   * - tq-13
     - top
     - ee7b06e (stream reservation and FIFO RTL with a slew repair after hold buffering; reverted in 51d2a34)
     - GDS and whole sign-off (SIGNOFF FAIL on the record row only; 22 passed, goals included); ten detailed-route passes (1 h 19 min, 7 threads)
     - -1.725 in sign-off (func, ss, u_seq/in_needed into out_needed); shift -0.935
     - -40.76 in sign-off
     - -0.169 in shift at ss
     - 135 (20 iterations)
     - 1,678 router; 1,553 markers, 380 net shorts, 961 deck DRC, 78 LVS shorts, 2,371 antenna nets in sign-off
     - 373,620 in sign-off
     - `ram-unit-box`_

   * - cluster-r21
     - cluster
     - 3a0459d (flow of commit 6ea1782, rebuilt on a new machine)
     - detailed route, not finished when the session's work was landed (4,486 violations after twelve passes)
     - -1.36 at global route (probe, func constraints)
     - -31.18 at global route (probe)
     - -0.40 at global route (probe)
     - 0
     - 4,486 router after twelve passes
     - 320,695 at global route
     - `rebuild-tq14`_
   * - tq-14
     - top
     - 5abbd0c (core clear synchronizer on the released fabric reset; slew repair after hold buffering)
     - routed, no GDS (the merge needs cluster-r21's GDS); sign-off runs tq-14-pre, tq-14-rest, tq-14-cross on cluster-r21's clock-tree views
     - -1.692 in sign-off (func, ss, u_in_fifo rd_bin into rd_gray); shift -2.794
     - -26.78 in sign-off
     - -0.188 in shift at ss; func met
     - 72 (20 iterations)
     - 1,514 router; 1,407 markers, 352 net shorts, 2,300 antenna nets in sign-off; deck DRC and LVS not run
     - 368,830 in sign-off
     - `rebuild-tq14`_
   * - cluster-bs1
     - cluster
     - 3a0459d
     - clock tree (probe: bit-sliced track pins, not kept)
     - -0.044 after the tree
     - -2.016
     - -0.05
     - 2,237 in the derated probe (cluster-r21: 2,214)
     - not routed
     - -
     - `pins-fifo-entry`_
   * - cluster-r22
     - cluster
     - 3a0459d
     - global route stopped (GRT-0232 in the antenna repair's reroute after slew repair; not kept)
     - -7.09 (flow constraints, scan output)
     - -
     - -0.09
     - 0 before the antenna repair
     - not routed
     - -
     - `pins-fifo-entry`_
   * - tq-15
     - top
     - 5abbd0c (placement hook 3fc39e2: FIFO read side by the register bank)
     - routed, no GDS; sign-off run tq-15-pre on cluster-r21's clock-tree views
     - -1.401 in sign-off (func, ss, rd_bin into u_io/in_q); shift -1.272
     - -25.36 in sign-off
     - met (+0.031)
     - 111 (20 iterations)
     - 1,565 router; 1,456 markers, 322 net shorts, 2,329 antenna nets in sign-off
     - -
     - `pins-fifo-entry`_
   * - tq-16
     - top
     - 5abbd0c (placement hook 4d7cf85: also distribution registers below their pins, 60 um crossing-bus boxes)
     - routed, no GDS; sign-off runs tq-16-pre and tq-16-rest on cluster-r21's clock-tree views
     - -1.636 in sign-off (func, ss, wr_gray_late into u_io/in_q); shift -1.879
     - -55.41 in sign-off
     - met (+0.032)
     - 109 (20 iterations)
     - 1,108 router; 1,033 markers, 227 net shorts, 2,105 antenna nets in sign-off
     - 369,030 in sign-off
     - `pins-fifo-entry`_
   * - tq-17
     - top
     - 5abbd0c (probe: whole FIFO but the write side in the bank's box, not kept)
     - global route stopped after four restarts
     - -
     - -
     - -
     - not reached
     - not routed
     - -
     - `pins-fifo-entry`_
   * - tq-18
     - top
     - 5abbd0c (probe: as tq-17, below the control SRAMs' top, not kept)
     - global route
     - -0.08 (global-route probe)
     - -0.08
     - +0.10
     - 2,580 (first pass)
     - not routed
     - -
     - `pins-fifo-entry`_
   * - tq-19a
     - top
     - 5abbd0c (placement hook 2ab7dc8 alone: port buffers beside their pins)
     - global route (probe)
     - -0.26 (global-route probe, u_io/in_q)
     - -
     - -
     - 45
     - not routed
     - -
     - `port-buffers`_
   * - tq-19
     - top
     - dca9d63 (FIFO read word a527749, port buffers 2ab7dc8, antenna repair before detailed routing)
     - routed, no GDS; sign-off runs tq-19-pre and tq-19-rest on cluster-r21's clock-tree views (folders lost with the machine)
     - -1.403 in sign-off (func, ss, u_regbank req_addr into the RAM units' load_data_q); shift -0.049
     - -104.9 in sign-off
     - met (+0.055 at ff)
     - 16 (20 iterations)
     - 202 router; 205 markers, 33 net shorts, 784 antenna nets in sign-off
     - -
     - `port-buffers`_
   * - cluster-r23
     - cluster
     - 3a0459d (flow of commit 819763e, that of cluster-r21, rebuilt on a third machine)
     - detailed route, stopped after six passes (58,803 ... 13,662, the counts of cluster-r21)
     - -
     - -
     - -
     - 0
     - 13,662 router after six passes
     - -
     - `hub-inflation`_
   * - hubA, hubB
     - cluster
     - 3a0459d (probes: hub operand multiplexers widened for global placement, and a control)
     - clock tree, derated global route
     - -0.054 and +0.008 on register pins (placement parasitics)
     - -
     - -0.019 and -0.051
     - 1,884 and 2,114 derated (cluster-r23: 2,286)
     - not routed
     - -
     - `hub-inflation`_
   * - cluster-r24
     - cluster
     - 3a0459d (flow of commit 6da92b8: hub inflation; taken out in f14c708)
     - global route stopped (GRT-0232 in the antenna repair's second reroute)
     - -
     - -
     - -
     - 0 before the antenna repair
     - not routed
     - -
     - `hub-inflation`_
   * - tq-20
     - top
     - 819763e (load select; flow b7452ea)
     - global route (probes)
     - +0.094 (global-route probe, func constraints, ideal clocks)
     - -
     - -
     - 48
     - not routed
     - -
     - `hub-inflation`_
   * - tq-21
     - top
     - 666783f (FIFO valid compare; flow 6da92b8: every port's buffer by its pin)
     - routed, no GDS; sign-off runs tq-21-pre and tq-21-rest on cluster-r23's clock-tree views
     - -1.282 in sign-off (func, ss, u_in_fifo rd_bin into u_ramunit3 load_valid_q); shift -1.277
     - -23.28 in sign-off
     - met (+0.054 at ff)
     - 52 (20 iterations)
     - 606 router; 619 markers, 121 net shorts, 851 antenna nets in sign-off
     - 375,380 in sign-off
     - `hub-inflation`_
   * - tq-21e
     - top
     - 666783f (copy of tq-21 with the routing ECO: setup resizing and hold cells)
     - routing ECO stopped in its fourth pass (DRT-1231 on u_regbank/rb_rdata[16] RESET_B); with slew repair, RSZ-0074
     - flow constraints' setup TNS -66.4 to -29.9 by resizing
     - -
     - 45 hold cells
     - -
     - 3,255, 1,705, 1,569, 721 router in the ECO's passes
     - -
     - `hub-inflation`_
   * - tq-22
     - top
     - 1410c51 (flow of 13942fd)
     - routed, no GDS; sign-off runs tq-22-pre and tq-22-rest on cluster-r25's clock-tree views
     - -1.227 func, -2.963 shift in sign-off
     - -14.89 func in sign-off
     - met (+0.028 at ff); removal -0.411 at ss
     - 709 (20 iterations)
     - 1,311 router; 1,294 markers, 303 net shorts, 845 antenna nets in sign-off
     - -
     - `clock-groups`_
   * - cluster-r25
     - cluster
     - 3a0459d (flow of f14c708, route on 11 threads)
     - detailed route, twelve passes read when recorded
     - -
     - -
     - -
     - 0
     - 58,803 ... 5,924, 4,486 router after twelve passes
     - -
     - `clock-groups`_

   * - cluster-r26
     - cluster
     - 3a0459d (files of 779bde5, route on 11 threads)
     - GDS after fourteen passes, finished without the routing ECO (variant noeco; the ECO's own run was stopped during fill), whole sign-off run (SIGNOFF FAIL on the record row, 21 passed)
     - -2.833 in sign-off at ss (cfg_addr into an ALU context); trk_out budget -1.863
     - -178.5 in sign-off
     - -0.488 at ss, -0.199 at ff (scan_in[0])
     - 0
     - 2,841 router; 891 deck DRC, 72 LVS shorts, 102 antenna nets in sign-off
     - -
     - `core-reset`_
   * - tq-23
     - top
     - 6e92dd1 (flow of d79a3ee)
     - GDS (with cluster-r26's GDS) and whole sign-off in runs tq-23-pre, tq-23-slack, tq-23-rest, tq-23-cross and tq-23-gds, on cluster-r26's clock-tree views
     - -1.391 func in sign-off; shift met (+1.880)
     - -35.8 func in sign-off
     - -0.050 at ff (u_adc/en); recovery and removal met
     - 103 (20 iterations, before the repairs)
     - 1,639 router; 1,645 markers, 321 net shorts, 713 antenna nets, 1,230 deck DRC, 41 LVS shorts in sign-off
     - -
     - `core-reset`_
   * - tq-23e
     - top
     - 6e92dd1 (tq-23 with the routing ECO, not adopted)
     - routing ECO on a copy of tq-23's route: 33 hold cells, two router passes
     - -
     - -
     - +0.055 in the ECO's extraction (tq-23: -0.050)
     - -
     - 2,333 router (tq-23: 1,639); with one hold cell (tq-23f) +0.041 ns and 2,178
     - -
     - `core-reset`_
   * - tq-24
     - top
     - 6e92dd1 (core clear synchronizer boxed beside the FIFO's read side, not committed)
     - global route, stopped: the flow's repair met -5.48 ns at u_ramunit0/load_valid_q
     - -
     - -
     - -
     - -
     - -
     - -
     - `core-reset`_
   * - tq-25n
     - top
     - 6e92dd1 (files of f96633d, flow of 782b5df: ADC analog inputs with a gate area, diodes then jumpers)
     - routed, filled and finished without the cluster's GDS; sign-off run tq-25n-pre (routing, antenna, slack, clocks, electrical), on the views of a cluster clock-tree database of f96633d
     - -1.263 func in sign-off; shift met (+1.952)
     - -27.6 func in sign-off
     - -0.036 at ff (u_adc/en); recovery and removal met
     - 103 (20 iterations, before the repairs)
     - 1,439 router; 1,461 markers, 310 net shorts, 642 antenna nets (7 after the repair on the global route), 864 slew pins in sign-off
     - -
     - `antenna-repair`_
   * - tq-25
     - top
     - 6e92dd1 (tq-25n's route with one round of the antenna ECO, not adopted)
     - antenna ECO in the fill stage: 1,819 diodes, five router passes; sign-off run tq-25-pre
     - -1.404 func in sign-off
     - -32.3 func in sign-off
     - -0.041 at ff
     - -
     - 10,881 router; 10,500 markers, 1,750 net shorts, 408 antenna nets, 906 slew pins in sign-off
     - -
     - `antenna-repair`_
.. _cluster-synthesis: 2026-12-21-cluster-synthesis.rst
.. _cluster-placement: 2026-12-21-cluster-placement.rst
.. _cluster-hop: 2026-12-21-cluster-hop.rst
.. _top-placement: 2026-12-21-top-placement.rst
.. _cluster-adders: 2026-12-21-cluster-adders.rst
.. _cluster-routing: 2026-12-21-cluster-routing.rst
.. _top-routing: 2026-12-21-top-routing.rst
.. _cluster-contexts: 2026-12-21-cluster-contexts.rst
.. _cluster-detailed-routing: 2026-12-21-cluster-detailed-routing.rst
.. _cluster-routability: 2026-12-22-cluster-routability.rst
.. _top-placement-tq: 2026-12-22-top-placement.rst
.. _clock-balance: 2026-12-22-clock-balance-and-top-route.rst
.. _routed-top: 2026-12-22-routed-top.rst
.. _top-channel: 2026-12-23-top-channel.rst
.. _sequencer-and-tq10: 2026-12-23-sequencer-and-tq10.rst
.. _routed-tq10b: 2026-12-23-routed-tq10b.rst
.. _cluster-probes: 2026-12-23-cluster-placement-probes.rst
.. _ram-unit-box: 2026-12-23-top-ram-unit-box.rst
.. _rebuild-tq14: 2026-12-23-rebuild-tq14.rst
.. _pins-fifo-entry: 2026-12-24-pins-fifo-entry-stage.rst
.. _port-buffers: 2026-12-24-port-buffers-antennas.rst
.. _hub-inflation: 2026-12-24-load-select-hub-inflation.rst
.. _clock-groups: 2026-12-24-fifo-valid-clock-groups.rst
.. _core-reset: 2026-12-25-core-reset-stream.rst
.. _antenna-repair: 2026-12-26-antenna-repair.rst
