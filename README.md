# Fonyod-MEP

Fonyod-MEP is the adaptive clutter-filtering moment estimator of a dual-polarization X-band
weather radar processor. It takes range gates of 64 complex pulses from the corner-turn
controller, windows them, forms a 64-bin Doppler spectrum, removes ground clutter around zero
velocity with an iterative Gaussian fit in the log domain, and returns power, mean velocity,
spectrum width and removed clutter power for every gate. It is one flat block, `fonyod_mep`, in
IHP SG13G2 at 133 MHz, with eight 256x32 single-port SRAMs. It comes in two outlines: the base,
and a narrow revision that gives a full-height strip of its east edge to the product generator.

| Base outline | Narrow revision |
|---|---|
| ![Base layout](runs/route.png) | ![Narrow layout](runs/route_narrow.png) |

*Final layouts of release run signoff-13 (runs/signoff_thirteenth.rst). Working banks along the
north and south edges, the dwell pair at the west, the spectrum pair at the east. The base keeps
the east strip free; the narrow revision is 176.64 um narrower, and its spectrum pair moves west
with the edge.*

## Targets and results

The layouts below are those of release run signoff-13 (runs/signoff_thirteenth.rst), built by
one `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a clean clone of commit a96191c on this
machine, from 00:30 to 04:11, with the pin comparison, the hand-off views and their check, the
project's own scripts and the power classes. The base gives `SIGNOFF PASS fonyod_mep: 28
passed` and the narrow revision `SIGNOFF PASS fonyod_mep_narrow: 29 passed`, its frozen check
among them. The tree stage routes the layout globally once the trees stand and sizes up,
splits or repeats the driver of every clock pin whose slew on those routes would exceed the
limit, and the ECO feeds its slow tree pins in the same way; the ECO's balance pads a routed
node only until its earliest register lies within 0.19 ns of the target, and counts the pads by
their routed delays (specification, Clock trees). Every tree pin meets 150 ps at every corner
at both levels (`make clock-report` passes), and both trees draw less than 14 mW. The clk
insertion aim of 1.5 ns stays open in signoff/pending.

Release 1.2 is commit a96191c, with release run signoff-13: `signoff run --release` on its
layouts, in the same clone, gives `SIGNOFF PASS fonyod_mep: 29 passed` and `SIGNOFF PASS
fonyod_mep_narrow: 30 passed`, its record check comparing runs/signoff.csv. Release 1.0 is
commit 2628250, with release run signoff-8 (SIGNOFF PASS at both levels), and its columns give
signoff-8's figures. Release 1.1 (the clock trees, runs/signoff_ninth.rst) was not declared;
its layouts and those of signoff-10 to signoff-12 (runs/signoff_tenth.rst to
runs/signoff_twelfth.rst) are superseded by signoff-13's.

Since 1.2 the testbench's `fullscale` run also plays cases whose FFT stages store a value equal
to a shift threshold, the four-state simulation also holds `scan_out` at 0 in the RTL, and the
base configuration plants two faults that these tests must catch (runs/mutants.rst).
signoff-14, the whole flow and sign-off on commit 0dc5069 (not a release run), gave SIGNOFF PASS
at both levels with these tests passing on RTL and netlists; its placement moved the base's setup
slack to +0.021 ns and the narrow revision's latest clk register to 2.793 ns, over the
specification's 2.7 ns budget (runs/signoff_fourteenth.rst).

| Target | Limit | Base, 1.2 (signoff-13) | Narrow, 1.2 (signoff-13) | Base, 1.0 (signoff-8) | Narrow, 1.0 (signoff-8) |
|---|---|---|---|---|---|
| clk setup at slow with OCV | slack >= 0, flow aims at +0.1 ns | +0.137 ns | +0.043 ns | +0.005 ns | +0.045 ns |
| Hold, every mode and corner | slack >= 0 | +0.050 ns at fast | +0.052 ns at fast | +0.051 ns | +0.059 ns |
| Moments bit-exact, throughput, latency | every gate, 532 and 800 cycles | 12 of 12 runs pass on RTL and netlists, 390, 635 | 12 of 12 runs pass on RTL and netlists, 390, 635 | 11 of 11 runs, 390, 635 | the same |
| Settings delivery and handshakes (own) | each word within 0.1 + 38 x 0.22 us, the set within 10 us of `rst_n`, no held word changes under a waiting receiver | run `traffic` and `make unit-handshake` pass | the same RTL | not tested (these cases failed on release 1.0's RTL) | |
| clk register skew at slow (own) | at most 0.3 ns | 0.220 ns | 0.246 ns | 0.677 ns | 0.705 ns |
| pclk register skew at slow (own) | at most 0.3 ns | 0.144 ns | 0.148 ns | 0.243 ns | 0.180 ns |
| clk register insertion at slow (own) | aim 1.5 ns, well under 1.0's | 2.249 to 2.469 ns | 2.429 to 2.675 ns | 2.026 to 2.703 ns | 2.136 to 2.841 ns |
| Worst tree-pin slew, slow / typical / fast (own) | 150 ps at every corner | 129 / 95 / 87 ps, none over | 138 / 86 / 79 ps, none over | 200 ps at slow, 20 pins over | |
| Register clock-pin slew at typical (sign-off) | at most 150 ps | 62.0 ps | 62.5 ps | 55.8 ps | 45.9 ps |
| Port register skew on clk at slow (sign-off) | at most 0.5 ns | 0.095 ns | 0.094 ns | 0.309 ns | 0.199 ns |
| Clock-tree power at typical, sustained workload (own, from sign-off's list) | at most 14 mW | 13.51 mW | 13.09 mW | 27.2 mW | 27.9 mW |
| Total power (sign-off) | at most 53 mW | 48.8 mW | 48.8 mW | 64.9 mW | 65.6 mW |
| Cell area (sign-off), routed utilization (flow) | not above 1.0 | 1,402,030 um2, 62.7% | 1,411,730 um2, 69.4% | 1,466,570 um2, 65.0% | 1,479,580 um2, 72.0% |
| Static IR drop | at most 3% per rail | 0.18% | 0.21% | 0.21% | 0.24% |
| Electrical, routing, antennas, DRC, LVS | clean | pass | pass | pass | pass |
| Die area | 3,078,000 and 2,806,200 um2 | 2000.64 x 1538.46 um | 1824.00 x 1538.46 um | the same | the same |
| Netlist logic, ports and pin order against the base | kept | | pass | | pass |
| Pins against the base | only the east edge moves | | pass | | pass |

The tree figures marked "own" come from the flow's clock report and measurement on the final
layouts (`make clock-report`, `make measure-final`), the others from sign-off's record runs
(runs/signoff.csv) or, for the power classes, from `make power-classes` on their power lists.
The clock trees are described in the specification's Clock trees section, and runs
cts-15 to cts-23 and eco-10 to eco-11 (runs/clock_tree_second.rst, runs/signoff_twelfth.rst,
runs/signoff_thirteenth.rst) led to them.

Against release 1.0, signoff-13 closes the clk and pclk register skew at the slow corner, the
tree-pin slew at every corner, the clock-tree power and the total power at both levels, with
less cell area. Its trees draw 13.51 and 13.09 mW, 1.33 and 1.30 mW of it in the pads of the
tree stage's and the ECO's balance. The narrow revision's setup slack (+0.043 ns) is under the flow's aim of
+0.1 ns, where its ECO stalled after five rounds. Open at both levels: the clk insertion delay
against its aim of 1.5 ns (signoff/pending).

## What you need

- `signoff`, the machine's sign-off command. It is the project's only sign-off, and the
  project writes no copy or wrapper of its checks.
- Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, as
  installed on the machine.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and its flow platform files in
  `$FLOW_HOME/platforms/ihp-sg13g2`.

## How to use it

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, testbench, coverage, mutants and planted faults, the FFT and handshake unit testbenches and the four-state reset simulation with their selftests, the flow through placement with its checks, and the sign-off tool's early check on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/fonyod_mep/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | both revisions: the whole flow to GDS with the ECO rounds, the hand-off views and their check, the floorplan check and the project's own scripts (scan shift through every chain, unknown control outputs after reset and `scan_out` at 0 in the RTL, outline, strip, channel density, clock skew and TopMetal2 measurements, clock report), then `signoff run` on both configurations, the pin comparison and the power by class; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and `SIGNOFF_FLAGS=--release` applies the release bars, in runs of their own, since the command refuses both at once |
| `make place REVISION=narrow` | any stage of the narrow revision, into `build/fonyod_mep_narrow/`; its scan chains are stitched in the base's order, which sign-off's frozen check holds |
| `make views` | LEF, Liberty at three corners, netlists, SPEF, SDC and the pin list from the routed database, into `build/fonyod_mep/views/` (or the narrow folder) |
| `make view-figures` | the port-timing rows of the integration notes, read from the Liberty views |
| `make compare-pins` | compares the pins and outlines of the two routed layouts |
| `make clock-report` | insertion delay, skew and slew of the final clock trees at slow, typical and fast; fails on a tree pin over 150 ps |
| `make power-classes` | sums sign-off's per-instance power list by class (tree buffers, dummy loads, clock gates, registers, SRAMs, other) and holds the tree to 14 mW and the block to 53 mW; `make power-classes-selftest` shows it failing on a damaged list |
| `make area-account` | the cell area that each stage added, by class |
| `make unit-fft` | the FFT unit testbench, which holds the last stage |
| `make reset-x` | the four-state simulation of the RTL (Icarus): no control output unknown in 400 clk cycles after reset, and `scan_out` 0 in every cycle |
| `make unit-handshake` | the handshake unit testbench, which asserts each reset at swept offsets after a request rises and fails on a held word that changes while its receiver waits on it |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` from the reference model |

Every stage reruns when the content of its inputs changes. The tree stage and global routing
also print the flow's estimate of the clock-tree power at the typical corner
(`logs/6_tree_power.log`, `logs/7_tree_power.log`). `THREADS` (default 4) sets the thread count of
every OpenROAD run. Placement has not repeated even on one machine at a fixed count: signoff-9's
clone placed the base at -0.034 ns, where a clone of 45f6747 an hour earlier, whose placement
scripts and settings differ only in clock-tree lines, placed it at -0.278 ns, and signoff-11
placed the base at -0.148 ns from the same synthesized netlist and scan database, file for file,
as signoff-10's, which placed at -0.015 ns at the same count of 7.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, and the case generator |
| `tb/` | self-checking top-level testbench, the FFT unit testbench with its vector generator, and the handshake unit testbench |
| `tests/cases/` | generated test inputs and expected moments, and damaged floorplans for the floorplan check |
| `constraints/` | SDC by mode (functional, scan shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, run records and the layout picture |
