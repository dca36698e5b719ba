===============================================
Cluster synthesis: adder mapping and ABC script
===============================================

Runs cluster-r1 and cluster-r2 took the first full cluster RTL (commit 1532a67) through synthesis and, in
r2, through detailed placement with a temporary constraint file.

Run r1 used ABC's area script with ``-noabc`` and no adder map, as the flow notes advise for adders on
sky130hd. It gave 50,743 cells and 297,700 um2, 22,431 of them ``nand2_1``. That is past 1.5 times the
specification's 32,000 cells for the partition, so the area script was dropped.

Run r2 used ABC's delay script with the kit's adder map and reached placement at WNS -12.73 ns. The worst
path ran from ``trk_in[0]`` through a track tap and the MAC's T operand into the accumulator, and the
accumulator's Kogge-Stone adder had become a ripple of full-adder cells::

    5 x sky130_fd_sc_hd__fa_1 COUT -> CIN, then ha_1 / nor3 / nor2 x 6

The adder map was removed (``ADDER_MAP_FILE`` empty). A trial synthesis then gave 26,454 cells and
257,561 um2, and the MAC path at synthesis moved from -9.24 ns to -2.86 ns.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2)
     - MAC path at synthesis (ns)
   * - area script, ``-noabc``, no adder map (r1)
     - 50,743
     - 297,700
     - not timed
   * - delay script, kit adder map (r2)
     - 24,050
     - 256,764
     - -9.24
   * - delay script, no adder map (trial)
     - 26,454
     - 257,561
     - -2.86

Not checked in these runs: hold, routing and anything after placement.
