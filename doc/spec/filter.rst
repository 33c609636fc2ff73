Clutter filter
==============

The clutter filter (module ``clutter_filter``) removes ground clutter from the spectrum of a gate.
It blanks the bins around zero velocity, fits a parabola to the logarithm of the bins that stand
above the noise floor, fills the blanked bins from the fit and repeats with a refined noise floor
until the power estimate settles or the iteration cap is reached. It reads the spectrum banks
only, and keeps the filled notch bins in its own registers.

The unit contains ``FIT_LANES`` fit lanes (module ``filter_lane``), which each take one bin per
cycle, a solver for the normal equations with one multiplier and one sequential divider
(``filter_solver``), a fill evaluator with an exp2 converter (``filter_fill``, ``exp2_unit``) and
the sequencing in ``clutter_filter``. All of it runs on one clock gate, which is enabled while a
gate is queued or in progress.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronized reset, scan enable of the unit's clock gate
   * - ``spec_gate_valid``
     - in
     - one-cycle pulse that queues a gate with the fields below
   * - ``spec_gate_slot[2:0]``, ``spec_gate_exponent[3:0]``, ``spec_gate_desc[50:0]``
     - in
     - spectrum slot, FFT exponent and descriptor of the gate
   * - ``spec_gate_peak[5:0]``, ``spec_gate_outside_sum[37:0]``
     - in
     - strongest bin outside the notch and the sum of P over the bins outside the notch
   * - ``spec_read_enable``, ``spec_read_slot[2:0]``, ``spec_read_group[4:0]``
     - out
     - spectrum read request, driven from registers
   * - ``spec_read_data[SPEC_BANKS*32-1:0]``
     - in
     - the group's bins, lowest bin in the low word, three cycles after the request
   * - ``filter_backlog[10:0]``
     - out
     - cycles still needed for the gate in progress and the queued gates, each at its cap
   * - ``moment_ready``
     - in
     - the moment unit can take a new gate
   * - ``filt_start``, ``filt_desc[12:0]``, ``filt_exponent[3:0]``
     - out
     - start of a gate's stream, with its tag, range and exponent (held until the next start)
   * - ``filt_valid[FIT_LANES-1:0]``, ``filt_bin[6*FIT_LANES-1:0]``, ``filt_value[32*FIT_LANES-1:0]``
     - out
     - filtered bins W[k], one per valid lane
   * - ``filt_end``, ``filt_clutter[37:0]``
     - out
     - end of the gate's stream and its removed clutter power

``SPEC_BANKS`` is 2 at one or two lanes and 4 at three or four lanes. Every output is driven
from a register.

Algorithm
---------

The spectrum of a gate is P[k], k = 0 to 63, 32-bit unsigned. Velocity bin v(k) is k for k < 32
and k - 64 otherwise. The notch is the set of bins with \|v\| at most the notch half-width Nh
(0 to 7), 2 Nh + 1 bins. Every logarithm is ``log2_fixed(x, 11)`` of the reference model, which
is 0 for x = 0. The signal threshold T_sig and the settle threshold T_set are unsigned Q5.11
values. An iteration cap of 0 is taken as 1 and a cap above 4 as 4.

The filter first sets the noise floor N0 = log2(outside sum) - log2(63 - 2 Nh), clamped to
0 to 65535. The fit is centred on the peak bin k_pk from the power unit. The fit coordinate of
bin k is u(k) = ((k - k_pk + 32) mod 64) - 32, which is the 6-bit two's-complement value of
k - k_pk. Bins 31 and -32 are therefore neighbours, and an echo that wraps around the Nyquist
velocity is fitted as one peak. The notch bins are evaluated in the same coordinate.

Each iteration i = 1 to the cap is one pass over all 64 bins. The value w of a bin is P[k]
outside the notch. In the first pass the notch bins are left out of every sum. In later passes
they take the fill values of the previous iteration. For every other bin, l = log2(w) is formed,
and the bin qualifies when l >= N(i-1) + T_sig (17-bit sum, no clamp). The lanes accumulate
exact sums over the qualifying bins and over the others:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - Sum
     - Definition
     - Width
   * - n
     - number of qualifying bins
     - 7 bits
   * - S1, S3
     - sum of u and of u cubed
     - 11 and 20 bits, signed
   * - S2, S4
     - sum of u squared and of u to the fourth
     - 15 and 24 bits
   * - T0
     - sum of l
     - 22 bits
   * - T1
     - sum of u l
     - 27 bits, signed
   * - T2
     - sum of u squared times l
     - 31 bits
   * - noise sum, noise count
     - sum of w and number of non-qualifying bins
     - 38 and 7 bits

After the pass, the noise floor becomes N(i) = log2(noise sum) - log2(noise count), clamped to
0 to 65535, or stays N(i-1) when the noise count is 0.

When n >= 3 the least-squares fit l = a + b u + c u^2 is solved as described in the next section
and evaluated at each notch bin. The fit value y is clamped to 0 to L_peak, where L_peak is the
logarithm of P[k_pk], and the bin is filled with exp2(y). The power estimate of the iteration is
Pi(i) = outside sum + sum of the fills. The filter stops after iteration i when i >= 2 and
\|log2(Pi(i)) - log2(Pi(i-1))\| < T_set (17-bit logarithms), or when i is the cap.

The output is W[k] = P[k] outside the notch and the last fill inside it. The removed clutter power
is the sum of P over the notch less the sum of the last fills, or 0 when that is negative.

Degenerate fit
~~~~~~~~~~~~~~

When fewer than three bins qualify (clear air, pure clutter, an all-zero gate), the normal
matrix is singular or nearly so. The fit is then skipped, every notch bin is filled with
exp2(N(i)) without the peak clamp, and the iterations stop after this one. With three or more
distinct coordinates the matrix is positive definite, so the determinant is never 0 on the fit
path. A poorly conditioned fit (for example three qualifying bins far from the notch) can give a
large or negative y, which the clamp to 0 and L_peak keeps bounded.

Solver
------

The solver applies Cramer's rule to the exact sums. It forms the cofactors of the symmetric
normal matrix, the determinant and the three numerators:

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Quantity
     - Width, signed
   * - M11 = S2 S4 - S3^2
     - 40 bits
   * - M12 = S1 S4 - S2 S3
     - 36 bits
   * - M13 = S1 S3 - S2^2, M22 = n S4 - S2^2
     - 32 bits
   * - M23 = n S3 - S1 S2
     - 27 bits
   * - M33 = n S2 - S1^2
     - 22 bits
   * - D = n M11 - S1 M12 + S2 M13
     - 48 bits, positive
   * - Da = T0 M11 - T1 M12 + T2 M13
     - 64 bits
   * - Db = -T0 M12 + T1 M22 - T2 M23
     - 64 bits
   * - Dc = T0 M13 - T1 M23 + T2 M33
     - 64 bits

The widths follow from \|u\| <= 32 and l < 2^16 over 64 bins. The 24 products pass through one
signed 40 x 32 multiplier. The 32-bit operand is recoded into 16 radix-4 Booth digits as it is
registered, and a product that is subtracted takes the negated digits. The next stage reduces the
16 rows and one constant row to a carry-save pair, and the two stages after it add the pair in
32-bit halves. The product is kept modulo 2^64, which holds every sum of the solver, and the
accumulator follows as the fifth stage. The operand selects are decoded one cycle ahead from the
solver's step count.
The determinant's products are issued right after M11, M12 and M13, so that the division can
start while the numerators are still being formed.

The determinant is normalized to 20 bits. With s = bitlength(D) - 20, the divisor is
D' = D >> s (or D << -s when s is negative). The one sequential divider gives the reciprocal
R = min(floor(2^39 / D'), 2^20 - 1). Each numerator is shifted by the same s (arithmetic shift,
rounded toward minus infinity), saturated to 40 bits signed, and multiplied by R through the
same multiplier. The coefficients are then

a = (Da' R) >> 28, b = (Db' R) >> 28, c = (Dc' R) >> 28,

signed and scaled by 2^11 relative to l, so 22 fraction bits in log2 units. They fit in 32 bits
because \|Da'\| < 2^39 and R < 2^20.

The fill evaluator forms y = (a + b u + c u^2) >> 11 for each of the 15 notch slots, one slot
per cycle. The products b u and c u^2 are formed on three-bit and four-bit slices of u and u^2
and summed in the following stage. Against a floating-point
least-squares fit the fill error measured on test spectra stays below 0.0002 log2 units, well
under the 0.01 asked for. The relative error of R is at most 2^-19, and the truncations add at
most one unit of 2^-11 to y.

exp2 converter
~~~~~~~~~~~~~~

exp2 takes a Q5.11 value y and gives a 32-bit integer. The integer part e = y >> 11 is a shift.
The fraction f = y & 2047 indexes a 33-entry table E[i] = round(2^15 2^(i/32)), i = f >> 6, and
is interpolated linearly with the low six bits r = f & 63:

m = E[i] + (((E[i+1] - E[i]) r) >> 6), result = (m << e) >> 15.

The table runs from 32768 to 65536 (only E[0] to E[31] and the 32 slopes are stored). m never
exceeds 65514 and e is at most 31, so the result stays below 2^32 and no saturation is needed.
The interpolation error is below 6 x 10^-5 relative.

Pass order and reads
--------------------

Every pass visits the bins in the order k = (p + 8) mod 64 for position p = 0 to 63, so the notch
bins (positions 49 to 63 at Nh = 7) come last. Lane j takes position p = FIT_LANES c + j in lane
cycle c. The spectrum is read group by group in pass order, group G (physical group
(G + 8 / SPEC_BANKS) mod (64 / SPEC_BANKS)) at step ceil((SPEC_BANKS G - FIT_LANES + 1) /
FIT_LANES), into a two-group buffer. This lets one to four lanes share two or four banks with no
stall. At one lane a read is issued every second cycle. At three lanes three reads are issued in
every four cycles.

Each lane's input register takes either the bin from the buffer or, for a notch bin after the
first pass, the fill of its slot. The notch test and a one-hot select of the 15 fill registers
are decoded one cycle ahead from the next pass position and the notch half-width of the next
cycle, and registered beside the lane input registers. The path into a lane input register then
holds only the one-hot fill select and the choice between the fill and the bin.

A lane forms the logarithm (two stages), compares it with the threshold and starts the two
products u l and u^2 l (two stages), and accumulates. The sums of a pass are complete
``LANE_CYCLES + 9`` cycles after its first read, where ``LANE_CYCLES`` = ceil(64 / FIT_LANES).

The passes overlap the solve. The next pass can start before the fills of the current iteration
exist, because it reaches the notch bins last, and the noise floor that it needs is ready four
cycles after the sums. The start step is chosen so that each notch slot is written before the
lane reads it. When the settle test then stops the gate, the running pass is abandoned and its
lane pipeline is flushed.

During the first pass the bins outside the notch are streamed to the moment unit from the lane
input registers. After the last iteration the 15 notch slots are streamed, ``FIT_LANES`` per
cycle, with ``filt_valid`` low for slots above 2 Nh, and ``filt_end`` follows one cycle after
the last of them.

Cycle budget
------------

C is the number of cycles from ``spec_gate_valid`` at an idle filter, with ``moment_ready`` high,
to ``filt_end``. It depends on the data only through the number of iterations i, and is
C(i) = C(1) + (i - 1) P, with P the period of one further iteration.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - FIT_LANES
     - P
     - C(1)
     - C(2)
     - C(3)
     - C(4)
   * - 1
     - 76
     - 153
     - 229
     - 305
     - 381
   * - 2
     - 64
     - 114
     - 178
     - 242
     - 306
   * - 3
     - 64
     - 101
     - 165
     - 229
     - 293
   * - 4
     - 64
     - 94
     - 158
     - 222
     - 286

At two lanes and a cap of 4, C is 306 cycles. Within one iteration, the solve takes 36 cycles
from the complete sums to the coefficients (24 multiplier issues, the normalization and an
11-cycle reciprocal), the fill evaluator 21 cycles, and the settle test 4 cycles. From two lanes
up the period is set by this solve and the settle test rather than by the pass, which is why P
does not shrink further. ``filt_start`` comes C - 2 cycles before ``filt_end``, at least 92 cycles
at every lane count.

Queue and backlog
-----------------

A queue holds two pending gates (slot, exponent, descriptor, peak and outside sum). A gate
leaves the queue when the filter is idle and ``moment_ready`` is 1, and ``filt_start`` is
asserted in the next cycle. ``filter_backlog`` is the remaining count of the gate in progress
plus C(cap) for each queued gate. The remaining count is loaded with C(cap) - 2 when the gate
leaves the queue, falls by one every cycle, reaches 0 in the cycle of ``filt_end``, and drops to
the cycles of the fill stream when the gate stops before its cap.

Shared arithmetic
-----------------

Two modules serve the filter and the moment unit alike.

``log2_unit #(IN_WIDTH = 32, FRAC_BITS = 11, OUT_WIDTH = 16)`` has the ports ``clk``, ``rst_n``,
``enable``, ``value[IN_WIDTH-1:0]`` and ``result[OUT_WIDTH-1:0]``. It is a two-stage pipeline that
advances in every cycle in which ``enable`` is 1. ``result`` equals ``log2_fixed(value, FRAC_BITS)``
of the reference model, reduced to its low ``OUT_WIDTH`` bits, two enabled clock edges after
``value`` is presented. The first stage shifts the value in steps of eight bits or more until its
leading one lies in the top byte. The second stage finishes the shift, adds the 16-entry mantissa
correction and saturates the result. It has been checked against the model at IN_WIDTH 32 and 48
with FRAC_BITS 11 and 10, on every power of two and its neighbours and on random values.

``seq_divider #(DIVIDEND_WIDTH, DIVISOR_WIDTH, QUOTIENT_WIDTH)`` has the ports ``clk``,
``rst_n``, ``start``, ``dividend``, ``divisor``, ``busy``, ``done`` and
``quotient[QUOTIENT_WIDTH-1:0]``. It is an unsigned restoring divider of radix 4.
The quotient is min(floor(dividend / divisor), 2^QUOTIENT_WIDTH - 1), and all ones for a divisor
of 0. A 1 on ``start`` samples both operands and restarts any division in progress. ``done`` is a
one-cycle pulse exactly ceil(QUOTIENT_WIDTH / 2) + 1 cycles after the cycle of ``start``,
``busy`` is 1 in the cycles between them, and ``quotient`` is valid from ``done`` until the next
``start``. The overflow test (dividend >> QUOTIENT_WIDTH >= divisor) is made when the operands
are sampled, and each later cycle compares the partial remainder with one, two and three
divisors. The divisor width sets the critical path, which is one (DIVISOR_WIDTH + 3)-bit
subtraction and a 4:1 select.
