=============
Design review
=============

Each finding below is a failing case found in the review of the plan, with the change made and the
test or run that covers it. The cases S1 to S5 come from a second review of the plan, and C1 to C4
from the review of the pipeline change after RTL freeze (see below). Test names are the
testbench's runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block scaling with a fixed halving overflows: x[8] = 30000+30000j against
       x[40] = -30000-30000j gives 42,425 in one component after (a-b)W
     - serious
     - each stage shifts by 0, 1 or 2 bits from the previous stage's largest component; the
       exponent counts bits; no-overflow proof in the FFT section
     - ``fullscale``; model assertion on every stage
   * - R2
     - One divider shared by filter and moment unit pushes a backlogged gate past 800 cycles
     - serious
     - the moment unit has its own sequential divider
     - ``workload`` (max_latency_cycles)
   * - R3
     - A one-iteration gate overwrites the moment unit's sums while the previous gate's CORDIC
       still reads them
     - serious
     - the filter starts streaming a gate only when the moment unit is ready, and the moment
       unit double-buffers its sums
     - ``bursts``
   * - R4
     - The latency bound left out the last-stage stall and the pipeline cycles
     - serious
     - admission by the filter's backlog count; bound P + F + S + C + M
     - ``workload``, ``bursts`` (max_latency_cycles on every gate)
   * - R5
     - The skid entry lets a gate's last sample in early, behind two gates
     - serious
     - every stop decision is taken one sample ahead; a dropped gate never holds up admission
     - ``bursts``, ``framing``
   * - R6
     - A toggle handshake after an even number of transfers leaves the clk side without
       settings after ``rst_n`` alone
     - serious
     - four-phase level handshake; ``rst_n`` clears the settings-valid flag and the whole set is
       sent again; ``dwell_ready`` stays 0 until the set is valid
     - ``reset_clk``, ``reset_pclk``, ``reset_both``
   * - R7
     - A window write races a gate held at its 64th sample
     - serious
     - the table lives in the clk domain; window writes are refused unless the clk domain has
       reported the ingest idle since enable was cleared
     - ``apb``, ``window``
   * - R8
     - Clear air, pure clutter, all-zero input and an impulse make the fit singular or ask for
       log2(0)
     - serious
     - fewer than three qualifying bins skip the fit and fill the notch from the noise floor;
       log2(0) is clamped; outputs are defined for R0 = 0 and R1 = 0
     - ``degenerate``
   * - R9
     - A 60 um channel cannot hold the capture registers and hold cells, and a far capture
       register loads ``A_DOUT`` with 76 fF
     - serious
     - 100 um channels; capture registers within 300 um of their pins
     - placement density of the channels; ``A_DOUT`` capacitance after routing
   * - R10
     - In natural order the first 16 last-stage butterflies give 32 even bins
     - minor
     - last stage runs m as 0, 16, 1, 17, and so on, with a two-entry hold
     - every run (one bin per spectrum bank per cycle, by construction)
   * - R11
     - A window coefficient above one overflows the dwell word
     - minor
     - coefficients above 0x8000 are refused with PSLVERR
     - ``apb``
   * - R12
     - A spurious framing error after ``rst_n`` alone when traffic resumes mid-gate
     - minor
     - after ``rst_n`` the ingest discards samples up to the next ``dwell_last``
     - ``reset_clk``
   * - R13
     - The SRAM read path cannot meet the general 5.5 ns rule
     - minor
     - the read path has its own budget with no logic before the capture register
     - timing report of the SRAM read paths at the slow corner
   * - R14
     - The bank count at three lanes contradicted itself
     - minor
     - bins modulo 2 at one or two lanes, modulo 4 at three or four
     - synthesis at every FIT_LANES value
   * - R15
     - The outline ratio was applied to both die and core
     - minor
     - the die is 1.3:1 and the core is the die less an even margin
     - floorplan check
   * - S1
     - An echo at bin 28.6 with a notch of 3 qualifies bins 26 to 31 and -32; the fit places
       -32 63 bins from 31 and fills the notch with false power
     - serious
     - fit coordinates are taken modulo 64 around the strongest bin outside the notch, and the
       notch is evaluated in the same coordinates
     - ``wrap``
   * - S2
     - After a lost gate every later result of a stream is assigned to the wrong range gate
     - serious
     - a range-gate index ``dwell_range`` travels with the gate and returns as ``mom_range``
     - ``framing``, ``wrap``
   * - S3
     - A dropped short gate lets the next gate be written into the dwell SRAM the FFT is reading
     - serious
     - the gate number advances only for complete gates, so the next gate reuses the dropped
       gate's SRAM and slot
     - ``framing``
   * - S4
     - A reset of the register file or a quick enable-then-write changes the window in the
       middle of a gate
     - serious
     - window writes need the clk domain's confirmation of idle after enable was cleared; every
       window load waits for a gate boundary and holds off new samples
     - ``reset_pclk``, ``window``
   * - S5
     - An asynchronous reset of one domain changes held data while the other domain captures it
     - serious
     - held data registers have no reset and load only while request and acknowledge are both
       low; only the handshake control flops are reset
     - ``reset_pclk``, ``reset_clk``; crossings check of the sign-off tool
   * - C1
     - No test raises ``power_hold``: a copy that clocks the power unit's new input register on
       ``clk`` instead of its gated clock passes all 11 testbench runs, and fails from gate 0 in a
       run that refuses half of the spectrum writes
     - minor
     - none in the RTL, which is correct; the hold cannot rise at one fit lane under the admission
       rule, so only a run that forces refusals can show it
     - open: no such run in the testbench; the reviewer's scratch runs with refused writes matched
       the unchanged RTL bit for bit
   * - C2
     - The FFT section said that ``power_hold_next`` follows from the queue count alone; with
       three entries, an arrival and no write it is already 1
     - minor
     - the text gives both terms
     - FFT section
   * - C3
     - README and run records still gave the figures and freeze commit from before the change
     - minor
     - renewed with the release run
     - README, runs/runs.rst
   * - C4
     - The latency table's F row named the last spectrum write, which comes two cycles before the
       264 cycles that it gives
     - minor
     - the row names the power unit's gate result
     - system section

Review of the pipeline change
=============================

After RTL freeze the release timing reports called for two RTL changes: a register at the power
unit's end of the FFT-to-power transfer (one cycle more per gate) and the filter's notch test and
fill select decoded a cycle ahead (no change of any output in any cycle). A reviewer who had no
part in them, given the requirements, the specification and the change, tried to break them
against the admission rule, the last-stage hold, the latency bound and the resets. The filter
change was proved equivalent to the old filter over every signal for FIT_LANES 1 to 4 by
induction, and a copy with a wrong lane position failed the same proof. The power unit was
simulated against the unchanged RTL with spectrum writes refused at random rates from 1 in 20 to
9 in 10, in 24 fixed patterns and in 250 refusal windows starting at every cycle from 1 to 50 after
``power_active`` rises, and with ``rst_n`` falling during a hold. Every run matched the unchanged
RTL in every spectrum write, peak, outside sum and exponent, with exactly 32 arrivals per gate
and no queue overflow. The bound is 6 + 264 + 32 + 381 + 61 = 744 cycles, and the testbench
measures 635 in the workload, 711 over all runs and 390 cycles per gate. The admission threshold
of 263 stays one below the FFT's shortest time of 264, which is safe and costs one cycle a gate.
Static timing of the new paths was not part of the review.
