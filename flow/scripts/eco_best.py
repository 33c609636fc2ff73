#!/usr/bin/env python3
"""Choose the ECO round whose layout becomes the final one.

Each round N writes reports/eco_N_figures.txt with the extracted figures of
its input (setup WNS and hold WNS in seconds, the count of slew,
capacitance and fanout violations, the count of clock pins over the
clock report's slew limit at the slow corner, and the larger register skew
of the two clocks at the slow corner in ns): round 1's input is the routed layout,
round N's is eco_{N-1}. A round that ends stalled or clean writes its input
again, so its figures are those of its own output. The choice is the
measured layout with the fewest misses: hold met first, then the least
setup miss, then the fewest electrical violations, then the fewest clock
pins over the slew limit, then the least register skew over the
specification's budget of 0.3 ns (Clock budgets); the last round's output
when that round repaired and was never measured is taken only when no
measured layout meets setup and hold. In signoff-6 the rounds measured
-0.090 ns after round 1 and -0.171 ns after round 2, and the loop kept the
second. When round N failed (status failed), the choice is the best of the
layouts that the figures files of rounds 2 to N measured, with eco_{N-1}
taken as above when round N did not measure it.

Usage: eco_best.py BUILD_DIR LAST_ROUND LAST_STATUS
Prints the stem of the chosen layout (eco_N). Fails on a missing or
unparsed figures file.
"""
import os
import sys

# Register skew of each clock, in ns (Specification, Clock budgets)
SKEW_BUDGET = 0.3


def read_figures(path):
    with open(path) as handle:
        fields = handle.read().split()
    if len(fields) != 5:
        raise SystemExit(f"eco_best: {path} has {len(fields)} fields, expected 5")
    try:
        return float(fields[0]), float(fields[1]), int(fields[2]), int(fields[3]), float(fields[4])
    except ValueError:
        raise SystemExit(f"eco_best: {path} is not setup, hold, two counts and a skew: {' '.join(fields)}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    build, last, status = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    if last < 1 or status not in ("repaired", "stalled", "clean", "failed"):
        raise SystemExit(f"eco_best: round {last} with status {status} is not understood")
    reports = os.path.join(build, "reports")
    measured = {}
    for round_ in range(2, last + 1):
        path = os.path.join(reports, f"eco_{round_}_figures.txt")
        if status == "failed" and round_ == last and not os.path.exists(path):
            continue
        measured[f"eco_{round_ - 1}"] = read_figures(path)
    if status in ("stalled", "clean"):
        measured[f"eco_{last}"] = read_figures(os.path.join(reports, f"eco_{last}_figures.txt"))

    def misses(figures):
        setup, hold, electrical, clock_over, skew = figures
        return (hold < 0.0, min(setup, 0.0) * -1.0, electrical, clock_over, max(skew - SKEW_BUDGET, 0.0))

    # The newest output that no round measured: that of the last round when
    # it repaired, that of the round before a failed round when the failed
    # round did not measure it
    unmeasured = None
    if status == "repaired":
        unmeasured = f"eco_{last}"
    elif status == "failed" and last > 1 and f"eco_{last - 1}" not in measured:
        unmeasured = f"eco_{last - 1}"
    if unmeasured:
        met = [stem for stem, figures in measured.items() if figures[0] >= 0.0 and figures[1] >= 0.0]
        if not met:
            print(unmeasured)
            return
    if not measured:
        raise SystemExit("eco_best: no ECO layout was measured")
    best = min(measured, key=lambda stem: (misses(measured[stem]), -int(stem.split("_")[1])))
    print(best)


if __name__ == "__main__":
    main()
