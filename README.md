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

*Final layouts of release run signoff-4 (runs/runs.rst): working banks along the north and south
edges, the dwell pair at the west, the spectrum pair at the east. The base keeps the east strip
free; the narrow revision is 177.12 um narrower (176.64 um with the core fixed since).*

## Targets and results

The design is not signed off. The figures come from the release run signoff-4, `make signoff`
in a clean clone of commit 8c76010, and from `signoff run --release` on its final layouts
(runs/signoff_fourth.rst). The release verdict is SIGNOFF FAIL at both levels: the base passed
25 checks, DRC, LVS, equivalence, gate-level simulation and mutants among them, and failed
slack, clocks, electrical, the die area goal and the record comparison; the narrow revision
passed 27, the frozen logic comparison with the base among them, and failed slack, clocks,
electrical and the die area goal.

| Target | Limit | Base | Narrow |
|---|---|---|---|
| clk, setup at slow corner with OCV | 7.5 ns, slack >= 0 | -0.389 ns on 27 of 17,879 endpoints | -3.095 ns on one net (next -0.115 ns) |
| Hold, every mode and corner | slack >= 0 | met (+0.054 ns at fast, flow) | met (+0.051 ns at fast, flow) |
| Moments bit-exact to the reference model | every gate | 11 of 11 runs on RTL and both netlists | same RTL and logic |
| Throughput (bench_cycles_per_gate) | at most 532 cycles | 390 | same RTL |
| Latency (bench_max_latency_cycles) | at most 800 cycles | 635 in the workload, 711 over all runs | same RTL |
| Cells (synthesis, buffers and ties aside) | about 32,000 planned, 96,000 at sign-off | 74,253 | same netlist |
| Die area | at most 3,078,000 and 2,806,200 um2 | 2004.00 x 1542.24 um, 3,090,649 um2, over (fixed since at 2000.64 x 1538.46) | 1826.88 x 1542.24 um, over (fixed since at 1824.00 x 1538.46) |
| Utilization | 50% and 55% at the start | 50.0% at the floorplan, 61.4% routed | 55.0% at the floorplan, 68.0% routed |
| Clock-pin slew at typical | at most 150 ps | 183 ps on 2 of 8,774 pins | 371 ps on 4 pins; port register skew 0.707 ns (limit 0.5) |
| Slew, load and fanout | the kit's limits | SRAM pins clean (largest A_DOUT load 21 fF); 3 clock tree roots over the fanout limit of 8 | SRAM pins clean (25 fF) |
| Static IR drop | at most 3% per rail | 0.19% (2.2 mV) | pass |
| Routing, antennas, DRC, LVS | clean | 0 router violations, 0 DRC markers, antennas and LVS pass | 0 router violations, antennas and LVS pass |
| Power on the sustained workload | | 52.2 mW | 55.4 mW |
| Register clock skew (the flow's target) | at most 0.3 ns | clk 0.573 ns, pclk 0.211 ns (slow) | clk 1.015 ns, pclk 0.155 ns (slow) |
| Netlist logic, ports and pin order against the base's final layout | kept | | pass (sign-off's frozen check) |
| Pins against the base | only the east edge moves | | pass: west, north and south pins unchanged, 78 east pins 177.12 um west in order and pitch (runs/compare_pins.txt) |

The RTL change after freeze, the power unit's input register and the notch decode a cycle
ahead, closed the two setup paths of signoff-2 and signoff-3, and the SRAM pin cells closed the
electrical misses at the SRAMs. signoff-4 still misses setup on other paths, the clock-pin slew
on two pins, the fanout limit at three clock tree roots and the die area goal, and the narrow
revision misses setup on one detoured net. The causes of the die area, the slew of the routed
wires and the fanout misses are fixed on the main line after 8c76010 and have not yet been
through a release run; place-7 took that flow through global routing only. signoff/pending
lists every open item with its figure.

RTL freeze is declared again at commit ea141bd. The release timing reports of signoff-2 and
signoff-3 called for it (runs/signoff_second.rst, runs/signoff_third.rst), and
doc/design_review.rst records its review. From here on an RTL change needs a reason from a
report, a review or a failing test.

The block is flat, so there is no hierarchy to time flat. Coverage and the mutant bars pass in
CI; the six surviving mutants are explained in runs/mutants.rst, and the FFT unit testbench
exercises the hold branches that the top level never reaches.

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
| `make signoff` | both revisions: the whole flow to GDS with the ECO rounds, the hand-off views and their check, the floorplan check and the project's own scripts (scan shift through every chain, unknown control outputs after reset, outline, strip, channel density, clock skew and TopMetal2 measurements, clock report), then `signoff run` on both configurations and the pin comparison; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and `SIGNOFF_FLAGS=--release` applies the release bars, in runs of their own, since the command refuses both at once |
| `make place REVISION=narrow` | any stage of the narrow revision, into `build/fonyod_mep_narrow/` |
| `make views` | LEF, Liberty at three corners, netlists, SPEF, SDC and the pin list from the routed database, into `build/fonyod_mep/views/` (or the narrow folder) |
| `make compare-pins` | compares the pins and outlines of the two routed layouts |
| `make clock-report` | insertion delay, skew and slew of the final clock trees at slow, typical and fast |
| `make area-account` | the cell area that each stage added, by class |
| `make unit-fft` | the FFT unit testbench, which holds the last stage |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` from the reference model |

Every stage reruns when the content of its inputs changes. `THREADS` (default 4) sets the thread
count of every OpenROAD run, which makes runs repeat exactly.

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
