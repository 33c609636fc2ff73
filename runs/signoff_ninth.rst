==========
signoff-9
==========

signoff-9 is the release run of release 1.1, the first with the flow's own clock-tree builder.
It ran as ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of commit fe49f23 on
this machine, from 18:10. Both revisions were placed, given their trees, routed globally and in
detail from fe49f23's scripts. The ECO changed while the run stood at the routed layouts, and
the clone was brought forward to each ECO commit before the stage read it (f90208e to febca18).
Every commit after fe49f23 changes only the ECO script, documents and records, so every stage
input up to the routed layout is fe49f23's, and the ECO and all after it are febca18's.

What happened at the ECO
========================

The routed layouts measured much wider clocks than the tree stage had estimated:

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - base
     - narrow
   * - clk register skew at the tree stage, placement estimate (ns)
     - 0.159 (2.065 to 2.224)
     - 0.152 (2.100 to 2.252)
   * - clk register skew on the routed layout, extracted (ns)
     - 0.359
     - 0.459
   * - setup on the routed layout, extracted (ns)
     - +0.100
     - -0.244

cts-21's layout, routed as a scratch run on signoff-8's placement, had shown the same (0.387 ns
against 0.177 ns). The ECO therefore measures the register skew on the extracted wires and pads
the early nodes again from the latest register (f90208e, moved into the ECO script in ce946a4).
In the base, the first ECO round took the clk skew from 0.359 to 0.245 ns::

   eco: round 1, before, register skew clk 0.359 ns, pclk 0.117 ns, 4 tree drivers over 0.140 ns of clock slew
   eco: clk 1098 nodes at level 1, latest register at 2.501 ns, 508 pad buffers
   eco: round 2, before, slow corner, setup 0.118 ns (tns 0.000), hold 0.212 ns
   eco: round 2, before, register skew clk 0.245 ns, pclk 0.107 ns, 2 tree drivers over 0.140 ns of clock slew

At the first limit of 0.2 ns the second round began another balance of 553 pads, which moved
the latest register from 2.50 to 2.60 ns. The flow's tree power estimate on the first round's
extracted base layout was already 13.9 mW against the 14 mW target, so that round was stopped
and the limit raised to 0.27 ns (4c0e474). The base's ECO was started again from its routed
layout. Its second round then balanced once more, because two ``sg13g2_buf_16`` drivers over
0.14 ns of clock slew also set off a balance; that round was stopped too, and from 573eea2 a
balance follows the skew limit alone and only drivers with a larger cell count as slow.
Stopping the base's round also ended the run's top-level make and, with it, the narrow
revision's ECO loop.

The base's ECO then ran to its end (three rounds, clean), but check-views found 278 pad outputs
without parasitics in every corner's SPEF::

   FAIL slow_1p08V_125C SPEF: 93817 nets, 278 connected drivers unannotated (clock_tree_pad_10117098/X ...)

Each of these pads abuts the node that it drives, so that both pins lie in one routing cell. The
incremental global route gave such new nets no guides, and the detailed router left them
without a wire; the routed layout before the ECO had none. From febca18 each ECO round gives
such nets guides on Metal1 to Metal3 over their pins before detailed routing; on that layout
the router then connected all 278 with no violation. Both revisions' ECOs were run again from
their routed layouts with febca18's script, each in a make of its own in the same clone
(``make -k REVISION=... THREADS=7 final check-floorplan own-checks views check-views``), and
the sign-off runs, the pin comparison and the power classes were run after them with the same
targets that ``make signoff`` calls.

The narrow revision's ECO with febca18's script measured and repaired three rounds and stopped
in its fourth with an error of the resizer::

   eco: round 3, before, slow corner, setup 0.086 ns (tns 0.000), hold 0.234 ns
   eco: round 4, before, slow corner, setup 0.081 ns (tns 0.000), hold 0.234 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout5900/X' and net 'net5892' at grid (1443600, 558000): found route to 1 pins, expected 5

The net's guides most likely came from the local-net step of an earlier round, which gives one
box of guides over all pins of any net that the incremental global route left without guides,
and the resizer could not read them as a route; this was not traced further. The loop's rule
chooses between the layouts measured so far (eco_2 at +0.086 ns and eco_3 at +0.081 ns, both
with hold met and three of the flow's own 0.75 ns slew misses) the later one, so eco_3 was
copied to ``final.odb`` and ``final.def`` by hand and extracted and timed with the recipe's own
commands, and the rest of the narrow build ran under make. Until the step is limited to nets
whose pins abut, an ECO round after one that guided such nets can stop the same way.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, slow corner unless named)
     - base
     - narrow
   * - setup, hold at slow, hold at fast (ns)
     - +0.121, +0.201, +0.046
     - +0.081, +0.234, +0.052
   * - clk register insertion and skew (ns)
     - 2.348 to 2.599, 0.251
     - 2.600 to 2.819, 0.219
   * - clk skew at typical and fast (ns)
     - 0.149, 0.105
     - 0.157, 0.128
   * - pclk register insertion and skew (ns)
     - 1.470 to 1.576, 0.107
     - 1.340 to 1.445, 0.105
   * - worst tree-pin slew, slow, typical, fast (ns)
     - 0.148, 0.097, 0.082
     - 0.172 (7 pins over 0.150), 0.119, 0.105
   * - SRAM clock arrival at slow (ns)
     - 1.34 to 1.58
     -
   * - routed utilization
     - 62.4%
     - 69.4%
   * - tree buffers, total power at typical (mW, power classes of the record run's list)
     - 14.026, 49.321
     - 14.402, 50.126

Release 1.0's base had 27.2 mW of tree buffers and 2.1 mW of dummy loads in 64.9 mW. The
base's tree now has 945 ``sg13g2_buf_4``, 350 ``sg13g2_buf_8`` and 166 ``sg13g2_buf_16`` cells in
its subtrees (10.4 mW), 1,501 ``sg13g2_buf_2`` pads (2.6 mW), 56 SRAM branch buffers (0.7 mW)
and 11 trunk, hub and line buffers (0.35 mW). The pads were not foreseen at the tree's design:
the tree stage's estimate was 12.9 mW, and the ECO's balance of the routed skew added 876 pads.

The SRAM clocks lead the earliest clk register by 0.77 to 1.01 ns in the base, more than the
0.5 to 0.65 ns that the tree stage aims at, because the ECO's pads raise the early registers
after the SRAM branches are built. The read paths gain the same (final timing: SRAM read path
slack 2.19 to 2.43 ns), and SRAM input setup and hold are met at both corners.

Not run or not checked
======================

- ``signoff run --release`` was not run on these layouts within the session, so the release bars
  (nothing open, the record within 2% of runs/signoff.csv) were not applied, and release 1.1 is
  not declared.
- The pin comparison and ``make power-classes`` ran by hand after the record runs, not within
  ``make signoff``.
