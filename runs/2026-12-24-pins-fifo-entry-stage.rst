=====================================================================================
Bit-sliced track pins, the FIFO's read data and the control-word entry stage
=====================================================================================

Runs of 2026-12-24, on the machine of the rebuild record. Thread counts are given with each run;
the cluster's detailed route ran on 8 threads beside the top's runs throughout.

Bit-sliced track pins (probe cluster-bs1)
=========================================

The placement probes of cluster-r20 left one candidate for the hub in the middle of the cluster: a
bit-sliced order of the track pins (bit b of all eight tracks side by side), which should make
every operand, register-file and drive multiplexer of bit b local to one sixteenth of the height.
The pin hook was changed to that order (same y on both edges, so the channels stay straight), and
the cluster was built from synthesis to the clock tree with the committed flow of a00b024
(4 threads). It was judged against cluster-r21, the same flow with the committed pin order, by the
derated global route of the placement probes (met1 0.5, met2 0.3, met3 0.05, met4 0 of
adjustment, 30 congestion iterations, 4 threads) on each clock-tree database, by the half-perimeter
wire length of the placed database, and by the nets whose bounding box crosses three vertical
lines (x of 233, 466 and 700 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-r21 (track, then bit)
     - cluster-bs1 (bit, then track)
   * - Global placement's last wire length (placer's figure)
     - 1,363,322 um
     - 1,325,897 um
   * - Placed half-perimeter wire length, signal nets
     - 1,429,626 um
     - 1,394,447 um
   * - Nets across x = 233 / 466 / 700 um
     - 992 / 1,205 / 1,013
     - 1,105 / 1,137 / 985
   * - Slack after the tree (flow's report)
     - -0.024 ns
     - -0.044 ns
   * - Derated global route: overflow (horizontal, vertical)
     - 2,214 (1,605, 609)
     - 2,237 (1,651, 586)
   * - Derated global route: wire length
     - 3,037,952 um
     - 2,988,500 um

Overflow of the derated route summed in 100 um squares, west to east, north row first::

    cluster-r21                                      cluster-bs1
      0   0   4   9   8   3   1   1   0   0           0   0   1   6   3   4   0   0   0   0
      0   1  18  39  44  50  24   3   0   0           0   0  10  52  61  21   3   0   0   0
      0   7  58 131 178 145  95  20   0   0           1  22  71 134 152  80  56   0   0   0
      0  11  47 112 166 138  62  13   0   0          12  59 114 167 145 113  27   1   0   0
      0   9  24  65 113  92  55   7   0   0           2  15  59  68 115 119  44   0   0   0
      1  14  14  50  46  46  23   5   0   0           0   0  41  57  36  52  26   1   0   0
      0  10  15  56  80  67  28   5   1   0           0   6  63  81  44  67  26   0   0   0

The bit-sliced order shortened the wire by 2 to 3% and left the hub where it was, with as much
overflow. The operand multiplexers are therefore not what fills it. Of the 1,205 nets across the
middle line of cluster-r21, 533 are driven by the timing-driven placer's buffers on the operand
sources (track segments, unit results and register-file reads, each read by up to 24 sinks over
the whole width), 88 by the input-port buffers and 341 by the MAC units, whose multiplier arrays
straddle the middle; only 15 come from the ALUs and 67 from the tracks' own cells. The middle line
has about 915 met3 tracks and a share of the 1,800 met1 tracks that the cells leave free, so the
crossing nets alone take most of the horizontal capacity there, whatever the order of the pins.
The pin order was put back, so the cluster's abstract and the top's channels are unchanged.

Slew repair after the cluster's global route (cluster-r22)
==========================================================

cluster-r21's global route had left a ``mux2i_1`` on the configuration address with 2.74 ns of
output slew on its worst setup path (-1.36 ns in the probe of the rebuild record), and
cluster-r20e had 421 slew pins at sign-off. cluster-r22 gave the cluster the top's repair after
the hold buffers (``repair_design`` with 20% of slew and capacitance margin, then the antenna
repair), with the same margins in every earlier repair, and was built from synthesis on 4 threads.
Placement came out as cluster-r21's (legalized wire length 1,509,771 um against 1,509,735 um). In
the global-route stage the flow's own repair found 94 slew and 8 capacitance pins, timing repair
left the flow constraints' scan output at -7.093 ns as before, and the new step found 12 slew and
2 capacitance pins and put in 9 buffers. The antenna repair that follows then ran its five rounds
(854, 302, 115, 85 and 88 violations; 1,579, 420, 216, 171 and 202 diodes, against 822, 259, 82,
32 and 43 violations in cluster-r21) and its reroute after the last round stopped::

    [INFO GRT-0015] Inserted 202 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

after 37 minutes in the stage, against 6 minutes for cluster-r21's. The repair was taken out of
the cluster's flow again, so the cluster keeps cluster-r21's global route. The cluster's slew and
capacitance misses stay listed (item 4 of the closure), and the antenna repair itself, about
2,300 diodes in the middle of the cluster where the hub already lacks horizontal tracks, is part of
what the detailed router has to fit in.

The input FIFO's read side by the register bank (tq-15)
=======================================================

tq-14 missed setup at ss by 1.692 ns in func from ``u_in_fifo/rd_bin[0]`` into ``rd_gray[1]``: the
FIFO sat in the fabric band and the register bank's FIFO-load pop in the south band, so the read
handshake crossed the die twice in one core cycle. tq-15 (commit 3fc39e2) moves the FIFO's read
side after global placement into the register bank's box between the control SRAMs: the read
pointer, the write pointer's synchronizer and every gate whose inputs come only from those
registers or from outside the FIFO, less the gates that serve only the storage's read multiplexer
(130 cells, 127 of them moved). Everything else was as in tq-14: the cluster views of
cluster-r21's clock-tree database, 7 threads, ten detailed-route passes.

Global route: 111 overflow (tq-14: 72), 6,237,213 um. The global-route probe (functional
constraints at ss, global-route parasitics) read setup -0.11 ns on ``u_io/in_q[29]`` and the read
pointer off the worst paths. Detailed route, violations after each pass::

    tq-15   52,621  25,898  24,090  9,805  5,524  3,185  2,571  2,142  2,060  1,565
    tq-14   53,018  26,751  24,613 10,806  6,477  4,280  2,938  2,333  2,084  1,514

Sign-off's routing, antenna, slack, clocks and electrical checks (run tq-15-pre):

.. list-table::
   :header-rows: 1

   * - Check
     - tq-15
     - tq-14
   * - setup at ss, func
     - -1.401 ns (56 endpoints, -25.36 ns in all), ``rd_bin[0]`` to ``u_io/in_q[29]``
     - -1.692 ns (68 endpoints, -26.78 ns), ``rd_bin[0]`` to ``rd_gray[1]``
   * - setup at ss, shift
     - -1.272 ns (42 endpoints, -23.19 ns), ``fab_rst_n`` to ``u_io/in_q[2]``
     - -2.794 ns (61 endpoints, -62.52 ns)
   * - hold
     - met in both modes at every corner (worst +0.031 ns)
     - -0.188 ns at ss in shift (one endpoint)
   * - router markers, net shorts
     - 1,456 and 322
     - 1,407 and 352
   * - antenna
     - 2,329 nets
     - 2,300 nets
   * - slew and capacitance at ss
     - 305 and 15 pins
     - 293 and 14 pins
   * - clock slew at tt
     - 17 pins, up to 362 ps
     - 24 pins, up to 361 ps

The read handshake is closed: ``rd_bin`` into ``rd_gray`` is no longer among the failing paths, and
the sequencer's reservation (``u_seq/in_reserved[2]`` into ``out_reserved[5]``, -1.155 ns) is the
second worst endpoint. The worst path is now the read data. From ``rd_bin[0]`` at (2,052, 405) um three
repair buffers carry the address 1.4 mm north to the storage's read multiplexer at (2,453, 1,833)
um (3.2 ns with the buffers and the multiplexer's 16 loads), the two ``mux4`` levels take 3.3 ns,
and the word comes back 3.4 mm south-west to ``u_io/in_q`` at (362, 560) um, the array input below
``u_cluster0`` (2.5 ns). In shift, ``fab_rst_n`` reaches the same read logic through the scan bypass
of the reset synchronizers, behind the eight removal buffers on the pin (1.9 ns), and ends on the
same wires. The next step tried was to put the storage and its read multiplexer beside the read
side as well (tq-17 and tq-18 below), so that the read word would cross the die once, to the RAM
units, and the stream words from the pins on the fabric clock, where their input budget leaves
room.

Control-word entry stage and crossing-bus boxes (probe tq-16)
=============================================================

The own check ``cw_stages`` on tq-15's placement failed on the entry stage (664.0 um over 600 um,
``u_seq/cluster_cw[1]`` to ``u_cluster0/cw_in[1]``), as tq-10b's had (759.8 um, ``cw_valid``), and
``xbus_placement`` failed on 2 of 136 bits (93.4 and 103.8 um of 100 um). The control word and its
valid bit enter each cluster over its whole south edge, between the configuration pins, but the
placement hook kept every distribution register between 440 and 820 um of the cluster's width, a
box that dates from an earlier pin plan. The crossing-bus boxes were 80 um deep, and legalization
moved two flops up to 23.8 um beyond them.

tq-16 (commit 4d7cf85) lets each distribution box span its cluster's width and puts every register
that drives a cluster pin, with the placer's buffers between them, right below that pin, in three
rows in turn; the crossing-bus boxes are 60 um deep. Placement on 2 threads, then the own checks on
the placed database (``scripts/own_checks.sh`` with ``cw_stages xbus_placement``):

.. list-table::
   :header-rows: 1

   * - Check
     - tq-15 (placed)
     - tq-16 (placed)
   * - cw_stages
     - FAIL: entry 664.0 um over 600 um
     - PASS: read 499.0 of 1,100, distribution 2,187.5 of 3,300, entry 19.3 of 600 um
   * - xbus_placement
     - FAIL: 2 of 136 bits, west 93.4, east 103.8 um
     - PASS: west 79.6, east 80.8 um of 100 um

A first version that widened the boxes only left a register that global placement had already put
inside the wider box 829.2 um from its pin (``u_seq/cluster_cw[254]`` to ``u_cluster3/cw_in[62]``),
and one that moved only registers wired straight to a pin moved 15 of 73 at ``u_cluster3``, because
the rest drive their pin through a placer's buffer; both probes were replaced by the committed one.

Routed tq-16
------------

tq-16 was then routed and finished on 7 threads (ten passes; GDS merge not reached, as in tq-15)::

    tq-16   51,261  25,969  24,311  9,067  4,570  2,894  2,084  1,748  1,290  1,108

Sign-off's routing, antenna, slack, clocks and electrical checks (run tq-16-pre), and the own
checks on its routed database (``scripts/own_checks.sh`` with ``cw_stages xbus_placement``):

.. list-table::
   :header-rows: 1

   * - Check
     - tq-16
     - tq-15
   * - router markers, net shorts
     - 1,033 and 227
     - 1,456 and 322
   * - antenna
     - 2,105 nets
     - 2,329 nets
   * - setup at ss, func
     - -1.636 ns (96 endpoints, -55.41 ns), ``wr_gray_late[0]`` to ``u_io/in_q[24]``
     - -1.401 ns (56 endpoints, -25.36 ns)
   * - setup at ss, shift
     - -1.879 ns (107 endpoints, -69.74 ns), ``fab_rst_n`` to ``u_io/in_q[24]``
     - -1.272 ns (42 endpoints)
   * - hold
     - met in both modes at every corner (worst +0.032 ns at ff)
     - met (+0.031 ns)
   * - slew and capacitance at ss
     - 309 and 11 pins
     - 305 and 15 pins
   * - clock slew at tt; port-register spread
     - 18 pins, up to 353 ps; 0.256 ns
     - 17 pins, up to 362 ps; 0.292 ns
   * - cw_stages (own check)
     - PASS: read 499.0, distribution 2,187.5, entry 19.3 um
     - FAIL: entry 664.0 um over 600 um (placed database)
   * - xbus_placement (own check)
     - PASS: at most 79.6 and 80.8 um of 100 um
     - FAIL: 93.4 and 103.8 um (placed database)

The route converged further than any earlier top (1,108 violations after ten passes), the control
word's entry stage and the crossing-bus stages are within their limits, and the top's
port-register spread is within sign-off's 0.3 ns. Setup is worse than in tq-15 on the same read
word: from ``wr_gray_late[0]`` in the south, the valid logic of the read side (gray to binary,
subtraction, compare: 4.8 ns) goes 1.4 mm north to the gate that zeroes the read word when the FIFO
is empty (``rd_data = rd_valid ? storage[rd_bin] : 0``, 3.0 ns with its buffers), and the word comes
back south-west to ``u_io/in_q`` (2.6 ns). Where the read side lies within the bank's box moves the
miss between 1.4 and 1.6 ns; the crossing pair stays.

The other checks but drc, lvs, power, ir and the function checks ran on tq-16 as run tq-16-rest:
crossings (16 of 16), equiv, rtl, gatesim, structure, placement, macros, grid, sdc, constrained,
exceptions, corners, parasitics and size pass. goals stops on ``bench_macs_per_cycle``, which only
a run with the bench measures, while die and aspect pass.

The whole FIFO in the south band (probes tq-17 and tq-18, not kept)
====================================================================

To take the read data off the die's height as well, the placement hook was changed to move all of
the input FIFO but its write side (the write pointers, the full flag and the read pointer's
synchronizer: 92 cells) into the register bank's box: storage, read multiplexer and read side, 914
cells. Both probes started from tq-16's floorplan and ran placement, tree and global route on 2
threads beside the two detailed routes.

* **tq-17**: the group was moved into the bank's whole box. Its least translation left it, 280 um
  wide and dense (peak 96% in a 50 um square), at the box's north edge, in the channel above the
  control SRAMs that carries the control words and configuration buses of all four clusters, and
  the global route restarted four times there with clock nets' non-default rules dropped. It was
  stopped.
* **tq-18**: the box's top was lowered to the control SRAMs' top, so the group stood below the
  channel (peak 95% at 2,100, 400 um). The global route ended its first pass at 2,580 overflow
  (tq-16: 109), 1,642 of it vertical, 723 in the 500 um square at x 2,000 to 2,500 and y 500 to
  1,000 um: the cluster row, which the 32 read-data bits to the RAM units in the north, the 32 write
  bits from the stream pins and the write controls must now cross through the 30 um channels
  between the clusters. Its probe (functional constraints at ss, global-route parasitics) read
  setup -0.08 ns at ``u_ramunit0/load_data_q[0]``, the array input off the worst paths, and the
  stream write 1.08 ns of slack (3.36 ns in tq-16).

Global-route probes of the three placements:

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO placement
     - Overflow, first pass
     - Worst setup in the probe
   * - tq-15
     - read side south (commit 3fc39e2)
     - 111
     - -0.11 ns, ``u_io/in_q[29]``
   * - tq-16
     - read side south, distribution registers below their pins (commit 4d7cf85)
     - 109
     - +0.01 ns, ``u_io/in_q[23]``
   * - tq-18
     - all but the write side south
     - 2,580
     - -0.08 ns, ``u_ramunit0/load_data_q[0]``

The cluster row lets only a few wires of each unit cross the die, so the FIFO's storage stays by the
stream pins and the hook keeps only the read side south (tq-16). The read data's double crossing in
one core cycle remains, and its fix is in the RTL, to be proved equal at the ports. Read from the
RTL (not run): the array input gates the word with the valid flag again (``in_q <= in_valid ?
in_data : 0`` in ``rda_io_unit``), so the FIFO's zeroing gate only adds a crossing to the valid
path, and a kept copy of the read pointer beside the storage, advanced by the same pop, would leave
one crossing for the pop and one for the word.

Antenna repair after the top's detailed route (probe on tq-16)
==============================================================

The top's antenna repair is off (2,105 nets in tq-16), because its reroute after the global route's
diodes did not finish in tq-7 and tq-9. As tq-16's route converges further, a repair after the
detailed route was probed on its routed database before fill (``5_route.odb``, 7 threads, scratch
script: ``check_antennas``, ``repair_antennas``, three router passes, ``check_antennas``). The
antenna check found 2,105 nets and 2,367 pins, and the repair's legalization of its diodes then
failed after 26 minutes::

    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0034] Detailed placement failed on the following 7828 instances:
    [ERROR DPL-0036] Detailed placement failed.

The rows beside the failing nets are already filled by the decoupling cells that the flow puts in
before detailed routing (``DECAP_TARGET_FF``), so 7,828 diodes found no site within the legalizer's
window. A repair after the route has to take those cells out first, or the diodes have to go in
before them, in the global-route stage, as the cluster's flow does; neither was run.

Correction (record "Port buffers beside their pins, the FIFO read word, and top antennas"): the cause
given above is wrong. ``5_route.odb`` is the database after the fill stage, and the warning
DPL-0037 says so: the filler cells, not the decoupling cells, took every free site. On the database
before fill (``5_2_route.odb``) the same repair placed its diodes without a failure.

The cluster's route on this machine (cluster-r21, second attempt)
=================================================================

cluster-r21's global route (flow of commit 6ea1782, unchanged in the cluster's flow since) was
routed again with ``make cluster-orfs-route`` on 8 threads, from 03:05 on, beside the top's runs.
Its counts repeat those of the first attempt pass for pass::

    58,803  43,243  39,754  22,792  16,335  13,662  11,486  10,543  8,929  7,817  5,924

so the router is repeatable at a fixed thread count, and the route was heading for the first
attempt's 3,396 violations after fourteen passes, not cluster-r20's 1,893. After eleven passes
(3 h 6 min) it was stopped, because it could not reach GDS, sign-off and a top merge before the
session's work had to land, and its cores were needed for the CI rehearsal. No cluster GDS, cluster
sign-off, top GDS merge, flat timing or hand-off views were made in this session.

Pictures
========

``runs/pictures/top_south_band_tq16.png`` (``make picture-top-south`` on tq-16's placed database)
shows the south band of tq-16 by unit: the FIFO's read side among the sequencer and the register
bank between the control SRAMs, and the array input (``u_io``) below ``u_cluster0``.
