====
Runs
====

One row for each run of the flow that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.225 ns setup uncertainty, from the placement stage's own
report (``reports/place_timing.txt``), with parasitics estimated from placement. Hold is reported
before the clock tree, with ideal clocks. The figures of cts-5 are the clock-tree stage's, with
propagated clocks, and those of the signoff runs are the sign-off tool's on extracted parasitics. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place-1
     - FIT_LANES 2, ripple adders
     - detailed placement
     - -10.13
     - -36,493
     - -0.42
     - not routed
     - not routed
     - 99,260
     - 1,805,171
   * - place-2
     - FIT_LANES 1, prefix adders
     - detailed placement
     - -8.68
     - -39,167
     - -0.43
     - not routed
     - not routed
     - 87,074
     - 1,655,412
   * - place-2r
     - as place-2, one round of setup repair
     - detailed placement
     - -1.54
     - -1,568
     - not read
     - not routed
     - not routed
     - not read
     - not read

   * - place-3
     - FIT_LANES 1, pipelined filter, moment unit, FFT and power unit, setup repair at placement
     - detailed placement
     - -1.07
     - -586
     - -0.44
     - not routed
     - not routed
     - 84,356
     - 1,630,074
   * - signoff-1
     - as place-3, release run from a clean clone
     - GDS and full sign-off
     - -4.63
     - not read
     - -0.56 (shift), -0.17 (func)
     - none at global route
     - 0
     - 90,628
     - 1,780,438
   * - place-4
     - as place-3, slew limit, rebuffer chains removed, own tie cells
     - detailed placement
     - -0.310
     - -3.55
     - -0.43
     - not routed
     - not routed
     - 88,550
     - 1,691,224
   * - place-5
     - as place-4, soft blockages over the SRAM channels
     - global route, no overflow
     - +0.011
     - 0.00
     - -0.35
     - 0
     - not routed
     - 88,579
     - 1,690,477
   * - cts-5
     - place-5, SRAM clocks tapped early, sizing repair after the tree
     - clock tree
     - -0.004
     - -0.006
     - 0.099 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - signoff-2
     - as place-5 and cts-5, release run from a clean clone of f1b79a5
     - GDS and full sign-off
     - -0.276
     - -1.95
     - +0.049
     - none at global route
     - 0
     - 94,837
     - 1,846,410
   * - signoff-3
     - as signoff-2, corner-scaled extraction, slew and load repair in the ECO
     - ECO, GDS and full sign-off
     - -0.336
     - -2.21
     - +0.032
     - none at global route
     - 0 (one antenna net)
     - 94,857
     - 1,846,637
   * - cts-6 to cts-13
     - RTL of place-3 on the signoff-2 placement, clock tree variants (runs/clock_tree.rst)
     - clock tree, before repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - place-6
     - RTL of place-3, SRAM pin cells and the cts-12 tree (0a6246d)
     - global route
     - -0.652 (-0.072 placed)
     - -23.5
     - +0.056
     - 0
     - 0 (detailed route, before antenna repair)
     - 88,780 placed
     - 1,694,982 placed
   * - eco-4
     - ECO rounds on the routed layout of signoff-2
     - ECO, three rounds
     - -0.149 before round 3
     - -0.39
     - +0.059
     - none at global route
     - 0
     - not read
     - not read
   * - area-1
     - account of the signoff-2 databases (runs/area_account.rst)
     - none, reads databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,837
     - 1,450,502
   * - signoff-4, base
     - ea141bd RTL, flow of 8c76010
     - ECO, GDS and full sign-off
     - -0.389
     - -4.54
     - +0.054
     - 0
     - 0
     - 91,795
     - 1,371,539
   * - place-7
     - ea141bd RTL, flow of 960342a (fixed core, wire limit, 200 um trunks)
     - global route
     - -0.695 (-0.105 placed)
     - -27.2
     - +0.015
     - 0
     - not routed
     - 88,586 placed
     - 1,700,002 placed
   * - place-8
     - ea141bd RTL, flow of 436cf13 (landing cells held, far clock sinks buffered)
     - clock tree
     - -0.041 (+0.028 placed)
     - -0.10
     - +0.100
     - not routed
     - not routed
     - 88,360 placed
     - 1,694,748 placed
   * - grt-1
     - place-7 tree, setup repair with buffering on the global routes
     - global route
     - -0.818
     - -11.45
     - +0.060
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-2
     - place-8 tree, as grt-1
     - global route
     - -0.476
     - -11.09
     - +0.040
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-3
     - place-8 tree, repair without rebuffering
     - global route
     - -0.481
     - -18.41
     - +0.042
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-4
     - place-8 tree, as grt-2, chains by remove_buffers
     - crashed (signal 11)
     - none
     - none
     - none
     - none
     - not routed
     - none
     - none
   * - grt-5
     - place-8 tree, as grt-2, chains taken out by database edits (30f1e0f)
     - global route
     - -0.214
     - -7.65
     - +0.023
     - 0
     - not routed
     - 94,928
     - not counted
   * - grt-6
     - place-8 tree, as grt-5 with 0.2 ns setup margin
     - global route
     - -0.391
     - -3.53
     - +0.078
     - 0
     - not routed
     - not counted
     - not counted
   * - signoff-4, narrow
     - as signoff-4, narrow outline
     - ECO, GDS and full sign-off
     - -3.095
     - -4.31
     - +0.051
     - 0
     - 0
     - not read
     - 1,384,100
   * - signoff-5
     - ea141bd RTL, flow of 30f1e0f, release run
     - ECO, GDS and full sign-off
     - +0.024
     - 0
     - +0.054
     - 0
     - 0
     - not counted
     - 1,450,500 cells (sign-off)
   * - signoff-5, narrow
     - as signoff-5, narrow outline
     - global route, overflowed
     - none
     - none
     - none
     - 9,446
     - not routed
     - 90,009 placed
     - 1,718,629 placed
   * - place-9
     - ea141bd RTL, flow of ce2d99c (estimates scaled to the corners)
     - detailed route, extracted
     - -0.057 (-0.310 placed, -0.353 tree, -0.620 global route)
     - -0.08
     - -0.011
     - 0
     - 0
     - 88,857 placed
     - 1,706,758 placed
   * - narrow-1
     - as place-9, narrow outline, own scan order (ffddfba)
     - global route, overflowed
     - -0.890 after the tree (-0.276 placed)
     - -5.61
     - +0.098
     - 594
     - not routed
     - 89,057 placed
     - 1,708,641 placed
   * - narrow-2
     - as narrow-1, spectrum pair moved west with the edge (fb12dbe)
     - global route
     - -1.542 (-0.267 placed, -0.588 tree, -0.535 after repair)
     - -36.72
     - +0.071
     - 0
     - not routed
     - 88,909 placed
     - 1,706,170 placed
   * - signoff-6
     - ea141bd RTL, flow of 4c2e27e, release run (base sign-off run early)
     - ECO, GDS and full sign-off
     - -0.171 (1 endpoint)
     - -0.17
     - +0.053
     - 0
     - 0
     - not counted
     - 1,467,100 cells (sign-off)
   * - signoff-6, narrow
     - as signoff-6, narrow outline
     - detailed route, extracted, before ECO
     - -2.214
     - -18.87
     - +0.034
     - 0
     - 0
     - not counted
     - not counted
   * - narrow-3
     - flow of f2a6daf, narrow outline, base scan order, spectrum pair moved
     - first global route (repair not finished)
     - -1.180 before repair (-0.183 placed, -0.477 tree)
     - not read
     - +0.152 after the tree
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-7
     - narrow-3 tree, chains of 4 or more taken out, 3 threads
     - global route
     - -1.676
     - -33.98
     - +0.033
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-8
     - narrow-3 tree, no chain taken out, 3 threads
     - global route
     - -1.901
     - -40.27
     - +0.049
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-9
     - signoff-6 base tree, chains of 4 or more taken out, 3 threads
     - global route
     - -0.609
     - -16.16
     - -0.070
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-10
     - signoff-6 base tree, no chain taken out, 3 threads
     - global route
     - -0.775
     - -18.71
     - -0.094
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-11
     - signoff-6 base tree, every chain taken out (flow of f2a6daf), 3 threads
     - global route
     - -0.493
     - -17.78
     - -0.053
     - 0
     - not routed
     - not counted
     - not counted
   * - grt-12
     - narrow-3 tree, every chain taken out (flow of f2a6daf), 3 threads
     - global route
     - -1.665
     - -33.26
     - +0.055
     - 0
     - not routed
     - not counted
     - not counted
   * - narrow-4
     - narrow, west gap kept free while placing, chains of 4 or more taken out, 3 threads
     - global route
     - -0.756 (-0.257 placed, -0.349 tree)
     - -27.77
     - +0.059
     - 0
     - not routed
     - not counted
     - not counted
   * - place-10
     - base, as narrow-4, 4 threads
     - global route
     - -0.539 (-0.028 placed, -0.224 tree)
     - -11.55
     - +0.031
     - 0
     - not routed
     - not counted
     - not counted
   * - eco-5
     - one ECO round with driver buffering on signoff-6's base round-1 layout
     - ECO route, extracted
     - +0.048 (from -0.090)
     - 0
     - +0.053
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - eco-6
     - ECO rounds with driver buffering on signoff-6's narrow final layout
     - ECO route, extracted
     - -1.118 (from -1.315; -2.970 without the reach limit)
     - -10.69
     - +0.055
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - signoff-7
     - ea141bd RTL, flow of 3bbbdcd, release run; base record run only (the machine stopped)
     - ECO, GDS and record sign-off of the base
     - +0.015
     - 0
     - +0.056
     - 0
     - 0
     - not counted
     - 1,459,070 cells (sign-off)
   * - signoff-7, narrow
     - as signoff-7, narrow outline
     - ECO and GDS; sign-off did not run
     - +0.014 (flow)
     - 0
     - +0.055 (flow)
     - 0
     - 0
     - not counted
     - not counted
   * - cts-14
     - signoff-8's base placement, ``clock_tree_synthesis -balance_levels``, 3 threads
     - clock tree and its repair
     - -0.224 (the same tree as signoff-8; the option is obsolete, CTS-0132)
     - -0.66
     - +0.100
     - not routed
     - not routed
     - not counted
     - not counted
   * - signoff-8
     - ea141bd RTL, flow of 5f21c70 (that of 3bbbdcd), release run on a new machine; release verdicts at 2628250
     - ECO, GDS and full sign-off: SIGNOFF PASS
     - +0.005
     - 0
     - +0.051
     - 0
     - 0
     - 74,253
     - 1,466,570 cells (sign-off)
   * - signoff-8, narrow
     - as signoff-8, narrow outline
     - ECO, GDS and full sign-off: SIGNOFF PASS
     - +0.045
     - 0
     - +0.059
     - 0
     - 0
     - 74,253
     - 1,479,580 cells (sign-off)
   * - cts-15
     - signoff-8's base placement, first domain tree, pads by span middles, SRAMs on any ungated net, 3 or 4 threads
     - clock tree and its repair
     - -0.087
     - -0.16
     - +0.100 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-16
     - signoff-8's base placement, cts-15 with leaf resizing, SRAMs on trunk, hub and line nets, 3 or 4 threads
     - clock tree and its repair
     - -0.062
     - -0.14
     - +0.100 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-17
     - signoff-8's base placement, whole pads from the latest register by level, SRAM branches of buf_4, 3 or 4 threads
     - clock tree and its repair
     - -0.115
     - -0.43
     - +0.074 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-18
     - signoff-8's base placement, cts-17 with the SRAMs hung before the balance, 3 or 4 threads
     - clock tree and its repair
     - -0.115
     - -0.43
     - +0.074 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-19
     - signoff-8's base placement, overshooting pads taken back, SRAM branches timed into their window, 3 or 4 threads
     - clock tree and its repair
     - -0.105
     - -0.30
     - +0.100 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-20
     - signoff-8's base placement, cts-19 with a second pass over the leaves, 3 or 4 threads
     - clock tree and its repair
     - -0.069
     - -0.23
     - +0.097 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - cts-21
     - signoff-8's base placement, cts-20 legalized after every pass, one cell a SRAM branch, 3 or 4 threads
     - clock tree and its repair
     - -0.116
     - -0.24
     - +0.100 (fast)
     - not routed
     - not routed
     - not counted
     - not counted
   * - signoff-9
     - ea141bd RTL, flow of fe49f23 to the routed layout and of febca18 from the ECO, release run on this machine; record run of sign-off
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.121 (flow)
     - 0
     - +0.046 (flow, fast)
     - 0
     - 0
     - 74,253
     - see runs/signoff.csv
   * - signoff-9, narrow
     - as signoff-9, narrow outline; the last ECO round completed by hand after RSZ-0074
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.081 (flow)
     - 0
     - +0.052 (flow, fast)
     - 0
     - 0
     - 74,253
     - see runs/signoff.csv
   * - synth-1
     - 2f80927 RTL (delivery passes, resend on any word after the set, senders held in reset), one ABC run, release clone at 6 threads
     - clock tree and its repair, first global route; stopped
     - -0.81 placed (-1.21 in the repair), -0.977 after the tree, -1.802 on the first global route before repair
     - -92.71 placed
     - -0.38 placed, +0.100 (fast) after the tree
     - not read
     - not routed
     - 74,519 synthesized
     - not counted
   * - synth-1, narrow
     - as synth-1, narrow outline
     - clock tree and its repair; stopped
     - -1.10 placed (-1.31 in the repair), -1.242 after the tree
     - not read
     - +0.100 (fast) after the tree
     - not routed
     - not routed
     - 74,519 synthesized
     - not counted
   * - synth-2
     - 594ad80 RTL (before the repair), one ABC run, flow of 594ad80, 4 threads
     - detailed placement
     - -0.02 (-0.150 in the repair)
     - -0.02
     - -0.25
     - not routed
     - not routed
     - 75,255 synthesized
     - not counted
   * - synth-3
     - 7044c61 RTL, the pclk logic and the reset bypass muxes in an ABC run of their own, 4 threads
     - detailed placement
     - -0.06 (-0.142 in the repair)
     - -0.06
     - -0.31
     - not routed
     - not routed
     - 74,608 synthesized
     - not counted
   * - signoff-10
     - 6529fad RTL and flow, clean clone at 7 threads; record run of sign-off
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.128 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - see runs/signoff.csv
   * - signoff-10, narrow
     - as signoff-10, narrow outline; ECO again from the routed layout with 6baaa63's local-net step, rounds 3 and 4 continued as a scratch run
     - ECO round 4, not complete; no final layout
     - +0.029 after round 3 (-0.261 routed), clk skew 0.388 ns
     - 0
     - -0.010 after round 3 (fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - not counted
   * - eco-7
     - ECO rounds of 9923ea9 (routed balance toward a fixed target) on signoff-10's narrow routed layout, 4 threads
     - ECO route, extracted, three rounds
     - +0.102 (from -0.261), clk skew 0.227 ns (from 0.490)
     - 0
     - +0.052 (fast)
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - signoff-11
     - 8d731e8 RTL and flow, clean clone at 7 threads, ECO of 9923ea9; record run of sign-off
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.121 (sign-off)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - see runs/signoff.csv
   * - signoff-11, narrow
     - as signoff-11, narrow outline
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.072 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - see runs/signoff.csv
   * - cts-22
     - as signoff-11, tree stage with series repeaters on the global routes' slow pins, on
       signoff-11's narrow placement (scratch)
     - tree stage
     - not read
     - not read
     - -0.847 before repair
     - not routed
     - not routed
     - not read
     - not read
   * - cts-23
     - as cts-22, with the split of largest drivers, both revisions (scratch)
     - tree stage
     - -0.230 (base), +0.059 (narrow)
     - not read
     - +0.273, +0.279
     - not routed
     - not routed
     - not read
     - not read
   * - signoff-12
     - 367b92d RTL and flow, clean clone at 7 threads, one make signoff
     - routed; the first ECO round stopped (keep-out boxes unset), no final layout
     - +0.090 (extracted, routed)
     - 0
     - +0.051 (extracted, routed, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - not read
   * - signoff-12, narrow
     - as signoff-12, narrow outline
     - ECO, GDS, views, own checks and the sign-off record run (frozen check failed on the
       missing base)
     - +0.101 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - 1,413,050 (sign-off's cell area)
   * - eco-10
     - 348495d ECO (balance aimed at 0.20 ns, nominal pads) on copies of signoff-12's routed
       build folders, both revisions (scratch)
     - three ECO rounds, then stopped
     - +0.064 (base), +0.073 (narrow), flow, extracted, third round's input
     - 0
     - not read
     - 0
     - not read
     - not read
     - not read
   * - eco-11
     - a96191c ECO (routed pad delays, aim 0.19 ns) on the same copies (scratch)
     - ECO to its final layouts, clock report, power classes
     - +0.063 (base), +0.102 (narrow), flow, extracted
     - 0
     - +0.033, +0.060 (flow, extracted, fast)
     - 0
     - 0
     - not read
     - not read
   * - signoff-13
     - a96191c RTL and flow, clean clone at 7 threads, one make signoff
     - ECO, GDS, views, own checks, pin comparison, power classes and the sign-off record run
     - +0.137 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - 1,402,030 (sign-off's cell area)
   * - signoff-13, narrow
     - as signoff-13, narrow outline
     - ECO, GDS, views, own checks and the sign-off record run
     - +0.043 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - 1,411,730 (sign-off's cell area)
   * - signoff-14
     - 0dc5069: release 1.2's RTL and flow, with the tests for two faults; clean clone at 7
       threads, one make signoff without --record
     - ECO, GDS, views, own checks, pin comparison, power classes and the sign-off run
     - +0.021 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - 1,399,744 (sign-off's cell area)
   * - signoff-14, narrow
     - as signoff-14, narrow outline
     - ECO, GDS, views, own checks and the sign-off run
     - +0.107 (sign-off)
     - 0
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 76,287 (sign-off's synth_cells)
     - 1,414,787 (sign-off's cell area)

Run bench-1 is the testbench on the RTL of place-3 (``signoff run signoff/fonyod_mep.toml
--only design,bench``): all eleven runs pass, with 389 cycles per gate in the sustained workload
and a largest latency of 634 cycles there, 710 over all runs.

Records
=======

``signoff.csv`` holds the main figures of the last release run, written by ``signoff run
--record`` (``make signoff SIGNOFF_FLAGS=--record``) and not edited by hand.


- place-1 and place-2: `place_first.rst`
- FIT_LANES study: `fit_lanes.rst`
- place-3: `place_third.rst`
- mutant survivors: `mutants.rst`
- signoff-1: `signoff_first.rst`
- place-4: `place_fourth.rst`
- place-5, cts-5: `route_second.rst`
- signoff-2: `signoff_second.rst`
- signoff-3: `signoff_third.rst`
- cts-6 to cts-13, place-6: `clock_tree.rst`
- eco-4: `eco_rounds.rst`
- area-1: `area_account.rst`
- signoff-4, place-7: `signoff_fourth.rst`
- place-8, grt-1 to grt-6: `grt_repair.rst`
- signoff-6, narrow-3: `signoff_sixth.rst`
- signoff-5: `signoff_fifth.rst`; place-9, narrow-1 and narrow-2 are described there and in the rows above
- grt-7 to grt-12, narrow-4, place-10, eco-5, eco-6, signoff-7: `signoff_seventh.rst`
- signoff-8, cts-14: `signoff_eighth.rst`
- cts-15 to cts-21: `clock_tree_second.rst`
- signoff-9: `signoff_ninth.rst`
- synth-1 to synth-3, signoff-10: `signoff_tenth.rst`
- eco-7, signoff-11: `signoff_eleventh.rst`
- cts-22, cts-23, signoff-12: `signoff_twelfth.rst`
- eco-10, eco-11, signoff-13: `signoff_thirteenth.rst`
- faults that passed CI: `mutants.rst`; signoff-14: `signoff_fourteenth.rst`
