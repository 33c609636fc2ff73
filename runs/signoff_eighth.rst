=========
signoff-8
=========

Release run signoff-8 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 5f21c70, on a new machine of the same kind. Its flow files are those of 3bbbdcd, which
signoff-7 built; the commits between them change only run records, the pending list and
runs/signoff.csv. signoff-7's own sign-off runs did not end: the session's machine stopped
during them, and its build was lost with it, so that no release verdict of signoff-7 exists.
Every figure below is the flow's own at the slow corner (OpenROAD, on the flow's estimates or,
from the routed stage on, on extracted wires) unless it is named as sign-off's.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Narrow revision
   * - placed
     - -0.028 ns
     - -0.052 ns (TNS -0.298)
   * - after the tree and its repair
     - -0.224 ns (TNS -0.663), hold +0.100 at fast
     - -0.038 ns (TNS -0.136), hold +0.100 at fast
   * - after global-route repair
     - -0.541 ns (TNS -10.69), 175 chained buffers taken out
     - -0.427 ns (TNS -20.51), 190 chained buffers taken out
   * - routed, extracted, before the ECO
     - +0.002 ns, 24 slew, capacitance and fanout misses against the flow's own limits
     - -0.848 ns (TNS -22.09), 66 such misses
   * - ECO round 1
     - 2 drivers buffered, 17 cells new or resized, 52 nets routed again
     - 7 drivers buffered, 57 cells new or resized, 157 nets routed again
   * - after round 1, extracted
     - +0.005 ns, 3 misses
     - +0.045 ns, 3 misses
   * - later rounds
     - round 2 changed nothing; round 3 stalled, round 2's layout kept
     - the same
   * - final
     - setup +0.005 ns, hold +0.051 ns at fast, 0 router violations
     - setup +0.045 ns, hold +0.059 ns at fast, 0 router violations
   * - routed utilization
     - 65.0% (50.2% at the floorplan)
     - 72.0% (55.2% at the floorplan)
   * - clk register skew at slow (own target 0.3 ns)
     - 0.677 ns, insertion 2.026 to 2.703 ns: fails
     - 0.705 ns, insertion 2.136 to 2.841 ns: fails
   * - pclk register skew at slow
     - 0.243 ns
     - 0.180 ns

The three misses left in each revision are the flow's own slew target of 0.75 ns, which lies
under the kit's 2.5 ns: ``apb_prdata[24]`` at 0.81 ns in the base and three pins at 0.78 ns in
the narrow revision (``reports/final_electrical.txt``).

The narrow revision's worst path before its ECO ran from ``u_power.upper_power[29]`` to
``u_power.upper_peak_power[29]``, the power unit's peak comparison, whose cells were placed from
x = 830 to 1,775 um, with 18 repair buffers on the path. The first ECO round's ``repair_design``
on the extracted wires took the misses from 66 to 3 and the path to +0.045 ns.

Placement does not repeat across machines
=========================================

signoff-8 gave other figures than signoff-7 from the same flow files and thread count
(signoff-7's base, read from its flow log before that machine stopped: +0.006 ns placed,
-0.166 ns after the tree, -0.336 ns after global-route repair, +0.015 ns final). signoff-8's
base slack after placement and after the tree (-0.028 and -0.224 ns) equals that of place-10,
which ran at 4 threads on signoff-7's machine. Why the placement differs between machines was not traced. On one
machine the tree stage repeats at another thread count: cts-14 below ran at 3 threads on
signoff-8's base placement and gave signoff-8's six-thread tree figures exactly.

cts-14
======

``clock_tree_synthesis -balance_levels``, meant to keep the ungated registers' depth level with
the gated ones', was tried on signoff-8's base placement. OpenROAD reports the option obsolete
(``[WARNING CTS-0132] -balance_levels is obsolete.``) and builds the same tree: clk register skew
0.646 ns after the tree, as in signoff-8. Nothing was changed.

Sign-off
========

The base's release sign-off ran first, within ``make signoff``::

    SIGNOFF PASS fonyod_mep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run with signoff-7's base rows of signoff.csv. The narrow
revision's release sign-off, which ran beside it and beside both record runs below, was killed
by the kernel for want of memory (``Out of memory: Killed process ... (python3)``, 8.9 GB
resident) after its routing check, and gave no verdict. Four sign-off runs at once are too many
for this machine's 48 GB; two run side by side.

``signoff run --record`` ran on each final layout from clean clones of 5f21c70 (-j 3), and wrote
the rows of runs/signoff.csv::

    SIGNOFF PASS fonyod_mep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fonyod_mep_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - Narrow revision
   * - setup at slow
     - +0.005183 ns, ``u_fft.shift[2]`` to ``power_lower[31]``
     - +0.044902 ns, ``u_fft.shift[1]`` to ``power_lower[31]``
   * - hold at fast
     - +0.050815 ns
     - +0.058784 ns
   * - clock-pin slew at typical
     - 55.8 ps
     - 45.9 ps
   * - port register skew, clk at slow (limit 0.5 ns)
     - 0.309 ns
     - 0.199 ns
   * - worst SRAM pins: A_CLK slew at slow, A_DOUT load
     - 0.110 ns, 23.7 fF
     - 0.110 ns, 27.4 fF
   * - IR drop, VSS and VDD
     - 0.213%, 0.214%
     - 0.212%, 0.240%
   * - power, sustained workload at typical
     - 64.88 mW
     - 65.62 mW
   * - cell area
     - 1,466,570 um2
     - 1,479,580 um2
   * - wire length
     - 4.51 m
     - 5.25 m
   * - die area
     - 3,077,900 um2
     - 2,806,150 um2
   * - frozen logic, ports and pin order against the base
     - not applicable
     - 0 changes each

The flow's own final figures (+0.005 and +0.045 ns setup, +0.051 and +0.059 ns hold) equal
sign-off's to the picosecond. Equivalence holds 188 (base) and 153 (narrow) of 27,911 compare
points on 20,000 random cycles rather than a proof (sign-off's note).

The pin comparison of ``make signoff`` passes on the final layouts (runs/compare_pins.txt): west,
north and south pins unchanged, the 78 east pins moved west by the 176.64 um strip in their
order and pitch. Both revisions' views were built and ``make check-views`` passed for each.
The own checks passed but for the clk register skew of both revisions (table above), so that
``make signoff`` ends with ``signoff: a part failed``.

Release verdicts
================

Commit 2628250 renews runs/signoff.csv from the two record runs and changes no input of a flow
stage. ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` at that commit, in the clone that
built signoff-8, found every stage current, ran the own checks, both sign-off runs side by side
and the pin comparison again (26 minutes)::

    SIGNOFF PASS fonyod_mep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fonyod_mep_narrow: 31 passed; not applicable: rebuilt, levels, faults
    pins: only the east edge moved
    FAIL clock clk slow: insertion 2.026 to 2.703 ns, skew 0.677 ns, limit 0.3 ns
    FAIL clock clk slow: insertion 2.136 to 2.841 ns, skew 0.705 ns, limit 0.3 ns
    signoff: a part failed, see above

Both record checks passed against the renewed rows. The two ``FAIL`` lines are the own skew
measurement of the base and of the narrow revision; every other own script passed.

Register clock arrivals by branch
=================================

The clk registers' clock arrivals of signoff-8's final base layout were read by branch at the
slow corner on its extracted wires, by an analysis script outside the flow that walks each
register's clock net up to the root: 8,095 registers from 2.026 to 2.703 ns, as the flow's own
measurement gives. The clock gates' own clock pins are left out. "Far sink" counts the
registers behind a leaf buffer that the flow adds for a far sink.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean arrival (ns)
     - Range (ns)
     - Drivers from the root
   * - behind u_ingest's clock gate
     - 359 (+3 far sink)
     - 2.168
     - 2.026 to 2.228
     - 13 to 14
   * - behind u_window_table's clock gate
     - 510 (+2)
     - 2.185
     - 2.168 to 2.203
     - 14
   * - behind u_fft's clock gate
     - 721 (+17)
     - 2.215
     - 2.075 to 2.293
     - 13 to 14
   * - behind u_moment's clock gate
     - 1,573 (+17)
     - 2.319
     - 2.157 to 2.392
     - 14 to 15
   * - behind u_filter's clock gate
     - 3,695 (+25)
     - 2.358
     - 2.187 to 2.456
     - 14 to 15
   * - behind u_power's clock gate
     - 647 (+12)
     - 2.366
     - 2.203 to 2.442
     - 15 to 16
   * - no clock gate
     - 482 (+32)
     - 2.533
     - 2.362 to 2.620 (far sinks 2.460 to 2.703)
     - 19 to 20 (far sinks 20 to 21)

The gated registers alone span 2.026 to 2.512 ns (0.49 ns); the ungated ones, five or six drivers
deeper, set the latest arrival. Reaching 0.3 ns needs three changes to the tree: the ungated branch
about 0.25 ns earlier, the gated branches' means (2.17 to 2.37 ns) brought together, and the
spread inside each branch (up to 0.27 ns behind u_filter's gate) reduced. None was made in this
release.
