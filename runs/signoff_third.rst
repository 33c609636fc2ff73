=========
signoff-3
=========

signoff-3 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit 57eb1fb with the ECO
change of 7d4f4ff, in a clone whose build folder held the stages of signoff-2. Every stage up to
detailed routing had the same inputs, so only the ECO and the later steps ran again. It tests
the corner-scaled extraction and the ECO that repairs slew and load before timing.

The flow's ECO found 73 slew, load and fanout violations and a setup miss of -0.488 ns on
the scaled extraction, repaired 38 cells and rerouted 114 nets with no router violation. Its
own final report then read -0.336 ns at the slow corner, which sign-off read too, so the
flow's timing now agrees with sign-off's. The sizing repair had reached +0.007 ns on the
estimated wires of the changed nets, and the reroute lost the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup WNS at slow (ns)
     - -0.276
     - -0.336
   * - failing setup endpoints
     - 19
     - 14
   * - hold WNS (ns)
     - +0.049
     - +0.032
   * - SRAM A_DIN slew, worst at slow (ns, limit 0.595)
     - 0.890
     - 0.865
   * - SRAM A_DOUT load, worst at slow (fF, limit 64)
     - 98.2
     - 80.2
   * - crossings
     - fail (entry out of date)
     - pass
   * - antenna
     - pass
     - fail: one rerouted net (ratio 244.6 against 200 on Metal3)
   * - clk register skew at slow (ns)
     - 0.498
     - 0.501

The verdict was SIGNOFF FAIL: antenna and record failed, and slack, clocks and electrical stayed
open. The ECO route had no antenna repair, and one rerouted net to the moment unit's clock gate
broke the rule. The ECO now repairs antennas after its route as detailed routing does, which
has not been run yet. signoff-2 stays the last complete release run, and ``signoff.csv`` keeps
its figures.

The worst setup paths of signoff-3 run from the butterfly's output registers
(``power_upper``, ``power_lower``) across the die into the power unit's cross products.
``repair_design`` on the routed layout did not buffer the SRAM outputs, so their loads stay
open. The capture registers must be placed in the channels before legalization.
