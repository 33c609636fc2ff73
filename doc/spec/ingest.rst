Ingest
======

The ingest (module ``ingest``) lands the dwell stream at the west edge, windows every sample,
writes it to the dwell buffer and hands each complete gate to the FFT. It is built from a landing
stage, one skid entry, a decision stage and a three-stage window pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Cycle
     - Work
   * - pins
     - 0
     - a sample transfers (``dwell_valid`` and ``dwell_ready`` both 1)
   * - landing
     - 1
     - every ``dwell_*`` input and a copy of ``dwell_ready`` in flops, with no gate in front
   * - decision
     - 1
     - framing, gate count, descriptor snapshot, coefficient lookup, next ``dwell_ready``
   * - window 1
     - 2
     - sample and coefficient registered, two 16 x 9 partial products formed
   * - window 2
     - 3
     - partial products registered, summed and rounded
   * - window 3
     - 4
     - windowed word registered and presented to the dwell buffer's write port
   * - window 4
     - 5
     - magnitudes of I and Q registered, while the word enters the dwell buffer's input register
   * - handoff
     - 6
     - ``gate_valid`` with ``gate_largest`` and the descriptor

The ingest therefore adds P = 6 cycles from the transfer of a gate's 64th sample to
``gate_valid``. The parameter ``FFT_MIN_CYCLES`` is set at the top to 263. It must not exceed
F_min, the FFT's shortest time from ``gate_valid`` to ``spec_gate_valid`` (264 cycles).

Landing and ready
-----------------

The landing flops take ``dwell_valid``, ``dwell_last``, ``dwell_tag``, ``dwell_range``,
``dwell_i`` and ``dwell_q`` raw in every cycle, together with the value that ``dwell_ready`` had
in that cycle. A sample has transferred when both landed bits are 1. Nothing is decided between
pin and flop, so the input paths hold no logic at all. ``dwell_ready`` is a flop whose next value
the decision stage computes.

Because ``dwell_ready`` is registered, the decision for cycle t+1 is taken in cycle t, while a
sample may still be arriving in cycle t that the decision stage has not seen. Let c be the index
within its gate of the next sample to arrive, counted after the landing flop's sample has been
processed. The sample of cycle t has index c, and the sample of cycle t+1 has index c or c+1.
``dwell_ready`` for cycle t+1 is 0 when any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition in cycle t
     - Reason
   * - c is 62 or 63 and the gate cannot be admitted
     - the sample of cycle t+1 may be the 64th
   * - c is 0 (at a gate boundary) and new gates may not start
     - the sample of cycle t+1 may start a gate
   * - the skid entry will hold a sample
     - the skid entry has no room

New gates may start when the ``clk`` domain holds a valid settings set, CONTROL.enable is 1 and
no window load or full settings set is on its way. The decision stage uses this permission one
cycle after ``dwell_ready`` does, so a sample that arrives in the cycle in which the permission
falls is still refused by the decision stage, never by ``dwell_ready`` alone.

A gate boundary cannot always be seen one sample ahead. ``dwell_ready`` looks at the permission
to start only at c = 0, so a sample offered in the cycle after a gate's 64th sample transferred
is taken even while new gates may not start. Because a short gate ends at any sample, the sample
after an early ``dwell_last`` can arrive in the same way, and so can a sample in the cycle in
which the permission falls. The decision stage then parks such a first sample in the skid entry,
and ``dwell_ready`` is 0 while the entry is full. One entry is enough, since the entry only fills
in a cycle whose ``dwell_ready`` was already 0 and the landing flop is then empty. Parked samples
are always first samples of a gate, so the 64th sample of a gate never waits in the skid entry.

Window arithmetic
-----------------

The window has 32 unsigned Q1.15 coefficients from 0 to 0x8000, held in the window table (module
``window_table``, 32 flops of 16 bits in the ``clk`` domain). Sample n uses coefficient
min(n, 63 - n), so the table is read at n for the first half of a gate and at 63 - n (the
inverted low five bits of n) for the second.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Arithmetic
   * - partial products
     - x * w[15:8] and x * w[7:0], each a signed 16-bit sample times an unsigned byte, 25 bits
   * - sum and rounding
     - (x * w[15:8]) * 256 + x * w[7:0] + 2^14, 33 bits
   * - result
     - bits 30 to 15 of the sum, so windowed = (x * w + 2^14) >>> 15 with an arithmetic shift

The result always fits 16 signed bits. With w at most 2^15 the product lies between
-2^30 and (2^15 - 1) * 2^15, so the shifted value lies between -32768 and
floor(32767 + 0.5) = 32767. The largest magnitude of the gate (``gate_largest``) is the maximum
of abs(I) and abs(Q) over the 128 windowed values, unsigned, so 32768 is possible. Both
magnitudes are registered before they are compared with the running maximum, and the maximum
restarts with each gate's first sample. The model function ``window_gate`` in ``model/ingest.py`` computes the
same values.

Framing and gate numbers
------------------------

The decision stage counts the samples of the current gate. Its outcome for each sample:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sample
     - Outcome
   * - index 0 to 62 without ``dwell_last``
     - kept, count advances
   * - index 63 with ``dwell_last``
     - kept, the gate is complete and the gate number advances
   * - index 0 to 62 with ``dwell_last``
     - framing error, the gate is dropped, the next sample starts a gate
   * - index 63 without ``dwell_last``
     - framing error, the gate is dropped, samples are discarded up to and including the next
       ``dwell_last``
   * - any sample while discarding
     - discarded, ``dwell_last`` ends the discard without an error

The ingest starts out discarding after ``rst_n``, so a stream that resumes in the middle of a gate
gives no framing error. A framing error sets the sticky bit (STATUS.framing_error), which a clear
from the register file resets, and increments the 16-bit error count. When a new error and a
clear meet in one cycle, the error wins. ``irq`` is a flop that follows the sticky bit AND the
interrupt enable one cycle later.

Gate number g counts complete gates only, modulo 8. Gate g is written to dwell SRAM g mod 2 at
word address 64 * ((g / 2) mod 4) + n, where n is the sample index, and the word is
{windowed I, windowed Q}. Samples of a gate that is later dropped are written as well, into the
SRAM and slot that the next gate then overwrites.

The ingest and the FFT never use one dwell SRAM in the same cycle. Gate g is admitted only while
the FFT is idle, so the FFT has finished reading gate g - 2, the last gate in SRAM g mod 2, before
gate g + 1 can start, and gate g + 2 is the next gate written to that SRAM. A dropped gate does
not advance g, so it is rewritten into the SRAM that the FFT is not reading. The dwell buffer
gives a write priority over a read of the same bank, but by this argument the case cannot occur.

Admission and the handoff
-------------------------

The last sample of a gate is accepted only when ``fft_idle`` is 1 and ``filter_backlog`` is at
most ``FFT_MIN_CYCLES``. The filter counts a gate in its backlog one cycle after ``fft_idle``
rises for it, so the ingest also requires ``fft_idle`` to have been 1 in the cycle before. The
condition cannot turn false between the decision and the transfer, because ``fft_idle`` falls and
the backlog grows only in response to ``gate_valid``. An admitted gate is handed over in cycle 6
(``gate_valid`` for one cycle, with ``gate_bank``, ``gate_slot``, ``gate_largest`` and
``gate_desc``), and the outputs hold until the next gate is complete. A dropped gate is never
handed over, takes no FFT time and adds nothing to the backlog, so it never holds up the next
admission.

The descriptor is a snapshot taken when the decision stage keeps a gate's first sample: tag and
range from that sample, and notch half-width, signal threshold, settle threshold and iteration
cap from the settings held in the ``clk`` domain. It moves to ``gate_desc`` when the gate is
complete, so the next gate's snapshot cannot overwrite it before the handoff.

Window loads and idle
---------------------

A window coefficient arrives from the settings handshake and is written to the table only at a
gate boundary. While a coefficient waits, or while a full settings set is on its way, new gates
may not start. The current gate runs on to its end, and the table is written in a cycle in which
the count is 0 and the permission to start has been withdrawn, so no sample of a kept gate reads
the table during the load. Every gate therefore uses one window throughout.

Clearing CONTROL.enable also stops the ingest at the next gate boundary. The ingest reports itself
idle when enable is 0, the count is 0 and the window pipeline is empty. A first sample waiting in
the skid entry does not count, because its gate has not started. A gate held at its 64th
sample for admission keeps the count at 63, so the ingest is not idle while such a gate waits.

Clock gating
------------

The landing flops, ``dwell_ready``, the count and the valid flags run on the free clock. The skid
entry, the window pipeline, the descriptor registers and ``gate_largest`` sit behind the
ingest's clock gate, which is enabled while a landed or parked sample or any pipeline stage is
valid. The window table has its own clock gate, enabled by a table write. Both gates also run in
reset, so that a simulation which starts with the reset already low still applies it.
