================
Mutant survivors
================

The sign-off tool's mutant check (``signoff run signoff/fonyod_mep.toml --only mutants``) passes
its bars: of its draw on the RTL of 25 December 2026 the testbench catches at least 26 of 30
mutants over all modules and 14 of 20 in control logic. Seven mutants survived the first
testbench. One of them got a better test, and six remain, each argued below to change nothing
that the ports can show. These arguments were worked through by reading the specification and
the mutated RTL lines. They are reasoning, not a formal proof, and the tool still counts each
as a survivor.

Killed
======

``rtl/moment_unit.v``, ``imag_carry_mid`` stuck at 0 (the carry out of the middle slice of the
imaginary part of R1 is lost). The carry is needed only when the middle slice of the true sum
is near zero and the last bin of a gate carries out of the low slice, which happens only at a
notch half-width of 7. Three constant gates and an impulse gate at notch half-width 7 in the
``degenerate`` run now catch it (the first gate reads velocity 0xc000 against 0x0000).

Remaining
=========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - ``seq_divider.v``, ``divisor_triple`` loaded in every cycle
     - The moment unit loads its divisor once a gate, about 18 cycles before the division, and
       the next load comes at least 151 cycles later, while the division ends 60 cycles after
       ``filt_end``. The register always holds three times the divisor in use.
   * - ``exp2_unit.v``, ``exponent`` never reset
     - The result is the mantissa shifted by the exponent. The mantissa resets to 0, and the
       exponent is rewritten from a reset flop at the first clock edge.
   * - ``fft_engine.v``, ``bank_write`` updated while ``power_hold_next`` is 1
     - A hold comes only in the last FFT stage, which writes no working bank. The fifth stage
       writes for the last time in cycle 220, before the first last-stage butterfly can reach
       the power unit's queue, so the held and the next value are both 0. At one fit lane the
       admission rule also keeps the filter from reading the spectrum during the last stage, so
       the hold never rises at the top level. The FFT unit testbench, which does raise the hold,
       passes with this change (see below).
   * - ``filter_solver.v``, ``select_a`` never reset
     - It is rewritten at every clock edge, and a stale operand can only reach the accumulator,
       which restarts at the first step of every solve.
   * - ``filter_solver.v``, ``issue_next`` stuck at 1
     - The only idle state that names a destination is step 0 after reset, which names M11.
       Every solve writes M11 at step 1 before it reads it at step 8.
   * - ``power_unit.v``, ``spec_write_slot[0]`` stuck at 1
     - The slots still rotate through four values. At most two spectra are in use at once under
       the admission rule, so none in use is overwritten.

Last-stage hold
===============

At one fit lane the top-level testbench never raises the power unit's hold, for the reason in
the third row, so it reaches none of the hold branches of ``fft_engine.v``. The FFT unit
testbench (``tb/fft_engine_tb.sv``) drives the engine alone and holds its last stage. You run it
with ``make unit-fft``, which writes the gates and the reference model's bins to
``build/units/fft_engine`` and fails on any mismatch or when the run does not finish.
``make ci-function`` runs it with its selftest. It is not a bench of the sign-off command, so
the command's coverage and mutant figures do not include it.

The testbench stands in for the engine's neighbours. The dwell read side returns each word three
cycles after its request, the working banks are the kit's SRAM model behind ``sram_256x32``, and
``power_hold`` follows ``power_hold_next`` one cycle later and rises only while ``power_active``
is 1. Each of 22 gates (directed and random, at every stage shift) runs first without hold and
then with three hold patterns, and 22 further runs follow back to back. The patterns are single
cycles, back-to-back holds, a 45-cycle hold, holds at the start of the stage, on its first and
last butterfly, around its last read and after its last butterfly, every other cycle, random
holds, and a model of the power unit's queue with the filter's read pattern. Every butterfly
that the power unit takes must carry the bins of the reference model and of the same gate
without hold, in the last-stage order, and must come exactly one cycle later for every held
cycle before it. The engine must be idle after ``power_done``, and after a reset in the middle
of a hold.

.. code-block:: text

   fft unit: 113 gate runs, 3594 pairs checked, 2100 held cycles, 0 failures
   UNIT PASS

``make unit-fft-selftest`` runs the same target on copies of the engine in which one part ignores
the hold, and each must fail. Two further copies were run once with ``make unit-fft
UNIT_FFT_ENGINE=...`` and pass.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Hold branch in ``fft_engine.v``
     - Stops on
     - Copy without it
   * - request side as a whole (``advance``)
     - ``power_hold_next``
     - fails (selftest), pair 4 of the first held gate is wrong
   * - sequencer step (``sequence_run & advance``)
     - ``power_hold_next``
     - fails (selftest), pair 5 is wrong
   * - working-bank enables, writes and addresses
     - ``power_hold_next``
     - fails (selftest), pair 4 is wrong
   * - datapath clock gate (``busy & ~power_hold``)
     - ``power_hold``
     - fails (selftest), pair 0 is wrong
   * - ``bank_write`` alone
     - ``power_hold_next``
     - passes, for the reason in the third row
   * - request tag (``tag_request``)
     - ``power_hold_next``
     - passes

The request tag passes because it differs only in cycles in which the datapath clock is stopped,
and it holds the same request again by the time the clock restarts. Its hold branch is redundant
under the handshake, so no test that keeps the handshake can show it.

At one fit lane the top-level testbench still reaches none of these branches, nor the power
unit's side of the hold (its queue reaching four entries and its stopped pipeline clock), which
the unit testbench replaces with its own model. The sign-off command's mutant check still counts
the ``bank_write`` change as a survivor.

Faults that passed CI
=====================

Two one-line faults in the RTL of commit 270305e passed every test in CI. Each now has a test,
and the sign-off command's faults check plants each in a copy of the project and requires that
test to fail (``[[fault]]`` in ``signoff/fonyod_mep.toml``, the patches in ``tests/cases/``;
``make test`` runs the check). ``signoff run signoff/fonyod_mep.toml --only faults`` on the
files of this change passed both items in 52 s.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Test
     - What it reads with the fault
   * - ``rtl/fft_engine.v``, function ``outside``: a stored value equal to a shift threshold
       counts as above it (``value >= threshold`` for ``value > threshold``)
     - the ``scaling`` cases, played after the ``fullscale`` cases in the run
       ``+test=fullscale +more=scaling``
     - six gates fail; the first, gate 24, gives power 0x83f2, velocity 0x23d9 and width
       0x40a9 against 0x83f3, 0x23da and 0x40a7
   * - ``rtl/fonyod_mep.v``: ``assign scan_out = 8'd0`` removed
     - ``make reset-x``, the four-state RTL simulation, which requires ``scan_out`` to be 0 in
       every clk cycle, in reset too
     - ``FAIL reset x: scan_out not 0 in 419 clk cycles`` (it reads ``zzzzzzzz``)

Stage shift ties
----------------

The scaling rule of the specification (FFT, Scaling rule) takes no shift up to a largest
magnitude of 11580, and one bit up to 23160, inclusive. The fault changes the shift only where a
stage stores +11580 or +23160 as its largest magnitude. The reference model, run over every gate
of the eleven other case files, finds no stage whose largest stored magnitude equals either
threshold, and counting such a tie as above the threshold changes the moments of none of them.

``python3 model/gen_cases.py`` now also writes ``tests/cases/scaling.hex`` (``build_scaling``):
12 gates with the default settings. Ten are weather gates, scaled so that the largest magnitude
that one of the first five stages stores is exactly 11580, once at +11580 and once at -11580
for each stage. Two carry a pair of inputs at +11580 and -11580 (samples 0 and 32) on small
weather, so that the first stage stores exactly +23160 or -23160; a stored 23160 needs a
butterfly to double the largest value that it reads, which the generator found in no scaled
weather gate, so later stages have no 23160 tie. The generator keeps only gates whose moments
change when the model counts the tie as above the threshold (``counted_above``). The six
positive ties catch the fault above. A copy of ``fft_engine.v`` whose negative branch counts
-threshold as above it (``value <= 16'd0 - threshold``), built and run once by hand with
Verilator, fails on the six negative ties (gates 25 to 35, odd).

The testbench takes at most twelve runs, and all twelve are in use, so the ``fullscale`` run
reads a second case file: ``+more=NAME`` appends its settings sets and gates after those of the
run's own file. A run fails when that file is missing or takes the settings sets past eight
(tried once with ``+more=nothing`` and ``+more=window``). The locked case files are unchanged;
the generator still writes them byte for byte.

Undriven scan outputs
---------------------

The interface description gives ``scan_out`` as 0 in the RTL, and the flow drives it from the
stitched chains. The testbench cannot check it: it runs on the netlists too, where ``scan_out``
follows the last flop of each chain, and Verilator simulates two states, so it cannot tell an
undriven output from a driven one. The four-state simulation (``flow/reset_x_tb.v``, Icarus)
runs on the RTL alone and now fails on any ``scan_out`` bit that is not 0 in any clk cycle,
with its other verdict kept. ``make test`` runs it (``make reset-x``) and its selftest
(``make reset-x-selftest``), which must fail with the resets left out and on a copy of the top
level without the assignment.
