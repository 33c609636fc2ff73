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

*Final layouts of release run signoff-11 (runs/signoff_eleventh.rst). Working banks along the
north and south edges, the dwell pair at the west, the spectrum pair at the east. The base keeps
the east strip free; the narrow revision is 176.64 um narrower, and its spectrum pair moves west
with the edge.*

## Targets and results

The flow has changed since the layouts below. The tree stage now routes the layout globally once
the trees stand and sizes up, splits or repeats the driver of every clock pin whose slew on
those routes would exceed the limit, and the ECO feeds its slow tree pins in the same way
(specification, Clock trees). The first release run of that flow, signoff-12
(runs/signoff_twelfth.rst, one `make signoff` in a clean clone of commit 367b92d), did not
finish the base: its first ECO round stopped on a fault that commit dd984b4 mends, so the base
has no final layout and neither revision is signed off by that run. Its narrow revision reached
a worst tree-pin slew of 135, 95 and 86 ps at slow, typical and fast (none over 150 ps, against
282, 210 and 190 ps in signoff-11) and a latest clk register at 2.721 ns, with SIGNOFF FAIL on
the frozen check alone (the missing base layout), but its tree draws 14.13 mW, over the 14 mW
limit. The base's routed layout of that run, taken through the mended ECO in a scratch clone
(eco-9), reached 140, 96 and 86 ps and a tree of 14.53 mW. The buffers that the feeding adds
copy their drivers' `sg13g2_buf_16`, most on full-rate nets. No layout of the current flow is
signed off; the table gives signoff-11's.

The layouts below are those of run signoff-11 (runs/signoff_eleventh.rst), built by
`make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a clean clone of commit 8d731e8 on this
machine, whose clone was brought forward to commit 9923ea9 while the base was being routed,
before either ECO started. 9923ea9 changes only the ECO script and its description, so every
stage up to the routed layouts ran on 8d731e8's inputs and the ECO and all after it on
9923ea9's. The layouts hold the repair of the register file's deliveries and handshakes:
settings words are taken in passes from a scan position, so that a register rewritten faster
than one handshake no longer keeps the others out, CONTROL follows the words marked before its
latest write, a lost set is sent again on any status word loaded after the last set was
applied, and both held words load only out of their domain's reset. The flow times `presetn`
against `pclk`, maps the pclk logic in an ABC run of its own, guides the ECO's local two-pin
nets only, keeps the ECO's measured rounds when a later round fails, and balances the routed
clocks toward a fixed target (9923ea9; the ECO of signoff-10's narrow revision had chased a
later latest register every round and did not converge). The top-level make was stopped once
the base was built, and the sign-off runs ran as `make signoff-run-base` and
`make signoff-run-narrow` with `SIGNOFF_FLAGS=--record` in the same clone, the base's while
the narrow revision was still in its ECO. The base gives `SIGNOFF PASS fonyod_mep: 28 passed`
and the narrow revision `SIGNOFF PASS fonyod_mep_narrow: 29 passed`, its frozen check among
them. `signoff run --release` on the same layouts, in the same clone at commit 7f8580a, gives
`SIGNOFF PASS fonyod_mep: 29 passed` and `SIGNOFF PASS fonyod_mep_narrow: 30 passed`, its
record check comparing runs/signoff.csv. No release is declared: the run was not one
`make signoff` from a clean clone to its end, as said above, and the project's own items stay
open in signoff/pending, at both levels tree pins
over 150 ps (the base's worst is 343 ps at slow, the input of the window table's line repeater
at the end of a 570 um hub net, the narrow revision's 282 ps at the power unit's subtree) and
the clk insertion delay against its aim of 1.5 ns. `make clock-report` fails on those tree pins
at both levels.

Release 1.0 is commit 2628250, with release run signoff-8 (SIGNOFF PASS at both levels), and
its columns give signoff-8's figures. Release 1.1 (the clock trees, runs/signoff_ninth.rst) was
not declared; its layouts and those of signoff-10 (runs/signoff_tenth.rst) are superseded by
signoff-11's.

| Target | Limit | Base (signoff-11) | Narrow (signoff-11) | Base, 1.0 (signoff-8) | Narrow, 1.0 (signoff-8) |
|---|---|---|---|---|---|
| clk setup at slow with OCV | slack >= 0, flow aims at +0.1 ns | +0.121 ns | +0.072 ns | +0.005 ns | +0.045 ns |
| Hold, every mode and corner | slack >= 0 | +0.059 ns at fast | +0.051 ns at fast | +0.051 ns | +0.059 ns |
| Moments bit-exact, throughput, latency | every gate, 532 and 800 cycles | 12 of 12 runs pass on RTL and netlists, 390, 635 | 12 of 12 runs pass on RTL and netlists, 390, 635 | 11 of 11 runs, 390, 635 | the same |
| Settings delivery and handshakes (own) | each word within 0.1 + 38 x 0.22 us, the set within 10 us of `rst_n`, no held word changes under a waiting receiver | run `traffic` and `make unit-handshake` pass | the same RTL | not tested (these cases failed on release 1.0's RTL) | |
| clk register skew at slow (own) | at most 0.3 ns | 0.232 ns | 0.225 ns | 0.677 ns | 0.705 ns |
| pclk register skew at slow (own) | at most 0.3 ns | 0.132 ns | 0.166 ns | 0.243 ns | 0.180 ns |
| clk register insertion at slow (own) | aim 1.5 ns, well under 1.0's | 2.348 to 2.579 ns | 2.616 to 2.841 ns | 2.026 to 2.703 ns | 2.136 to 2.841 ns |
| Worst tree-pin slew, slow / typical / fast (own) | 150 ps at every corner | 343 / 259 / 244 ps, 3 pins over at slow | 282 / 210 / 190 ps, 6 pins over at slow | 200 ps at slow, 20 pins over | |
| Register clock-pin slew at typical (sign-off) | at most 150 ps | 80.9 ps | 106.2 ps | 55.8 ps | 45.9 ps |
| Port register skew on clk at slow (sign-off) | at most 0.5 ns | 0.075 ns | 0.085 ns | 0.309 ns | 0.199 ns |
| Clock-tree power at typical, sustained workload (own, from sign-off's list) | at most 14 mW | 13.68 mW | 13.93 mW | 27.2 mW | 27.9 mW |
| Total power (sign-off) | at most 53 mW | 49.0 mW | 49.6 mW | 64.9 mW | 65.6 mW |
| Cell area (sign-off), routed utilization (flow) | not above 1.0 | 1,406,590 um2, 62.9% | 1,415,490 um2, 69.5% | 1,466,570 um2, 65.0% | 1,479,580 um2, 72.0% |
| Static IR drop | at most 3% per rail | 0.21% | 0.21% | 0.21% | 0.24% |
| Electrical, routing, antennas, DRC, LVS | clean | pass | pass | pass | pass |
| Die area | 3,078,000 and 2,806,200 um2 | 2000.64 x 1538.46 um | 1824.00 x 1538.46 um | the same | the same |
| Netlist logic, ports and pin order against the base | kept | | pass | | pass |
| Pins against the base | only the east edge moves | | pass | | pass |

The tree figures marked "own" come from the flow's clock report and measurement on the final
layouts (`make clock-report`, `make measure-final`), the others from sign-off's record runs
(runs/signoff.csv) or, for the power classes, from `make power-classes` on their power lists.
The clock trees are described in the specification's Clock trees section, and runs
cts-15 to cts-21 (runs/clock_tree_second.rst) led to them.

Against release 1.0, signoff-11 closes the clk and pclk register skew at the slow corner, the
clock-tree power and the total power at both levels, with less cell area. The narrow
revision's tree power (13.93 mW) meets its 14 mW limit by 0.07 mW only, after 653 pads of the
ECO's balance, so a rebuild whose routed skew comes out wider may miss it. Open at both levels:
tree pins over 150 ps at every corner (a long hub net in the base, the power unit's subtree and
the filter's split level in the narrow revision) and the insertion delay.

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
| `make test` | the CI test: sign-off of lock, design, testbench, coverage and mutants, the FFT and handshake unit testbenches with their selftests, the flow through placement with its checks, and the sign-off tool's early check on the placed database |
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
