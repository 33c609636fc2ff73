===========
signoff-14
===========

signoff-14 runs the whole flow and sign-off on the tests for two faults that passed CI at
commit 270305e (runs/mutants.rst, Faults that passed CI). It ran as one ``make signoff
THREADS=7`` in a clean clone of commit 0dc5069 on this machine, from 22:38 to 01:49 (11,482 s),
without ``--record``, so runs/signoff.csv still holds signoff-13's figures. The RTL, the
constraints and the flow are those of release 1.2; the testbench's ``fullscale`` run also plays
the ``scaling`` cases, the four-state simulation also checks ``scan_out``, and the base
configuration plants the two faults. It is not a release run. Commit c1467a8, after it, changes
only how the four-state simulation prints its times.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS fonyod_mep: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fonyod_mep_narrow: 31 passed; not applicable: rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  faults       2 of 2 items passed, 31 s
   PASS  record       17 of 17 items passed, 0 s
   PASS reset x: dwell_ready, mom_valid, apb_pready, apb_pslverr and irq known in 400 clk cycles, and scan_out 0 in every clk cycle

The gatesim items include ``synth/test=fullscale,more=scaling`` and
``final/test=fullscale,more=scaling`` at both levels: the scaling cases pass on the synthesized
and the final netlists as on the RTL. The faults check caught both faults in the full run:
``fault_fft_tie_above`` in the bench run ``test=fullscale,more=scaling`` and
``fault_scan_out_undriven`` in ``make reset-x``. The record check compared the figures with
signoff-13's in runs/signoff.csv and passed at both levels. The clock report, the pin
comparison, the views' check and the power classes passed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
     - signoff-13, base and narrow
   * - clk setup slack at slow (sign-off)
     - +0.021 ns
     - +0.107 ns
     - +0.137 and +0.043 ns
   * - Hold slack at fast (sign-off)
     - +0.055 ns
     - +0.053 ns
     - +0.050 and +0.052 ns
   * - clk register insertion at slow (clock report)
     - 2.128 to 2.338 ns, skew 0.210 ns
     - 2.533 to 2.793 ns, skew 0.260 ns
     - 2.249 to 2.469 and 2.429 to 2.675 ns
   * - pclk register skew at slow (clock report)
     - 0.134 ns
     - 0.152 ns
     - 0.144 and 0.148 ns
   * - Worst tree-pin slew, slow / typical / fast
     - 136 / 100 / 92 ps
     - 140 / 101 / 92 ps
     - 129 / 95 / 87 and 138 / 86 / 79 ps
   * - Tree buffers at typical (power classes)
     - 13.397 mW
     - 13.778 mW
     - 13.514 and 13.088 mW
   * - Total power (sign-off)
     - 48.66 mW
     - 49.50 mW
     - 48.81 and 48.77 mW
   * - Cell area (sign-off), routed utilization
     - 1,399,744 um2, 62.6%
     - 1,414,787 um2, 69.5%
     - 1,402,030 and 1,411,730 um2
   * - Static IR drop
     - 0.17%
     - 0.21%
     - 0.18 and 0.21%

Placement again differed from signoff-13's at the same thread count, with the same flow, and
moved these figures. Two of them miss an aim or budget in this run, and nothing in it was
changed for them:

- The base's setup slack is +0.021 ns, under the flow's aim of +0.1 ns (sign-off's bar is 0).
- The narrow revision's latest clk register arrives at 2.793 ns, over the specification's
  insertion budget of 2.7 ns (Clock budgets); signoff-13 had 2.675 ns. The aim of 1.5 ns stays
  open in signoff/pending, as before.
