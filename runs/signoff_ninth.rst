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
