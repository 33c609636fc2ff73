Throughput and latency
======================

Moments must leave within 800 cycles of a gate's last sample, whatever the arrival pattern, and
the block must sustain one gate every 532 cycles (250,000 gates per second at 133 MHz).

The ingest admits a gate by its last sample. It accepts the last sample of a gate only when the
FFT is idle and the filter's backlog is at most ``FFT_MIN_CYCLES`` (263), which must not exceed
F_min, the FFT's shortest time for a gate (264). The backlog counts the cycles that the filter
may still need for every gate beyond the ingest, each at its iteration cap, and falls as the
filter works or stops a gate early. An admitted gate therefore never waits for the FFT or the
filter, and its latency is bounded by the sum of the unit budgets.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Term
     - Meaning
     - Cycles
   * - P
     - landing, window pipeline and output registers
     - 6
   * - F
     - FFT, from the handoff to the power unit's gate result, one cycle after the last spectrum
       write, without stall, the power unit's input register included
     - 264
   * - S
     - stall of the last FFT stage by the filter's reads, worst case
     - 32
   * - C
     - filter at FIT_LANES = 1 and an iteration cap of 4
     - 381
   * - M
     - moment unit, from the filter's last bin to ``mom_valid``
     - 61
   * -
     - bound P + F + S + C + M
     - 744

The bound is 744 cycles against the limit of 800. The throughput is one gate per C, at most
381 cycles against the limit of 532, because the filter is handed the next gate as it becomes
free. In the testbench's sustained workload the block takes 390 cycles per gate, the admission
wait included, with a largest latency of 635 cycles, and 711 over all its runs. Because
``FFT_MIN_CYCLES`` is one cycle below F_min, the filter waits one cycle more per gate than the
admission rule needs. The moment unit double-buffers its sums, so it never holds up the filter.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 35 20 25

   * - Instance
     - Use
     - Written by
     - Read by
   * - dwell0, dwell1
     - ping-pong dwell buffer, four gates of 64 windowed samples each
     - ingest
     - FFT, first stage
   * - work0 to work3
     - working banks, pairs work0 with work2 and work1 with work3
     - FFT
     - FFT
   * - spec0, spec1
     - spectrum, even and odd bins, 32 bins of a gate in each of eight slots
     - power unit
     - filter

Every SRAM is an ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the ``sram_256x32`` wrapper, which
ties the BIST port inactive and ``A_DLY`` to 1. Every SRAM input comes from a register, and every
``A_DOUT`` goes straight into a capture register with no logic in between.

The two units that share a bank never use it in the same cycle. The ingest writes one dwell SRAM
while the FFT reads the other, because a gate is handed to the FFT only when the FFT is idle and
gate numbers advance only for complete gates. The filter owns the spectrum banks, and the power
unit writes in the cycles that the filter leaves free. At three or four fit lanes the spectrum
needs four banks (bins modulo 4), ten SRAMs in all.

Read path budget
----------------

The SRAM's clock-to-output at the slow corner is 5.3 to 5.45 ns at its full load. With the 5%
late derate (5.72 ns), the capture register's setup of up to 0.39 ns at the slew of a fully
loaded ``A_DOUT`` and the 0.225 ns setup uncertainty, about 1.16 ns of the 7.5 ns period is left
for the wire from ``A_DOUT`` to the capture register and the clock skew between the macro and
that register. The SRAM clock's lead of at least 0.5 ns (see Clock trees) adds to that, so the
read path relies on the lead. ``A_DOUT`` may drive
at most 64 fF, about 350 um of wire, so each capture register stays within 300 um of its pin.

The placer keeps the channels between facing SRAMs free of logic, so that their wires can cross.
Each capture register is therefore moved after global placement to the row just outside the
halo opposite its ``A_DOUT`` pin, and each SRAM input that logic drives gets an ``sg13g2_buf_4``
of its own there. The SRAM inputs then see a short wire whatever the distance to the logic that
drives them, and their slew stays under the SRAM's limit of 0.595 ns at the slow corner.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Use
   * - clk
     - ``clk``
     - 7.5 ns (133 MHz)
     - every unit but the register file
   * - pclk
     - ``pclk``
     - 20 ns (50 MHz)
     - APB register file, asynchronous to clk

In the functional mode both clocks run at the periods above. In the scan shift mode the tester
drives both clocks at 40 ns, ``scan_en`` and ``test_mode`` are 1, and the chains shift. Scan
capture uses the functional clocks, so the functional timing covers it.

Each domain has its own active-low reset, ``rst_n`` for clk and ``presetn`` for pclk, asserted
asynchronously and released through a two-stage reset synchronizer. ``test_mode`` bypasses both
synchronizers so that the tester controls the resets directly. What a reset of one domain alone
does, and each reset's minimum length, are given in the section on registers and crossings.

Clock trees
-----------

Each clock has a tree of its own, built by the flow's tree builder rather than by the tool's
generic tree synthesis. The tree is organized by the clock's domains. A domain is the set of
registers behind one clock gate, or the registers on the clock's own net. clk has seven domains
(the six unit gates and its ungated registers), and pclk has two (the register file's gate and
its ungated registers).

Every domain gets a subtree of equal depth. Its registers are split top-down by location into
groups that one level below can hold, so that every register of a clock sits exactly four (clk)
or three (pclk) buffer levels below its domain's root buffer. Each buffer drives at most eight
loads, the kit's fanout limit, and is placed at the centroid of its loads. Its cell is the
smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose load budget (55, 110 and
220 fF) covers its pins and a star of wires to them, which keeps the slew at about 110 ps at the
slow corner. A domain whose top buffers exceed the budget of one ``sg13g2_buf_16`` gets split
levels above them, so that the root's slew stays within the budget as well. The clock gate
stands beside its domain's root buffer and drives it through an ``sg13g2_buf_4``, because the
``sg13g2_slgcp_1`` cell reaches 0.13 to 0.15 ns of slew at the slow corner on the 17 fF input of
an ``sg13g2_buf_16`` alone.

The domain entries (the gates' clock pins and the ungated roots) hang from one level of hub
buffers placed side by side in the middle of the entries' spread, as many as keep each within
its load budget. A line with a repeater at least every 800 um runs from a hub to each entry, and
one line runs from an ``sg13g2_buf_16`` beside the south pin to the hubs, with a repeater wherever
its last stage would drive more than 130 fF. Gated and ungated
registers are therefore at the same level below the hub, and the path that two domains share
ends at the hub, which the timing analysis credits under the common path pessimism removal.

Tree nets are routed on Metal4 and Metal5, whose resistance is about a quarter of the lower
layers', so that the long upper nets of a domain add little delay and little difference between
branches.

The load budgets hold only where a net is routed as its placement shows it. Where the router
must go round an SRAM, or through the crowded channel between two, a branch can run more than
twice its distance from the driver, and a net whose driver is already an ``sg13g2_buf_16`` then
keeps a slew far over the budget. Once the trees stand, before the balance, the tree stage
therefore routes the whole layout globally and reads the slew at every clock pin on those
routes. A tree pin over 0.10 ns at the slow corner (0.12 ns at a register clock pin) gets the
next larger driver. A driver that is already an ``sg13g2_buf_16`` shares its loads with a second
``sg13g2_buf_16`` beside it on the same input, each taking the half of the loads on its side, so
that each drives half of the wire and no buffer level is added; a pin that is such a driver's
only load gets an ``sg13g2_buf_16`` repeater halfway between the two. The global routes read
0.65 to 0.75 of the extracted slew on such pins, so 0.10 ns there stands for about 0.14 ns on
the routed layout. Three such passes are made, each legalized and routed again, and a fourth
routing reports what is left; the routing stage then routes the layout from the start. The
balance that follows delays the other branches to match.

After the trees are built, they are balanced by delay alone. Every node whose latest register
arrives early is delayed by whole ``sg13g2_buf_2`` pad buffers (about 0.105 ns each at the slow
corner) in front of its input, counted down so that it never passes the clock's latest register.
The nodes are taken in passes: the domain entries, then the subtree buffers three, two and one
levels above the registers, and the leaves a second time. The large steps are thus taken high in
the tree with few pads, and the leaves take up the rest, including what a pad's lighter input
does to its siblings. A pad that takes its node more than 15 ps past the latest register is
taken back, and the tree is legalized after every pass. The spread that remains is about one
pad step plus the spread inside a leaf.

The balance rests on placement estimates, and routing moves the arrivals. The ECO therefore
measures every clock on the extracted wires of the routed layout. Where a clock's registers
spread more than 0.27 ns, that clock is balanced again in the same passes (without the second
leaf pass) toward a fixed target: the latest register that its first balancing round measured,
kept for the later rounds. A node whose earliest register lies more than 0.19 ns before the
target gets the whole pads that bring that register within 0.19 ns of it, never taking the
node's latest register past the target; a node already within that window gets none, since
its registers meet the skew budget as they stand. The pads are counted by the mean routed delay
of the layout's own pads in front of the same cell (0.12 to 0.16 ns in front of the subtree
buffers, against the 0.105 ns of a pad's nominal step). A node later than the target by half a
pad or more gives back pads from the chain in front of it, so that a pad whose routed delay
exceeds the step is corrected in the next round instead of setting a later target. Pad buffers are not nodes of their own and do not count as levels.
Where a tree pin's slew exceeds 0.14 ns at the slow corner, the round sizes up the tree buffer
that drives it, or, behind a buffer of the largest size, splits the driver's loads or repeats
the pin as the tree stage does. The round legalizes and routes the changes with its other repairs, and the next
round measures the result. Each round counts the clock pins over 150 ps on its input, and of
the measured layouts that meet setup and hold alike, the one with the fewest electrical
violations, then the fewest such clock pins and then the least register skew over the 0.3 ns
budget becomes the final layout.

The SRAM clock pins are not balanced against the registers. Each SRAM is taken off its clock net
before the tree is built, and is hung back on it before the balance, so that the balance sees its
load. It is clocked from the nearest trunk, hub or line net from which a branch of its own lands
0.5 to 0.65 ns before the earliest clk register that the balance will leave (the latest register
less 0.15 ns). The branch has a buffer at least every 400 um, all of one cell
(``sg13g2_buf_4`` or ``sg13g2_buf_8`` by the longest stage), and more stages where the net is
so early that the branch must delay the clock into that window. Each branch is timed after it is
built and moved by a stage until it lands in the window, and the leads are reported after the
balance. An SRAM clocked with its registers has about 1 ns of input hold to repair and loses the
same from its read path. The lead costs the SRAM inputs the same amount of setup margin, which
they can spare because every input comes from a register. The capture registers take no hold
repair from the lead, because the SRAM's clock-to-output at the fast corner exceeds it.

Clock budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Budget
     - Reason
   * - Register skew of each clock, slow and fast corners
     - 0.3 ns
     - 4% of the clk period, and the 300 ps that the port registers may stand from the mean
       register arrival. The tree is built to about half of it, because routing and the
       timing repair move the arrivals after the tree.
   * - clk register insertion delay at the slow corner
     - 2.7 ns
     - the pin buffer, a trunk repeater, a hub, a line, a gate, its buffer, a root, up to two
       split levels and four levels below the root, about 0.12 to 0.2 ns each, which gives 2.1 to
       2.25 ns at the tree stage with the pads that bring the other domains to the latest. The
       ECO's pads then bring the early registers to within 0.19 ns of the latest routed one: in
       release run signoff-13 the latest register ended at 2.47 ns in the base and at 2.68
       ns in the narrow revision (2.44 and 2.61 ns on the routed layouts before the ECO, 2.13
       and 2.23 ns at the tree stage). The kit's fanout limit of 8 sets the four levels under
       the largest gate (3,720 registers), and the gate cell sets the buffer and the root, so a
       tree of this shape cannot reach 1.5 ns. With a tree of equal depth the 5% derate costs
       each cross-domain path about 0.1 ns per nanosecond below the hub.
   * - Slew at every tree pin, slow, typical and fast corners
     - 150 ps
     - the sign-off limit at the register clock pins, held at every tree pin. The cells are
       chosen for about 110 ps at the slow corner.
   * - Setup slack at the slow corner, as the flow repairs
     - +0.1 ns
     - the final slack of one flow and netlist differed by up to 0.09 ns between rebuilds on
       two machines in release 1.0 (+0.005 and +0.095 ns in the base, +0.011 and +0.045 ns in
       the narrow revision), so every setup repair aims at 0.1 ns above zero
   * - Clock-tree power at the typical corner, sustained workload
     - 14 mW
     - tree buffers only, registers and gates apart. Gated domains toggle at the rate of their
       unit, so that most of the tree runs at under half the clock rate.

The flow reports insertion delay, skew and slew at the slow, typical and fast corners on the
final layout (``make clock-report``), with every clock pin over 150 ps, tree cells included.

Design for test
===============

The block has full scan with mux-D scan flops in eight chains. Chains 0 to 6 hold the clk flops
and chain 7 the pclk flops, so no chain crosses a domain and no lockup latch is needed. No chain
ends on the first stage of a synchronizer. Clock gating is per unit (ingest, FFT, power, filter,
moment, window table and register file) through one ``clock_gate`` wrapper around
``sg13g2_slgcp_1``, whose scan enable is tied to ``scan_en``. The SRAMs are not in the chains,
and their clocks are not gated.

The scan ports are declared in the RTL with ``scan_out`` tied low, and the flow stitches the
chains after placement, so that the LEF, the Liberty views and the RTL agree.

Timing budgets
==============

Every unit is pipelined so that no register-to-register path exceeds about 5.5 ns at the slow
corner before routing, with scan flops, clock gates, 5% OCV and the 225 ps setup uncertainty
included. Multipliers are split into at least two stages. Port paths take one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Budget outside
     - What is left inside the block
   * - west (dwell)
     - 4.9 ns in and out
     - 2.6 ns, less 0.225 ns of uncertainty, for the input buffer, at most two gates and the
       landing flop's setup, or for the ready flop's clock-to-output and the output buffer
   * - east (moments)
     - 3.4 ns out
     - 4.1 ns from the output flop at the east edge
   * - north (APB)
     - 10 ns in and out, against pclk
     - 10 ns
   * - south
     - 3.0 ns, against clk
     - 4.5 ns (40 ns clocks in shift)

The landing flops and the ``dwell_ready`` flop are kept in a placement region at the west edge,
and every ``mom_*`` output comes from a flop at the east edge. The landing cells are held in that
region while the placer runs, so that their loads are drawn toward the west edge. Moved into it
only after placement, a landing flop drove a wire of 567 um to its first load on the worst path of
the flow run place-7.

Floorplan
=========

The die is a rectangle 1.3 times as wide as it is tall. The core is the die less an even margin
for the power ring. It was sized at RTL freeze so that the standard cells and the eight macros
of the frozen netlist filled 50% of it, and it has been fixed since: a later change of cell area
moves the utilization, not the outline. Data flows west to east along the middle of the core.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - dwell_* pins
     - centred on the west edge, beside the landing and ready flops
   * - dwell0, dwell1
     - dwell0 (R0) above dwell1 (MX) in the west part of the middle band, facing each other
       across a 100 um channel at mid-height that holds the ingest write registers, the read
       capture registers and the hold delay cells
   * - work0, work1
     - a row along the north core edge (R0, pins facing south), starting about 300 um from the
       west edge
   * - work2, work3
     - a row along the south core edge (MX, pins facing north), below work0 and work1
   * - butterfly and multiplier
     - centre of the middle band, between the dwell and spectrum channels
   * - spec0, spec1
     - spec0 (R0) above spec1 (MX) in the east part of the middle band, west of the east strip,
       facing a 100 um channel with the power unit at its west mouth; in the narrow revision the
       pair keeps the same distance from the east edge and lies one strip width further west
   * - filter, moment unit
     - around the spectrum pair and in the east strip
   * - mom_* pins
     - centred on the east edge, with their output flops
   * - register file, apb_* pins
     - north-west corner, pins on the north edge west of the work0 row
   * - clk, rst_n
     - south edge, in the gap between work2 and work3; the other south pins west of work2

Macros keep a halo of at least 20 um, and channels between facing macros are at least 100 um
(15 rows), which holds the capture registers within 300 um of every ``A_DOUT`` pin. Global
placement keeps other logic out of the two channels, because cells there connect to cells north
and south of the pair across the macros, where the router has almost no capacity. A full-height
strip of one eleventh of the core width at the east edge is given up in the narrow revision, so
no macro lies in it and no north or south pin is placed over it. The floorplan script finds every
macro and port by query and places it from these figures, so a change of outline moves
everything consistently.

Power grid
==========

Standard-cell rails run on Metal1, horizontal straps on Metal5 and vertical straps on TopMetal1,
with a ring on Metal5 and TopMetal1 around the core. Narrow vertical Metal4 straps run under the
TopMetal1 straps, because the Metal5 straps are parallel to the Metal1 rails and could not reach
them otherwise. The SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4 are crossed by Metal5 stripes in a macro grid. The block's VDD and VSS
pins are the TopMetal1 straps, and the chip connects to them from TopMetal2, of which the block
draws nothing. Signals use Metal1 to Metal5. The static drop must stay within 3% of the supply on
each rail, fed at the block pins.

Narrow revision
===============

The product generator takes the east strip in the next stepping. The narrow revision keeps the
frozen RTL and netlist logic, and only sizing, buffering and the clock tree may change. Its die
and core are one eleventh of the base core width narrower, so the same cells and macros fill 55%
of the core, and the die is no longer 1.3 times as wide as tall. West, north and south pins and
every macro keep their base coordinates, and the east pins move west with the edge in the same
order and at the same pitch.

Both outlines come from one derivation in the floorplan script. The base core is the fixed one,
and the narrow revision loses the strip on its east side, so the two agree to the database unit.
The strip is rounded up to whole sites (0.48 um), which keeps the rows whole and gives the
product generator at least its eleventh. The utilization figures below were measured on the
floorplans of the netlist at RTL freeze, with 1,038,118 um2 of standard cells and 395,908 um2 of
macros. The power unit's input register adds about 5,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Narrow
   * - die
     - 2000.64 x 1538.46 um
     - 1824.00 x 1538.46 um
   * - core
     - 1940.16 x 1477.98 um
     - 1763.52 x 1477.98 um
   * - die aspect
     - 1.300
     - 1.186
   * - utilization at the floorplan
     - 50.0%
     - 55.0%
   * - east strip (368 sites)
     - 176.64 um from x = 1793.76 um, kept free
     - cut
   * - east pin centres
     - x = 2000.49 um
     - x = 1823.85 um, 176.64 um west

You build the narrow revision by adding ``REVISION=narrow`` to any stage target, for example
``make place REVISION=narrow``, and its files go to ``build/fonyod_mep_narrow``. The floorplan
check then takes 55% as its utilization target, leaves the aspect unchecked and has no strip to
keep free. Global placement raises its target density from 0.60 to 0.64, the least that the
narrow core can hold.

``make compare-pins`` writes the pin lists of both revisions from their floorplan databases and
fails unless the pin sets are equal, every west, north and south pin keeps its layer and
coordinates, and every east pin keeps its layer and height on the narrow east edge, in the base
order and pitch. Set ``PINS_STAGE=final`` to compare the routed databases instead.
