======================================================================
Port buffers beside their pins, the FIFO read word, and top antennas
======================================================================

Runs of the second session of 2026-12-24, on the machine of the rebuild record. Thread counts are
given with each run. cluster-r21's detailed route ran a third time on 8 threads throughout (see the
last section).

Port buffers far from their pins (tq-16, cause)
===============================================

tq-16 kept 309 pins over their slew limit at ss and 11 over their capacitance limit. Beside the
SRAM inputs (below), the worst were the crossing bus's outputs, up to 3.114 ns at ``xbus_out[78]``
against 1.5 ns. The path of that output, read with the sign-off run's SPEF (tq-16-pre)::

    u_xbus_east/data_out[78]$_DFF_P_/Q   sdfxtp_4   0.096 pF
    wire11387/X                          buf_16     0.218 pF   at x 3,566 um
    wire11386/X                          buf_16     0.231 pF   at x 2,743 um
    output1446/X                         buf_12     0.710 pF   at x 1,866 um, slew 3.114 ns
    xbus_out[78]                         port                  at x 3,996 um

The output's port buffer stood in the middle of the die, so the word ran 2 mm west and 2 mm back.
Counted on tq-16's routed database (scratch probe: the distance from each port to the buffer cell
that the flow's ``buffer_ports`` put on its net), 130 of 201 port buffers lay more than 300 um from
their pins and 39 about 2 mm. Global placement puts them between the fixed pins and the cells that
the placement hook's boxes move afterwards, and the hook left them there.

Fix (``top_bands.tcl``): after the boxes, each port buffer goes to the core point nearest its pin,
clear of the macros; the repair after placement buffers the wire from there to its logic. On
tq-19a (the hook alone, from tq-16's floorplan, 3 threads to global routing) 322 of 323 port
buffers lie within 250 um of their pins after detailed placement (``scan_en``'s at 698 um, pushed
off a macro).

.. list-table::
   :header-rows: 1

   * - Global route
     - tq-16
     - tq-19a (port buffers)
   * - Overflow (first route)
     - 109
     - 45
   * - Wire length
     - 6,089,491 um
     - 5,379,184 um
   * - Slew pins, func ss, global-route parasitics (scratch STA)
     - 18 (17 ``xbus_out``)
     - 0
   * - Worst setup, func ss, global-route parasitics (scratch STA)
     - +0.01 ns
     - -0.26 ns (``u_io/in_q``, the FIFO read word), -0.23 ns (``u_ramunit1/load_valid_q``)

The input FIFO's read word (RTL change, tq-19)
==============================================

tq-16's worst setup path at ss (-1.636 ns func, -1.879 ns shift) ran from the FIFO's read side
(south, beside the register bank) through the zeroing gate beside the storage (north) into
``u_io/in_q`` (south-west), so it crossed the die twice in one core cycle. Commit a527749 gives the
FIFO a second read output, ``rd_word``, not zeroed and selected by ``rd_addr``, a kept register that
repeats the low bits of the read pointer and sits outside the hook's read side; ``u_io`` takes it,
since it gates the word with ``in_valid`` in its own register. ``make rtl-equiv`` proves the FIFO and
``rda_io_unit`` equal at every port to the RTL of 52cb0e5 by k-induction and fails on three
mutants; the bench passes 16 of 16 runs.

The first placement of tq-19 (commit a527749 with the hook above, 4 threads) then overflowed at
1,854 in its global route, with the worst setup at -3.03 ns after the repair. The overflow lay in
columns over ``u_cluster1`` and ``u_cluster2`` (x 1,540, 2,080 and 2,260 um, y 600 to 1,100 um) on
met2 and met4, from nets such as::

    u_in_fifo/_0855_ (nor2b_4, x 1,647, y 541) -> wire10968 -> wire10967 (y 1,196) -> RAM units

The read data's zeroing gates had gone south with the read side: their second input now came
through a placement buffer with a top-level name, which the hook's read-side search took for a
signal from outside the FIFO. The search now sees each net's driver through such buffers
(``source_cell``). The read side then held 122 cells (155 before the fix, 130 in tq-16) and the
global route of tq-19's second placement ended at 16 overflow, 5,441,519 um.

SRAM input slew
===============

104 of tq-16's 309 slew pins are SRAM inputs, whose Liberty limit is 0.04 ns. As the sign-off
command's notes for this kit ask, these pins are now listed under ``[[timing.macro_pin]]`` in
``signoff/rda.toml``, which holds them to the constraints' 1.5 ns; the worst of them was 1.725 ns
(``u_ramunit0/u_ram/u_macro/addr1[1]``), so some still fail.

Antenna repair at the top
=========================

Correction of the last record: the repair after tq-16's detailed route failed to legalize its
diodes (DPL-0036) because it ran on ``5_route.odb``, the database after fill (DPL-0037: "Use
remove_fillers before detailed placement"), not because of the decoupling cells.

.. list-table::
   :header-rows: 1

   * - Probe (scratch scripts, fresh OpenROAD session on the saved database)
     - Result
   * - After tq-16's detailed route, before fill (``5_2_route.odb``, 4 threads)
     - 2,105 nets; 7,828 diodes placed without failure; the incremental global route that follows
       then repeated its congestion iterations (GRT-0273) for over 25 minutes and was stopped
   * - tq-19a's global route, one round, ratio margin 30 (3 threads)
     - 1,811 nets before; 2,666 diodes in 40 s; 292 nets after
   * - tq-19a's global route, three rounds (3 threads)
     - 2,666, 920 and 511 diodes in 53 s; 53 nets after

In the flow's own global-route stage of tq-19 (second placement, 4 threads), the same hook with three
rounds put in 5,060 diodes in its first round, and its incremental reroute then repeated its
congestion iterations (GRT-0273 on ``clknet_0_fab_clk``) for over 15 minutes; it was stopped and the
stage was run again without the repair (6 threads). Why the reroute finishes in a fresh session on
a saved database and not in the flow's session was not found. Loaded afresh from that saved global
route, three rounds took 138 s on one thread (probe): 2,580, 996 and 512 diodes, 1,767 nets before
and 34 after.

So the top's repair now runs at the start of the detailed-route stage, which loads the saved global
route afresh, with the global route's layer adjustments, and before the decoupling cells
(``top_route_prep.tcl``, ``ANTENNA_REPAIR_ITERATIONS = 3``). In tq-19's route (7 threads) it put in
2,782, 334 and 90 jumpers and 2,580, 986 and 523 diodes and left 35 nets before the router started.

tq-19: routed top and its sign-off
==================================

tq-19 is commit dca9d63 (the three changes above) on the views of cluster-r21's clock-tree
database. Its global route ended at 16 overflow and 5,441,519 um. Detailed routing on 7 threads
left, after each of its ten passes::

    71,253  37,876  36,035  7,240  1,972  948  458  328  233  202     (tq-16: ... 1,108)

Finishing wrote ``6_final.odb`` and stopped at the GDS merge, which needs the cluster's GDS. Sign-off
runs tq-19-pre (routing, antenna, slack, clocks, electrical) and tq-19-rest (the other checks but
bench, coverage, mutants, drc, lvs, power and ir) read it; in tq-19-rest 14 checks passed and goals
failed for want of the bench's figure, as in every run of this kind.

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - tq-16
     - tq-19
   * - Router markers, net shorts
     - 1,033, 227
     - 205, 33
   * - Antenna nets
     - 2,105
     - 784
   * - Setup at ss, func
     - -1.636 ns (96 endpoints)
     - -1.403 ns (129 endpoints, TNS -104.9 ns)
   * - Setup at ss, shift
     - -1.879 ns (107 endpoints)
     - -0.049 ns (one endpoint)
   * - Hold, recovery and removal
     - met
     - met (hold at ff +0.055 ns)
   * - Slew pins at ss, tt, ff
     - 309, 132, 105 (before the macro-pin rows: 206, 28, 1)
     - 312, 26, 1
   * - Capacitance pins at ss
     - 11
     - 14 (worst 407 fF at ``place5450``)
   * - Clock slew at tt
     - 353 ps
     - 499 ps at 11 pins (``u_in_fifo/storage[3][18]``, fab_clk)
   * - Port-register spread (fab_clk)
     - 0.256 ns
     - 0.661 ns (one of 952 registers over 0.3 ns)

The worst func path is new: ``u_regbank/req_addr[5]`` through the register bank's region decode
into ``load_from_bus``, which selects between the bus word and the FIFO word in 32 multiplexers of
each RAM unit, on nets that cross the cluster row (some routed over ``u_cluster1``, where the
met3 and met4 shorts with the cluster's VDD at x 1,754 to 1,814 um lie). The FIFO's ``in_q`` path
no longer fails. The shift miss is ``fab_rst_n`` into ``u_seq/out_free_q``.

Most slew pins are again crossing-bus outputs. At ``xbus_out[10]`` (3.301 ns at ss) the path,
read with tq-19-pre's SPEF, is ``u_xbus_east/data_out[10]`` (sdfxtp_4, 0.212 pF), ``wire11860``,
``wire11859`` (buf_16) and ``wire2320`` (buf_16), which drives 0.882 pF into the port. No port
buffer is left on that net: a scratch probe on the routed database found 157 of the 323 moved
port buffers still on their ports' nets, all but ``scan_en``'s within 250 um of their pins. The
timing repair removes buffers on its paths (the flow's repair_timing with buffer removal on), and
the long wire it leaves is buffered away from the pin. The diode ``ANTENNA_1508`` on a crossing-bus
net reads 3.077 ns.

What was not run on tq-19: deck DRC, LVS, power and IR (no GDS), flat timing, the hand-off views and
the project's own checks on the routed database. The machine of these runs was replaced before the
next session, and its build folder with tq-19's databases and sign-off folders was lost, so tq-19
has no row in the generated burn-down table; its figures are those above, read from tq-19-pre and
tq-19-rest before the loss.

cluster-r21's third detailed route (8 threads) had not reached a GDS when the machine was replaced,
and its log was lost with the build folder.
