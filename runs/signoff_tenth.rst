===========
signoff-10
===========

signoff-10 lays out the repaired register file and senders in both revisions: settings words
taken in passes from a scan position, CONTROL after the words marked before its latest write,
the resend on any status word loaded after the last set was applied, and held words that load
only out of reset. The same run takes ``presetn`` timed against ``pclk`` and the ECO's limited
local-net guides and its choice among measured rounds. It ran as ``make signoff THREADS=7`` in a
clean clone of commit 6529fad on this machine, from 08:05.

Two earlier clones of the repair did not reach a layout
=======================================================

The first clone (f3c6f4b, then 2f80927 after a latch fix in the selection loop) placed the base
and stopped in the tree stage::

   cts: u_filter has 8 top buffers, 977 fF
   cts: u_filter has 3 top buffers, 330 fF
   Error: cts.tcl, 39 cts: u_filter top buffers not reduced by a split level

No two of the three tops could share a buffer within the 220 fF budget, so the split level gave
one buffer beside each top. From d47db3d such a level moves its buffers halfway to the root's
point and sizes them again; on the same placement the root's load fell to 163 fF.

The second clone (d47db3d) built the tree, but its timing did not converge (synth-1 in the run
table). The placement repair ended at -1.21 ns in the base and -1.31 ns in the narrow revision,
the tree stage's repair moved neither (-0.977 and -1.242 ns), and the base's first global route
read -1.802 ns before repair. The worst paths were the filter's squarer and solver products
(``u_filter.u_fill.square_low_2[30]``, ``u_filter.u_solver.determinant[38]``), which had not
been critical before. Two scratch placements on this machine at 4 threads found the cause in
synthesis:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and mapping
     - Cells after synthesis
     - Placement repair, placed WNS (ns)
   * - synth-2
     - before the repair (594ad80), one ABC run
     - 75,255
     - -0.150, -0.02
   * - synth-1
     - repaired, one ABC run
     - 74,519
     - -1.212, -0.81
   * - synth-3
     - repaired, pclk logic and reset bypass muxes in a run of their own
     - 74,608
     - -0.142, -0.06

One ABC run over the flattened design maps every clk path together with the register file, so
the new delivery logic, a few hundred cells on ``pclk``, changed the mapping of the filter's
arithmetic. ABC's own report of its longest path was 11.58 ns for the old design, 10.54 ns for
the repaired one in one run, and 10.06 ns (clk logic) and 10.36 ns (pclk logic) in two runs;
why the one-run mapping of the repaired RTL is slower after placement was not traced further.
From 6529fad the register file, its settings sender and status receiver and the two reset
bypass muxes are mapped in a run of their own (``flow/scripts/synth.tcl``), and signoff-10 was
started from a clean clone of that commit.

Base revision
=============

The base placed at -0.02 ns (-0.122 ns in the placement repair), ended the tree stage's repair
at +0.053 ns and read -0.341 ns after the second global route (TNS -2.47 ns). On the extracted
routed layout it read +0.128 ns, with a clk register skew of 0.257 ns, under the ECO's 0.27 ns
limit, so the ECO placed no pad. Its first round sized one tree driver up for its slew, and the
third round gained nothing on the second, so the routed layout with that change is final::

   eco: round 1, before, slow corner, setup 0.128 ns (tns 0.000), hold 0.214 ns
   eco: round 1, before, register skew clk 0.257 ns, pclk 0.169 ns, 4 tree drivers over 0.140 ns of clock slew, 1 of them with a larger cell
   eco: round 3, no gain on round 2, the routed layout is kept
   eco: final layout eco_3, after round 3 (stalled)

``make signoff-run-base SIGNOFF_FLAGS=--record`` in a clone of 9075eda, whose flow files equal
6529fad's, with its build folder linked to the run's, gave ``SIGNOFF PASS fonyod_mep: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record`` ("lock" because the clone lies
outside the checkout's folder).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - signoff-10 base
     - signoff-9 base (release 1.0's RTL)
   * - setup, hold at fast (ns, sign-off)
     - +0.128, +0.055
     - +0.121, +0.046
   * - clk register insertion and skew (ns, flow)
     - 2.097 to 2.355, 0.257
     - 2.348 to 2.599, 0.251
   * - pclk register skew (ns, flow)
     - 0.169
     - 0.107
   * - worst tree-pin slew, slow, typical, fast (ns, flow)
     - 0.191 (4 pins over 0.150), 0.139, 0.127
     - 0.148, 0.097, 0.082
   * - tree buffers, total power at typical (mW, power classes of the record run's list)
     - 12.569, 47.822
     - 14.026, 49.321
   * - cell area (um2, sign-off), routed utilization
     - 1,398,937, 62.6%
     - 1,393,681, 62.4%

The four slow tree pins are inputs of buffers on the trunk lines (worst
``clock_tree_u_window_table_line_1/A``), which the ECO does not size because no larger cell is
left, so ``make clock-report`` fails on them.

Narrow revision
===============

The narrow revision placed at -0.276 ns in the placement repair, ended the tree stage at
-0.027 ns and read -0.578 ns after the second global route. Its routed layout read -0.261 ns
with a clk register skew of 0.490 ns, and the ECO's first round placed 600 pads. In its first
two rounds the local-net step of 6529fad, which guided only two-pin nets within one routing
cell, listed 20 and 18 pad nets whose pins lie in neighbouring cells and left them without
guides, and a check of the second round's layout found those 18 nets without wire::

   eco: 18 other nets have no guides and are left alone: clock_tree_pad_net_17617820 clock_tree_pad_net_18017824 ...
   unrouted clock_tree_pad_net_17617820 2 pins: {clock_tree_u_fft_1_2_d_0 A 234900 1377440} {clock_tree_pad_17617828 X 222910 1376530}

From 6baaa63 the step guides two-pin nets within three routing cells. The narrow revision's ECO
was stopped in its third round and started again from its routed layout with that script, in
a make of its own in the same clone (``make -j 1 -k REVISION=narrow ... BASE_PLACED=1
THREADS=10 final check-floorplan own-checks views check-views``); its first round then guided
149 such nets and listed none.

Not run or not checked
======================

- ``signoff run --release`` was not run, so no release is declared for these layouts.
- The sign-off runs, the pin comparison and ``make power-classes`` ran as their own make targets
  after the top-level make had been stopped, not within ``make signoff``.
- The base's ECO ran with 6529fad's local-net step, which had nothing to guide there because
  the base placed no pads.
