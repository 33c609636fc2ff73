=======
place-4
=======

place-4 is the flow through detailed placement on the RTL of place-3 (scratch build at 4
threads, standard-cell timing from the kit's ``libs.ref`` Liberty, which the flow has since
replaced by the flow platform's copy that sign-off reads), after the release run signoff-1 had shown setup, recovery and slew misses far larger
than at placement. It decided three changes to the flow and none to the RTL.

Cause
=====

The failing paths of signoff-1 had little logic in them. Small gates and buffers drove long
wires at slews of 1.5 to 4.5 ns, which the kit allows (its default limit is 2.5 ns), so neither
repair step touched them. From the sign-off setup report at the slow corner::

     1  258.5450    4.5611    3.6301   11.5653 v _096853_/Y (sg13g2_nand4_1)
     5  485.7227    3.0556    2.2160   11.0283 ^ fanout6571/X (sg13g2_buf_1)
     4  406.9794    3.7589    2.8918   19.2085 v _065019_/Y (sg13g2_nand2_1)

The first is the FFT output toward the power unit, the second the reset tree of 8,600 flops,
the third the window-copy decode behind ``apb_paddr``. At placement the same paths were short,
because setup repair had strung chains of up to twenty single-load ``rebuffer`` cells into
them, about 1.5 ns on the worst paths::

     1    0.006    0.059    0.187    2.987 ^ rebuffer13551/X (sg13g2_buf_1)
     1    0.005    0.053    0.125    3.112 ^ rebuffer13550/X (sg13g2_buf_1)
     ...
     1    0.008    0.064    0.123    4.538 ^ rebuffer13377/X (sg13g2_buf_1)

Fix
===

- The flow's constraints set a data slew limit of 0.75 ns, and ``repair_design`` also limits
  each wire to 400 um. It then built the reset and decode trees (13,082 buffers, 7.8% of the
  area).
- After the first setup repair, every single-load ``rebuffer`` cell is removed, and setup is
  repaired again by sizing alone. That second repair runs in a session of its own, because in
  the placing session it made no move at all on the same database.
- Synthesis gives every constant its own tie cell, so that no tie drives the BIST pins of all
  eight SRAMs.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure at placement (slow corner, ideal clocks)
     - place-3
     - place-4
   * - setup WNS (ns)
     - -1.07
     - -0.310
   * - setup TNS (ns)
     - -586
     - -3.55
   * - reset recovery slack (ns)
     - not read
     - +1.05
   * - worst APB input path slack (ns)
     - not read
     - +3.42
   * - cells
     - 84,356
     - 88,550
   * - area (um2)
     - 1,630,074
     - 1,691,224

The WNS is inside the goal of 5% of the period (-0.375 ns). The worst paths that remain are the
FFT output rounding into the butterfly's output register (-0.310 ns) and the notch fill and
read control of the clutter filter (-0.305 to -0.16 ns). Hold at placement (-0.43 ns, ideal
clocks) is repaired after the clock tree.
