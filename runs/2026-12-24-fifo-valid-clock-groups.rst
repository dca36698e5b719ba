==========================================================
FIFO valid, sequencer enables and clock groups (tq-22)
==========================================================

Runs of the fourth session of 2026-12-24, on the machine of the third, whose build folder was kept.
Place, tree and global route ran on 4 threads, the top's detailed route on 6 and the cluster's on
11.

The top's setup misses of tq-21
===============================

tq-21's sign-off at ss in func missed setup on three groups of paths (record *Load select, FIFO
valid, port buffers and hub inflation (tq-21)*), read from its report by start and end module:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ns)
   * - ``u_in_fifo`` into the RAM units' ``load_valid_q``
     - 4
     - -1.282
   * - ``u_in_fifo`` into its own read pointer
     - 2
     - -1.078
   * - ``u_regbank`` (``io_cfg_q``) into the sequencer's counters
     - 52
     - -1.055
   * - ``u_ramunit1`` into ``u_cluster1``
     - 2
     - -0.241
   * - inside ``u_io``
     - 3
     - -0.058

Three causes were read from the paths and the clock arrivals of the sign-off database.

* The FIFO's valid flag was a compare of ``wr_bin_late`` and ``rd_bin`` (3.3 ns at ss) in front of
  the register bank's load logic and the RAM units.
* The sequencer merged the stream-room decision (``must_wait``, 12.2 ns into the path) into five
  more gates of next-state logic before ``iteration``, ``pc_q``, ``in_reserved``, ``out_reserved``
  and ``final_pass``.
* The south band's registers were clocked about 0.7 ns after the north band's and the clusters'
  (mean arrival at ss: ``u_regbank`` 6.42, ``u_seq`` 6.34, ``u_ramunit0`` to 3 5.54 to 5.70 ns,
  cluster registers 5.64 ns). The south branch's trunk net, ``core_clk_channel_out``, was routed
  from the centre channel's north mouth east to the next channel, down and back west, with 626 fF
  and 884 ohm, against a straight 800 um in the tree's placement estimate.

Registered FIFO valid (commit 882ca15)
======================================

``rd_nonempty_q`` holds ``wr_bin_late != rd_bin``. It compares the pointers that both registers
take next, for a clear, a pop and neither, and the pop only selects among the three compares, so
the compare leaves the load path. The fifo_io proof (k-induction against commit 52cb0e5) passes
with one more invariant, and the mutant ``valid_hold``, which registers the flag as if no word were
popped, fails it with a counterexample of the bounded check.

The placement hook keeps the FIFO's read side in the south band by name. The new register was not
on its list, so in the first placement of tq-22 the compare, the pop and the pointer logic, which
all read it, stayed north with the storage, and the global route overflowed by 1,728 (met2 1,452),
mostly on eleven FIFO nets taken straight over ``u_cluster2``. With the register on the list
(commit 2cfc1f3) the same stage ended at 709.

Sequencer counter enables (commit 1410c51)
==========================================

The counters now load through one enable, ``counter_write`` (reset, an accepted start, or
``issue``), with the reset and the start masked into the loaded values, so synthesis maps them to
enable flops and ``issue`` reaches only their enable pins. The room compare uses the local
differences ``in_count_q - in_reserved`` and ``out_free_q - out_reserved``, so the word counts from
the register bank wait only for the compare. A new proof, ``seq``, shows the sequencer equal at
every port to commit 882ca15 (k-induction, 1 s), and the mutants ``slack_sign``, ``reset_kept`` and
``start_count`` fail it in the base case. The sequencer alone, synthesized as the flow does, placed
on a scratch die and repaired, gained about 1.0 to 1.2 ns from the word counts to the counters for
2.5% more cells. ``make bench`` on commit 1410c51 passed (16 of 16 runs, coverage, mutants).

Flow constraints and repair margins (commit 2cfc1f3)
====================================================

``scan_mode`` only selects the reset synchronizers' bypasses and holds the ADC controls, and both
sign-off modes time those bypasses without a hold check. The flow constraints left it free, so the
hold repair saw the bypass paths into every fabric flop and put about 3.0 ns of delay cells on
``fab_rst_n``'s common stem. The flow constraints now hold it at 0 and leave out the fabric reset
synchronizer's stages, as func does, so only the flops that ``fab_rst_n`` clears in func get delay,
on their own branch.

The top's repairs take a slew margin of 50% and a capacitance margin of 30%, since 297 of tq-21's
437 slew pins at sign-off were antenna diodes on long nets, put in after the last repair. In
tq-22's global-route stage this repair found 1,100 slew and 59 capacitance violations and took 15
minutes.

Clock groups at global route (commit 13942fd)
=============================================

A hook before the global route writes the database, and a session of its own routes it, reads the
mean register arrival of the north branch, the south branch and the cluster registers (pin arrival
plus the view's insertion) with the global route's wires, and finds the delay cells that bring the
early groups to the latest one, in front of their branch roots. The hook puts those cells in and
the flow's global route and its setup and hold repair follow. In the first attempt the same steps
ran in the flow's session and the repair after global routing stopped::

    [ERROR EST-0104] inconsistent parasitics state

and ``insert_buffer`` in that session stopped on a division by zero in the detailed placer
(``Opendp::pointOffMacro``), so the cells are made in the database and legalized afterwards.

.. list-table::
   :header-rows: 1

   * - Mean arrival at ss, global route (ns)
     - North
     - South
     - Clusters
   * - tq-22, first placement
     - 5.615
     - 6.360
     - 5.533
   * - after two cells on each early root
     - 6.314
     - 6.360
     - 6.242
   * - tq-22 (read side placed south)
     - 5.618
     - 5.630
     - 5.539

With the read side placed south, the groups came within 0.1 ns of each other and no cells were
needed. The top's clock leaves now take at most 20 sinks within 50 um, because one leaf in tq-21
drove nine control-word registers spread over 881 um under the cluster pins.

A scratch STA of tq-22's global-route database in func (ss and ff, global-route parasitics, port
budgets without the tree's latency) read a worst register-to-register setup slack of -0.084 ns at
``u_ramunit3/load_valid_q`` and -0.056 ns at ``u_in_fifo/rd_nonempty_q`` (two endpoints, -0.14 ns
in all).

Its global route ended at 709 overflow (met2 mostly), against 52 in tq-21. Of that, 540 lie on six
nets of the register bank, each between two wire repeaters that the slew repair put on the straight
line from the south band to the RAM units and that legalization moved to the two edges of the
cluster row in the middle of ``u_cluster1`` (for example ``u_regbank/wire14771`` at y 1,191.4 um and
``u_regbank/wire14770`` at y 557.6 um), so that each is routed straight over the cluster. The cause
is the slew repair's placement of repeaters over the clusters; the larger margin makes more of them.
It was not fixed in this session.

tq-22: routed top and its sign-off
==================================

tq-22 is the top of commits 1410c51 (RTL) and 13942fd (flow), on cluster-r25's clock-tree views
(the same as cluster-r23's). Detailed routing on 6 threads (1 h 13 min) left after each pass::

    71,321  43,215  40,204  11,907  5,688  3,855  3,316  2,226  1,534  1,311      (tq-21: ... 606)

Finishing wrote ``6_final.odb`` and stopped at the GDS merge, which needs the cluster's GDS. Sign-off
runs tq-22-pre (routing, antenna, slack, clocks, electrical) and tq-22-rest (14 checks passed, goals
failed for want of the bench's figure, as in tq-21-rest):

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - tq-21
     - tq-22
   * - Global-route overflow
     - 52
     - 709
   * - Router markers, net shorts
     - 619, 121
     - 1,294, 303
   * - Antenna nets
     - 851
     - 845
   * - Setup at ss, func
     - -1.282 ns (63 endpoints, TNS -23.28 ns)
     - -1.227 ns (46 endpoints, TNS -14.89 ns)
   * - Setup at ss, shift
     - -1.277 ns (43 endpoints)
     - -2.963 ns (105 endpoints, TNS -162.1 ns)
   * - Removal in func (ss, tt, ff)
     - met
     - -0.411, -0.195, -0.128 ns (``u_ahb_bridge/ahb_hresp``, 2 or 3 endpoints)
   * - Hold
     - met (+0.054 ns at ff)
     - met (+0.028 ns at ff)
   * - Slew pins at ss
     - 437 (worst 2.38 ns)
     - 42 (worst 8.04 ns at ``u_cluster3/scan_mode``)
   * - Capacitance pins at ss
     - 10
     - 0
   * - Clock slew at tt
     - 266 ps at 16 pins
     - 501 ps at 11 pins (``u_irq_sync/stage1`` CLK)

What the changes gained and what they cost, read from the reports:

* The FIFO's compare and the sequencer's counters are off the worst paths. The func misses now
  start at the core clear synchronizer's output (``u_reset_ctrl/u_core_clear_sync``), which
  reaches the FIFO's valid flag (``rd_valid = !rd_clr && rd_nonempty_q``) and from there the
  register bank through six wire buffers (3.7 ns) and the RAM units' ``load_valid_q`` (-1.227 ns),
  the FIFO's own pointers (-1.078 ns) and ``u_io`` (-0.468 ns). The sequencer's reservation
  counters still miss by up to 0.978 ns at nine endpoints, against 52 before.
* The shift bound of ``fab_rst_n`` no longer runs through hold cells (the pin's port buffer drives
  the bypass directly), but the same clear now reaches ``rd_nonempty_q``'s next-state compare
  through the register bank's pop, 14.75 ns against the 12.5 ns bound.
* Without the stem's delay cells, the two AHB-Lite response flops that ``fab_rst_n`` clears
  directly miss removal in func by 0.411 ns at ss. A scratch session on tq-22's tree database
  found no path at all from ``fab_rst_n`` under the constraints that the flow had written: the
  new exception for the fabric reset synchronizer's stages had come out with an empty pin list at
  the floorplan and was written as ``set_false_path -from [get_ports {fab_rst_n}]``, so the flow
  repaired neither the removal nor the shift bound. Commit 9c6fce6 takes the exception out and,
  after the tree's repair, puts delay cells in front of those reset pins until their removal
  slack is 0.1 ns at both corners. On tq-22's tree database, with the constraints read afresh,
  four rounds took the five pins from -3.30 to +0.26 ns; no whole run has it yet.
* The slew margin took the slew misses from 437 to 42 and the capacitance misses to 0. The worst is
  the ``scan_mode`` net into ``u_cluster3``, which the flow constraints now hold constant, so the
  repair leaves it without buffers.
* The global route's 709 overflow (the repeaters over ``u_cluster1``, above) doubled the router's
  remaining violations against tq-21.

Not run on tq-22: deck DRC, LVS, power and IR (no top GDS yet), flat timing, the hand-off views and
the project's own checks on the routed database.

cluster-r25
===========

cluster-r25 is ``make cluster-final`` on the cluster flow of commit f14c708 (the flow of
cluster-r23), with detailed routing on 11 threads. Its global route repeated cluster-r23's (no
overflow, 2,631,597 um), and its detailed route repeated cluster-r21's counts pass for pass, so the
thread count does not change the route:

    58,803  43,243  39,754  22,792  16,335  13,662  11,486  10,543  8,929  7,817  5,924  4,486

The passes slowed to 25 to 60 minutes each from the ninth on, with the machine mostly idle, since
the last windows of a pass run on few threads. The route, its routing ECO and the GDS had not ended
when this record was written, so the top has still no GDS to merge.
