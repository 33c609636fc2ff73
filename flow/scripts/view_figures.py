#!/usr/bin/env python3
"""Port-timing figures of the Liberty views, for the integration notes.

Usage: view_figures.py VIEWS_DIR DESIGN

Reads DESIGN_<corner>.lib at slow, typical and fast in VIEWS_DIR and prints,
as a reStructuredText list-table body, the clock insertion delays that the
models give (min_clock_tree_path and max_clock_tree_path, the smaller and the
larger of rise and fall), the clock-to-output delay of mom_power[0] into
20 fF (the larger of rise and fall, linear between the table's loads), and
the setup and hold of dwell_i[0] (the larger of rise and fall). Fails on a
missing file, pin or arc.
"""

import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LOAD_PF = 0.020


def pin_block(text, pin):
    """The text of one pin group, up to the next pin group."""
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise SystemExit("view_figures: pin %s missing" % pin)
    end = text.find("pin(", start + 5)
    return text[start:end if end > 0 else len(text)]


def arcs(block, own):
    """Each timing group of a pin as (related pin, timing type, body). A
    clock-tree path has no related pin and counts as the pin's own."""
    found = []
    for part in block.split("timing()")[1:]:
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', part)
        kind = re.search(r"timing_type\s*:\s*(\w+)", part)
        if not kind:
            raise SystemExit("view_figures: unparsed timing group: %s" % part[:80])
        found.append((related.group(1) if related else own, kind.group(1), part))
    return found


def table(body, name):
    """index_1 and values of one table in a timing group."""
    match = re.search(name + r"\(\w+\)\s*\{(.*?)\}", body, re.S)
    if not match:
        raise SystemExit("view_figures: table %s missing" % name)
    inner = match.group(1)
    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', inner).group(1).split(",")]
    index = re.search(r'index_1\("([^"]+)"\)', inner)
    loads = [float(v) for v in index.group(1).split(",")] if index else None
    return loads, values


def at_load(loads, values, load):
    if loads is None:
        return values[0]
    for i in range(len(loads) - 1):
        if loads[i] <= load <= loads[i + 1]:
            frac = (load - loads[i]) / (loads[i + 1] - loads[i])
            return values[i] + frac * (values[i + 1] - values[i])
    raise SystemExit("view_figures: load %g pF outside the table" % load)


def arc(block, related, kind):
    own = re.match(r'pin\("([^"]+)"\)', block).group(1)
    for rel, knd, body in arcs(block, own):
        if rel == related and knd == kind:
            return body
    raise SystemExit("view_figures: no %s arc from %s" % (kind, related))


def figures(path):
    text = open(path).read()
    out = {}
    for clock in ("clk", "pclk"):
        block = pin_block(text, clock)
        low = min(table(arc(block, clock, "min_clock_tree_path"), n)[1][0] for n in ("cell_rise", "cell_fall"))
        high = max(table(arc(block, clock, "max_clock_tree_path"), n)[1][0] for n in ("cell_rise", "cell_fall"))
        out[clock] = "%.2f to %.2f" % (low, high)
    body = arc(pin_block(text, "mom_power[0]"), "clk", "rising_edge")
    out["c2q"] = "%.2f" % max(at_load(*table(body, n), LOAD_PF) for n in ("cell_rise", "cell_fall"))
    block = pin_block(text, "dwell_i[0]")
    setup = max(table(arc(block, "clk", "setup_rising"), n)[1][0] for n in ("rise_constraint", "fall_constraint"))
    hold = max(table(arc(block, "clk", "hold_rising"), n)[1][0] for n in ("rise_constraint", "fall_constraint"))
    out["dwell"] = "%.2f, %.2f" % (setup, hold)
    return out


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    views, design = sys.argv[1:]
    columns = [figures("%s/%s_%s.lib" % (views, design, corner)) for corner in CORNERS]
    rows = [
        ("``clk`` insertion delay, min to max", "clk"),
        ("``pclk`` insertion delay, min to max", "pclk"),
        ("``clk`` to ``mom_power[0]`` at 20 fF", "c2q"),
        ("``dwell_i[0]`` setup, hold", "dwell"),
    ]
    for label, key in rows:
        print("   * - %s" % label)
        for column in columns:
            print("     - %s" % column[key])


if __name__ == "__main__":
    main()
