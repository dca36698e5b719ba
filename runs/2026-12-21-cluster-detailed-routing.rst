=============================
Cluster detailed routing
=============================

Runs cluster-r12 to r17 took the cluster of commit 34c6810 from the clock tree into detailed routing.
All detailed routes ran on 8 threads unless the table says otherwise.

No convergence at 58% (r12, r13)
================================

Detailed routing of r12's global route (layer adjustments 0.2, 0.2, 0.05 and 0.05, no overflow at 74%
met1 use) was run again from its saved database and stopped after three passes, each about 22
minutes::

    [INFO DRT-0199]   Number of violations = 83119.
    [INFO DRT-0199]   Number of violations = 78652.
    [INFO DRT-0199]   Number of violations = 76589.

After the third pass 48,157 of the violations were met1 shorts and 12,013 met2 shorts. The global
route had filled met1 with wires that the detailed router could not place between the cells' pin
contacts.

r13 raised the met1 and met2 adjustments to 0.35 and 0.25 and left met3 and met4 at 0, which moved
about 12,000 gcell edges of demand from met1 to met3 and met4. Global routing ended without overflow
after 36 congestion iterations, at 78%, 70%, 71% and 48% use. Detailed routing started lower but did
not converge either::

    [INFO DRT-0199]   Number of violations = 72219.
    [INFO DRT-0199]   Number of violations = 61349.
    [INFO DRT-0199]   Number of violations = 62810.

The violations of its second pass, counted in 100 um squares (west to east, north row first), lie in
the middle band of the cluster, where the tracks, the operand selection of every unit and the drive
multiplexers meet:

.. code-block:: text

       3   104   211   186   244   181   163   130     9
     128   404   829  1214  1141   912   507    99    39
     389   684   882  1405  2274  1680   796   224   128
     561   697   333   329   615   559   426   242    61
      88   133    68    61   105    74   185   106    29
      24    48    73   118   237   160    30    10     8

Placement trials (r14, r15)
===========================

Both were judged at global route and stopped there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from r13
     - After the tree, WNS / hold (ns)
     - Global route
   * - r14
     - one site of padding on each side of every cell, placement density 0.75
     - -0.13 / -0.12
     - 61 overflow after 60 iterations, 2,641,623 um (+7.5%)
   * - r15
     - r14 with routability-driven placement
     - -1.29 / -0.03
     - stopped at iteration 56, legalization had added 12% of wire length

Scan flops counted in the starting utilization (r16, r17)
=========================================================

The flow sized the core from the synthesized netlist at 50% and swapped in the scan flops after
that, which added 22,000 um2. Placement therefore started at 57.8%, not at the 50% of the
specification, and the cluster reached 59.3% after the tree. The flow now swaps the scan flops in
before the core is sized, so that the starting utilization counts them:

.. code-block:: text

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 921.590 617.365 ) um
    [INFO IFP-0102] Core area:                       553849.936 um^2
    [INFO IFP-0104] Effective utilization:                0.503

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Utilization placed / after the tree
     - After the tree, WNS / hold (ns)
     - Global route
   * - r13
     - scan flops after sizing
     - 886.9 x 594.2
     - 57.8% / 59.3%
     - -0.12 / -0.00
     - 0 overflow after 36 iterations, 78%, 70%, 71%, 48%, 2,457,738 um
   * - r16
     - scan flops before sizing
     - 921.6 x 617.4
     - 54% / 55%
     - -0.09 / 0.00
     - 0 overflow after 21 iterations, 70%, 62%, 65%, 43%, 2,371,612 um
   * - r17
     - r16 with one site of padding, placement density 0.70
     - 921.6 x 617.4
     - 54% / 55%
     - -0.21 / +0.01
     - 0 overflow after 18 iterations, 77%, 67%, 67%, 43%, 2,516,436 um

Detailed routing of r16 and r17 started lower and fell faster than at 58%, but neither had converged
when both were stopped:

.. list-table::
   :header-rows: 1

   * - Pass
     - r13 (58%)
     - r16 (55%)
     - r17 (55%, padded, 4 threads)
   * - first
     - 72,219
     - 64,082
     - 62,384
   * - second
     - 61,349
     - 55,574
     - 47,931
   * - third
     - 62,810
     - 53,470
     - 47,007
   * - fourth
     - stopped
     - 42,342
     - 36,028
   * - fifth
     -
     - 37,484
     - not reached

r16's first pass left 29,874 met1, 8,754 met2 and 8,042 met3 shorts, in the same middle band as
r13's. One site of padding gave the larger fall in the second pass (23% against 13%) but little in
the third, at 6% more global-route wire length and 0.12 ns less slack after the tree. Both fell by
about a fifth in their fourth pass, the first that rips up whole regions again, and r16 by 11% in its
fifth. At that rate the router needs many more passes of about 15 minutes each (8 threads), so both
runs were stopped at the end of the session. The committed settings are r16's, and the padding of
r17 is the candidate for the next run, which is to go to the end. GDS, DRC, LVS and the cluster's sign-off run were not reached.
