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
old RTL, see the commit that adds them), and a repair of slew and capacitance after the hold
buffers of the global-route stage, with 20% of margin. Its global route ended at 135 overflow
and the final repair fixed 70 slew violations with 34 buffers. The flow's own report after it read
setup -3.06 ns and hold -0.61 ns, on a cluster scan input and the ADC capture's scan path, which
the flow times at the core period since it leaves scan_en free.
