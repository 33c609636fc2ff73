Moment unit
===========

The moment unit turns the filtered spectrum of a gate into its four results: power, mean
velocity, spectrum width and removed clutter power. It recovers the lag-0 and lag-1
autocorrelation of the gate from the spectrum by an inverse transform, takes the phase and
magnitude of the lag-1 term with a CORDIC, and forms the width from the ratio of the two lags
through a divider, a logarithm and a square root. The unit is split into an accumulator, which
takes the bins as the filter streams them, and a back end, which works on the finished sums. The
two work on different gates, so the accumulator can take the next gate while the back end is busy.

The reference model (``model/moment.py``) defines every result bit for bit, and the RTL must match
it exactly.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronized reset, scan enable of the unit's clock gate
   * - ``moment_ready``
     - out
     - the filter may raise ``filt_start``
   * - ``filt_start``, ``filt_desc[12:0]``, ``filt_exponent[3:0]``
     - in
     - start of a gate, with ``{tag, range}`` and the FFT exponent e (0 to 12)
   * - ``filt_valid[L-1:0]``, ``filt_bin[6L-1:0]``, ``filt_value[32L-1:0]``
     - in
     - up to L = ``FIT_LANES`` bins per cycle, bin k and its value W[k]
   * - ``filt_end``, ``filt_clutter[37:0]``
     - in
     - end of a gate, with the removed clutter power
   * - ``mom_valid``
     - out
     - one-cycle pulse, the results below are new
   * - ``mom_tag[2:0]``, ``mom_range[9:0]``
     - out
     - ``filt_desc`` of the gate
   * - ``mom_power``, ``mom_velocity``, ``mom_width``, ``mom_clutter``
     - out
     - results, 16 bits each

Every output is driven from a register. The results hold their values until the next
``mom_valid``.

Autocorrelation
---------------

Every bin k from 0 to 63 is delivered once per gate, in any order. The unit sums

.. math::

   R_0 = \sum_k W[k], \qquad R_1 = \sum_k W[k] \, (C[k] + j S[k])

where C[k] and S[k] are the table values of :math:`2^{15}\cos(2\pi k/64)` and
:math:`2^{15}\sin(2\pi k/64)`. A bin below 32 is a positive velocity, so a spectrum
concentrated near bin k has a lag-1 phase near :math:`2\pi k/64`.

The table holds one quarter wave of 17 unsigned entries, Q[i] = round(32768 sin(pi i/32)),
and the rest follows by symmetry. With quadrant q = k[5:4] and index i = k[3:0]:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - C[k]
     - S[k]
   * - 0
     - Q[16-i]
     - Q[i]
   * - 1
     - -Q[i]
     - Q[16-i]
   * - 2
     - -Q[16-i]
     - -Q[i]
   * - 3
     - Q[i]
     - -Q[16-i]

Q[0] to Q[16] are 0, 3212, 6393, 9512, 12540, 15447, 18205, 20788, 23170, 25330, 27246, 28899,
30274, 31357, 32138, 32610 and 32768. Because the table is exactly symmetric, a spectrum with
W[k] = W[k+32] for every k gives R1 = 0 exactly.

Products and sums are kept at full width. R0 fits in 38 bits unsigned. Each product is at most
47 bits, and the real and imaginary parts of R1 fit in 54 bits signed.

Velocity
--------

Before the CORDIC, both parts of R1 are shifted right (arithmetic shift, rounding down) by the
same amount s, the smallest s from 0 to 31 that brings both into 24 bits signed.

The CORDIC works in vectoring mode on a 26-bit signed x and y and a 20-bit angle z in units of
:math:`\pi/2^{19}`, so the angle wraps exactly once per turn. A start point with x < 0 is first
turned by pi (x, y negated, z = :math:`2^{19}`), otherwise z = 0. Then 16 iterations
i = 0 to 15 follow. With y >= 0 the iteration computes x + (y >> i), y - (x >> i) and
z + A[i], otherwise x - (y >> i), y + (x >> i) and z - A[i], where >> is an arithmetic shift and
A[i] = round(:math:`2^{19}` atan(:math:`2^{-i}`)/pi). A[0] to A[15] are 131072, 77376, 40884,
20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10 and 5.

``mom_velocity`` is (z + 8) >> 4 taken modulo :math:`2^{16}`, a signed Q0.15 fraction of pi
(-32768 to 32767 for -1 to +1 of the Nyquist velocity). A phase of +pi reads as -32768. When R1
is zero, ``mom_velocity`` is 0.

After the last iteration, x holds the magnitude of the shifted R1 times the gain
K = 1.6467603. The gain is not divided out. It is removed in the log domain below, together with
the table scale and a factor 7/8.

Width
-----

The normalized width is :math:`\sqrt{2 \ln(R_0/|R_1|)}/\pi`, with :math:`|R_1|` taken relative to
the table scale :math:`2^{15}`. The ratio :math:`\rho = |R_1| / (2^{15} R_0)` is formed by the
unit's own sequential divider.

R0 is shifted right by t, the smallest t from 0 to 14 that leaves 24 bits, and this is the
divisor. The dividend is 7x scaled by :math:`2^{s-2-t}`, as a left shift when the exponent is
positive and a right shift (rounding down) otherwise. The exponent always lies between -16 and
15, and the dividend fits in 42 bits. The 17-bit quotient is then

.. math::

   q = \left\lfloor 7x \cdot 2^{s-2-t} / (R_0 >> t) \right\rfloor \approx \tfrac{7}{8} K \rho \, 2^{16}

The factor 7/8 places rho = 1 at q = 94432, whose mantissa (1.441) lies where the correction
table of the shared logarithm is flattest. This keeps narrow spectra, where rho is close to 1,
accurate.

The logarithm is ``log2_fixed(q, 16)`` of the common model. The log ratio is

.. math::

   L = 1083098 - \mathrm{log2\_fixed}(q, 16)

where 1083098 is ``log2_fixed(94432, 16)``, so L is :math:`-\log_2 \rho` in Q.16 with the CORDIC
gain removed. The width squared in Q0.32 is :math:`(L \cdot 73642) >> 3`, where 73642 is
:math:`2 \ln 2 / \pi^2` in Q0.19. ``mom_width`` is the integer square root (rounded down) of that
value, in unsigned Q0.16.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - ``mom_width``
   * - R0 = 0
     - 0
   * - R1 = 0, R0 > 0
     - 0xFFFF
   * - L <= 0 (rho >= 1)
     - 0
   * - L >= :math:`2^{19}`, or the square is :math:`2^{32}` or more
     - 0xFFFF
   * - otherwise
     - square root, 0 to 0xFFFF

Power and clutter
-----------------

``mom_power`` is ``log2_fixed(R0, 10) + 2 e 1024`` and ``mom_clutter`` is
``log2_fixed(clutter, 10) + 2 e 1024``, both unsigned Q6.10. They never exceed 63487, so they
need no saturation. A zero R0 or a zero clutter power gives 0. The unit has one logarithm
converter with 16 fraction bits, and uses it three times per gate: for R0, for the clutter power
and for q. Q6.10 follows from it exactly as ``log2_fixed(v, 16) >> 6``.

Timing
------

Each bin passes three registers before it reaches the accumulators. The landing register takes
the value, three times each 16-bit half of it and the table entry. The partial product register
holds each half of the value times each byte of the table entry, formed two bits at a time, and
inverted when the table entry is negative. The slice register holds the sum of all lanes' partial
products for each accumulator slice, together with a constant that completes the negation of
the inverted products (the sum over the parts p = 0 to 3 of :math:`2^{8p} - 2^{8p+24}`, modulo
:math:`2^{54}`).

The accumulators are cut into slices (two of 19 bits for R0, three of 18 bits for each part of
R1), and the carry out of each slice is added into the next slice one cycle later, so that no
adder is longer than a slice. The carries still pending when the sums leave are added in the
first two cycles of the back end.

Three cycles after ``filt_end``, the sums move into the back end and the real part of R1
restarts. R0 and the imaginary part restart one cycle later. Because the next gate's first bin
reaches the accumulators no sooner than five cycles after ``filt_end``, the next gate can follow
at once. The tag, range and exponent are taken at ``filt_start``, the clutter power at
``filt_end``.

The input of the logarithm converter is registered, so its operand is loaded one cycle before
the converter starts.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Cycles
   * - sums leave the accumulators
     - 4
   * - pending carries, shift counts, alignment, then CORDIC start
     - 5
   * - CORDIC, 16 iterations, and the dividend
     - 17
   * - divider, with q loaded into the logarithm input in its last cycle
     - 11
   * - logarithm, log ratio, width squared
     - 5
   * - square root, then the result registers
     - 18

``mom_valid`` is asserted M = 60 cycles after ``filt_end`` for every gate, whatever its content.

``moment_ready`` is deasserted in the cycle after ``filt_start`` and asserted again in the cycle
after ``filt_end``. It does not wait for the back end. The back end has written its results
60 cycles after ``filt_end``, while the next gate's ``filt_end`` comes at least 81 cycles after
this one (at least 80 cycles after its own ``filt_start``). The same bound protects the clutter
power and descriptor registers that ``filt_end`` loads for the back end. A filter that ends a gate
sooner than 80 cycles after its start breaks this rule and can corrupt the previous gate's
results.

After reset, ``moment_ready`` is 0 for one cycle and then 1.

Accuracy
--------

Against floating point with exact cosine and sine on the same integer spectrum, the velocity is
within 1.2 LSB and the width within 250 LSB (about 0.004 of the Nyquist velocity). The floating
point reference forms R0 and R1 as above, the velocity from the phase of R1 and the width from
the ratio of the two. The bounds hold for Gaussian spectra aliased over the 64 bins,

.. math::

   W[k] = \left\lfloor A \sum_r e^{-(k - m + 64 r)^2 / (2 \sigma^2)} + 0.5 \right\rfloor

with any mean m, every width :math:`\sigma` from 0.6 to 12 bins and an amplitude A that puts the
largest bin anywhere from 1 to :math:`2^{32} - 1`. The width error comes almost entirely from the
16-segment correction of the shared logarithm.
