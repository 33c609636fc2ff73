=================
Integration notes
=================

Fonyod-MEP is delivered as a hard macro, ``fonyod_mep``, for the radar processor's top level, in
two outline revisions. The base revision is the block as first planned. The narrow revision
gives a full-height strip of its east edge to the product generator, which grows in the next
stepping. This page tells you what the top level must provide and what it gets. The ports and
registers are described in the interface description (*Fonyod-MEP interface*), and the block's
budgets in the specification (*Fonyod-MEP specification*, sections Timing budgets and
Floorplan).

Outline revisions
=================

Both revisions hold the same netlist logic, the same ports and the same eight scan chains in
the same order, and both are held to the same sign-off targets. They differ in their outline
and east pin positions, and in what the layout may change: placement, sizing, buffering and the
clock tree. Their timing models, parasitics and netlists are therefore written from each
revision's own layout and must not be mixed. Both carry the cell name ``fonyod_mep``, so you
take every view of one revision.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - Narrow
   * - die
     - 2000.64 x 1538.46 um
     - 1824.00 x 1538.46 um
   * - core, inside a 30.24 um ring margin
     - 1940.16 x 1477.98 um
     - 1763.52 x 1477.98 um
   * - east strip (368 sites)
     - 176.64 um from x = 1793.76 um, free of macros and of north and south pins
     - removed
   * - utilization at the floorplan
     - 50%
     - 55%
   * - build folder
     - ``build/fonyod_mep``
     - ``build/fonyod_mep_narrow``
   * - sign-off configuration
     - ``signoff/fonyod_mep.toml``
     - ``signoff/fonyod_mep_narrow.toml``

The die's lower left corner is at (0, 0) in both. The working banks and the dwell pair keep
their base places. The spectrum pair keeps its distance from the east edge and so lies 176.64 um
further west in the narrow revision: at its base place it would stand 20 um from the narrow
core's edge and wall the east pins and their output flops off from the logic. The narrow revision's sign-off holds its final netlist logic, ports and
pin order to the base's final layout.

You build the narrow revision by adding ``REVISION=narrow`` to any stage target. Its place stage
stitches the scan chains in the order that the base's place stage wrote to
``build/fonyod_mep/reports/scan_chains.txt``, and fails if a flop is missing from that list or
extra. Make brings the base's placement up to date first, and places the narrow revision again
whenever the content of that file changes. Sign-off's frozen logic check holds the scan inputs
of every register: the narrow layout of release run signoff-6, stitched by its own placement,
failed it on 8,263 registers, and that of release run signoff-8, stitched in the base's order,
passed it. ``make signoff`` builds and signs off both revisions.

Pins
====

Every signal pin is a 0.3 x 1.0 um rectangle on the die edge. The east pins sit at the same
heights in both revisions and move west with the edge by exactly the strip width. Every west,
north and south pin has the same coordinates in both.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 10 42

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
     - Centres
   * - west
     - ``dwell_*``
     - 48
     - Metal3
     - 3.36 um
     - x = 0.15 um, y = 690.48 to 848.40 um
   * - east
     - ``mom_*``
     - 78
     - Metal3
     - 3.36 um
     - x = 2000.49 um (base) or 1823.85 um (narrow), y = 640.08 to 898.80 um
   * - north
     - ``apb_*``
     - 81
     - Metal2
     - 2.88 um
     - y = 1537.96 um, x = 76.80 to 307.20 um
   * - south
     - clocks, resets, scan, ``irq``
     - 23
     - Metal2
     - 2.88 um
     - y = 0.50 um, x = 249.60 to 307.20 um, and ``clk`` and ``rst_n`` at x = 785.28 and
       788.16 um

The pin list view (``fonyod_mep_pins.csv``, below) gives every pin's centre and size. You can
regenerate the table above from it, for example with
``awk -F, '$3 == "east"' build/fonyod_mep_narrow/views/fonyod_mep_pins.csv``.

``make compare-pins`` writes the pin lists of both revisions from their final databases and
fails unless the pin sets, directions and edges are equal, every west, north and south pin keeps
its layer, size and coordinates, and every east pin keeps its layer, size and height at exactly
the recorded strip width further west, in the base order and pitch. It also holds the narrow die
to the base die less the strip. Each edge gets its own verdict line.
``make compare-pins-selftest`` shows it failing on a narrow list with one north pin moved by a
track, with two east pins swapped, and with the east pins one site too far west.

Views
=====

``make views`` writes the hand-off views from the routed database of the base revision into
``build/fonyod_mep/views/``, and ``make views REVISION=narrow`` those of the narrow revision into
``build/fonyod_mep_narrow/views/``. ``make check-views`` reads them back, with ``REVISION``
chosen the same way. The GDS is written by ``make final`` as ``final.gds`` in the build folder.
To write the views from another routed database, such as a released one, name it in
``VIEWS_DB`` and give the views a folder of your own. Make then leaves that database alone
instead of rebuilding it from its stages::

   make views BUILD_DIR=/path/to/folder VIEWS_DB=/path/to/release/final.odb
   make check-views BUILD_DIR=/path/to/folder

Add ``REVISION=narrow`` to both for a narrow database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``fonyod_mep.lef``
     - the abstract, with the 230 signal pins, the VDD and VSS straps on TopMetal1 as supply
       pins, and an obstruction over the whole block on every layer from Metal1 to TopMetal1
   * - ``fonyod_mep_<corner>.lib``
     - the timing model of the block at one corner, functional mode
   * - ``fonyod_mep.v``
     - the final netlist without supplies and without fill cells, for gate-level simulation
       and equivalence checks
   * - ``fonyod_mep_pg.v``
     - the same netlist with VDD and VSS on every cell and the fill cells kept, for LVS and
       power analysis
   * - ``fonyod_mep_<corner>.spef``
     - the extracted parasitics at one corner, for flat timing of the top level with the netlist
   * - ``fonyod_mep_func.sdc``, ``fonyod_mep_shift.sdc``
     - the constraints of each mode as read on the routed block
   * - ``fonyod_mep_pins.csv``
     - one row per signal pin with its name, direction, edge, layer, the x and y of its centre
       and its width and height in um, edge by edge (west, north, east, south), west and east
       from south to north, north and south from west to east

Every timed view exists at the three corners below. The fast views take the SRAM at -55 °C,
because the kit has no SRAM Liberty at -40 °C.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - 1.12 times nominal
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C
     - 0.88 times nominal

Abstract and pin list
---------------------

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``. Because every layer up to
TopMetal1 is obstructed over the whole block, your routes can cross the block on TopMetal2
alone. The LEF gives no antenna areas for the pins, and your antenna check cannot see the gates
behind them. The pin list is taken from the same database and gives the signal pins only. The
supply pins are in the LEF.

Timing models
-------------

Each model is written by OpenSTA's ``write_timing_model`` in a session that holds its own
corner alone, on the parasitics of that corner and the functional constraints. A session with a
second corner loaded would give the fast model the slow corner's clock-to-output. Every arc
counts from the block's pin. The constraints drive each input from ``sg13g2_buf_4``. For the
models that cell is replaced by the slew that it gives (0.29, 0.17 and 0.10 ns on ``clk`` at
slow, typical and fast), because your tool counts the delay of your own driver itself. With
the driving cell kept, each clock-to-output arc at the slow corner would be about 0.17 ns longer
on ``clk`` and 0.27 ns longer on ``pclk``. The input arcs are scalar and hold for an input slew
near that of ``sg13g2_buf_4``. VDD and VSS are written as ``pg_pin`` groups with the corner's
voltage.

The setup and hold values contain the block's own clock insertion delay, which the model also
gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``pclk``. Balance your
clock tree against those figures. The port budgets under Port timing count from the mean
arrival at the block's registers, and the large hold values at the pins below assume that
balance.

The figures below were read by ``flow/scripts/view_figures.py`` (``make view-figures``), which
prints these rows: the smaller and larger of rise and fall for the insertion delays, the larger
for the other arcs. They come from the views of release run signoff-13 (commit a96191c). Each
revision's models are written from its own layout, and its figures differ with its placement and
clock tree.

.. list-table:: Port timing in the base models of signoff-13 (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay, min to max
     - 1.15 to 2.32
     - 0.76 to 1.51
     - 0.53 to 1.04
   * - ``pclk`` insertion delay, min to max
     - 1.23 to 1.42
     - 0.79 to 0.89
     - 0.53 to 0.60
   * - ``clk`` to ``mom_power[0]`` at 20 fF
     - 3.41
     - 2.14
     - 1.44
   * - ``dwell_i[0]`` setup, hold
     - -0.93, 1.04
     - -0.65, 0.71
     - -0.49, 0.53

.. list-table:: Port timing in the narrow models of signoff-13 (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay, min to max
     - 1.26 to 2.52
     - 0.83 to 1.65
     - 0.57 to 1.16
   * - ``pclk`` insertion delay, min to max
     - 1.16 to 1.36
     - 0.74 to 0.85
     - 0.50 to 0.58
   * - ``clk`` to ``mom_power[0]`` at 20 fF
     - 3.62
     - 2.30
     - 1.56
   * - ``dwell_i[0]`` setup, hold
     - -1.12, 1.23
     - -0.76, 0.82
     - -0.55, 0.59

The flow's own measurement of the same layouts gives the ``clk`` registers' clock arrival as
2.249 to 2.469 ns at slow, 1.406 to 1.553 ns at typical and 0.978 to 1.108 ns at fast in the
base, and 2.429 to 2.675, 1.507 to 1.692 and 1.049 to 1.228 ns in the narrow revision
(signoff-13, ``make clock-report``). The ``pclk`` registers arrive at 1.367 to 1.511 ns (base)
and 1.304 to 1.452 ns (narrow) at slow. The models' minimum on ``clk`` lies below the
registers' range, as it did in release 1.0, and which clock pin gives it was not traced; the
SRAM clocks lead the registers by design.

The models leave out the following:

- Scan shift. The functional constraints hold ``scan_en`` and ``test_mode`` at 0, and these two
  pins carry no arcs. Time scan shift from the netlist, the SPEF and ``fonyod_mep_shift.sdc``.
- Arcs on ``apb_prdata[31:16]``, which a tie cell holds at 0.
- Register-to-register and SRAM paths inside the block. These are timed on the block itself,
  and the README gives their state.
- Power. The models hold no leakage or switching power.

Parasitics and netlist
----------------------

The SPEF is extracted by OpenRCX with the flow's rules for the kit, which come from the
reference extractor and are nominal only. The slow and fast files scale every ground and
coupling capacitance by 1.12 and 0.88, the spread of the kit's min and max rule sets, which is
what the sign-off timing applies too. Resistance is nominal at every corner. Coupling below
0.1 fF is grounded. Every driver is annotated, since the clock trees have no dummy loads.

The netlists are written by ``write_verilog`` from the same database, and their names match the
SPEF and the constraints. The tie cell behind ``apb_prdata[31:16]`` reaches the ports through
``assign`` statements.

Constraints
-----------

The SDC views are written by ``write_sdc`` after the committed constraints of each mode are read
on the routed block with all three corners and their parasitics loaded. The port budgets then
count from the register whose clock arrives nearest the mean at every corner. That register's
clock pin is written out as ``-reference_pin``, and the files need no helper script. The
reference pin belongs to this layout, and the SDC must be written again whenever the block is
routed again.

What the views rest on
----------------------

The LEF, the pin list and the netlists are written from the routed database and describe the
layout exactly. The SPEF comes from the block's own routing and stops at the SRAM pins. The
timing models, the SDC views and any flat timing that you run from the netlist and the SPEF
take the SRAMs from the kit's Liberty (revision 1.0.0), which is a characterized model of the
macro and not an extraction of its layout. The SRAM figures below, and every fast-corner figure
that includes an SRAM, are therefore estimates. The fast ones are also taken at -55 °C instead
of -40 °C.

Every SRAM input comes from a register and every SRAM output goes into a register. No port arc
of the models passes through an SRAM, and the SRAM's Liberty enters them only as the load of
its clock pins on the clock tree. The SRAM's Liberty sets the block's internal read paths
instead. Its clock-to-output of ``A_DOUT`` at the routed load of the base layout is 5.25 ns at
slow, 3.12 ns at typical and 1.92 ns at fast (estimates), which is 70% of the 7.5 ns ``clk``
period at the slow corner.

Checking the views
------------------

``make check-views`` fails when a view is missing or empty, when the LEF, a Liberty model or
the pin list lacks a port of the netlist, when the slowest clock-to-output is not shortest at
fast and longest at slow, when a connected driver has no parasitics in a SPEF, when an SDC
view names an object that the netlist does not have, or when a pin of the list does not lie on
its edge of the LEF outline. The last catches a pin list and an abstract of different
revisions. ``make check-views-selftest`` shows it
failing on a copy of the views whose LEF has lost the pin ``dwell_last``.

Clocks and resets
=================

``clk`` (133 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. Both enter at the south
edge, ``clk`` in the gap between the two southern working banks. Drive each clock from a buffer
no stronger than ``sg13g2_buf_4``, which is what the block's constraints assume. The resets
``rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized inside the block,
and each must be held for at least the minimum length that the interface description gives.

In scan shift mode you drive both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The
eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``.

Power
=====

The block's VDD and VSS pins are its vertical TopMetal1 straps at a pitch of 75.6 um, and the
east and west sides of its TopMetal1 ring. Connect them from your TopMetal2 grid with vias down
to TopMetal1 wherever your lines cross them. The block draws nothing on TopMetal2, so the whole
layer is yours. The narrow revision's straps lie at the base's x positions, and its ring's east
side moves west with the edge by the strip width, so a TopMetal2 grid that serves the base
serves the narrow revision too where it reaches the block. The LEF of each revision gives the
exact shapes. The static IR drop is held to 3% of the supply, fed at these pins, and your grid's
drop adds to it.

On the testbench's sustained workload at the typical corner the block draws 48.8 mW in the base
and 48.8 mW in the narrow revision (sign-off's power of release run signoff-13). Of that, the
clock trees take 13.5 and 13.1 mW, the registers 21.0 and 21.2 mW and the SRAMs 7.8 mW
(``make power-classes``). Release 1.0 drew 64.9 and 65.6 mW, 27.2 and 27.9 mW of it in its trees.

Port timing
===========

The west stream port has 2.6 ns inside the block, because the stream crosses the die from the
corner-turn controller and its protocol allows no retiming stage. Place the block so that the
corner-turn controller's flops drive ``dwell_*`` through no more delay than 4.9 ns, and capture
``dwell_ready`` within the same budget. The moment port gives you 3.4 ns outside the block in
each direction, and the APB port 10 ns against ``pclk``. The resets have 3.0 ns outside the
block, ``rst_n`` against ``clk`` and ``presetn`` against ``pclk``, whose reset synchronizer it
releases.
