===============
cts-6 to cts-12
===============

cts-6 to cts-12 are scratch runs of the clock-tree stage alone, at 3 or 4 threads, on the
placement of the release run signoff-2 (RTL b04824e), to redesign the tree that signoff-2 left
with 0.49 ns of clk register skew, 2.57 to 3.06 ns of insertion delay, chains of up to 20
``sg13g2_buf_16`` to the SRAM clock pins and two register clock pins at 187 ps of slew at the
typical corner. Each run stops after the tree, the SRAM clocks and a clock report, before any
timing repair. place-6 then took the chosen tree through placement and global routing.

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk buffer every
     - SRAMs during the tree
     - Clock gates
     - After the tree
     - clk register insertion (ns)
     - clk skew (ns)
   * - signoff-2 (after repair)
     - 100 um
     - in the tree
     - where placed
     - SRAM pins tapped up their own branch
     - 2.571 to 3.062
     - 0.492
   * - cts-6
     - 250 um
     - in the tree
     - where placed
     - as signoff-2
     - 1.915 to 2.456
     - 0.540
   * - cts-7
     - 400 um
     - in the tree
     - where placed
     - as signoff-2
     - 1.913 to 2.475
     - 0.562
   * - cts-8
     - 250 um
     - taken off
     - at the centroid of their registers
     - SRAMs on the nearest early net, then ``repair_clock_nets -max_wire_length 300``
     - 1.820 to 2.934
     - 1.113
   * - cts-9
     - 100 um
     - taken off
     - at the centroid
     - as cts-8
     - 2.419 to 3.326
     - 0.907
   * - cts-10
     - 100 um
     - taken off
     - where placed
     - as cts-8
     - 2.419 to 3.326
     - 0.907
   * - cts-11
     - 250 um
     - in the tree, taken off after it
     - at the centroid
     - as cts-8
     - 1.993 to 3.250
     - 1.257
   * - cts-12
     - 250 um
     - in the tree, taken off after it
     - at the centroid
     - SRAMs on their own ``buf_16`` branch, one every 400 um, no ``repair_clock_nets``
     - 1.963 to 2.464
     - 0.500
   * - cts-13
     - 200 um
     - in the tree, taken off after it
     - at the centroid
     - as cts-12
     - 2.115 to 2.626
     - 0.511

cts-7 gained nothing on cts-6 and doubled the pclk skew (0.42 ns) and the worst clock slew
(0.71 ns). cts-9 and cts-10 give the same figures, so the place of a clock gate does not change
the tree that the builder hangs below it. The skew of cts-8, cts-9 and cts-11 came from the
repair after the tree, not from taking the SRAMs off: ``repair_clock_nets`` put wire buffers on
some branches of a gated tree and not on others. In cts-8 the earliest and latest registers of
the FFT's gated tree differed by 0.75 ns, and the late one sat behind three of them::

   u_fft.dwell_capture[20]/CLK   2.186 ns   clkbuf_5_4_0 <- wire13817 <- clkbuf_3_1_0 ...
   u_fft.capture_1[29]/CLK       2.934 ns   clkbuf_leaf_114 <- wire13838 <- wire13839
                                            <- max_length13840 <- clkbuf_5_31_0
                                            <- max_length13822 ...

The flow takes cts-12: register insertion falls by 0.6 ns, which takes 0.06 ns off every
path's OCV penalty, at the skew of signoff-2. Each SRAM is hung on the nearest ungated net of
the built tree whose arrival, plus 0.15 ns a branch buffer, lands 0.5 to 0.65 ns before the
earliest register. The branch has a ``buf_16`` every 400 um, so the SRAM's wire no longer loads
a tree net, which was the cause of the 187 ps clock-pin slew in signoff-2::

   cts: u_fft.work0.u_macro clocked from delaynet_66_clk at 0.876 ns through 3 buffers over 970 um
   cts: u_fft.work1.u_macro clocked from clknet_leaf_1_clk at 1.145 ns through 1 buffers over 261 um

In the area account (runs/area_account.rst), leaf buffers of ``sg13g2_buf_8`` and no dummy
loads saved 43,000 um2 on the same placement and lowered the skew to 0.44 ns, and signoff-4 took
them as well. Its sign-off then found three tree cells over the kit's fanout limit of 8: the pclk
root with 32 loads and two gated roots with 16. cts-6, cts-12 and place-6, all at 250 um, also
had a gated root with 16 loads; signoff-2 at 100 um had none. The flow now takes cts-13: a trunk
buffer every 200 um, at which the fanout limit held at every root, with
``buf_16`` leaves and dummy loads. On the signoff-2 placement no tree cell drives more than 8
loads, and the worst clock slew at slow is 0.25 ns, against 0.39 to 0.52 ns at 250 um.

place-6
=======

place-6 ran the flow of commit 0a6246d (SRAM pin cells, the cts-12 tree) on RTL b04824e through
global routing, at 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - signoff-2
     - place-6
   * - placed WNS (ns)
     - +0.011 (place-5)
     - -0.072
   * - clk register insertion after the tree (ns)
     - 2.571 to 3.062
     - 1.925 to 2.468
   * - clk skew after the tree (ns)
     - 0.492
     - 0.544
   * - SRAM clock arrival (ns)
     - 1.99 to 2.06
     - 1.29 to 1.44
   * - setup and hold after the tree's repair (ns)
     - -0.001, +0.150 (fast +0.099)
     - -0.026, +0.148 (fast +0.100)
   * - setup after global-route repair (ns)
     - -0.595 (TNS -17.4)
     - -0.652 (TNS -23.5)
   * - global-route overflow
     - 0
     - 0

The SRAM pin cells raised no overflow, and placement estimates show no SRAM pin over its
capacitance or slew limit at global route. With the tree's last branching nets up to 500 um
long, two register clock pins still read over 150 ps at the slow corner after the tree
(worst 0.254 ns at ``dwell_read_address[2]``). A buffer at each such pin was tried, but a buffer
made by database edits stayed untimed until the timing graph was rebuilt, and rebuilding it
dropped the constraints, so that step is not in the flow.

Not checked
===========

No run judged the tree at the typical corner before the release run, and hold buffers were
counted only there.
