=========
signoff-5
=========

signoff-5 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` in a clean clone of commit
30f1e0f with an empty build folder, followed by ``signoff run signoff/fonyod_mep.toml --record``
on the base's final layout (the command refuses both flags in one run). It carries the RTL of
ea141bd and the flow after signoff-4: the fixed core, the 400 um wire limit, trunk buffers every
200 um, the landing cells held in their fence while placing, a leaf buffer for each register on
a branching clock net (436cf13), and setup repair with buffering on the global routes with the
buffer chains taken out (30f1e0f).

Verdicts
========

``signoff run --release`` on the base::

    SIGNOFF FAIL fonyod_mep (not signed off): 25 passed; failed: slack, clocks, electrical, goals, record

- slack, clocks and goals failed only on their pending rows: ``nothing fails under the pending
  row fonyod_mep:slack: remove the row``, and the same for clocks and goals. Their measured items
  all passed: ``setup/func/slow_1p08V_125C pass 0.023508 ns``, ``hold/func/fast_1p32V_m40C pass
  0.053711 ns``, ``slew/func/typ_1p20V_25C pass 49.202 ps (at most 150) ... 0 of 8774 pins
  over``, ``port_skew/func/slow_1p08V_125C/clk pass 0.20924 ns (at most 0.5)``,
  ``die_area_um2 pass 3.0779e+06 (at most 3.078e+06)``.
- electrical failed on one pin in every mode and corner: ``fanout ... worst clkbuf_0_pclk_regs/X
  32 (at most 8)``, the root of the pclk register tree.
- record failed because the figures moved from signoff-4's (``setup_slack_ns: 0.023508, recorded
  as -0.38921``, ``cell_area_um2: 1.4505e+06, recorded as 1.3715e+06``, ``power_mw: 64.671,
  recorded as 52.205``, ``wire_length_um: 4.5157e+06, recorded as 4.6346e+06``); the record run
  renewed ``signoff.csv``.
- Passed: DRC, LVS, antenna, routing, IR (VDD 0.232%, VSS 0.217%), equivalence, RTL comparison,
  gate-level simulation, mutants, coverage, bench, crossings, SDC, exceptions, constrained,
  power (64.67 mW on the workload at typical) and the others.

The narrow revision was not laid out: its first global route overflowed (``Total ... 33 / 31 /
9446``, ``[ERROR GRT-0116] Global routing finished with congestion``) before any repair, so its
final database, views and sign-off inputs are missing, and ``signoff run --release`` on it gives
``SIGNOFF FAIL fonyod_mep_narrow (not signed off): 6 passed``, every layout check failing on
``there is no file build/fonyod_mep_narrow/final.odb``. The pin comparison did not run for the
same reason.

Base outline
============

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - setup WNS at slow after placement (ns)
     - -0.001
     - +0.001
   * - setup after the tree and its repair (ns)
     - -0.047
     - -0.007
   * - setup after global-route repair (ns)
     - -0.432
     - -0.250 (before repair -0.873, 295 chained buffers taken out)
   * - setup on the extracted routed layout, before each ECO round (ns)
     - -0.708, -0.839, -0.310
     - -0.070, +0.023, +0.023 (round 3 stalled)
   * - final setup WNS at slow, sign-off (ns)
     - -0.389 (27 endpoints)
     - +0.024
   * - hold WNS at fast, sign-off (ns)
     - met (+0.054 flow)
     - +0.054
   * - clock-pin slew at typical (ps, limit 150)
     - 183 on 2 pins
     - 49, no pin over
   * - clk port register skew at slow (ns, limit 0.5)
     - passed
     - 0.209
   * - clk register skew at slow (ns, own target 0.3)
     - 0.573
     - 0.511 (pclk 0.295)
   * - clock nets over the fanout limit of 8
     - 3 (32, 16, 16)
     - 1 (``clkbuf_0_pclk_regs``, 32)
   * - registers given a leaf buffer of their own
     - none
     - 152
   * - hold buffers (tree, global route, ECO)
     - 631
     - 951 (742, 182, 27)
   * - die (um)
     - 2004.00 x 1542.24, over the goal
     - 2000.64 x 1538.46, 3,077,900 um2
   * - cell area (um2, sign-off) and routed utilization
     - 1,371,539, 61.4%
     - 1,450,500, 64.4%
   * - power on the workload at typical (mW)
     - 52.2
     - 64.7
   * - own scripts
     - pass but skew
     - scan shift through all eight chains, reset X, outline, strip, channels (0.27, 0.25,
       0.02, 0.33) and TopMetal2 pass; clk skew 0.511 ns fails the own 0.3 ns target

Findings
========

- Setup closed at its cause: the landing cells' long wires (held in their fence while placing)
  and the detoured nets that only the global routes show (repair with buffering there). The
  ECO rounds now converge: the extracted routed layout was at -0.070 ns and one round reached
  +0.023 ns, which sign-off measured as +0.024 ns.
- The clock-pin slew closed with the leaf buffers; the worst register clock pin is at 49 ps.
- The pclk register tree's root kept 32 loads. The tree builder keeps its leaves within the
  fanout limit, but not the root of a small tree; a01b798 splits any clock net over the limit
  after the tree is built.
- Power rose by 12.5 mW (24%). Sign-off's per-instance power list (``power/instances.tsv``),
  classed by instance name, puts all of it in the clock tree: 17.3 mW in signoff-4 and 29.4 mW
  here, with registers (21.1 mW), logic (3.5 mW), SRAMs (7.8 mW) and hold buffers (0.1 mW)
  unchanged. signoff-4's tree had 1,347 ``sg13g2_buf_8`` leaves (8.9 mW) and 462 trunk
  ``sg13g2_buf_16`` (7.5 mW); signoff-5's has 1,411 ``sg13g2_buf_16`` leaves (15.3 mW), 574 trunk
  buffers (9.8 mW) and the 152 ``sg13g2_buf_8`` leaf buffers (0.9 mW). The buf_16 leaves with
  dummy loads came back in d17681f to keep the tree roots within the fanout limit, which the
  split of a01b798 now does on its own; buf_8 leaves are the next power saving to try.
- The narrow revision's global route overflowed because its scan chains followed the base's
  order across its own placement (1.29 M um of scan wiring, against 0.72 M in the base) and
  its spectrum pair stood 20 um from its east edge. Both are changed since (ffddfba, fb12dbe);
  see narrow-1 and narrow-2 in ``runs.rst``.

Runs beside signoff-5
=====================

place-9 took the flow of ce2d99c, which scales the estimates' wire capacitance by 1.12 at slow
and 0.88 at fast as sign-off scales its extraction, from placement through detailed routing of
the base. With the scaled estimates, placement reported -0.310 ns, the tree -0.353 ns and the
global routes -0.620 ns (TNS -13.9), against +0.001, -0.007 and -0.250 ns with nominal
estimates in signoff-5. The extracted routed layout, before any ECO round, was at -0.057 ns
(TNS -0.08) and fast hold at -0.011 ns, against signoff-5's -0.070 ns (TNS -0.94) and +0.016 ns:
the scaled estimates come closer to the extracted figure, and the result after routing is no
worse. The two runs differ in placement too, so this is one pair of runs and not a measured gain.

narrow-1 took the narrow revision with its own scan order (ffddfba) and the scaled estimates
through placement and the tree into global routing. Scan wiring fell from 1.29 M to 0.69 M um
of half-perimeter (all nets 5.08 M to 4.15 M) and the global route's wire length from 8.15 M
to 6.57 M um, with 37.8% of the capacity used, but the first route still overflowed (594),
all at the mouth of the spectrum pair's channel (x 1350 to 1450 um, y 680 to 890 um), where
the pair stood 20 um from the narrow core's east edge between the east pins and the logic.
fb12dbe moves the pair west with the edge.

narrow-2 added fb12dbe, the spectrum pair moved west with the edge, to narrow-1 and ran from the
floorplan through global routing. The first global route had no overflow (35.7% of the
capacity used), so the move removed narrow-1's hotspot. Its timing did not hold: -0.267 ns
placed, -0.588 ns after the tree, -1.051 ns on the first global routes before repair, -0.535 ns
after repair and -1.542 ns (TNS -36.7) after the chained buffers were taken out and the second
route ran. The worst paths run through the butterfly's multiplier (``plus_digits[3]`` and
``less_digits[0]`` to ``quadrature_low[15..25]``), a chain of ``sg13g2_xnor2_1`` cells at 0.35 to
0.44 ns slew each; they were at -0.36 to -0.59 ns after the tree. Why they lose a further
nanosecond between repair and the second route was not found in this session.
