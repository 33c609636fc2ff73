=================
Integration notes
=================

Fonyod-MEP is delivered as a hard macro, ``fonyod_mep``, for the radar processor's top level.
This page tells you what the top level must provide and what it gets. The ports and registers
are described in the interface description (*Fonyod-MEP interface*), and the block's budgets in
the specification (*Fonyod-MEP specification*, sections Timing budgets and Floorplan).

Views
=====

``make views`` writes the hand-off views from the routed database into
``build/fonyod_mep/views/``, and ``make check-views`` reads them back. The GDS is written by
``make final`` as ``build/fonyod_mep/final.gds``. To write the views from another routed
database, such as a released one, name it in ``VIEWS_DB`` and give the views a folder of your
own. Make then leaves that database alone instead of rebuilding it from its stages::

   make views BUILD_DIR=/path/to/folder VIEWS_DB=/path/to/release/final.odb
   make check-views BUILD_DIR=/path/to/folder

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
     - one row per signal pin with its name, direction, edge, layer and the x and y of its
       centre in um, edge by edge (west, north, east, south), west and east from south to
       north, north and south from west to east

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

.. list-table:: Port timing in the models written from the signoff-1 layout (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay, min to max
     - 2.15 to 3.10
     - 1.39 to 2.06
     - 0.96 to 1.44
   * - ``pclk`` insertion delay, min to max
     - 1.37 to 1.85
     - 0.90 to 1.24
     - 0.62 to 0.88
   * - ``clk`` to ``mom_power[0]`` at 20 fF
     - 4.19
     - 2.63
     - 1.75
   * - ``dwell_i[0]`` setup, hold
     - -1.47, 1.63
     - -0.99, 1.09
     - -0.73, 0.81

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
0.1 fF is grounded. The outputs of the 791 clock-tree dummy loads (``clkload*``) are open and
have no parasitics. Every other driver is annotated.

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

Figures from the SRAM Liberty
-----------------------------

Every SRAM input comes from a register and every SRAM output goes into a register. No port arc
of the models passes through an SRAM, and the SRAM's Liberty enters them only as the load of
its clock pins on the clock tree. The kit's SRAM Liberty (revision 1.0.0) sets the block's
internal read paths instead. Its clock-to-output of ``A_DOUT`` at the routed load is 5.25 ns at
slow, 3.12 ns at typical and 1.92 ns at fast, which is 70% of the 7.5 ns ``clk`` period at the
slow corner. If you time the block flat from the netlist and the SPEF, these figures come
straight from that file.

Checking the views
------------------

``make check-views`` fails when a view is missing or empty, when the LEF, a Liberty model or
the pin list lacks a port of the netlist, when the slowest clock-to-output is not shortest at
fast and longest at slow, when a connected driver has no parasitics in a SPEF, or when an SDC
view names an object that the netlist does not have. ``make check-views-selftest`` shows it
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

The block's VDD and VSS pins are its vertical TopMetal1 straps. Connect them from your TopMetal2
grid with vias down to TopMetal1 wherever the straps cross. The block draws nothing on TopMetal2.
Its static IR drop is held to 3% of the supply, fed at these pins, and your grid's drop adds to it.

Port timing
===========

The west stream port has 2.6 ns inside the block, because the stream crosses the die from the
corner-turn controller and its protocol allows no retiming stage. Place the block so that the
corner-turn controller's flops drive ``dwell_*`` through no more delay than 4.9 ns, and capture
``dwell_ready`` within the same budget. The moment port gives you 3.4 ns outside the block in
each direction, and the APB port 10 ns against ``pclk``.

Narrow revision
===============

A second revision of the block gives up a full-height strip of one eleventh of the core width at
its east edge to the product generator. Its west, north and south pins keep their coordinates,
and the east pins move west with the edge in the same order and at the same pitch, so the top
level only moves the east-edge connections.
