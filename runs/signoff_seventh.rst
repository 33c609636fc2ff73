=========
signoff-7
=========

This record holds the runs that led to commit 3bbbdcd and the release run signoff-7 built from
it. Every figure is the flow's own (OpenROAD on the flow's estimates or extracted wires) at the
slow corner unless it is named as sign-off's.

Why the narrow revision missed
==============================

signoff-6's narrow revision failed setup by 1.315 ns on 19 endpoints, all on the butterfly
multiplier. The cells of its worst path (``plus_digits[1]`` to ``quadrature_low[24]``) were read
from the final layout: 11 of the 15 stand between x = 38 and 67 um and y = 869 and 941 um,
that is in the 40 um gap between the core's west edge and the halo of the dwell pair, above
and beside the landing fence (x 30 to 60 um, y 659 to 879 um), and their loads lie 50 to
250 um up and down the edge (y 763 to 1,035 um). The multiplier's 150 registers spread over
y = 782 to 1,501 um (base: 964 to 1,418 um). The likely mechanism, read from the scripts and
not traced cell by cell: the landing cells are held in the fence while the placer runs, but the
fence becomes an exclusive region only for legalization, so the placer fills the rest of the
fence with logic and legalization then pushes that logic out into the rest of the gap. The base shows the same on a smaller scale (its multiplier cells at x 47 to
60 um, y 941 to 945 um).

Fix: global placement now keeps a soft blockage over a gap narrower than a channel (100 um)
between the core's west edge and a macro's halo; legalization and repair may still use it.
Only the dwell pair's gaps qualify (40.4 um wide) in both outlines.

ECO on extracted wires
======================

Two faults were found in the ECO stage while testing buffering on signoff-6's layouts (eco-5
on the base's round-1 layout, -0.090 ns; eco-6 on the narrow revision's final layout,
-1.315 ns):

- With ``-skip_buffering`` taken away, the resizer inserted nothing: ``RSZ-0075 makeBufferedNet
  failed`` on every driver, since the ECO annotates only extracted parasitics and the resizer
  has no wire estimate to buffer on. The stage now buffers each driver on a failing path whose
  output slew is above 0.35 ns (an ``sg13g2_buf_4`` beside the driver, taking every load),
  before sizing, since a pin swap or resize leaves the touched nets without extracted wires
  and a failing path then reads as met (after sizing, eco-5 found no failing path to buffer).
- The stall rule compared the figures, which are in seconds, against a margin of 0.005, so
  that only a drop in electrical violations counted as a gain. It now uses 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Input layout
     - Buffers kept
     - Before (ns)
     - After the ECO route, extracted (ns)
   * - eco-5
     - signoff-6 base, round 1 output
     - 2 (2.4 and 5.7 um from their drivers)
     - -0.090
     - +0.048
   * - eco-6, first
     - signoff-6 narrow, final
     - 15 (legalized 22 to 140 um from their drivers in the full gap)
     - -1.315
     - -2.970
   * - eco-6, with the reach limit
     - signoff-6 narrow, final
     - 5 of 20; 15 taken out again, over 20 um away
     - -1.315
     - -1.118
   * - eco-6, second round
     - the round above
     - 4 of 15
     - -1.118
     - -1.132

After eco-6's first round the stage takes a new buffer out again where legalization put it over
20 um from its driver.

Buffer chains at global route
=============================

Setup repair on the global routes strings buffers into chains, which the flow takes out before
the second route. Whether to take out only long chains was tried on the trees of signoff-6's
base and of narrow-3 at three threads each (grt-11 repeats signoff-6's own global-route figure
at six threads exactly):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Chains taken out
     - Setup after the second route (ns)
     - TNS (ns)
   * - grt-11
     - signoff-6 base
     - all (276 buffers)
     - -0.493
     - -17.78
   * - grt-9
     - signoff-6 base
     - 4 buffers or longer
     - -0.609
     - -16.16
   * - grt-10
     - signoff-6 base
     - none
     - -0.775
     - -18.71
   * - grt-12
     - narrow-3
     - all
     - -1.665
     - -33.26
   * - grt-7
     - narrow-3
     - 4 buffers or longer
     - -1.676
     - -33.98
   * - grt-8
     - narrow-3
     - none
     - -1.901
     - -40.27

Taking out every chain stays: it is best on the base and level with the long-chain rule on the
narrow revision.

Placement with the gap kept free
================================

Both runs take out chains of four or longer at global route (the rule of grt-7 and grt-9), so
they compare with those rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline, threads
     - Placed (ns)
     - After the tree (ns)
     - After global-route repair (ns)
     - Without the gap kept free
   * - narrow-4
     - narrow, base scan order of signoff-6, 3
     - -0.257
     - -0.349
     - -0.756 (TNS -27.77)
     - grt-7: -1.676 (TNS -33.98)
   * - place-10
     - base, 4
     - -0.028
     - -0.224
     - -0.539 (TNS -11.55)
     - grt-9: -0.609 (TNS -16.16)

In narrow-4 the multiplier's registers lie between y = 956 and 1,486 um and the cells of
signoff-6's worst path within 45 um of each other (x 63 to 108 um, y 964 to 994 um). Its worst
path at global route is now the power unit's (``u_power.upper_power[3]`` to
``spec_gate_outside_sum[37]``, a 30-stage carry path, with its launch clock 0.2 ns later than
its capture clock).

Register clock arrivals by branch
=================================

The own skew target (0.3 ns) is still missed (signoff-6: 0.673 ns). The clk registers' clock
arrivals of signoff-6's final base layout were read by branch at the slow corner on its
extracted wires (an analysis script outside the flow; 8,095 registers):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean arrival (ns)
     - Range (ns)
   * - all
     - 8,095
     - 2.367
     - 2.118 to 2.791
   * - behind u_window_table's clock gate
     - 512
     - 2.138
     - 2.118 to 2.154
   * - behind u_ingest's clock gate
     - 362
     - 2.177
     - 2.150 to 2.272
   * - behind u_fft's clock gate
     - 738
     - 2.320
     - 2.163 to 2.466
   * - behind u_moment's clock gate
     - 1,590
     - 2.358
     - 2.193 to 2.529
   * - behind u_filter's clock gate
     - 3,720
     - 2.382
     - 2.195 to 2.791
   * - behind u_power's clock gate
     - 659
     - 2.453
     - 2.301 to 2.517
   * - no clock gate
     - 514
     - 2.597
     - 2.422 to 2.781
   * - with a leaf buffer for a far sink
     - 130
     - 2.508
     - 2.156 to 2.791

The ungated registers sit 20 or 21 drivers below the clock port, against 14 or 15 for most gated
ones, and arrive 0.23 ns after the mean; the far-sink leaf buffers add about 0.14 ns to their
130 registers. Balancing the ungated branch against the gated ones is the next step on skew;
nothing was changed for it in this release.

Release run signoff-7
=====================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of 3bbbdcd. The machine
stopped while the run's own sign-off runs and the narrow revision's record run were going, and
its build went with it, so that this run has no release verdict and no pin comparison. The
figures below were read from its flow log while it ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Narrow revision
   * - placed
     - +0.006 ns
     - -0.084 ns
   * - after the tree and its repair
     - -0.166 ns
     - -0.121 ns
   * - after global-route repair
     - -0.336 ns (TNS -9.89)
     - -0.347 ns (TNS -17.05)
   * - routed, extracted, before the ECO
     - -0.004 ns
     - -0.426 ns (TNS -11.2)
   * - ECO rounds
     - round 1 (2 drivers buffered): +0.015 ns, no miss left
     - -0.008, then +0.014 ns; stalled at round 4
   * - final
     - setup +0.015 ns, hold +0.056 ns at fast
     - setup +0.014 ns, hold +0.055 ns at fast
   * - routed utilization
     - 64.7%
     - 72.1%
   * - clk register skew at slow (own target 0.3 ns)
     - 0.806 ns: fails
     - 0.715 ns: fails

The base's own scripts (scan shift through all eight chains, the reset check, outline, strip,
channels and TopMetal2) passed but for the skew. ``signoff run signoff/fonyod_mep.toml --record``
on the base's final layout, from a clone of the same commit, gave::

    SIGNOFF PASS fonyod_mep: 29 passed

with setup +0.015 ns (``u_fft.shift[1]`` to ``power_lower[31]``), hold +0.056 ns, 63.8 mW and
port skew 0.315 ns on ``clk``; it wrote the base rows of signoff.csv in c8d39c3.
