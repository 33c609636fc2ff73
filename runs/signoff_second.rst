=========
signoff-2
=========

signoff-2 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
f1b79a5, with the flow of place-5 and cts-5. It rebuilt every stage from synthesis to GDS, wrote
the hand-off views, ran the project's own scripts and the full ``signoff run``. The verdict was
SIGNOFF FAIL, with crossings and record failed and slack, clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, gatesim (synthesized and final netlists), equiv, rtl
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass, 0 router violations, 0 DRC markers
   * - power, ir
     - pass, 65.8 mW on the workload, 0.56% static drop (6.8 mV)
   * - size, goals, sdc, constrained, exceptions, corners, parasitics, structure
     - pass
   * - slack
     - open: setup -0.276 ns at the slow corner (19 of 17,715 endpoints, -1.95 ns in all,
       ``u_filter.notch_half_width[1]`` to ``filt_value[15]``); hold +0.049 ns (fast)
   * - clocks
     - open: clock-pin slew 187 ps at typical on 2 of 8,692 pins (limit 150)
   * - electrical
     - open: SRAM ``A_DIN`` slew up to 0.89 ns at slow (limit 0.595), ``A_DOUT`` load up to
       98 fF (limit 64) on 26 pins
   * - crossings
     - fail: chain 7 now ends on ``u_regs.coefficient[27].value[10]``, which no
       ``[[crossing]]`` entry named; the entry was changed after the run
   * - record
     - fail: the pending row for the record was left although the run wrote
       ``runs/signoff.csv``; the row was removed after the run

The project's own scripts: every chain flushes, no control output is unknown after reset, the
outline, utilization (50.0% at the floorplan, 64.4% routed), east strip, channel densities
(0.15 to 0.23) and TopMetal2 pass. The clk register skew is 0.498 ns at the slow corner against
the flow's 0.3 ns target, and pclk's 0.039 ns. The TopMetal2 reading of the GDS did not run in
this run, because the skew verdict stopped its recipe first. It was run by hand on the same GDS
and found no TopMetal2 shape, and it is now a target of its own.

Cause of the open items
=======================

The flow's own extraction is nominal, and sign-off scales the capacitance by 1.12 at the slow
corner. The flow therefore read +0.087 ns after its ECO, where sign-off read -0.276 ns. The
capture registers of some SRAM outputs were placed at the mouths of the channels that global
placement kept free, up to 98 fF away from their pins, and the few ``A_DIN`` nets with a high
slew come from the FFT's bank registers in the middle of the band. The ECO repaired timing
only, so neither was repaired. The extraction now writes scaled SPEF files for each corner,
and the ECO repairs slew and load before timing.
