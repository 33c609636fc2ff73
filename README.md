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

*Final layouts of release run signoff-8 (runs/runs.rst). Working banks along the north and
south edges, the dwell pair at the west, the spectrum pair at the east. The base keeps the east
strip free; the narrow revision is 176.64 um narrower, and its spectrum pair moves west with the
edge.*

## Targets and results

Release 1.0 is commit 2628250. Its release run, signoff-8, gives SIGNOFF PASS for `fonyod_mep`
(30 checks passed) and for `fonyod_mep_narrow` (31 passed, the frozen logic check against the
base's final layout among them), and the pin comparison passes. One target of the project's own
is missed: the clk register clock skew, 0.677 ns in the base and 0.705 ns in the narrow
revision against the flow's target of 0.3 ns, after the tree variants cts-6 to cts-14. It stays
open in signoff/pending, and `make signoff` reports that own check as failed. The release bar
asks for every own script to pass as well, so by that bar the design is not signed off: the
machine's sign-off passes both levels, and the skew target is open.

The layouts were built by `make signoff THREADS=6 SIGNOFF_FLAGS=--release` in a clean clone of
commit 5f21c70 (runs/signoff_eighth.rst). The figures below are sign-off's, from
`signoff run --record` on those layouts (runs/signoff.csv), unless named as the flow's own.
The release verdicts come from `make signoff SIGNOFF_FLAGS=--release` at commit 2628250 in the
same clone. That commit renews runs/signoff.csv from the record runs and changes no input of a
flow stage, so every stage was found current and only the own checks, the sign-off runs and the
pin comparison ran again.

| Target | Limit | Base (signoff-8) | Narrow (signoff-8) |
|---|---|---|---|
| clk, setup at slow corner with OCV | 7.5 ns, slack >= 0 | +0.005 ns (`u_fft.shift[2]` to `power_lower[31]`) | +0.045 ns (`u_fft.shift[1]` to `power_lower[31]`) |
| Hold, every mode and corner | slack >= 0 | +0.051 ns at fast | +0.059 ns at fast |
| Moments bit-exact to the reference model | every gate | 11 of 11 runs on RTL, synthesised and final netlists | 11 of 11 runs on RTL, synthesised and final netlists |
| Throughput (bench_cycles_per_gate) | at most 532 cycles | 390 | 390 |
| Latency (bench_max_latency_cycles) | at most 800 cycles | 635 | 635 |
| Cells (sign-off's count, buffers and ties aside) | about 32,000 planned, 96,000 at sign-off | 74,253 | the same netlist logic |
| Die area | at most 3,078,000 and 2,806,200 um2 | 2000.64 x 1538.46 um, 3,077,900 um2 | 1824.00 x 1538.46 um, 2,806,150 um2 |
| Utilization (the flow's own) | 50% and 55% at the start | 50.2% at the floorplan, 65.0% routed | 55.2% at the floorplan, 72.0% routed |
| Clock-pin slew at typical | at most 150 ps | 55.8 ps | 45.9 ps |
| Port register skew on clk at slow | at most 0.5 ns | 0.309 ns | 0.199 ns |
| Slew, load and fanout | the kit's limits | no pin over; worst SRAM pin load 23.7 fF (limit 64) | no pin over; worst SRAM pin load 27.4 fF |
| Static IR drop | at most 3% per rail | 0.21% | 0.24% |
| Routing, antennas, DRC, LVS | clean | pass | pass |
| Power on the sustained workload | | 64.9 mW | 65.6 mW |
| Register clock skew (the flow's own target) | at most 0.3 ns | clk 0.677 ns, pclk 0.243 ns (slow): open | clk 0.705 ns, pclk 0.180 ns: open |
| Netlist logic, ports and pin order against the base's final layout | kept | | pass |
| Pins against the base | only the east edge moves | | pass (runs/compare_pins.txt) |

Closed in the releases up to signoff-8: setup at slow,
hold, SRAM pin loads and slews, clock-pin slew, antennas after every route, the ECO's figure
matching sign-off's (flow +0.005 and +0.045 ns against sign-off's +0.005 and +0.045 ns),
the crossing entry of the pclk chain, the narrow revision's frozen logic and its setup. The
runs behind each step are in runs/runs.rst.

signoff-7 (commit 3bbbdcd) had reached SIGNOFF PASS for the base in its record run; its machine
stopped during its remaining sign-off runs, and signoff-8 rebuilt both revisions from scratch
on a new machine. Its placement figures differ from signoff-7's for the same flow files and
thread count (runs/signoff_eighth.rst): `THREADS` makes runs repeat on one machine, not across
machines.

RTL freeze is declared again at commit ea141bd. The release timing reports of signoff-2 and
signoff-3 called for it (runs/signoff_second.rst, runs/signoff_third.rst), and
doc/design_review.rst records its review. From here on an RTL change needs a reason from a
report, a review or a failing test.

The block is flat, so there is no hierarchy to time flat. Coverage and the mutant bars pass in
CI and in sign-off; the six surviving mutants are explained in runs/mutants.rst, and the FFT
unit testbench exercises the hold branches that the top level never reaches.

## What you need

- `signoff`, the machine's sign-off command. It is the project's only sign-off, and the
  project writes no copy or wrapper of its checks.
- Yosys (with its built-in `read_slang`), OpenROAD, Verilator, KLayout and Python 3, as
  installed on the machine.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and its flow platform files in
  `$FLOW_HOME/platforms/ihp-sg13g2`.

## How to use it

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off of lock, design, testbench, coverage and mutants, the FFT unit testbench with its selftest, the flow through placement with its checks, and the sign-off tool's early check on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/fonyod_mep/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | both revisions: the whole flow to GDS with the ECO rounds, the hand-off views and their check, the floorplan check and the project's own scripts (scan shift through every chain, unknown control outputs after reset, outline, strip, channel density, clock skew and TopMetal2 measurements, clock report), then `signoff run` on both configurations, the pin comparison and the power by class; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and `SIGNOFF_FLAGS=--release` applies the release bars, in runs of their own, since the command refuses both at once |
| `make place REVISION=narrow` | any stage of the narrow revision, into `build/fonyod_mep_narrow/`; its scan chains are stitched in the base's order, which sign-off's frozen check holds |
| `make views` | LEF, Liberty at three corners, netlists, SPEF, SDC and the pin list from the routed database, into `build/fonyod_mep/views/` (or the narrow folder) |
| `make view-figures` | the port-timing rows of the integration notes, read from the Liberty views |
| `make compare-pins` | compares the pins and outlines of the two routed layouts |
| `make clock-report` | insertion delay, skew and slew of the final clock trees at slow, typical and fast; fails on a tree pin over 150 ps |
| `make power-classes` | sums sign-off's per-instance power list by class (tree buffers, dummy loads, clock gates, registers, SRAMs, other) and holds the tree to 14 mW and the block to 53 mW; `make power-classes-selftest` shows it failing on a damaged list |
| `make area-account` | the cell area that each stage added, by class |
| `make unit-fft` | the FFT unit testbench, which holds the last stage |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` from the reference model |

Every stage reruns when the content of its inputs changes. The tree stage and global routing
also print the flow's estimate of the clock-tree power at the typical corner
(`logs/6_tree_power.log`, `logs/7_tree_power.log`). `THREADS` (default 4) sets the thread count of
every OpenROAD run. Placement has not repeated even on one machine at a fixed count: signoff-9's
clone placed the base at -0.034 ns, where a clone of 45f6747 an hour earlier, whose placement
scripts and settings differ only in clock-tree lines, placed it at -0.278 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, and the case generator |
| `tb/` | self-checking top-level testbench, and the FFT unit testbench with its vector generator |
| `tests/cases/` | generated test inputs and expected moments, and damaged floorplans for the floorplan check |
| `constraints/` | SDC by mode (functional, scan shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, run records and the layout picture |
