# Fonyod-MEP

Fonyod-MEP is the adaptive clutter-filtering moment estimator of a dual-polarization X-band
weather radar processor. It takes range gates of 64 complex pulses from the corner-turn
controller, windows them, forms a 64-bin Doppler spectrum, removes ground clutter around zero
velocity with an iterative Gaussian fit in the log domain, and returns power, mean velocity,
spectrum width and removed clutter power for every gate. It is one flat block, `fonyod_mep`, in
IHP SG13G2 at 133 MHz, with eight 256x32 single-port SRAMs.

![Routed layout](runs/route.png)

*Routed layout of run signoff-2 (runs/runs.rst): working banks along the north and south edges,
the dwell pair at the west, the spectrum pair at the east, and the east strip free of macros.*

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk, setup at slow corner with OCV | 7.5 ns, slack >= 0 | -0.276 ns on 19 of 17,715 endpoints (+0.011 ns at placement, goal there -0.375 ns) | signoff-2, place-5 |
| Hold, every mode and corner | slack >= 0 | +0.049 ns (fast corner) | signoff-2 |
| Moments bit-exact to the reference model | every gate | every gate of 11 of 11 runs, on RTL and both netlists | signoff-2 |
| Throughput (bench_cycles_per_gate) | at most 532 cycles | 389 | signoff-2 |
| Latency (bench_max_latency_cycles) | at most 800 cycles | 634 in the workload, 710 over all runs | signoff-2 |
| Cells (synthesis, buffers and ties aside) | about 32,000 planned, 96,000 at sign-off | 74,275 (75,187 at the first synthesis) | signoff-2 |
| Die aspect | 1.3 : 1 | 1.3004 (2000.64 x 1538.46 um) | signoff-2 |
| Utilization | 50% at the start | 50.0% at the floorplan, 64.4% routed | signoff-2 |
| Clock-pin slew at typical | at most 150 ps | 187 ps on 2 of 8,692 pins | signoff-2 |
| Slew, load and fanout | the kit's limits | SRAM A_DIN slew up to 0.89 ns (0.595), A_DOUT load up to 98 fF (64) | signoff-2 |
| Static IR drop | at most 3% per rail | 0.56% (6.8 mV) | signoff-2 |
| Routing, antennas, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | signoff-2 |
| Power on the sustained workload | | 65.8 mW | signoff-2 |
| Register clock skew (the flow's target) | at most 0.3 ns | clk 0.498 ns, pclk 0.039 ns (slow corner) | signoff-2 |

The design is not signed off. The release run signoff-2 (`make signoff` from a clean clone,
runs/signoff_second.rst) built the GDS and the hand-off views and passed the bench, gate-level
simulation, equivalence, DRC, LVS, antennas, IR drop, power and hold. Setup misses by 0.276 ns
on 19 endpoints, two clock pins and some SRAM pins break their slew and load limits, and
signoff/pending lists each with its figure. The crossings and record failures of that run were
mended in the sign-off configuration afterwards. A second ECO on the same routed layout (signoff-3,
runs/signoff_third.rst) brought the flow's timing into agreement with sign-off's and passed the
crossings check, but read -0.336 ns and broke the antenna rule on one rerouted net, which the ECO
now repairs. The cell count is 2.3 times the planned 32,000,
because the fit and the lag-1 products are kept at full width (runs/fit_lanes.rst); the
sign-off size bar of 96,000 cells is met.

RTL freeze is declared at commit b04824e, the last change to `rtl/`. The misses of the release
runs since then (signoff-1 and signoff-2) came from the flow and were fixed there
(runs/place_fourth.rst, runs/route_second.rst), so none called for an RTL change. From here on
an RTL change needs a reason from a report, a review or a failing test.

The block is flat, so there is no hierarchy to time flat. Coverage (99.6% of lines, 99.0% of
branches) and the mutant bars pass (28 of 30 and 16 of 20 caught); the six surviving mutants
are explained in runs/mutants.rst. These figures come from the CI check of the commit that
records them.

The narrow revision (`REVISION=narrow`) has its outline, floorplan check and pin comparison,
and has been taken through placement only. It waits for its locked limits.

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
| `make test` | the CI test: sign-off of lock, design, testbench and mutants, the flow through placement with its checks, and the sign-off tool's early check on the placed database |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/fonyod_mep/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the whole flow to GDS with the timing ECO, the hand-off views and their check, the floorplan check and the project's own scripts (scan shift through every chain, unknown control outputs after reset, outline, strip, channel density, clock skew and TopMetal2 measurements), then the full `signoff run`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | LEF, Liberty at three corners, netlists, SPEF, SDC and the pin list from the routed database, into `build/fonyod_mep/views/` |
| `make compare-pins` | compares the pin lists of the base and narrow floorplans |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` from the reference model |

Every stage reruns when the content of its inputs changes. `THREADS` (default 4) sets the thread
count of every OpenROAD run, which makes runs repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test inputs and expected moments, and damaged floorplans for the floorplan check |
| `constraints/` | SDC by mode (functional, scan shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, run records and the layout picture |
