FFT
===

The FFT engine (module ``fft_engine``) transforms each windowed gate into 64 complex bins with a
radix-2 decimation-in-frequency transform of six stages. It computes one butterfly per cycle on
16-bit {I, Q} points in block floating point, so every stage may shift its inputs right and a
per-gate exponent counts the bits shifted. The first stage reads the gate from its dwell SRAM.
Stages 2 to 5 move the points between two pairs of working banks, and the sixth stage feeds the
power unit without writing back.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``gate_valid``
     - in
     - 1
     - one-cycle handoff of a gate, only while ``fft_idle`` is 1
   * - ``gate_bank``, ``gate_slot``
     - in
     - 1, 2
     - dwell SRAM and slot of the gate
   * - ``gate_largest``
     - in
     - 16
     - largest magnitude of any windowed I or Q value, unsigned
   * - ``gate_desc``
     - in
     - 51
     - gate descriptor, passed on to ``spec_gate_desc``
   * - ``fft_idle``
     - out
     - 1
     - 1 while no gate is in progress
   * - ``dwell_read_enable``, ``dwell_read_bank``, ``dwell_read_address``
     - out
     - 1, 1, 8
     - dwell read request, driven from registers
   * - ``dwell_read_data``
     - in
     - 32
     - {I, Q} word, three cycles after its request
   * - ``power_valid``, ``power_upper``, ``power_lower``
     - out
     - 1, 32, 32
     - outputs of one last-stage butterfly, from registers
   * - ``power_active``, ``power_exponent``, ``power_desc``
     - out
     - 1, 4, 51
     - last stage running, the gate's exponent and descriptor
   * - ``power_hold``, ``power_hold_next``
     - in
     - 1, 1
     - the power unit's hold in this cycle and in the next
   * - ``power_done``
     - in
     - 1
     - the gate's spectrum is written (``spec_gate_valid``)

Stage schedule
--------------

The engine is idle until ``gate_valid`` and busy until the power unit reports the last bin
written. The schedule does not depend on the data, so every cycle below is counted from
``gate_valid`` (cycle 0). Only a stall of the last stage can move the cycles of that stage.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Stage
     - Reads
     - Read cycles
     - Writes
     - Write cycles
   * - 1
     - dwell SRAM ``gate_bank``
     - requests 2 to 65
     - work0, work2
     - 10 to 72, even cycles
   * - 2
     - work0, work2
     - 73 to 104
     - work1, work3
     - 78 to 109
   * - 3
     - work1, work3
     - 110 to 141
     - work0, work2
     - 115 to 146
   * - 4
     - work0, work2
     - 147 to 178
     - work1, work3
     - 152 to 183
   * - 5
     - work1, work3
     - 184 to 215
     - work0, work2
     - 189 to 220
   * - 6
     - work0, work2
     - 221 to 252
     - spectrum banks (power unit)
     - 232 to 263

The first stage requests x[b] and x[b + 32] on alternate cycles at dwell address
``gate_slot`` * 64 + n, so its 32 butterflies take 64 cycles. A later stage reads both banks of
one pair in every cycle and writes both banks of the other pair. Its first read must come after
the last write of the stage before to the same banks, which leaves five idle cycles between the
stages.

A butterfly passes through this pipeline. Cycle r is the cycle in which its read reaches the
working banks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - r - 1
     - addresses and enables formed and registered at the SRAM inputs
   * - r
     - SRAM read
   * - r + 1
     - ``A_DOUT`` into the capture register of each bank
   * - r + 2
     - upper and lower point selected by parity, sum, difference and the difference's component
       sum, twiddle looked up and recoded into Booth digits
   * - r + 3
     - sum scaled and rounded, six partial products of the complex multiplier
   * - r + 4
     - partial products summed, rounded and scaled, outputs placed onto the banks by parity
   * - r + 5
     - SRAM write from the output registers, largest-value test for the next stage's shift

A first-stage butterfly enters the same pipeline at cycle r + 2 from two registers: the capture
register of ``dwell_read_data`` and the word captured one cycle earlier.

Bank and address map
--------------------

The working banks are four ``sram_256x32`` instances inside the engine (paths ``u_fft/work0`` to
``u_fft/work3`` at the top). They form two pairs, work0 with work2 and work1 with work3, and each
pair holds all 64 points of one stage. Point p (six bits) lies in the pair's first bank (work0
or work1) when the parity of p (the XOR of its six bits) is 0, and in the second bank (work2 or
work3) when it is 1. Its word address is p[5:1], so only addresses 0 to 31 are used. The two
points of a butterfly differ in exactly one bit, so they always lie in different banks of a pair.
Each word is {I[15:0], Q[15:0]}.

In stage s (1 to 6) butterfly b (0 to 31) takes the points p, with a zero inserted into b at bit
6 - s, and p + 2^(6 - s). Its twiddle factor is W^t with t = (b * 2^(s-1)) mod 32 and
W = exp(-2 pi j / 64). Stage 1 runs b from 0 to 31, which gives p = b and p + 32.

Last-stage order
----------------

Last-stage butterfly m takes points 2m and 2m + 1 with W^0, and yields bins
k = bitrev(2m) and k + 32, where bitrev reverses the six bits of the point. Bit 0 of k is bit 4
of m, and bit 1 of k is bit 3 of m. Both bins of a butterfly therefore share their class
k mod 4, and the butterflies run in the order

  m = 0, 16, 8, 24, 1, 17, 9, 25, ..., 7, 23, 15, 31

so that consecutive butterflies alternate between even and odd k and rotate over the four
classes of k mod 4. The power unit pairs butterflies 2i and 2i + 1 of this order, and each of
its writes then takes one bin of each of two different classes.

Arithmetic
----------

Every stage applies a shift s of 0, 1 or 2 bits. For the inputs a and b of a butterfly and its
twiddle factor (c, w) the outputs are

  upper = (a + b + h) >> s, with h = 2^(s-1) for s > 0 and 0 for s = 0

  lower = (a - b) W as (re + 2^(13+s)) >> (14 + s) and (im + 2^(13+s)) >> (14 + s)

with re = (a - b)_I c - (a - b)_Q w and im = (a - b)_I w + (a - b)_Q c, computed exactly, and
every shift arithmetic. Each output is thus rounded once, half up. The twiddle table holds
c = round(16384 cos(2 pi t / 64)) and w = round(-16384 sin(2 pi t / 64)) for t = 0 to 31 in Q2.14,
so W^0 is exactly 16384 and the last stage multiplies exactly by one.

The complex multiplier needs three real products. With d = a - b and its component sum
d_I + d_Q, re = (d_I + d_Q) c - d_Q (w + c) and im = (d_I + d_Q) c + d_I (w - c), so the table
also holds w - c and w + c (both within 16 signed bits, since abs(c) + abs(w) <= 23170). Each
coefficient is recoded into eight radix-4 Booth digits (-2 to 2) in the cycle of the table
look-up. The first stage multiplies each data operand by the low four and by the high four digits
of its coefficient, which gives six partial products that each lie within 128 times the operand.
The second stage adds them, the high ones weighted by 2^8, with the rounding constant. The
output register of the second stage drives the SRAM write data. The result equals the
four-product form exactly.

Scaling rule
------------

The shift of stage 1 follows from ``gate_largest``, and the shift of every later stage from the
largest magnitude M of any I or Q value that the stage before it stored.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Largest input magnitude M
     - Shift s
   * - M <= 11580
     - 0
   * - 11580 < M <= 23160
     - 1
   * - M > 23160
     - 2

The exponent of a gate is the sum of the six shifts (0 to 12). The true transform is the output
times 2^exponent. The engine tests every stored value against both thresholds as it is written,
so no magnitude is ever formed.

No overflow
-----------

Let every input component have a magnitude of at most M. The upper output is at most
(2M + h) / 2^s in magnitude. Every component of a - b is at most 2M, and every table entry has
abs(c) + abs(w) <= 23170 (the largest at t = 8 and 24, where both are 11585), so abs(re) and
abs(im) are at most 2M * 23170. The rounded lower output therefore lies within

  floor((2M * 23170 + 2^(13+s)) / 2^(14+s))

of zero. Taking M at the largest value that each shift admits gives:

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Shift
     - Largest M
     - Largest upper magnitude
     - Largest lower magnitude
   * - 0
     - 11580
     - 23160
     - 32753
   * - 1
     - 23160
     - 23160
     - 32753
   * - 2
     - 32768
     - 16384
     - 23170

Every output stays within -32753 and 32753, so no stage can leave 16 bits. The thresholds lie 5
and 10 below 2^15 / (2 sqrt 2) and 2^15 / sqrt 2, which keeps 14 codes of margin for the
rounding. The lower output can grow by 2 sqrt 2 in one component (a - b doubles, and a rotation
by 45 degrees moves the whole magnitude into one component), which is why a single halving per
stage is not enough.

The two cases of the design review are covered. With a rectangular window,
x[8] = 30000+30000j and x[40] = -30000-30000j give M = 30000 and s = 2, and butterfly 8 of stage
1 yields 0 and 21213+0j (exponent 3 for the gate). A full-scale clipped gate with 32767+32767j
in the first half and -32768-32768j in the second gives M = 32768 and s = 2, and butterfly 8
yields 23170+0j (exponent 6). The reference model asserts after every butterfly that no output
leaves 16 bits.

Cycle budget
------------

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Figure
     - Definition
     - Cycles
   * - F
     - ``gate_valid`` to ``spec_gate_valid``, without stall
     - 264
   * - F_min
     - shortest time from ``gate_valid`` to ``spec_gate_valid``
     - 264
   * - S
     - added by the filter's reads, worst case at FIT_LANES = 2
     - 64

F and F_min are equal because the schedule does not depend on the data. ``FFT_MIN_CYCLES`` of
the ingest must not exceed F_min, and is 263. ``fft_idle`` is 0 from the cycle after
``gate_valid`` through the cycle of ``spec_gate_valid``.

Every cycle in which the filter reads while the power unit has a write ready delays
``spec_gate_valid`` by at most one cycle, so S is at most the number of such read cycles. The
power unit needs 32 write cycles from cycle 231 on. While the filter iterates at two fit lanes,
it reads in 32 consecutive cycles of every 62-cycle iteration period. The 32 writes then always
meet a read pass, and when they start with one they end only after the next (32 reads, 30
writes, 32 reads, 2 writes), so S = 64. At one fit lane the filter reads every second cycle and
S is 32.
The latency bound of the system (P + F + S + C + M) holds the worst S of the lane count in use.

Stall of the last stage
-----------------------

A stall affects only the last stage, whose butterflies go to the power unit. The power unit
raises ``power_hold`` while its hold queue is full. The engine's datapath registers, including
the capture registers, run on the engine's gated clock, which stops while ``power_hold`` is 1,
and the power unit's pipeline stops with it. The SRAM clock is never gated, so the read
registers at the SRAM inputs follow ``power_hold_next`` instead and stop one cycle earlier. The
SRAM then repeats the read it holds, and its output still carries the word that the frozen
capture register will take after the stall. No butterfly is lost or repeated, and the pipeline
restarts without a bubble.

Bank port schedule
------------------

Every working bank is used by the engine alone, for at most one read or one write per cycle.
The dwell SRAM of the gate is read in cycles 2 to 65 and never written during that time,
because the ingest writes the other SRAM or another slot. The spectrum banks are shared with the
filter, which always wins (see the power unit).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cycles
     - work0, work2
     - work1, work3
     - spectrum banks
   * - 10 to 72
     - stage 1 writes, even cycles
     - idle
     - filter
   * - 73 to 109
     - stage 2 reads to 104
     - stage 2 writes from 78
     - filter
   * - 110 to 146
     - stage 3 writes from 115
     - stage 3 reads to 141
     - filter
   * - 147 to 183
     - stage 4 reads to 178
     - stage 4 writes from 152
     - filter
   * - 184 to 220
     - stage 5 writes from 189
     - stage 5 reads to 215
     - filter
   * - 221 to 263
     - stage 6 reads to 252
     - idle
     - power unit writes from 232, filter reads first

Power unit
==========

The power unit (module ``power_unit``) squares the last-stage outputs, pairs them for the
spectrum banks, and collects the two figures per gate that the filter starts from. The spectrum
buffer (module ``spectrum_buffer``) holds the banks and serves the filter's read port.

Squared magnitude
-----------------

For every last-stage output the power is P = I * I + Q * Q, 32 bits unsigned and not truncated.
Its largest value is 2 * 32768^2 = 2^31. Each square is split into byte partial products
(high * high, high * low and low * low), and the two byte squares are folded so that the product
of two different bits is formed once.

The butterfly's output registers sit at the centre of the middle band, and the power unit at the
mouth of the spectrum channel, so the transfer between them gets a register at each end. The
power unit's input register (``upper_input``, ``lower_input`` and ``input_valid``) takes
``power_upper``, ``power_lower`` and ``power_valid`` with no logic in between, and the squares
start from it. For both outputs of a butterfly the first square stage registers the sum of the
high squares of I and Q, the sum of their low squares and the two cross products, and the second
stage sums them at full width. A butterfly that the engine's output register holds in cycle t
is in the hold queue in cycle t + 4. The model function ``spectrum`` in
``model/power.py`` gives the same values.

Hold queue and writes
---------------------

The powers of a butterfly enter a queue of four entries. Consecutive butterflies 2i and 2i + 1
of the last-stage order form a pair. The pair is written in two cycles, first its bins k0 and
k1 = k0 + 1, then k0 + 32 and k1 + 32, so every write stores one even and one odd bin (at four
banks one bin of each of two classes of k mod 4). The entries are released after the second
write. The queue is full at four entries, and ``power_hold`` stops the FFT datapath and the
power pipeline until a pair has been written.

The input register, both square stages and the queue's entry registers run on the power unit's
gated clock, which is enabled by ``power_active`` while ``power_hold`` is 0. Up to four butterflies
are in flight between the engine and the queue (the engine's output register, the input register
and the two square stages), and all of them stop with the hold in the same cycle as the engine's
datapath. A butterfly enters the queue only in a cycle without the hold, that is with at most
three entries, so the queue never overflows and no butterfly is lost or taken twice.
``power_hold`` is the queue count at four. ``power_hold_next`` is the count that this cycle's
arrival and write leave, at four, so the engine's request side stops one cycle ahead of its
datapath as before.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Write port
     - Width
     - Meaning
   * - ``spec_write_valid``
     - 1
     - a pair of bins is ready
   * - ``spec_write_ready``
     - 1
     - the write is taken in this cycle (0 while the filter reads)
   * - ``spec_write_slot``
     - 3
     - spectrum slot of the gate
   * - ``spec_write_first_bin``, ``spec_write_first_value``
     - 6, 32
     - bin k0 or k0 + 32 and its power
   * - ``spec_write_second_bin``, ``spec_write_second_value``
     - 6, 32
     - bin k1 or k1 + 32 and its power

Peak and outside sum
--------------------

The notch holds the bins with abs(v) <= Nh, where v = k for k < 32 and v = k - 64 otherwise,
and Nh is descriptor bits [37:35]. As each butterfly enters the queue, the unit adds the powers
of its bins outside the notch to a 38-bit sum (at most 64 * 2^31 = 2^37). It keeps the bin of
largest power outside the notch among bins 0 to 31 and, apart, among bins 32 to 63, with the
lower k winning a tie. One cycle before ``spec_gate_valid`` the two are merged, and bins 0 to 31
win a tie. There is always such a bin, since the notch holds at most 15 bins. The model
function ``peak_and_outside_sum`` gives the same result.

Gate results
------------

Two cycles after the last write is taken, the unit pulses ``spec_gate_valid``. The spectrum
slot counts the gates that the power unit finished, modulo 8, from 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Output
     - Width
     - Meaning
   * - ``spec_gate_valid``
     - 1
     - one-cycle pulse, every bin of the gate is in the spectrum banks
   * - ``spec_gate_slot``
     - 3
     - spectrum slot of the gate
   * - ``spec_gate_exponent``
     - 4
     - bits shifted by the FFT, 0 to 12
   * - ``spec_gate_desc``
     - 51
     - gate descriptor
   * - ``spec_gate_peak``
     - 6
     - bin outside the notch with the largest power, lowest k on a tie
   * - ``spec_gate_outside_sum``
     - 38
     - sum of the powers outside the notch

Spectrum buffer
---------------

The spectrum buffer holds ``SPEC_BANKS`` banks, two (spec0, spec1) at FIT_LANES 1 and 2 and
four (spec0 to spec3) at FIT_LANES 3 and 4. Bin k of slot n lies in bank k mod ``SPEC_BANKS``
at address n * 32 + k / 2 with two banks and n * 16 + k / 4 with four. At four banks the
instances spec2 and spec3 sit in the generate block ``four_banks``.

A read request (``spec_read_enable``, ``spec_read_slot``, ``spec_read_group``) in cycle t takes
every bank in cycle t + 1, and ``spec_read_data`` carries bins
{k + SPEC_BANKS - 1, ..., k + 1, k} with k = group * ``SPEC_BANKS`` in cycle t + 3. A read always
has priority, so ``spec_write_ready`` is 0 in every cycle with ``spec_read_enable`` at 1, and the
pair waits. Every SRAM input comes from the buffer's input registers, and every ``A_DOUT`` goes
straight into a capture register, which drives ``spec_read_data``.
