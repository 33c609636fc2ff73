===========
signoff-12
===========

signoff-12 lays out both revisions with the tree stage's repair of slow tree pins on global
routes (specification, Clock trees). It ran as one ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` in a clean clone of commit 367b92d on this machine, from 19:56 to
22:29. The base stopped in its first ECO round, so that its sign-off run failed on the missing
layout and the narrow revision's frozen check with it; the narrow revision was built to its
end. Neither revision is signed off by this run.

Why the tree stage changed
==========================

signoff-11's final layouts had tree pins far over 150 ps at every corner, and ``make
clock-report`` failed on both revisions:

.. list-table::
   :header-rows: 1

   * - Worst tree-pin slew, slow / typical / fast (make clock-report)
     - Base
     - Narrow
   * - signoff-9
     - 148 / 97 / 82 ps, none over
     - 172 / 119 / 105 ps, 7 pins over at slow
   * - signoff-11
     - 343 / 259 / 244 ps, 3 pins over at slow, 2 at typical, 2 at fast
     - 282 / 210 / 190 ps, 6 pins over at slow, 3 at typical, 2 at fast

A scratch survey of every clock net of signoff-11's layouts (driver, distance to each load,
worst load slew; placement estimate on ``6_cts.odb``, extracted wires on ``8_route`` and
``final``) showed that the slew follows the routed length, not the placed distance. The base's
worst pin, ``clock_tree_u_window_table_line_1/A``, is one of two loads of the hub buffer
``clock_tree_clk_hub_0`` (an ``sg13g2_buf_16``), 645 um away; the detailed route of that branch
runs west past the SRAM ``u_dwell.dwell1`` to the channel at the die's west edge and back,
1,520 of the net's 1,656 um, with 280 fF on the net. The placement estimate gave that pin
0.087 ns, the global routes of ``7_grt.odb`` 0.230 ns and the extracted wires 0.343 ns. The
narrow revision's worst, ``clock_tree_u_power_d_0/A`` (0.282 ns), hangs on the power unit's
root with two other loads 330 to 400 um away, routed over 1,736 um. Nets of the same placed
length with one straight branch stayed near 0.1 ns (``clock_tree_clk_hub_1`` in the base, 800
um, 0.098 ns). On the global routes the pins that the extracted layouts showed over 0.15 ns
read 0.65 to 0.75 of their extracted slew, and the placement estimate 0.25 to 0.5 of it.

Trials on signoff-11's placements
=================================

The tree stage's new step was tried on signoff-11's placed databases in build folders of
their own, at 2 to 3 threads, through the tree stage (scratch runs, not records):

- cts-22, a repeater of the cell that the load budget picks, halfway along the slow branch.
  On the narrow placement the worst tree pin on the global routes went from 0.201 to 0.130 ns
  in two passes (30 drivers sized or repeated, then 5), but five such repeaters of 0.14 to
  0.17 ns each stood on the path to the latest register, and the tree stage's latest clk
  register moved from 2.263 ns (signoff-11) to 2.774 ns, with -0.847 ns of setup before repair.
  The base trial stopped with EST-0104 in ``insert_buffer`` after sizing.
- cts-23, the split: a driver of the largest size shares its loads with a second one beside
  it on the same input, so that no level is added; a single load is repeated. Two passes:

.. list-table::
   :header-rows: 1

   * - Tree stage on signoff-11's placements (flow estimates)
     - signoff-11 base
     - cts-23 base
     - signoff-11 narrow
     - cts-23 narrow
   * - worst clock pin on the global routes, first and last routing (ns)
     - 0.197 (7_grt)
     - 0.197, 0.167
     - 0.201 (7_grt)
     - 0.201, 0.147
   * - clk register insertion after the balance (ns)
     - 2.010 to 2.176
     - 2.005 to 2.164
     - 2.112 to 2.279
     - 2.054 to 2.229
   * - setup after the tree stage's repair (ns)
     - -0.230
     - -0.230
     - +0.020
     - +0.059
   * - pad buffers of the balance
     - 672
     - 570
     - 637
     - 475
   * - tree power at typical, flow estimate (mW)
     - 12.790
     - 13.052
     - 12.603
     - 12.630

A first ECO round of the new script on signoff-11's narrow routed layout (eco-8, scratch, up to
its route, then stopped to free the cores) fed 14 of its 22 pins over 0.14 ns by sizing 8
drivers and splitting 6, beside the balance's 507 pads, with no error.

The first clean builds of the change then showed three faults at the tree stage, each mended
before the build that this record gives: the ungated root was split, so that its second half
hung outside the domain's entry and 154 clk registers stayed 0.8 ns early (508f5ea, which also
makes the balance stop where a clock's entries miss registers); a split took a net to nine
loads (2b409d4); and a repeater went in front of one register of a leaf (367b92d).

Tree stage
==========

The base placed at -0.037 ns and the narrow revision at -0.090 ns. The tree stage's routing
passes, each on global routes of its own session, read:

.. list-table::
   :header-rows: 1

   * - Tree stage (flow)
     - Base
     - Narrow
   * - worst clock pin on the global routes, passes 1 to 4 (ns)
     - 0.207, 0.125, 0.128, 0.158
     - 0.194, 0.139, 0.173, 0.137
   * - drivers sized up, split, repeated over the three passes
     - 6, 20, 1
     - 8, 13, 3
   * - clock pins left over the limits after the last pass
     - 15, worst ``u_dwell.bank0_address[6]`` 0.158 ns, a register pin whose leaf is an
       ``sg13g2_buf_16`` on a full input net
     - 10, worst ``u_spectrum.bank_data[46]`` 0.137 ns, the same case
   * - clk register insertion and skew after the tree stage (ns)
     - 2.038 to 2.210, 0.171
     - 2.115 to 2.260, 0.145
   * - setup after the tree stage's repair (ns)
     - -0.007
     - +0.044
   * - tree power at typical, flow estimate at the tree stage and at global route (mW)
     - 13.085, 13.699
     - 12.684, 13.269

A worst pin that rises from one pass to the next (base pass 4, narrow pass 3) is a pin that the
legalization after a split moved, or a net whose load the splits below it raised. On the global
routes of ``7_grt.odb`` the worst tree pin read 0.123 ns (base) and 0.145 ns (narrow; both
register pins), against 0.230 and 0.181 ns on signoff-11's.

Narrow revision
===============

Its routed layout read +0.014 ns of setup, -0.016 ns of hold at fast, 41 electrical violations
and a clk register skew of 0.434 ns, with 5 tree pins over 0.14 ns (4 over 0.15 ns). The ECO
balanced toward 2.654 ns::

   eco: round 1, before, register skew clk 0.434 ns, pclk 0.165 ns, 5 tree pins over 0.140 ns of clock slew, 5 of them with a remedy, 4 over the limit of 0.150 ns
   eco: clk 1096 nodes at level 1, target 2.654 ns, latest register at 2.668 ns, 322 pad buffers added, 0 taken out
   eco: 1 tree drivers sized up, 2 split, 0 repeaters for their clock slew
   eco: round 2, before, register skew clk 0.307 ns, pclk 0.165 ns, 4 tree pins over 0.140 ns of clock slew, 4 of them with a remedy, 2 over the limit of 0.150 ns
   eco: 2 tree drivers sized up, 0 split, 0 repeaters for their clock slew
   eco: round 3, before, register skew clk 0.222 ns, pclk 0.165 ns, 0 tree pins over 0.140 ns of clock slew, 0 of them with a remedy, 0 over the limit of 0.150 ns
   eco: round 3, setup within its margin and no hold or electrical miss, the routed layout is kept

The first round added 442 clk pads and the second 223, taking 14 back. Round 3's layout is the
final one. ``signoff run`` (record run, in the make) gave ``SIGNOFF FAIL fonyod_mep_narrow (not
signed off): 28 passed; failed: frozen``, the frozen check failing only because the base's
``final.odb`` did not exist. ``make power-classes`` failed on the tree: 14.128 mW against the
limit of 14 mW (pads 2.20 mW, the 18 buffers that the feeding added 0.41 mW, mostly on
full-rate trunk, hub and ungated nets).

Base revision
=============

Its routed layout read +0.090 ns of setup, +0.051 ns of hold at fast, 13 electrical violations
and a clk register skew of 0.415 ns, with 4 tree pins over 0.14 ns (1 over 0.15 ns). The first
ECO round balanced toward 2.491 ns (360 pads) and then stopped on its first repeater::

   Error: eco.tcl, 585 can't read "::tree_keepout_boxes": no such variable

The ECO never set the keep-out boxes that ``tree_point`` reads, and the narrow revision's rounds
had not repeated. A failed first round ends the build, so the base had no final layout, and
its sign-off run failed on every check that reads one. Commit dd984b4 sets the boxes in the ECO.

Base continued (eco-9)
======================

In a clone of dd984b4 with a copy of signoff-12's base build folder (scratch, not a record), make
reran only the ECO and what follows it. Its rounds::

   eco: round 1, before, register skew clk 0.415 ns, pclk 0.158 ns, 4 tree pins over 0.140 ns of clock slew, 4 of them with a remedy, 1 over the limit of 0.150 ns
   eco: 0 tree drivers sized up, 1 split, 1 repeaters for their clock slew
   eco: round 2, before, slow corner, setup 0.036 ns (tns 0.000), hold 0.107 ns
   eco: round 2, before, register skew clk 0.301 ns, pclk 0.157 ns, 0 tree pins over 0.140 ns of clock slew, 0 of them with a remedy, 0 over the limit of 0.150 ns
   eco: round 3, before, slow corner, setup 0.125 ns (tns 0.000), hold 0.143 ns
   eco: round 3, before, register skew clk 0.209 ns, pclk 0.157 ns, 1 tree pins over 0.140 ns of clock slew, 1 of them with a remedy, 0 over the limit of 0.150 ns
   eco: round 4, before, register skew clk 0.270 ns, pclk 0.157 ns, 0 tree pins over 0.140 ns of clock slew, 0 of them with a remedy, 0 over the limit of 0.150 ns
   eco: final layout eco_2, after round 4 (stalled)

Round 4's input held -0.002 ns at fast, so ``eco_best.py`` chose round 2's layout (+0.125 ns,
+0.005 ns at fast by the flow's own timing). ``make clock-report`` passed on it: worst tree pin
0.140, 0.096 and 0.086 ns at slow, typical and fast (``clock_tree_pad_42114540/A``), none over
0.150 ns; clk registers at 2.389 to 2.598 ns, skew 0.209 ns. The floorplan check, the
project's own checks (scan shift, unknown outputs after reset, measurements, TopMetal2, clock
report) and the views' check passed. Its full sign-off run was not made. ``signoff run
signoff/fonyod_mep.toml --only power`` (own ``--out``) gave 49.76 mW, and ``power_classes.py`` on
its list 14.534 mW in the tree, over the 14 mW limit (signoff-11's base: 13.676 mW): 0.703 mW in
the 23 buffers that the feeding added, 2.447 mW in 1,328 pads.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - signoff-12 narrow
     - eco-9 base (scratch)
     - signoff-11 narrow
     - signoff-11 base
   * - setup, hold at fast (ns, sign-off)
     - +0.101, +0.051
     - +0.125, +0.005 (flow's timing)
     - +0.072, +0.051
     - +0.121, +0.059
   * - worst tree-pin slew, slow / typical / fast (ns, make clock-report)
     - 0.135 / 0.095 / 0.086, none over 0.150
     - 0.140 / 0.096 / 0.086, none over
     - 0.282 / 0.210 / 0.190, 6 over at slow
     - 0.343 / 0.259 / 0.244, 3 over at slow
   * - clk register insertion and skew (ns, flow)
     - 2.500 to 2.721, 0.222
     - 2.389 to 2.598, 0.209
     - 2.616 to 2.841, 0.225
     - 2.348 to 2.579, 0.232
   * - pclk register skew (ns, flow)
     - 0.165
     - 0.157
     - 0.166
     - 0.132
   * - tree buffers, total power at typical (mW, power classes of the record run's list)
     - 14.128, 49.831
     - 14.534, 49.760 (``--only power``)
     - 13.927, 49.610
     - 13.676, 48.978
   * - cell area (um2, sign-off), routed utilization
     - 1,413,050, 69.4%
     - not read, 62.8%
     - 1,415,490, 69.5%
     - 1,406,590, 62.9%

Both layouts meet the tree-pin slew at every corner, and the narrow revision's latest clk
register (2.721 ns) is earlier than signoff-11's 2.841 ns and signoff-9's 2.819 ns, but the tree
power is over the limit in both: by 0.128 mW in the narrow revision and by 0.534 mW in the base.
The feed buffers copy their driver's ``sg13g2_buf_16`` and most stand on full-rate nets (trunk,
hubs, lines and the ungated domain), where one costs about 30 uW.

Not run or not checked
======================

- ``make compare-pins`` made the base's final layout first, ran its ECO again, which stopped in
  the same way, and failed; no pin comparison and no ``signoff run --release`` was made.
- runs/signoff.csv was not taken over from the clone: its record run wrote the narrow revision's
  rows and only three of the base's, and the file keeps signoff-11's figures.
- The base's register pins that a leaf of the largest size on a full input net drives have no
  remedy at the tree stage or in the ECO (``u_dwell.bank0_address[6]`` 0.158 ns on the global
  routes).
- The routed clk skew (0.415 and 0.434 ns) again took the ECO's balance, whose pads (665 in the
  narrow revision) and the feeding's buffers (18 and 23) are what took the tree over 14 mW. The
  tree stage's balance rests on placement estimates.
