=============
Design review
=============

Each finding below is a failing case found in the review of the plan, with the change made and the
test or run that covers it. The cases S1 to S5 come from a second review of the plan, C1 to C4
from the review of the pipeline change after RTL freeze, and K1 to K8 from the review of the
clock-tree plan of release 1.1 (both below). Test names are the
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
     - ``fullscale``, with the ``scaling`` cases, whose largest stored values equal a threshold;
       model assertion on every stage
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
     - held data registers have no reset and load only out of their domain's reset, from the
       second cycle after the release, while request and acknowledge are both low; the minimum
       reset length lets the other side see the request low first
     - ``reset_pclk``, ``reset_clk``; ``make unit-handshake``, which sweeps each reset after a
       request rises and fails on a held word that changes while the receiver waits on it;
       crossings check of the sign-off tool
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

Review of the clock-tree plan
=============================

Release 1.1 replaces the generic clock-tree synthesis with the flow's own tree builder (the
specification's Clock trees and Clock budgets). A reviewer who had no part in the plan, given the
requirements, the specification and the plan with the figures of a trial build, tried to break
it on the skew and insertion budgets, the SRAM clock lead, hold at the fast corner, scan shift
and the pclk tree. The trial build resized leaf buffers toward the mean register arrival and
balanced the domains by the middles of their spans, and its SRAM branches were sized for an
assumed 0.15 ns a stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Eight late leaves under one ``sg13g2_buf_8`` at 100 fF, each resized twice, take their
       parent to 199 fF and 0.171 ns of slew at the slow corner, over the 150 ps limit, and end
       33 ps later than before
     - serious
     - leaf resizing is dropped; the balance only adds pads in front of nodes, so no driver's
       load rises above its budget
     - clock report at slow, typical and fast, which fails on a tree pin over 150 ps
   * - K2
     - Balancing by the middles of the domain spans, with a 0.105 ns pad step against a 40 ps
       window, leaves 0.24 to 0.26 ns of skew before routing, and early leaves cannot be slowed
     - minor
     - pads are counted down to whole steps from the clock's latest register and placed at the
       domain entries, then three, two and one levels above the registers, with the leaves
       passed twice; a pad that overshoots the latest register by 15 ps is taken back
     - cts-19 to cts-21 (runs/clock_tree.rst); own clock skew check on the final layout
   * - K3
     - The SRAM branches assume 0.15 ns a ``sg13g2_buf_16`` stage against about 0.10 ns, so
       they land 0.2 to 0.35 ns early and nothing checks the lead window
     - minor
     - each branch is timed after it is built and moved by a stage until it lands in the window,
       with one cell for all its stages so that each stage adds delay; the leads are reported
       after balancing
     - cts stage log; clock report (SRAM arrivals)
   * - K4
     - At the lower edge of the lead window (0.5 ns) hold at ``A_DIN`` misses by 0.045 ns at the
       slow corner, where the SRAM's hold is 0.90 ns against 0.35 ns at fast
     - minor
     - none in the plan; the flow repairs hold at the slow and fast corners with a margin, and
       sign-off judges hold at both
     - sign-off slack at every mode and corner
   * - K5
     - The read path budget took 0.1 ns of capture setup; the capture flop needs up to 0.39 ns at
       the slew of a fully loaded ``A_DOUT``, which leaves 1.16 ns, not 1.45 ns
     - minor
     - the Read path budget section is corrected and says that the read path relies on the lead
     - specification
   * - K6
     - The lines leave the hub stage at least twice, so that paths between domains on different
       hub buffers share only the trunk, and pay about 0.02 ns of derate for the hub stage
     - minor
     - accepted; the 0.1 ns setup margin covers it
     - sign-off setup slack
   * - K7
     - The 14 mW tree budget leaned on gated domains toggling at under half the clock rate, and
       the SRAM branches spent about 0.9 mW on ``sg13g2_buf_16`` cells used only as delay
     - minor
     - the budget is taken from the gated clocks' measured toggle rates (filter 0.41, moment
       0.55, FFT 0.61, the others under 0.17); the SRAM branches use ``sg13g2_buf_4`` or
       ``sg13g2_buf_8``
     - the flow's tree power estimate at the tree stage and global route; power classes of the
       sign-off power list
   * - K8
     - ``sg13g2_slgcp_1`` driving a ``sg13g2_buf_16`` root has 0.131 ns of slew at 18 fF at the slow
       corner, with about 25 um of wire left to the 150 ps limit
     - minor
     - the root stands beside its gate; the clock report holds the gate's output to 150 ps at
       every corner
     - clock report at slow, typical and fast

The reviewer checked and found no fault in the balance between the slow and fast corners (the
padded domains drift about 35 ps early at fast, and the fast skew stays near 0.15 ns), the
insertion against its budget, hold between domains at the fast corner (the few direct scan links
between the earliest and latest domains are repaired by the flow, which frees ``scan_en``), the
SRAM capture registers, SRAM input setup, scan shift (every gate is transparent with ``SCE``
high), the pclk tree and the crossings, and the fanout limit.
