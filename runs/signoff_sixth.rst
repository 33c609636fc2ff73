=========
signoff-6
=========

signoff-6 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of commit
4c2e27e with an empty build folder. It carries every change after signoff-5 up to that commit:
the split of clock nets over the fanout limit (a01b798), wire estimates scaled to the corners
(ce2d99c), the narrow revision's own scan order (ffddfba), its spectrum pair moved west with the
edge (fb12dbe) and the pending rows renewed after signoff-5 (4c2e27e). It does not carry the
choice of the best ECO round (2641ef8), which was written after its base ECO rounds had run.

The make run signs off both revisions only once both are built. So that the base's verdict
came early, ``signoff run signoff/fonyod_mep.toml -j 6 --release --out build/signoff/early-base``
was also run on the base's final layout as soon as its views were built; it and the make run's
own base sign-off give the same verdict. No ``--record`` run was made, so ``signoff.csv`` is
still signoff-5's.

Base verdict
============

::

    SIGNOFF FAIL fonyod_mep (not signed off): 28 passed; failed: slack, record

- slack: ``setup/func/slow_1p08V_125C: -0.17112 ns (at least 0), u_fft.shift[1]$_DFF_PN0_/Q to
  power_lower[30]$_DFF_PN0_/D; 1 of 17879 endpoints miss, by 0.1711 ns in all``. Hold passes at
  +0.053 ns.
- record: the figures differ from signoff-5's ``signoff.csv`` (setup -0.171 against +0.024 ns,
  cell area 1,467,100 against 1,450,500 um2, power 65.4 against 64.7 mW); no record run was made.
- electrical passes (``fanout ... 0 pins over; worst _065575_/Y 8 (at most 8)``): the split of
  the pclk tree's root closed signoff-5's one electrical miss.
- clocks pass (49.8 ps at typical, clk port register skew 0.306 ns), goals pass (die 3,077,900
  um2), and DRC, LVS, antenna, IR (VDD 0.284%), equivalence, RTL comparison, gate-level
  simulation, mutants and the rest pass.

Base flow
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - setup at slow after placement (ns)
     - +0.001 (nominal estimate)
     - -0.148 (slow-scaled estimate)
   * - after the tree and its repair (ns)
     - -0.007
     - -0.110
   * - after global-route repair (ns)
     - -0.250
     - -0.493 (fast hold -0.053)
   * - extracted routed layout before ECO rounds 1, 2, 3 (ns)
     - -0.070, +0.023, +0.023
     - -0.174, -0.090, -0.171
   * - final (sign-off, ns)
     - +0.024
     - -0.171 on one endpoint
   * - clk register skew at slow (own target 0.3 ns)
     - 0.511
     - 0.673 (pclk 0.246)
   * - routed utilization
     - 64.4%
     - 65.0%

The ECO loop kept round 2's output (-0.171 ns) although round 1's (-0.090 ns) missed less;
2641ef8 now keeps the round that misses least. The one failing path, from the FFT's shift
register to ``power_lower[30]``, ends in an ``sg13g2_nand4_1`` that drives 31 fF at 0.586 ns slew
(0.525 ns of delay), and the sizing-only ECO rounds did not resize it.

Narrow verdict and pins
=======================

::

    SIGNOFF FAIL fonyod_mep_narrow (not signed off): 26 passed; failed: frozen, slack, clocks, electrical, record

- slack: ``setup/func/slow_1p08V_125C fail -1.3149 ns ... u_fft.u_butterfly.plus_digits[1]$_DFF_PN0_/Q
  to u_fft.u_butterfly.u_multiplier.quadrature_low[24]$_DFF_PN0_/D; 19 of 17879 endpoints miss``.
- frozen: the logic comparison with the base fails on the scan inputs of 8,263 registers (see
  below).
- clocks and electrical failed only on their pending rows (``nothing fails under the pending row
  ... remove the row``): every measured item passed. The rows are removed.
- goals pass (``die_area_um2 pass 2.8062e+06``), and DRC, LVS, antenna, IR and the rest pass.
- The pin comparison passes: west, north and south pins unchanged, 78 east pins moved west by
  the 176.64 um strip in order and pitch (``compare_pins.txt``).

Narrow flow
===========

The narrow revision's first global route had no overflow (the spectrum pair's move), but its
timing fell at every stage: -0.267 ns placed, -0.588 ns after the tree, -1.049 ns before and
-1.840 ns (TNS -39.1) after global-route repair, and -2.214 ns (TNS -18.9) on the extracted
routed layout before its first ECO round; its ECO rounds measured -2.214, -3.116, -1.482 and
-1.315 ns and stalled after round 4, whose layout was kept. The worst paths are the butterfly multiplier's
(``less_digits[0]`` to ``quadrature_low[14..25]``): its ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``
cells drive 26 to 37 fF after routing at 0.38 to 0.52 ns slew, where a rerun of narrow-2's global-route
stage, stopped after repair by a probe of its own (it failed there with EST-0104), measured 9 to
12 fF on the same path's nets on the first global routes. The multiplier's nets
route at two to three times their estimate in the narrow outline; why was not found in this
session.

Frozen logic check of the narrow revision
=========================================

As soon as the narrow revision's final layout was written (its ECO stalled after round 4 at
-1.315 ns), ``signoff run signoff/fonyod_mep_narrow.toml --only frozen --out
build/signoff/narrow-frozen`` compared it with the base's final layout of the same run::

    FAIL  frozen       2 of 3 items passed, 82 s
            fail logic: 8263 changes: apb_prdata[0] (its cell or an input differs), ...

The narrow revision had stitched its scan chains by its own placement (ffddfba), on the reading
that sign-off compares inserted scan in functional mode. The check holds every register's
inputs, the scan inputs too, so that reading was wrong and the reorder is not allowed. f2a6daf
takes the base's order again. narrow-3 took f2a6daf's narrow revision (the base's scan order
from signoff-6's base, the spectrum pair moved west) from placement into global routing: placed
-0.183 ns, -0.477 ns after the tree, and a first global route with no overflow (41.35% of the
capacity used, against signoff-5's 9,446 overflows with the pair at its base place), at
-1.180 ns before repair. Its repair and second route had not finished within the session.
