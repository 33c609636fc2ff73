=================
place-5 and cts-5
=================

place-5 and cts-5 are scratch runs at 4 threads on the RTL of place-3, with the flow of place-4,
to find why global routing failed after the slew limit had added 13,000 buffers. They decided
three changes, which the release run signoff-2 then took from a clean clone.

Global route
============

The first global route after place-4 ended with 8,136 overflows (``GRT-0116``). Of these,
6,475 lay in global-routing cells of zero capacity over the dwell and spectrum pairs, where the
SRAMs block Metal2 to Metal4. Cells in the 100 um channels between the two SRAMs of a pair
were joined to cells north and south of the pair, and their wires crossed the macros::

   net14127: wire4331 (1504.8, 752.2) in the spectrum channel, wire14135 (1493.8, 570.8) south of spec1

Freeing 40% more Metal2 and Metal3 (adjustments 0.5 and 0.35 instead of 0.65 and 0.5) still
left 5,014 overflows, 4,113 of them over the macros. A soft placement blockage over each
channel during global placement cleared them: place-5 routes globally with no overflow after
seven rerouting rounds, and its placement meets setup (+0.011 ns) with the channels free of
logic.

Clock tree
==========

The tree builder balanced each SRAM clock pin against the registers with a chain of 13 to 20
``sg13g2_buf_16``. An SRAM then took its clock at about 2.95 ns while the registers that drive
its inputs took theirs from 2.4 ns, which left up to 1 ns of input hold to repair with delay
cells in the channels. Each SRAM pin is now tapped 0.5 ns before the earliest clk register,
and the 45 buffers left without loads are removed.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner, estimated wires
     - before
     - after
   * - SRAM clock arrival (ns)
     - 2.89 to 3.04
     - 1.99 to 2.06
   * - worst hold before repair, all endpoints (ns)
     - -0.79
     - -0.17
   * - worst SRAM read-path slack (ns)
     - 0.30
     - 1.11

Setup repair after the tree strung chains of up to 29 single-load ``rebuffer`` cells into a
path, as at placement, and hold buffers then loaded the drivers of long paths. Repair after the
tree now sizes only, and runs once more after hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, slow and fast (ns)
   * - cts-3 (place-4, buffering repair, SRAMs balanced)
     - -1.954
     - -38.0
     - 0.145, 0.091
   * - cts-5 (place-5, sizing repair, SRAMs tapped early)
     - -0.004
     - -0.006
     - 0.150, 0.099

Global-route repair in incremental mode stopped in its first move with ``GRT-0228``
(horizontal edge usage 65,526 against a limit of 3,400), so the repair is followed by a second,
full global route. Setup at global route read -1.39 ns before that repair, on the path from the
FFT output rounding into the butterfly's output register.
