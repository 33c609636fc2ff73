===========
signoff-13
===========

signoff-13 lays out both revisions with the ECO's balance that pads a routed node only until
its earliest register lies within 0.19 ns of the target, and counts the pads by their routed
delays (specification, Clock trees). It ran as one ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` in a clean clone of commit a96191c on this machine, from 00:30 to
04:11. Both revisions are signed off by it: ``SIGNOFF PASS fonyod_mep: 28 passed`` and
``SIGNOFF PASS fonyod_mep_narrow: 29 passed``, its frozen check among them, with ``make
clock-report``, the pin comparison, the views' check and the power classes passing. ``signoff
run --release`` on the same layouts, in the same clone, each with its own output folder, gave
``SIGNOFF PASS fonyod_mep: 29 passed`` and ``SIGNOFF PASS fonyod_mep_narrow: 30 passed``, the
record check comparing runs/signoff.csv. Commit a96191c is release 1.2.

Why the ECO changed
===================

signoff-12 met the tree-pin slew at every corner, but its clock trees drew more than 14 mW:
14.128 mW in the narrow revision and 14.534 mW in the base (eco-9, the base's routed layout
taken through the ECO of dd984b4 in a scratch clone). ``tree_break``, a scratch sum of
eco-9's power list by the tree's own cell names, gave:

.. list-table::
   :header-rows: 1

   * - Tree cells of eco-9 (base, typical corner, sustained workload)
     - Cells
     - mW
   * - subtree buffers: leaves, split levels, roots and gate buffers
     - 1,471
     - 10.353
   * - pad buffers of both balances (``sg13g2_buf_2``, 1.8 uW each)
     - 1,328
     - 2.448
   * - buffers that the feeding of slow tree pins added (``sg13g2_buf_16``)
     - 23
     - 0.703
   * - pin buffer, trunk repeaters and hubs
     - 9
     - 0.255
   * - line repeaters and the ungated roots
     - 4
     - 0.148

The tree stage added 590 pads and the ECO 738. The ECO balanced every node to within one pad
(0.105 ns) of its target, the latest register that its first round measured on the extracted
wires. In signoff-12's routed base that register belongs to one leaf (``u_dwell.capture1``,
2.491 ns), 0.12 ns above the 99.5th percentile of the clk registers (2.368 ns), so that almost
every leaf below 2.386 ns got a pad, whether or not its registers already lay within the skew
budget of 0.3 ns. A scratch survey of the clk register arrivals of the same base gave a spread
of 0.171 ns on ``6_cts.odb`` with placement estimates, 0.343 ns on its global routes and 0.415
ns on the routed layout's extracted wires.

Trials on signoff-12's routed layouts
=====================================

Both trials ran only the ECO and what follows it, in a clone with copies of signoff-12's build
folders up to the routed layouts (scratch runs, not records).

eco-10, commit 348495d: a node gets only the pads that bring its earliest register within
0.20 ns of the target, counted at the nominal 0.105 ns, and never more than take its latest
register to the target. The first round added 73 pads in the base and 85 in the narrow
revision, where signoff-12's had added 360 and 442. But the second round's input read a clk
register skew of 0.351 ns (base) and 0.289 ns (narrow), and the third round's 0.310 and 0.376
ns, so the trial was stopped. The routed pads of signoff-12's base (``8_route``, slow corner)
took longer than the nominal step, by the cell that each drives:

.. list-table::
   :header-rows: 1

   * - Pad in front of
     - Pads
     - Mean delay (ns)
     - Range (ns)
   * - ``sg13g2_buf_16``
     - 67
     - 0.159
     - 0.140 to 0.198
   * - ``sg13g2_buf_8``
     - 178
     - 0.131
     - 0.120 to 0.158
   * - ``sg13g2_buf_4``
     - 340
     - 0.121
     - 0.105 to 0.137
   * - the clock gate
     - 4
     - 0.110
     - 0.108 to 0.112
   * - another pad
     - 13
     - 0.116
     - 0.100 to 0.156

Two pads in front of a large buffer, counted at 0.21 ns, thus took their node 0.1 ns and more
past the target (base round 2: latest register 2.623 ns against the target of 2.491 ns). In the
narrow revision the second round added 15 pads and fed its slow tree pins by sizing up two
drivers and splitting one, which moved 5% of the clk registers, in the filter, 0.15 to 0.20 ns
earlier (a scratch comparison of the arrivals on ``eco_1`` and ``eco_2``).

eco-11, commit a96191c: the pads are counted by the mean routed delay of the layout's own pads
in front of the same cell, measured once a round, the aim is 0.19 ns, and ``eco_best.py``
prefers, where the other misses tie, the layout whose register skew exceeds 0.3 ns least.
Seven threads a revision. The rounds' inputs, by the flow's timing on extracted wires:

.. list-table::
   :header-rows: 1

   * - Round input
     - Base: clk skew, setup, hold at fast, electrical
     - Base: what the round did
     - Narrow: clk skew, setup, hold at fast, electrical
     - Narrow: what the round did
   * - 1 (routed)
     - 0.415, +0.090, +0.051, 13
     - 135 pads; 1 split, 1 repeater
     - 0.434, +0.014, -0.016, 41
     - 177 pads; 1 sized up, 2 split
   * - 2
     - 0.270, +0.063, -0.033, 2
     - 36 pads, 1 taken out
     - 0.245, +0.099, +0.047, 0
     - no balance; 2 sized up, 1 split
   * - 3
     - 0.251, +0.064, -0.015, 2
     - no balance
     - 0.366, +0.073, +0.059, 0
     - 6 pads; 1 repeater
   * - 4
     - 0.251, +0.063, +0.033, 2
     - stopped in ``repair_timing`` on RSZ-0074 (a fanout buffer's net whose global routes
       reach 1 of its 3 pins)
     - 0.232, +0.102, +0.060, 0
     - clean

The base's final layout is round 3's (measured by round 4's input), the narrow revision's
round 4's. ``make clock-report`` passed on both: worst tree pin 0.140, 0.096 and 0.085 ns at
slow, typical and fast in the base and 0.135, 0.095 and 0.086 ns in the narrow revision, none
over 0.150 ns; clk registers at 2.303 to 2.554 ns (skew 0.251 ns) and 2.464 to 2.696 ns (skew
0.232 ns). ``signoff run --only power`` (own ``--out``) and ``power_classes.py`` on its lists
gave a tree of 13.629 mW in the base (772 pads, 1.431 mW) and 13.447 mW in the narrow revision
(696 pads, 1.381 mW), and totals of 48.855 and 49.147 mW. The base's two electrical
violations by the flow's count stayed from round 2 on; its full sign-off run was not made.

Tree stage and routing
======================

The base placed at -0.004 ns and the narrow revision at +0.036 ns (the placement stage's
repair). The tree stage's routing passes, each on global routes of its own session:

.. list-table::
   :header-rows: 1

   * - Tree stage (flow)
     - Base
     - Narrow
   * - clock pins over the limits on the global routes, passes 1 to 4, worst (ns)
     - 22 (0.175), 14 (0.125), 14 (0.126), 6 (0.154)
     - 38 (0.171), 1 (0.119), 2 (0.127), 4 (0.131)
   * - drivers sized up, split, repeated over the three passes
     - 5, 18, 4
     - 11, 8, 1
   * - pad buffers of the balance
     - 522
     - 545
   * - clk registers after the tree stage (ns)
     - 1.968 to 2.126
     - 2.053 to 2.225
   * - tree power at typical, flow estimate at the tree stage and at global route (mW)
     - 13.484, 14.057
     - 12.797, 13.410

The base's worst pin left on the last routing pass was ``clock_tree_u_moment_split_0_0/A``
(0.154 ns). The routed layouts read:

.. list-table::
   :header-rows: 1

   * - Routed layout (flow, extracted)
     - Base
     - Narrow
   * - setup at slow, hold at fast (ns)
     - +0.022, +0.032
     - -0.034 (tns -0.068), -0.005
   * - slew, capacitance and fanout violations
     - 8
     - 41
   * - clk register skew (ns), tree pins over 0.14 ns (over 0.15 ns)
     - 0.420, 1 (1)
     - 0.434, 5 (4)
   * - latest clk register, the ECO's target (ns)
     - 2.436
     - 2.609

ECO
===

.. list-table::
   :header-rows: 1

   * - Round input
     - Base: clk skew, setup, hold at fast, electrical
     - Base: what the round did
     - Narrow: clk skew, setup, hold at fast, electrical
     - Narrow: what the round did
   * - 1 (routed)
     - 0.420, +0.022, +0.032, 8
     - 119 pads; 1 repeater
     - 0.434, -0.034, -0.005, 41
     - 130 pads; 2 sized up, 1 split, 1 repeater
   * - 2
     - 0.315, +0.047, -0.009, 4
     - 24 pads, 2 taken out
     - 0.277, +0.036, +0.041, 1
     - 62 pads, 4 taken out; 1 repeater
   * - 3
     - 0.220, -0.038, +0.045, 4
     - timing repair only
     - 0.246, +0.042, +0.038, 1
     - timing repair only
   * - 4
     - 0.220, +0.137, +0.050, 4
     - timing repair only
     - 0.246, +0.080, +0.052, 1
     - timing repair only
   * - 5
     - 0.220, +0.137, +0.050, 4
     - no gain, stalled
     - 0.246, +0.043, +0.052, 1
     - no gain, stalled

Both final layouts are round 5's (round 4's output, kept). The base's four violations by the
flow's count are the output slews of ``apb_prdata[25]``, ``[20]``, ``[28]`` and ``[29]``
against the SDC's 0.75 ns (1.21 ns at worst); the narrow revision's one is the fanout of the
leaf ``clock_tree_clk_ungated_1_2_0_0``, seven registers and the two antenna diodes that the
detailed route's repair put on its net, against the flow's limit of 8. Sign-off's electrical
check passed both revisions (19 of 19 items each). In the narrow revision round 4 repaired
setup from +0.080 to +0.043 ns, and ``eco_best.py``, which weighs only a setup miss and not
the slack above zero, took the newest of the layouts that tie on its misses.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - signoff-13 base
     - signoff-13 narrow
     - signoff-11 base
     - signoff-11 narrow
   * - setup, hold at fast (ns, sign-off)
     - +0.137, +0.050
     - +0.043, +0.052
     - +0.121, +0.059
     - +0.072, +0.051
   * - worst tree-pin slew, slow / typical / fast (ns, make clock-report)
     - 0.129 / 0.095 / 0.087, none over 0.150
     - 0.138 / 0.086 / 0.079, none over
     - 0.343 / 0.259 / 0.244, 3 over at slow
     - 0.282 / 0.210 / 0.190, 6 over at slow
   * - clk register insertion and skew (ns, flow)
     - 2.249 to 2.469, 0.220
     - 2.429 to 2.675, 0.246
     - 2.348 to 2.579, 0.232
     - 2.616 to 2.841, 0.225
   * - pclk register skew (ns, flow)
     - 0.144
     - 0.148
     - 0.132
     - 0.166
   * - register clock-pin slew at typical, clk port register skew (sign-off)
     - 62.0 ps, 0.095 ns
     - 62.5 ps, 0.094 ns
     - 80.9 ps, 0.075 ns
     - 106.2 ps, 0.085 ns
   * - tree buffers, total power at typical (mW, power classes of the record run's list)
     - 13.514, 48.809
     - 13.088, 48.770
     - 13.676, 48.978
     - 13.927, 49.610
   * - pads (of them the ECO's), feed buffers, their power (mW, tree_break)
     - 663 (141), 23; 1.327, 0.686
     - 733 (188), 12; 1.299, 0.247
     - not counted
     - not counted
   * - cell area (um2, sign-off), routed utilization
     - 1,402,030, 62.7%
     - 1,411,730, 69.4%
     - 1,406,590, 62.9%
     - 1,415,490, 69.5%
   * - static IR drop, worst rail (sign-off)
     - 0.18%
     - 0.21%
     - 0.21%
     - 0.21%

Against the table of the issue that this run answers (the tree-pin slew of signoff-9 and
signoff-11): the base is within 150 ps at every corner (129, 95 and 87 ps), the narrow revision
too (138, 86 and 79 ps, within the 172 ps allowed at slow), and the narrow revision's latest clk
register (2.675 ns) is earlier than signoff-9's 2.819 ns; tree power, register skew, setup and
hold stay met at both levels.

Not run or not checked
======================

- The clk insertion delay stays over its aim of 1.5 ns (signoff/pending clock_insertion).
- The narrow revision's setup slack (+0.043 ns) is under the flow's aim of +0.1 ns, which
  covers the differences seen between rebuilds on two machines; this run was made on one.
- ``eco_best.py`` weighs a setup miss but not the slack above zero, so the narrow revision
  kept round 4's output (+0.043 ns) where round 3's had read +0.080 ns.
- The flow counts antenna diodes as loads in its fanout check, and the detailed route's repair
  put two on a leaf net of seven registers; the tree stage does not leave room for them.
- The ECO's pads in front of the clock gates and the ungated root still overshoot their target
  in the first round (base: latest register 2.564 ns against 2.436 ns), which the second round
  corrects by taking pads back; the slew at a pad's load is not part of its counted delay.
