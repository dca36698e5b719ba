=====================================
Cluster clock tree and global routing
=====================================

Runs cluster-f1 to f3 took the placed cluster of cluster-r6 (commit 71c3f86) towards routing. None of
them used the kit-cell prefix adders of commit 81f13f2, and none reached detailed routing.

In f1 the stock clock tree and the repair hook (the constraints read again after the tree) left
WNS -1.22 ns and hold -0.09 ns after 92 setup and 116 hold buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing did not converge with the layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4
(pin access alone took 476 s), nor with 0.25, 0.25, 0.1 and 0.1. The second try reported 37,577
overflow over 4,326 gcells, 99% of it horizontal, at x 100 to 400 um and y 100 to 200 um. The nets there
are the configuration read multiplexer, the word selects and about 3,000 context bits that run from the
configuration registers into the decode stage. Placement had already predicted it (routability
inflation +29%, congestion 1.52).

Run f2 tried full-height placement fences for the data flow (ALUs and west switches in a 90 um strip
at the west edge, drive multiplexers and track registers in a 40 um strip at the east edge). It made the
capture half worse (8.78 to 10.15 ns after the pin, since each ALU was stretched over 577 um), raised the
congestion to 1.82 and failed detailed placement (``[WARNING DPL-0008] Region placement check failed
(157)``), so the fences were dropped.

Run f3 started the same netlist at 40% utilization (die 980.8 x 656.9 um) to measure the routing
margin. A global-route probe on the placed databases gave:

.. list-table::
   :header-rows: 1

   * - Start
     - met1 usage / overflow
     - met2
     - met3
     - met4
     - Total overflow
   * - 50% (cluster-r6)
     - 87.0% / 438
     - 82.0% / 52
     - 81.2% / 625
     - 56.9% / 37
     - 1,152
   * - 40% (f3)
     - 80.7% / 0
     - 73.3% / 0
     - 73.2% / 1
     - 44.0% / 0
     - 1

After the clock tree the 40% run still failed global routing with 46 overflow (``GRT-0116``). The
specification asks for a 50% start, so the 40% run is a measurement, not a candidate. The cause is the
context fan-out, which the RTL can reduce by selecting each unit's context beside the configuration
registers, so that only the selected word (about 200 bits in all) travels to the decode stage. That
change, a rerun with the kit-cell adders and the plan's own clock trees are the next work.
