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

*Base: final layout of release run signoff-5. Narrow: final layout of release run signoff-6
(runs/runs.rst). Working banks along the north and south edges, the dwell
pair at the west, the spectrum pair at the east. The base keeps the east strip free; the narrow
revision is 176.64 um narrower, and its spectrum pair moves west with the edge.*

## Targets and results

The design is not signed off. The base's figures come from release run signoff-5, `make signoff`
in a clean clone of commit 30f1e0f followed by `signoff run --record` on the base's final layout
(runs/signoff_fifth.rst), and the narrow revision's from release run signoff-6, a clean clone of
4c2e27e (runs/signoff_sixth.rst). The base's verdict is SIGNOFF FAIL with one measured miss: 25 checks
passed, DRC, LVS, equivalence, gate-level simulation and mutants among them; electrical failed on
the root of the pclk register tree, which drives 32 loads against the kit's limit of 8; slack,
clocks and the die area goal passed every measured item and failed only because their pending
rows named misses that no longer occur; record failed because the figures moved from
signoff-4's and was renewed by the record run. The narrow revision was not laid out in
signoff-5: its first global route overflowed, so every layout check of its sign-off failed on
missing files, and the pin comparison did not run.

| Target | Limit | Base (signoff-5) | Narrow (signoff-6) |
|---|---|---|---|
| clk, setup at slow corner with OCV | 7.5 ns, slack >= 0 | +0.024 ns | -1.315 ns on 19 endpoints (butterfly multiplier) |
| Hold, every mode and corner | slack >= 0 | +0.054 ns at fast | met |
| Moments bit-exact to the reference model | every gate | 11 of 11 runs on RTL and both netlists | same RTL and logic |
| Throughput (bench_cycles_per_gate) | at most 532 cycles | 390 | same RTL |
| Latency (bench_max_latency_cycles) | at most 800 cycles | 635 in the workload, 711 over all runs | same RTL |
| Cells (synthesis, buffers and ties aside) | about 32,000 planned, 96,000 at sign-off | 75,247 | same netlist |
| Die area | at most 3,078,000 and 2,806,200 um2 | 2000.64 x 1538.46 um, 3,077,900 um2 | 1824.00 x 1538.46 um, pass |
| Utilization | 50% and 55% at the start | 50.2% at the floorplan, 64.4% routed | 55.2% at the floorplan |
| Clock-pin slew at typical | at most 150 ps | 49 ps, no pin over; clk port register skew 0.209 ns (limit 0.5) | pass |
| Slew, load and fanout | the kit's limits | fanout 32 at `clkbuf_0_pclk_regs` (limit 8), fixed in the flow since a01b798; every other pin within its limits | pass |
| Static IR drop | at most 3% per rail | 0.23% (2.8 mV) | pass |
| Routing, antennas, DRC, LVS | clean | 0 router violations, DRC, antennas and LVS pass | pass |
| Power on the sustained workload | | 64.7 mW (signoff-4: 52.2) | not read |
| Register clock skew (the flow's target) | at most 0.3 ns | clk 0.511 ns, pclk 0.295 ns (slow) | not read |
| Netlist logic, ports and pin order against the base's final layout | kept | | fails: scan inputs of 8,263 registers differ (own chain order, taken back in f2a6daf) |
| Pins against the base | only the east edge moves | | pass (runs/compare_pins.txt) |

Release run signoff-6 (clean clone of 4c2e27e, runs/signoff_sixth.rst) carried the changes
below up to the pending rows; its base sign-off run, made as soon as the base was built, gives
SIGNOFF FAIL with 28 checks passed, electrical, clocks and the die goal among them, and two
failed: slack, -0.171 ns on one endpoint (the FFT shift register to `power_lower[30]`), and the
record comparison with signoff-5's figures. The base column above stays signoff-5's, whose base
met setup. signoff-6's narrow revision gives SIGNOFF FAIL with 26 checks passed and frozen,
slack, clocks, electrical and record failed; clocks and electrical only on stale pending rows,
frozen on the scan order that f2a6daf takes back.

signoff-5 closed setup, the clock-pin slew and the die area goal of the base at their causes:
the landing flops are held in their fence while the placer runs, each register that the tree
builder left on a branching clock net gets a leaf buffer, setup repair on the global routes
may buffer and its buffer chains are taken out, and the core is fixed. Since 30f1e0f the flow
splits any clock net over the fanout limit (a01b798), scales its wire estimates to the corners
as sign-off does (ce2d99c), stitches the narrow revision's scan chains by its own placement
(ffddfba, taken back after signoff-6's narrow layout failed the frozen logic check on 8,263
registers' scan inputs) and moves the narrow revision's spectrum pair west with the edge
(fb12dbe), all in signoff-6, and keeps the ECO round that misses least (2641ef8), which no
release run has had. signoff/pending lists every open item with its figure.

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
| `make place REVISION=narrow` | any stage of the narrow revision, into `build/fonyod_mep_narrow/`; its scan chains are stitched in the base's order, which sign-off's frozen check holds |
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
