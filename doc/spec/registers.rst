Registers and clock-domain crossings
====================================

The APB register file (module ``apb_regs``) runs on ``pclk`` and keeps a full copy of every
setting, the 32 window coefficients included. The ``clk`` domain holds its own settings
registers and the window table, and learns of every change through the settings handshake. The
status handshake carries the sticky framing error, the ingest-idle bit, the settings-valid flag
and the two counts the other way. Besides these two handshakes the only crossings are the two
reset synchronizers, and every synchronizer stage is a ``sync_2ff``. The register map and the
APB behaviour are given in the interface description (*Fonyod-MEP interface*).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Crossing
     - From
     - To
     - Qualified by
   * - settings request
     - pclk
     - clk
     - ``sync_2ff`` in ``settings_receiver``
   * - settings word (index, data, start, end)
     - pclk
     - clk
     - the synchronized request
   * - settings acknowledge
     - clk
     - pclk
     - ``sync_2ff`` in ``settings_sender``
   * - status request
     - clk
     - pclk
     - ``sync_2ff`` in ``status_receiver``
   * - status word (framing error, idle, settings valid, two counts)
     - clk
     - pclk
     - the synchronized request
   * - status acknowledge
     - pclk
     - clk
     - ``sync_2ff`` in ``status_sender``
   * - ``rst_n``, ``presetn``
     - pin
     - clk, pclk
     - ``reset_sync`` (two stages, bypassed by ``test_mode``)

Settings handshake
------------------

Each APB write that the register file accepts marks its register for delivery. A write of 1 to
STATUS bit 0 marks a clear. Each marked word is sent as a 24-bit word with these indices:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Index
     - Word
     - Data
   * - 0 to 31
     - WINDOW[0] to WINDOW[31]
     - coefficient, 16 bits
   * - 32
     - NOTCH
     - half-width, bits 2:0
   * - 33
     - SIGNAL_THRESHOLD
     - 16 bits
   * - 34
     - SETTLE_THRESHOLD
     - 16 bits
   * - 35
     - ITERATION_CAP
     - bits 2:0
   * - 36
     - clear of the sticky framing error
     - none
   * - 37
     - IRQ_ENABLE
     - bit 0
   * - 38
     - CONTROL
     - bit 0 (enable)

The word also carries a start flag and an end flag, which mark the first and the last word of a
full set. The handshake is a four-phase level handshake. The sender (module
``settings_sender``) loads the held word and raises the request only while request and
acknowledge are both low. The receiver (module ``settings_receiver``) sees the synchronized
request, uses the held word directly, applies it and raises the acknowledge. The sender then
drops the request, and the receiver drops the acknowledge when it sees the request low. The held
word therefore never changes while the receiver can see a high request.

The register file takes words 0 to 37 in passes of rising index. It keeps a scan position just
above the last word sent and takes the lowest marked word at or above it, or, when there is none,
the lowest marked word, which starts the next pass. A word written again before it is sent is
sent once with its latest value, and a word written again after it was sent waits for the next
pass. No word therefore waits for more than one pass of the others, however often another
register is written.

Two words also wait for words marked before them. Each CONTROL write records the words 0 to 37
that are marked at that moment, and CONTROL is sent as soon as all of these have been sent, ahead
of the scan. IRQ_ENABLE is passed over while a clear marked before its latest write is unsent.
Every setting written before a CONTROL write is therefore in force before that CONTROL write
takes effect, and clearing the sticky bit and then enabling the interrupt never raises a stale
``irq``. Because a CONTROL write waits for at most the 38 other words, each sent at most once
meanwhile, and any other word for at most 37 words and one CONTROL, every word is delivered
within the bound for 38 queued words below, counted for CONTROL and IRQ_ENABLE from their latest
write.

The receiver applies a register word at once. A window word waits until the ingest allows a
table load, which happens at a gate boundary, and while it waits the ingest starts no new gate.

A full set is every word from 0 to 38, sent in index order from a scan position of 0, and it
ends with CONTROL. The register file sends it after ``presetn`` (the defaults) and whenever the
``clk`` domain reports that it has lost its settings. The receiver
arms on a word with the start flag, holds off new gates while armed, and sets its settings-valid
flag on a word with the end flag only when it is armed. A set that a reset of either side
interrupts therefore never counts as complete, and the next full set repairs it.

The bounds below assume ``clk`` at 7.5 ns and ``pclk`` at 20 ns with any phase between them.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Transfer
     - Bound
   * - one word, APB access phase to the ``clk`` register, handshake idle
     - 0.1 us
   * - each queued word (at most 8 ``pclk`` plus 8 ``clk`` cycles)
     - 0.22 us
   * - full set of 39 words, counted from the gate boundary when a gate is in progress
     - 9 us
   * - sticky framing error to STATUS
     - 0.5 us

Status handshake
----------------

The status sender (module ``status_sender``) counts ``mom_valid`` pulses in a 16-bit counter and
loads the framing error, the ingest-idle bit, the settings-valid flag and both counts into its
held word whenever request and acknowledge are both low, then raises the request. The status
receiver (module ``status_receiver``) lets the register file capture the word on the
synchronized request and acknowledges. The transfers run back to back, one every 6 to 8
``pclk`` cycles.

A status word can be older than a settings word that the register file has already sent. The
register file therefore takes the framing error and the idle bit only from a fresh word. A word is
fresh when a status acknowledge fell before its handshake began and no settings word has been
marked or in transfer from that moment up to and including the cycle in which the word is captured.
Such a word was loaded after the ``clk`` domain had applied every earlier write. The capture cycle
must be checked as well, because an APB write marks its word only at the end of its access phase,
and a stale word captured in the next cycle would otherwise set a bit that the write had just
cleared. A STATUS clear or a CONTROL write in the capture cycle itself wins over the word. The
counts are taken from every word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - STATUS bit
     - Rule in the register file
   * - framing_error
     - cleared by a write of 1, otherwise the value of the last fresh word
   * - ingest_idle
     - cleared by any CONTROL write, otherwise the value of the last fresh word
   * - settings_valid
     - the value of the last word loaded after the last full set was applied, 0 from
       ``presetn`` until then

The settings-valid flag needs no fresh word, because no single write changes it. The register
file follows the set's last word until its handshake is complete, when the ``clk`` domain has
applied it, and then waits for a status acknowledge to fall. Every word captured after that was
loaded after the set was applied. The first such word with settings_valid = 0 makes the register
file mark and send its whole set again, whatever writes are marked or in transfer. A word loaded
before the set was complete never starts another set.

Window writes
-------------

A window write is accepted only while CONTROL.enable is 0 in the copy and STATUS.ingest_idle is 1.
ingest_idle is cleared by the CONTROL write that cleared enable and set again only by a fresh
status word, which was loaded after the ``clk`` domain applied that CONTROL word and found the
ingest idle. The ingest stops only at a gate boundary and counts a gate held at its 64th sample as
busy, so no gate is in progress when the coefficient is written. The write is delivered as a
window word, which the ``clk`` domain loads at once because the ingest is stopped.

Resets
======

Each domain's reset pin goes through its own ``reset_sync``, which asserts the internal reset at
once and releases it on the second rising edge of the domain's clock after the pin rises. Every
flop of a domain has an asynchronous reset from it, except the held words of the settings sender
and the status sender, which have none. A held word loads only while request and acknowledge are
both low and its own domain is out of reset, from the second clock cycle after the release. The
reset forces the request low at once, and its minimum length below lets the other side see the
request low before the release. A reset of the sending side alone therefore never changes a word
that the other side may be reading.

Minimum lengths
---------------

Both resets must be low for at least 80 ns (four ``pclk`` periods, about eleven ``clk``
periods), with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Derivation
   * - ``rst_n``
     - The status request falls at once and the held status word loads nothing in reset. The
       register file sees the request low after at most three ``pclk`` edges (60 ns) and lowers
       its acknowledge, which must happen before the ``clk`` side loads a new word. That load
       comes no earlier than the second ``clk`` edge after the internal release, itself two
       ``clk`` edges after the pin rises, so 60 ns plus one ``clk`` period of margin is enough.
       80 ns covers it.
   * - ``presetn``
     - The settings request falls at once and the held settings word loads nothing in reset.
       The ``clk`` side sees the request low after at most three ``clk`` edges (22.5 ns) and
       lowers its acknowledge, which must happen before the register file loads a new word, no
       earlier than the second ``pclk`` edge after its release. 80 ns keeps the same margin as
       ``rst_n``.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` unit returns to reset. The ingest drops gates in flight, holds
       ``dwell_ready`` at 0 and discards samples up to the next ``dwell_last`` once it runs. The
       settings-valid flag, the sticky bit, ``irq`` and both counts clear. A settings word in
       transfer is seen again after the reset and applied again. The first status word loaded
       after the reset shows settings_valid = 0, and the register file sends its whole set,
       unchanged, whatever other registers are written. That takes at most 10 us, or 20 us when
       a full set was already on its way. A CONTROL write while the set is on its way can delay
       the set's end, which is CONTROL, until that write has been delivered.
   * - ``presetn`` alone
     - The register file returns to its defaults, ``apb_pready`` is 0, and the whole default set
       with a clear is marked. A word that the ``clk`` side was waiting to load stays unchanged
       until it is loaded or the request falls. The ``clk`` side holds off new gates from the
       first word of the set to the last, and the set ends with enable at 0, so the ingest stops
       at the gate boundary. Gates already admitted run on to ``mom_valid``.
   * - both
     - Both sides start from reset, and the default set reaches the ``clk`` domain within 9 us.
