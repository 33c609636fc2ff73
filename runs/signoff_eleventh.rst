===========
signoff-11
===========

signoff-11 lays out the repaired register file and senders of signoff-10 again in both
revisions, with the ECO's routed clock balance of commit 9923ea9. It ran as ``make signoff
THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of commit 8d731e8 on this machine, from
12:23. While the base was being routed, before either revision's ECO had started, the clone was
brought forward to 9923ea9, which changes only the ECO script and the specification's text on
it. Every stage input up to the routed layouts is therefore 8d731e8's, the same as 6529fad's
(signoff-10), and the ECO and all after it are 9923ea9's.

Why the routed balance changed
==============================

signoff-10's narrow ECO, which had been stopped in its third round, was continued from
its second round's layout in the same folder as a scratch run at 4 threads (rounds 3 and 4, not
a record). Each round padded every early node up to the latest register of its own
measurement, and the latest register moved later every round while the skew stayed wide:

.. list-table::
   :header-rows: 1

   * - Layout measured (extracted, slow corner)
     - setup (ns)
     - hold at fast (ns)
     - clk skew (ns)
     - latest clk register (ns)
     - clk pads the next round added
   * - routed
     - -0.261
     - -0.091
     - 0.490
     - 2.680
     - 583
   * - after round 1
     - -0.113
     - +0.018
     - 0.338
     - 2.836
     - 651
   * - after round 2
     - -0.113
     - -0.062
     - 0.399
     - 3.085
     - 1264
   * - after round 3
     - +0.029
     - -0.010
     - 0.388
     - 3.304
     - not run

The clock paths of the routed layout and of the first two rounds' layouts (a scratch script
that walks the tree up from the earliest and latest clk registers) showed the cause. The pads'
routed delays exceed the step of 0.105 ns that the count assumes where a pad drives a large
buffer or a clock gate (0.126 to 0.153 ns), and the later passes of a round measure the pads
of the earlier passes without their wires. A branch padded at several levels therefore landed
past the latest register (``u_ingest``, 2.836 ns after round 1, with ten pads in front of its
gate and three below), the next round padded everything else up to it, and so on. Pad buffers
were also nodes of their own in the passes, so that a chain in front of a node counted as
levels of the tree, and ``pclk`` took 17 more pads in every round although its own registers
spread only 0.12 to 0.14 ns.

From 9923ea9 the first balancing round's latest register is the clock's target for every later
round, a node later than the target by half a pad or more gives back pads from the chain in
front of it, pad buffers are neither nodes nor levels, and only a clock whose own registers
spread over the limit is balanced. Run eco-7 tried it on signoff-10's narrow routed layout, in
a build folder of its own at 4 threads:

.. list-table::
   :header-rows: 1

   * - Layout measured (eco-7, extracted, slow corner)
     - setup (ns)
     - hold at fast (ns)
     - electrical violations
     - clk skew (ns)
     - clk pads added, taken out by the next round
   * - routed
     - -0.261
     - -0.091
     - 35
     - 0.490
     - 292, 0
   * - after round 1
     - -0.149
     - -0.009
     - 13
     - 0.369 (latest 2.804 against the target of 2.680)
     - 164, 9
   * - after round 2
     - +0.102
     - +0.031
     - 3
     - 0.227
     - none (skew under 0.27 ns)

Its third round sized 5 cells for the electrical violations, and a measurement of that layout
(the ECO script's fourth round up to its decision) read +0.102 ns, +0.052 ns at fast, 3
violations and 0.227 ns, no gain, so the loop would have stopped there. Its rounds added 456 clk
pads and took 9 back, where the first three rounds before 9923ea9 had added 583, 651 and 1264,
and added none on ``pclk``.

Base revision
=============

The base's synthesized netlist and scan database were identical to signoff-10's (the same
file content), but its placement was not: at the same thread count it placed at -0.148 ns
against -0.015 ns, and the tree stage's repair ended at -0.230 ns against +0.053 ns. Its second
global route read -0.425 ns (TNS -4.01 ns). The extracted routed layout read -0.106 ns with a
clk register skew of 0.383 ns (signoff-10: +0.128 ns, 0.257 ns), so the ECO balanced it, toward
a target of 2.454 ns::

   eco: round 1, before, register skew clk 0.383 ns, pclk 0.132 ns, 6 tree drivers over 0.140 ns of clock slew, 1 of them with a larger cell
   eco: clk 1101 nodes at level 1, target 2.454 ns, latest register at 2.472 ns, 267 pad buffers added, 0 taken out
   eco: round 2, before, slow corner, setup 0.064 ns (tns 0.000), hold 0.147 ns
   eco: round 2, before, register skew clk 0.387 ns, pclk 0.131 ns, 3 tree drivers over 0.140 ns of clock slew, 0 of them with a larger cell
   eco: clk 7 nodes at level entries, target 2.454 ns, latest register at 2.600 ns, 0 pad buffers added, 3 taken out
   eco: round 3, before, slow corner, setup 0.121 ns (tns 0.000), hold 0.192 ns
   eco: round 3, before, register skew clk 0.232 ns, pclk 0.132 ns, 4 tree drivers over 0.140 ns of clock slew, 0 of them with a larger cell
   eco: final layout eco_4, after round 4 (stalled)

The first round added 342 clk pads, the second 230 and took 3 back. ``make signoff-run-base
SIGNOFF_FLAGS=--record`` in the clone gave ``SIGNOFF PASS fonyod_mep: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`` ("lock" because the clone lies
outside the checkout's folder).

The worst tree pin is the input of the window table's line repeater,
``clock_tree_u_window_table_line_1/A``, at 0.343 ns at slow: it sits at the end of the net of
``clock_tree_clk_hub_0`` (x = 889 um), about 570 um away at x = 316 um, with a CTS pad at
x = 398 um on the same net (0.267 ns). The tree stage placed no repeater on that run, and the ECO
has no larger cell for the hub's ``sg13g2_buf_16``. In signoff-10 the same pin read 0.191 ns.

Narrow revision
===============

The narrow revision placed at -0.098 ns, ended the tree stage's repair at +0.020 ns and read
-0.329 ns after the second global route (TNS -4.92 ns). Its extracted routed layout read
-0.441 ns, with a clk register skew of 0.568 ns and 54 slew, capacitance and fanout violations
(signoff-10: -0.261 ns and 0.490 ns). The ECO balanced it toward 2.767 ns::

   eco: round 1, before, register skew clk 0.568 ns, pclk 0.165 ns, 14 tree drivers over 0.140 ns of clock slew, 8 of them with a larger cell
   eco: clk 1096 nodes at level 1, target 2.767 ns, latest register at 2.790 ns, 374 pad buffers added, 0 taken out
   eco: round 2, before, slow corner, setup 0.012 ns (tns 0.000), hold 0.061 ns
   eco: round 2, before, register skew clk 0.393 ns, pclk 0.166 ns, 7 tree drivers over 0.140 ns of clock slew, 2 of them with a larger cell
   eco: clk 7 nodes at level entries, target 2.767 ns, latest register at 2.976 ns, 0 pad buffers added, 4 taken out
   eco: round 3, before, slow corner, setup 0.072 ns (tns 0.000), hold 0.267 ns
   eco: round 3, before, register skew clk 0.225 ns, pclk 0.166 ns, 5 tree drivers over 0.140 ns of clock slew, 0 of them with a larger cell
   eco: round 4, before, slow corner, setup 0.014 ns (tns 0.000), hold 0.267 ns
   eco: round 5, before, slow corner, setup 0.072 ns (tns 0.000), hold 0.267 ns
   eco: final layout eco_4, after round 5 (repaired)

The first round added 507 clk pads, the second 146 and took 8 back. From round 3 on the clocks
needed nothing, and the rounds repaired setup toward the flow's aim of +0.1 ns: round 3's
sizing took the layout to +0.014 ns, round 4 brought it back to +0.072 ns, and round 5's layout
was not measured, so ``eco_best.py`` chose round 4's. Its hold at fast is +0.051 ns.

``make signoff-run-narrow SIGNOFF_FLAGS=--record`` in the clone gave ``SIGNOFF PASS
fonyod_mep_narrow: 29 passed; not applicable: lock, rebuilt, levels, faults, record``, with
the frozen check (netlist logic, ports and pin order against the base) among the passes.
``make compare-pins`` passed (runs/compare_pins.txt).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - signoff-11 base
     - signoff-11 narrow
     - signoff-10 base
   * - setup, hold at fast (ns, sign-off)
     - +0.121, +0.059
     - +0.072, +0.051
     - +0.128, +0.055
   * - clk register insertion and skew (ns, flow)
     - 2.348 to 2.579, 0.232
     - 2.616 to 2.841, 0.225
     - 2.097 to 2.355, 0.257
   * - pclk register skew (ns, flow)
     - 0.132
     - 0.166
     - 0.169
   * - worst tree-pin slew, slow, typical, fast (ns, flow)
     - 0.343 (3 pins over 0.150), 0.259, 0.244
     - 0.282 (6 pins over 0.150), 0.210, 0.190
     - 0.191 (4 pins over), 0.139, 0.127
   * - register clock-pin slew at typical, clk port register skew (sign-off)
     - 80.9 ps, 0.075 ns
     - 106.2 ps, 0.085 ns
     - 79.1 ps, 0.136 ns
   * - tree buffers, total power at typical (mW, power classes of the record run's list)
     - 13.676, 48.978
     - 13.927, 49.610
     - 12.569, 47.822
   * - cell area (um2, sign-off), routed utilization
     - 1,406,590, 62.9%
     - 1,415,490, 69.5%
     - 1,398,937, 62.6%
   * - static IR drop, worst rail (sign-off)
     - 0.21%
     - 0.21%
     - 0.18%

The narrow revision's tree power meets the 14 mW limit by 0.07 mW. Its worst tree pins are the
power unit's subtree inputs (``clock_tree_u_power_d_0/A`` 0.282 ns, ``d_1`` 0.254 ns, ``d_2``
0.175 ns) and the filter's second split level (``clock_tree_u_filter_split_1_1/A`` 0.225 ns);
``make clock-report`` fails on them at every corner, as on the base's.

Not run or not checked
======================

- No release is declared for these layouts. ``signoff run signoff/fonyod_mep.toml --release``
  and its narrow twin, each with an ``--out`` of its own, in the clone brought forward to
  7f8580a (records and documents only after 9923ea9), gave ``SIGNOFF PASS fonyod_mep: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS
  fonyod_mep_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults``, the record
  check (17 items) comparing runs/signoff.csv at both levels.
- The top-level make was stopped once the base was built; its two build makes went on. The
  sign-off runs, the pin comparison and ``make power-classes`` ran as their own make targets in
  the clone afterwards, the base's record run beside the narrow revision's ECO.
- A clean clone of 9923ea9 was not built from its first stage; the clone of 8d731e8 was brought
  forward to it before the ECO read its script.
- The first balancing round still overshoots its target (the latest register 0.15 ns past it in
  the base, 0.21 ns in the narrow revision, 0.12 ns in eco-7), which the second round takes
  back. The later passes of a round measure the pads of the earlier passes without their
  wires; this was not changed.
- Why the narrow revision's third ECO round lost setup (+0.072 to +0.014 ns) was not traced.
