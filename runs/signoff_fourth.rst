=========
signoff-4
=========

signoff-4 is ``make signoff THREADS=7 SIGNOFF_FLAGS='--record --release'`` in a clean clone of
commit 8c76010, with an empty build folder and an empty home. It is the first release run of
both revisions: the base outline and the narrow one, built side by side after the base
placement, each through its ECO rounds, GDS, own scripts and views, then both sign-off runs.
It carries the RTL of ea141bd (the power unit's input register and the notch decode a cycle
ahead), the SRAM pin cells, the rebuilt SRAM clock branches, the ECO rounds, the area account's
changes (buf_8 leaves without dummy loads, no 400 um wire limit) and scan chain 7's ports timed
against pclk. The figures below are the flow's own and those of ``signoff run`` on the base's
final layout.

Base outline
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-4
   * - setup WNS at slow after placement (ns)
     - +0.011 (place-5)
     - -0.001
   * - setup after global-route repair (ns)
     - -0.595
     - -0.432
   * - setup before ECO rounds 1, 2, 3 (ns)
     - -0.488 (one round)
     - -0.708, -0.839, -0.310
   * - final setup WNS at slow, sign-off (ns)
     - -0.276 (19 endpoints)
     - -0.389 (27 of 17,879 endpoints, TNS -4.54)
   * - hold WNS, sign-off (ns)
     - +0.049
     - met (flow: +0.054 at fast)
   * - largest ``A_DOUT`` load (fF, limit 64)
     - 98 (sign-off)
     - 21.1 (flow)
   * - SRAM pins over their slew or load limit, sign-off
     - 26 ``A_DOUT`` over 64 fF, ``A_DIN`` slew up to 0.89 ns
     - 0
   * - SRAM read path slack, least (ns, flow)
     - 1.251
     - 1.909
   * - clk register insertion at slow (ns)
     - 2.57 to 3.06
     - 1.79 to 2.37
   * - clk register skew at slow (ns, own target 0.3)
     - 0.498
     - 0.573
   * - clock-pin slew at typical (ps, limit 150)
     - 187 on 2 pins
     - 183 on 2 pins
   * - tree cells over the fanout limit of 8
     - 0
     - 3 (``clkbuf_0_pclk_regs`` 32, two gated roots 16)
   * - hold buffers
     - 931
     - 631
   * - clock tree cells
     - 2,916
     - 1,843
   * - standard-cell area (um2)
     - 1,450,502
     - 1,371,539
   * - utilization as routed
     - 64.4%
     - 61.4%
   * - channel cell density, dwell and spectrum pairs
     - 0.17, 0.16
     - 0.29, 0.27
   * - die (um)
     - 2000.64 x 1538.46
     - 2004.00 x 1542.24

The SRAM pin cells closed the electrical class at the SRAMs, and the crossing entry for scan
chain 7 is no longer needed (crossings pass). ``signoff run`` passed lock, design, size, bench,
placement, structure, coverage, antenna, crossings, grid, equiv, parasitics, corners, macros,
exceptions, constrained, sdc, power, routing, LVS, IR drop and gatesim. A plain run, which
reads signoff/pending, left three classes open (the release run below fails them)::

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.38921 ns, u_moment.u_lag_accumulator.bin_value[28]
                      to u_moment.u_lag_accumulator.cosine_parts[71]; 27 of 17879 endpoints miss
   OPEN  electrical   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_pclk_regs/X 32 (at most 8),
                      clkbuf_0_u_regs.gated_clk/X 16 (at most 8)
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 182.98 ps (at most 150), u_moment.imag_start[22]/CLK; 2 of 8774

Three causes came out of the run, and each is fixed on the main line after 8c76010:

- The floorplan still sized the core from the synthesized area, so the power unit's new input
  register widened the die to 2004.00 x 1542.24 um (3,090,649 um2), over the specification's
  goal of 3,078,000 um2. The core is now fixed at the 1940.16 x 1477.98 um of RTL freeze
  (commit 321e364).
- Without the 400 um wire limit, 479 nets of the routed layout were over the flow's 0.75 ns data
  slew (up to 1.66 ns), against 73 in signoff-2, and the first ECO round started from -0.708 ns.
  The limit is back (409bdb0).
- The fanout misses came from the clock tree: a trunk buffer every 250 um left one gated root
  with 16 loads in every run at that distance, and the buf_8 leaves without dummy loads left the
  pclk root with 32. The trunks now take a buffer every 200 um with ``buf_16`` leaves, which on
  the signoff-2 placement gave no tree cell over 8 loads, 2.12 to 2.63 ns of insertion and 0.51 ns
  of skew (cts-13, d17681f).

The ECO rounds did what eco-4 showed: each extraction read what the round before had routed,
and the third round started from -0.310 ns. Its own changes then cost 0.08 ns, and the final
extraction read -0.389 ns, as sign-off did. The failing paths moved between rounds: the filter
lane's log2 shifter (-0.708), the ingest's window products and the lag accumulator (-0.839), and
the lag accumulator at the end.

Narrow outline
==============

The narrow revision stitched the base's chains in their order (8,776 flops, read from the base's
``scan_chains.txt``) and placed at -0.051 ns, but its timing fell apart in the 60 um strip west
of the dwell pair, where the landing fence, the ingest and the wires to the dwell channel meet.
After the tree the worst path was -1.191 ns, after global-route repair -3.410 ns, and the ECO
rounds started from -4.886, -3.315 and -3.083 ns. The final layout misses by -3.095 ns on one
path (TNS -4.31), the next being -0.115 ns. The one net that carries it runs from an
``sg13g2_xor2_1`` at (147, 551) um to ``u_ingest.window2_q_high[16]`` at (50, 619) um, 165 um
apart, but the router took a detour of over 0.37 pF, and its slew is 4.8 ns::

   1    0.373    4.767    3.482   11.548 ^ _084272_/X (sg13g2_xor2_1)
                 4.796    0.320   11.868 ^ u_ingest.window2_q_high[16]$_DFF_PN0_/D

The ECO's repair works on placement estimates of the wires that it changes, which see 165 um,
so three rounds left the net as it was. The narrow revision's SRAM pins are clean (largest
``A_DOUT`` load 24.6 fF) and its read paths keep at least 1.821 ns.

Own scripts
===========

The base passed the floorplan check, the scan shift through all eight chains (1,156 to 1,158
clk flops and 679 pclk flops), the four-state reset check, the outline, strip, utilization,
channel and TopMetal2 measurements, and failed the clock skew target (clk 0.573 ns at slow, pclk
0.211 ns). ``make clock-report`` read 48 clock pins over 150 ps at the typical corner, all but
two of them inputs of tree cells, the worst 0.425 ns at the input of a pclk tree buffer.

Sign-off runs and verdicts
==========================

``make signoff`` passed ``--record --release`` to both sign-off runs, and the command refused
them together before any check (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the target ended with no sign-off. The runs were
then made by hand in the same clone on the same final layouts, each with its own ``--out``:
``signoff run --release`` for each configuration, and ``signoff run --record`` for each, which
renewed runs/signoff.csv. The narrow configuration was the one of 2410ac9, which adds the
``[frozen]`` table; the base configuration is unchanged from 8c76010. The pin comparison of the
target failed on a mismatch between its Makefile rule and ``compare_pins.py`` at 8c76010, and was
run with the scripts of d17681f on the same two final databases (runs/compare_pins.txt): every
west, north and south pin is unchanged and the 78 east pins moved west by exactly the strip, in
order and at pitch.

Base, ``signoff run --release``::

   SIGNOFF FAIL fonyod_mep (not signed off): 25 passed; failed: slack, clocks, electrical, goals,
   record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_cycles_per_gate=390 bench_max_latency_cycles=635 synth_cells=75247
   die_area_um2=3.0906e+06 cell_area_um2=1.3715e+06 power_mw=52.205 setup_slack_ns=-0.38921
   hold_slack_ns=0.054209

DRC (0 markers), LVS, routing (0 violations), antennas, IR drop (0.19%, 2.2 mV), gatesim on
both netlists, equivalence, the RTL comparison, bench, coverage and mutants passed. The record
check failed because it compares with the figures of signoff-2, which the record run then
replaced (power 65.8 to 52.2 mW, cell area 1.45 to 1.37 mm2).

Narrow, ``signoff run --release``::

   SIGNOFF FAIL fonyod_mep_narrow (not signed off): 27 passed; failed: slack, clocks,
   electrical, goals; not applicable: rebuilt, levels, faults

The first release run of the narrow configuration was killed by the kernel for memory (four
sign-off runs and CI side by side), and was made again alone. The frozen check passed (ports, netlist logic and pin order
against the base's final database), with antennas, crossings, equivalence, grid and macros,
DRC, LVS, routing, IR drop and gatesim, and it failed slack (-3.095 ns), electrical (the
detoured net's 4.8 ns slew and 373 fF, and the same three clock roots over the fanout limit),
clocks (371 ps at four register pins, 0.707 ns of port register skew at the landing flops) and
the die area goal (2,817,487 um2 against 2,806,200). The narrow revision's own measurement
with the revision-aware script of 2410ac9 passed outline, strip, east edge, utilization (55.0%,
68.0% routed) and channels, and failed the clock skew (1.015 ns).

After the sign-off runs had started, a ``make compare-pins`` run from another checkout, with the
release clone's build folder named as its base folder, rebuilt that folder's floorplan to clock
tree stages with the flow of d17681f before it was stopped. The final database, GDS, netlist,
views and parasitics that the sign-off runs read were not touched, but the logs and reports of
those early stages in that folder are no longer signoff-4's. Its clock tree stage gave -0.047 ns
of setup after repair, clk skew 0.582 ns and pclk skew 0.104 ns on the placement of the fixed
core, which is the only look at the post-release flow so far.

place-7
=======

place-7 took the flow of 960342a (fixed core, 400 um wire limit, trunk buffers every 200 um, the
RTL of ea141bd) from a clean clone through global routing at 6 threads. The die is back at
2000.64 x 1538.46 um (50.2% at the floorplan).

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - signoff-4
     - place-7
   * - placed WNS (ns)
     - -0.001
     - -0.105
   * - after the tree's repair, setup and hold (ns)
     - -0.780, +0.213 (fast +0.098)
     - -0.047, +0.167 (fast +0.100)
   * - clk register insertion and skew after the tree (ns)
     - 1.977 to 2.525, 0.548
     - 2.172 to 2.755, 0.582
   * - pclk skew after the tree (ns)
     - 0.328
     - 0.104
   * - after global-route repair, setup (ns)
     - -0.432 (TNS -7.6)
     - -0.695 (TNS -27.2)
   * - hold after global-route repair, fast (ns)
     - +0.028
     - +0.015
   * - global-route overflow
     - 0
     - 0

The tree's own figures improved, but global routing reads worse than signoff-4, with the worst
paths from the landing flop ``u_ingest.land_offered`` to the error counter (-0.695 ns) and in
the filter's fill exponent (-0.486 ns). How much of that the ECO rounds recover was not seen:
signoff-4 went from -0.432 ns at global route to -0.389 ns after its rounds, place-6 read
-0.652 ns there.

Not checked
===========

place-7 was not routed, and the post-release flow has not been through a release run.
