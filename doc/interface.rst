=======================
Fonyod-MEP interface
=======================

Fonyod-MEP takes range gates of 64 complex samples on its west edge, one sample per ``clk``
cycle at most, and returns four moments per gate on its east edge. An APB3 register file on
``pclk`` holds the settings and reports status. This page gives what you see at the ports and
registers, which is enough to write a testbench. The arithmetic behind the moments is in the
specification, section "Moment unit".

Ports
=====

Budgets are the external delays that the block is timed against. Every output comes from a
flop, and ``apb_pready`` and ``scan_out`` are constant outside reset.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 8 45 12

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``dwell_valid``
     - in
     - 1
     - clk
     - a sample is offered
     - 4.9 ns in
   * - ``dwell_ready``
     - out
     - 1
     - clk
     - the block takes the offered sample in this cycle
     - 4.9 ns out
   * - ``dwell_last``
     - in
     - 1
     - clk
     - this sample is the 64th of its gate
     - 4.9 ns in
   * - ``dwell_tag``
     - in
     - 3
     - clk
     - beam (bits 2:1) and polarization (bit 0), taken from the gate's first sample
     - 4.9 ns in
   * - ``dwell_range``
     - in
     - 10
     - clk
     - range-gate index within its stream, taken from the gate's first sample
     - 4.9 ns in
   * - ``dwell_i``, ``dwell_q``
     - in
     - 16 each
     - clk
     - sample, signed two's complement
     - 4.9 ns in
   * - ``mom_valid``
     - out
     - 1
     - clk
     - one-cycle pulse, the moments of one gate are on ``mom_*``
     - 3.4 ns out
   * - ``mom_tag``
     - out
     - 3
     - clk
     - ``dwell_tag`` of the gate
     - 3.4 ns out
   * - ``mom_range``
     - out
     - 10
     - clk
     - ``dwell_range`` of the gate
     - 3.4 ns out
   * - ``mom_power``
     - out
     - 16
     - clk
     - power, unsigned Q6.10 log2 units
     - 3.4 ns out
   * - ``mom_velocity``
     - out
     - 16
     - clk
     - mean velocity, signed Q0.15 fraction of the Nyquist velocity
     - 3.4 ns out
   * - ``mom_width``
     - out
     - 16
     - clk
     - spectrum width, unsigned Q0.16 fraction of the Nyquist velocity
     - 3.4 ns out
   * - ``mom_clutter``
     - out
     - 16
     - clk
     - removed clutter power, unsigned Q6.10 log2 units
     - 3.4 ns out
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
     - 10 ns in
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
     - 10 ns in
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
     - 10 ns in
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid in the access phase of a read
     - 10 ns out
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0 in reset, 1 otherwise, so every access takes exactly two ``pclk`` cycles
     - 10 ns out
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access is refused, valid in the access phase, 0 in every other cycle
     - 10 ns out
   * - ``clk``
     - in
     - 1
     -
     - 133 MHz (7.5 ns)
     -
   * - ``pclk``
     - in
     - 1
     -
     - 50 MHz (20 ns), asynchronous to ``clk``
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
     - 3.0 ns in
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
     - 3.0 ns in
   * - ``irq``
     - out
     - 1
     - clk
     - framing error interrupt, a level
     - 3.0 ns out
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - clk
     - 0 in functional use
     - 3.0 ns in
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
     - 3.0 ns in
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs, 0 in the RTL
     - 3.0 ns out

Dwell stream
============

A sample transfers in a ``clk`` cycle in which ``dwell_valid`` and ``dwell_ready`` are both 1.
You may change or withdraw an offered sample in any cycle in which it has not transferred.
A gate is 64 transferred samples, and ``dwell_last`` must be 1 with the 64th and 0 with the
others. Gates of the eight streams may be interleaved in any order, and ``dwell_tag`` and
``dwell_range`` are returned with the moments so that you can tell them apart.

The ingest windows every sample, writes it to the dwell buffer and hands the complete gate to
the FFT. It takes every offered sample at the full rate except in these cases, where
``dwell_ready`` is 0:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Effect on ``dwell_ready``
   * - ``rst_n`` asserted, and after it until the ``clk`` domain holds a valid settings set
     - 0
   * - at a gate boundary while ``CONTROL.enable`` is 0 in the ``clk`` domain
     - 0 until enable is 1 again
   * - at a gate boundary while a window coefficient is being loaded, and while the register
       file sends its whole set after a reset
     - 0 until the load is complete
   * - the next sample may be the 64th of a gate, and the gate cannot be admitted
     - 0 until the gate can be admitted
   * - one sample was taken into the skid entry at a gate boundary (a first sample that arrived
       while new gates could not start: right after a gate's 64th sample, after an early
       ``dwell_last``, or in the cycle in which the permission to start fell)
     - 0 until that sample has left the skid entry

Clearing ``CONTROL.enable`` does not cut a gate. A gate that has started is completed, and the
stream stops at the next gate boundary. A gate boundary is the point after a gate's 64th sample
or after any sample with ``dwell_last`` = 1.

Admission
---------

A gate is admitted by its 64th sample. The ingest takes that sample only when the FFT is idle
and the filter's remaining work is at most the FFT's shortest time for a gate, so an admitted
gate never waits inside the block. Because ``dwell_ready`` comes from a flop, this decision is
taken one sample ahead. While a gate cannot be admitted, ``dwell_ready`` is 0 in every cycle in
which the next sample could be the 64th, so the 63rd sample may wait as well. The 64th sample
never transfers in a cycle in which the gate could not be admitted.

Framing errors
--------------

The ingest counts the samples of every gate. A gate is dropped with a framing error in two
cases:

* ``dwell_last`` = 1 with one of the first 63 samples (the gate is short). The next sample
  starts a new gate.
* the 64th sample comes with ``dwell_last`` = 0 (the gate is long). Every further sample up to
  and including the next one with ``dwell_last`` = 1 is discarded with it, and the sample after
  that starts a new gate.

A dropped gate gives no moments. It sets ``STATUS.framing_error``, raises ``irq`` when
``IRQ_ENABLE`` bit 0 is 1, and increments ``ERROR_COUNT`` by one. The next gate reuses the
dropped gate's place in the dwell buffer, and the dropped gate takes no FFT or filter time, so the
gate after it is admitted as if the dropped gate had not been there.

After ``rst_n`` the ingest discards every sample up to and including the next one with
``dwell_last`` = 1, without a framing error, because the stream may resume in the middle of a
gate. If you start a stream on a gate boundary after ``rst_n``, send one sample with
``dwell_last`` = 1 first (its gate is not processed).

Settings snapshot
-----------------

Each gate takes the settings in force in the ``clk`` domain when the ingest starts it (notch
half-width, thresholds, iteration cap and window), so a change applies to whole gates. The
ingest starts a gate when its first sample transfers or, where that sample waited in the skid
entry, when it leaves the entry. To change settings at a known gate, clear ``CONTROL.enable``,
wait until ``STATUS.ingest_idle`` reads 1, write the new settings and then set
``CONTROL.enable``. Every gate that the ingest had not started when ingest_idle read 1 uses the
new settings.

Moment output
=============

``mom_valid`` is a one-cycle pulse with no backpressure. The other ``mom_*`` outputs change only
in the cycle of a pulse and hold their values until the next one. All of them are 0 after
``rst_n``. Gates leave in the order in which their 64th samples transferred. A gate's moments
leave at most 800 ``clk`` cycles after its 64th sample transferred, and with the iteration cap at
4 the block sustains one gate every 532 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Output
     - Format
     - Defined values
   * - ``mom_power``
     - unsigned Q6.10, log2 units of the lag-0 sum R0, with 2 x exponent added for the FFT
       scaling
     - 0 when R0 = 0
   * - ``mom_velocity``
     - signed Q0.15, phase of the lag-1 sum R1 as a fraction of pi, so -32768 is minus the
       Nyquist velocity, positive for bins 1 to 31
     - 0 when R1 = 0
   * - ``mom_width``
     - unsigned Q0.16, sqrt(2 ln(R0 / abs(R1))) / pi, saturated at 0xFFFF
     - 0 when R0 = 0, 0xFFFF when R1 = 0 and R0 > 0, and 0 when abs(R1) >= R0
   * - ``mom_clutter``
     - unsigned Q6.10, log2 units of the removed clutter power, with 2 x exponent added
     - 0 when no clutter power was removed

Every value is bit-exact to the reference model, and the specification section "Moment unit"
gives the arithmetic step by step.

Registers
=========

The register file is an APB3 slave on ``pclk``. Every access takes two cycles (setup and access)
because ``apb_pready`` is 1. Addresses are byte addresses of 32-bit registers, and bits not
listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 10 42

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - [0] enable
     - RW
     - 0
     - 1 lets the ingest take gates
   * - 0x004
     - STATUS
     - [0] framing_error
     - W1C
     - 0
     - a gate was dropped since the last clear
   * -
     -
     - [1] ingest_idle
     - RO
     - 0
     - the ``clk`` domain has reported the ingest disabled with no gate in progress (a first
       sample waiting in the skid entry does not count), in a status transfer that started after
       the last CONTROL write
   * -
     -
     - [2] settings_valid
     - RO
     - 0
     - the ``clk`` domain holds a complete settings set
   * - 0x008
     - IRQ_ENABLE
     - [0] framing_error
     - RW
     - 0
     - 1 drives ``irq`` from STATUS.framing_error
   * - 0x00C
     - NOTCH
     - [2:0]
     - RW
     - 2
     - notch half-width in bins, 0 to 7
   * - 0x010
     - SIGNAL_THRESHOLD
     - [15:0]
     - RW
     - 0x1800
     - fit threshold above the noise floor, Q5.11 log2 units
   * - 0x014
     - SETTLE_THRESHOLD
     - [15:0]
     - RW
     - 0x0080
     - change of the power estimate that ends the iterations, Q5.11 log2 units
   * - 0x018
     - ITERATION_CAP
     - [2:0]
     - RW
     - 4
     - largest number of filter iterations, 1 to 4
   * - 0x01C
     - GATE_COUNT
     - [15:0]
     - RO
     - 0
     - ``mom_valid`` pulses since ``rst_n``, wrapping
   * - 0x020
     - ERROR_COUNT
     - [15:0]
     - RO
     - 0
     - framing errors since ``rst_n``, wrapping
   * - 0x100 + 4n
     - WINDOW[n], n = 0 to 31
     - [15:0]
     - RW
     - 0x8000
     - window coefficient of samples n and 63 - n, unsigned Q1.15

A read returns the register's current value in the ``pclk`` domain. GATE_COUNT and ERROR_COUNT
show the ``clk`` domain's counts as of the last status transfer, which is at most 0.5 us old.
While either reset is asserted, and until the first status transfer after it, the counts can be
older by the length of the reset. STATUS.framing_error and STATUS.ingest_idle are taken only from
a status transfer that started after every earlier register write had reached the ``clk``
domain, so while writes are being delivered they keep their values. STATUS.settings_valid is
taken from every status transfer that started after the last full set was applied in the ``clk``
domain, whatever writes are queued. It reads 0 from the first such transfer that shows the set
lost until the first transfer that started after the set, sent again, was applied.

Refused accesses
----------------

An access is refused with ``apb_pslverr`` = 1 in its access phase in the cases below. A refused
write changes nothing, and a refused read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Refused when
   * - read or write of an address not in the map, including addresses that are not a
       multiple of 4
     - always
   * - write to GATE_COUNT or ERROR_COUNT
     - always
   * - write to ITERATION_CAP
     - bits [2:0] are 0, 5, 6 or 7
   * - write to WINDOW[n]
     - the 32-bit write data is above 0x8000, or CONTROL.enable is 1, or STATUS.ingest_idle is 0

A write of any value to STATUS is accepted, and only a 1 in bit 0 has an effect. Writes to the
other RW registers are accepted with any data.

To load a window, clear CONTROL.enable, poll STATUS until ingest_idle reads 1, write the 32
coefficients and set CONTROL.enable. ingest_idle stays 1 while you write the coefficients.

Delivery to the clk domain
--------------------------

The register file keeps a full copy of every RW register. An APB write completes at once in
that copy and marks the register for delivery. The marked registers are sent one 16-bit word at
a time through a handshake to the ``clk`` domain. The words other than CONTROL are sent in
passes, each in this order: WINDOW[0] to WINDOW[31], NOTCH, SIGNAL_THRESHOLD, SETTLE_THRESHOLD,
ITERATION_CAP, the STATUS clear, IRQ_ENABLE. A register written again before it is sent is sent
once, with its latest value. One written again after it was sent waits for the next pass, so no
register waits for more than one pass of the others. CONTROL is sent as soon as every register
marked before its latest write has been sent, and IRQ_ENABLE waits for a STATUS clear written
before it. Every write made before a CONTROL write is therefore in force in the ``clk`` domain
no later than that CONTROL write, and a clear written before an IRQ_ENABLE write is in force no
later than that IRQ_ENABLE write. A full set ends with CONTROL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Time
   * - one word, from the end of the APB access phase to its use in the ``clk`` domain, with
       nothing queued before it
     - at most 0.1 us
   * - each further queued word
     - at most 0.22 us
   * - a full set (32 coefficients, six registers and the clear), counted from the gate boundary
       when a gate is in progress
     - at most 9 us
   * - status, from the ``clk`` domain to the STATUS and count registers
     - at most 0.5 us

Any word is therefore in force in the ``clk`` domain at most 0.1 + 38 x 0.22 us (8.46 us) after
its write, whatever else is written. For CONTROL and IRQ_ENABLE this is counted from their latest
write.

A window coefficient is loaded only at a gate boundary, and new gates are held off while it
loads. A full set sent after a reset holds off new gates from its first word to its last.

Interrupt
=========

``irq`` is a level driven from a ``clk`` flop. It is STATUS.framing_error AND IRQ_ENABLE bit 0,
both as held in the ``clk`` domain. Let the sample that reveals a framing error (the early
``dwell_last``, or the 64th sample without it) transfer in cycle t, that is, at the rising edge
that ends cycle t. The sticky bit is then 1 from cycle t + 2 and ``irq`` from cycle t + 3.
A sample that waited in the skid entry is later by the cycles it waited.

Writing 1 to STATUS bit 0 clears the bit in the register file at once and sends a clear to the
``clk`` domain, where it clears the sticky bit and ``irq`` within the delivery time above.
Writing 0 to IRQ_ENABLE drops ``irq`` the same way.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a framing error and a STATUS clear reach the sticky bit in the same ``clk`` cycle
     - the set wins, STATUS.framing_error reads 1 again after the next status transfer and
       ``irq`` stays up if enabled
   * - a framing error after the clear was written but before it reached the ``clk`` domain
     - the clear removes it, and ERROR_COUNT still counts it
   * - APB writes while a settings word is in transfer
     - they complete at once in the copy, the word in transfer is not changed, and a register
       written again is sent again with its new value
   * - several writes to one register before it is sent
     - only the last value is sent
   * - window write while a gate is held at its 63rd or 64th sample, or while any gate is in
       progress
     - refused, because STATUS.ingest_idle is 0, and the gate uses the old window
   * - window write in the cycles between clearing CONTROL.enable and the idle report
     - refused, because STATUS.ingest_idle was cleared by the CONTROL write
   * - CONTROL.enable cleared in the middle of a gate
     - the gate completes and the stream stops at its boundary
   * - a settings change while gates are running
     - applies from the first gate that the ingest starts after the word arrives
   * - STATUS read in the cycle after a STATUS clear
     - framing_error reads 0 until a status transfer that started after the clear reached the
       ``clk`` domain reports an error, which is one that the ``clk`` domain saw in the cycle of
       the clear or later
   * - a status transfer and an APB read of STATUS or a count in one cycle
     - the read returns the value before the transfer
   * - ``presetn`` while a window word waits for a gate boundary
     - the word is held unchanged, so the ``clk`` domain either loads it whole or not at all,
       and the default set follows
   * - ``rst_n`` while a word is in transfer
     - the word is taken again after the reset, and the whole set follows it
   * - a reset of either domain while a full set is on its way
     - the set is started again from its first word, and the ``clk`` domain counts a set as
       complete only when it has received every word of one set since its own reset
   * - the ingest writes and the FFT reads one dwell SRAM in the same cycle
     - cannot happen: a gate is handed to the FFT only when the FFT is idle, and the gate
       number, which selects the SRAM, advances only for complete gates

Resets
======

Each reset is asserted asynchronously and released on the second rising edge of its own clock
after the pin rises. Both clocks must run while either reset is released.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 80 ns
     - four ``pclk`` cycles, so that the register file sees the status request fall and lowers
       its acknowledge before the ``clk`` domain starts a new status transfer
   * - ``presetn``
     - 80 ns
     - so that the ``clk`` domain sees the settings request fall and lowers its acknowledge
       before the register file starts a new word

What each reset does on its own:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every unit of the ``clk`` domain, drops gates in progress and ``irq``, clears the
       ``clk`` domain's settings, sticky bit and counts, and holds ``dwell_ready`` at 0. The
       register file sees settings_valid = 0 in the next status transfer and sends its whole
       copy again, unchanged. ``dwell_ready`` rises when the set is complete and
       CONTROL.enable is 1, and the ingest then discards samples up to the next
       ``dwell_last``. APB accesses go on, and GATE_COUNT and ERROR_COUNT restart from 0.
       Register values and pending writes are kept.
   * - ``presetn`` alone
     - Returns every register to its reset value, holds ``apb_pready`` at 0, and sends the
       whole default set with a STATUS clear to the ``clk`` domain. A gate in progress is
       completed with the settings it took. Gates that start before the default set's first
       word arrives use the settings that the ``clk`` domain holds, and no new gate starts from
       its first word to its last. The default set clears CONTROL.enable, so the stream then
       stays stopped. Gates admitted before continue to ``mom_valid``. STATUS reads 0 until the
       first status transfer after the set, and GATE_COUNT and ERROR_COUNT show the ``clk``
       domain's counts from the first status transfer after the reset. The counts run from the
       last ``rst_n``.
   * - both
     - As ``rst_n`` alone, with the register file at its defaults, so the stream stays stopped
       until you set CONTROL.enable.

First access after each reset:

* After ``presetn``, ``apb_pready`` rises at the third rising ``pclk`` edge after the pin
  rises. An access started earlier waits for it and then completes normally. Reads return the reset values.
  A CONTROL write is accepted at once and takes effect after the default set. A window write is
  refused until STATUS.ingest_idle reads 1, which takes at most 10 us once the stream is at a
  gate boundary.
* After ``rst_n``, ``dwell_ready`` is 0 until the set has been sent again. That takes at most
  10 us, or 20 us when a full set was already on its way, whatever other registers are
  written. The set ends with CONTROL, so a CONTROL write while it is on its way can delay its
  end until that write has been delivered. ``mom_valid`` stays 0 until a gate has passed.
  STATUS.settings_valid reads 0 from the first status transfer after the reset until the first
  status transfer that started after the set, sent again, was applied, whatever writes are
  queued.

A simulation that starts from a random state may show a reset's effect on an output only after
the first clock edge of the reset, where the internal reset was already low at the start.
