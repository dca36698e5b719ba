==================================
Cluster bus hop: RTL restructuring
==================================

Run cluster-r6 placed the restructured cluster RTL (commit 71c3f86) with the same flow settings as r5.
The changes were made because the r5 paths showed depth, not wire, as the cause: two ``mux2i`` levels in
the west switch, a 16:1 tap in three levels, a nine-level adder, MIN/MAX after the adder, a D-side enable
multiplexer, and a register-file read word buffered to every tap before it reached the drive multiplexer.

The RTL now has one AND-OR level in the west switch, taps that merge the track segments last, MIN/MAX on
its own comparator, clock gates instead of D-side enables on the array data registers, the east switch
folded into registered drive selects, a drive path with its own register-file read multiplexers, and
the multiplier's final add in step X+1, so that step X+2 is one prefix adder. Behaviour at the ports is
the same cycle for cycle: a lockstep simulation against the previous RTL ran seven seeds of 100,000 to
200,000 cycles without a mismatch, and the testbench passed.

.. list-table::
   :header-rows: 1

   * - Path
     - r5 (ns)
     - r6 (ns)
     - Budget (ns)
   * - WNS, all paths
     - -5.32
     - -1.91
     -
   * - TNS
     - -769
     - -180
     -
   * - capture half, after the pin
     - 12.2
     - 8.78
     - 7.6
   * - launch half, to ``trk_out``
     - 5.64
     - 4.17
     - 3.8
   * - MAC, ``trk_in`` to accumulator
     - -4.99 slack
     - -1.56 slack
     -

The capture half still spends 3.42 ns in a nine-level adder::

    maj3_2 0.74, o21ba_2 0.44, a211oi_1 0.39, buf_2 0.37, o22ai_1 0.27, maj3_2 0.81,
    a31oi_1 0.43, a21o_1 0.29, a21oi_1 0.17, xnor2_1 0.24

ABC re-synthesizes the hand-written prefix network, whatever its delay target: the same netlist of
26,303 cells came out with ``ABC_CLOCK_PERIOD_IN_PS`` at 12,500, 7,000, 4,000 and 2,500, because the
flow's delay script maps without it. The next change builds the prefix networks from kit cells, which
ABC passes through unchanged. The launch half loses 1.0 ns in a drive-select flop with eight loads;
those selects are to be replicated per track. Not checked in this run: hold, routing and clock trees.
