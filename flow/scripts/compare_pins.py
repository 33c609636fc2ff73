#!/usr/bin/env python3
# Pin comparison of the base and narrow outlines

import argparse
import csv
import sys

# Half a database unit, in um
TOLERANCE = 0.0005
SHOWN = 6


def read_pins(path):
    pins = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            name = row["pin"]
            if name in pins:
                sys.exit("pins: %s lists %s twice" % (path, name))
            pins[name] = {
                "direction": row["direction"],
                "edge": row["edge"],
                "layer": row["layer"],
                "x": float(row["x_um"]),
                "y": float(row["y_um"]),
            }
    print("pins: %d pins from %s" % (len(pins), path))
    return pins


def same(first, second):
    return abs(first - second) <= TOLERANCE


def shown(items):
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += " and %d more" % (len(items) - SHOWN)
    return text


def place(pin):
    return "%s (%.4f, %.4f)" % (pin["layer"], pin["x"], pin["y"])


def main():
    parser = argparse.ArgumentParser(description="Compare the base and narrow pin lists")
    parser.add_argument("base", help="pin list of the base outline")
    parser.add_argument("narrow", help="pin list of the narrow outline")
    arguments = parser.parse_args()

    base = read_pins(arguments.base)
    narrow = read_pins(arguments.narrow)
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            failures += 1

    # Pin sets, directions and edges
    missing = sorted(set(base) - set(narrow))
    extra = sorted(set(narrow) - set(base))
    if missing or extra:
        detail = "narrow lacks %s, adds %s" % (shown(missing) or "none", shown(extra) or "none")
    else:
        detail = "%d pins in both" % len(base)
    verdict("pin set", not missing and not extra, detail)
    common = sorted(set(base) & set(narrow))
    changed = [
        "%s %s %s to %s %s" % (name, base[name]["direction"], base[name]["edge"],
                               narrow[name]["direction"], narrow[name]["edge"])
        for name in common
        if (base[name]["direction"], base[name]["edge"]) != (narrow[name]["direction"], narrow[name]["edge"])
    ]
    verdict("pin edges", not changed, shown(changed) or "every pin keeps its direction and edge")

    # West, north and south pins keep layer and coordinates
    for edge in ("west", "north", "south"):
        names = [name for name in common if base[name]["edge"] == edge]
        moved = [
            "%s from %s to %s" % (name, place(base[name]), place(narrow[name]))
            for name in names
            if base[name]["layer"] != narrow[name]["layer"]
            or not same(base[name]["x"], narrow[name]["x"])
            or not same(base[name]["y"], narrow[name]["y"])
        ]
        verdict("%s pins" % edge, bool(names) and not moved,
                shown(moved) if moved else "%d pins at their base layer and coordinates" % len(names))

    # East pins keep layer and height and sit on the narrow edge
    east = [name for name in common if base[name]["edge"] == "east" and narrow[name]["edge"] == "east"]
    if not east:
        verdict("east pins", False, "no east pin in both lists")
    else:
        moved = [
            "%s from %s to %s" % (name, place(base[name]), place(narrow[name]))
            for name in east
            if base[name]["layer"] != narrow[name]["layer"] or not same(base[name]["y"], narrow[name]["y"])
        ]
        base_edge = sorted({round(base[name]["x"], 4) for name in east})
        narrow_edge = sorted({round(narrow[name]["x"], 4) for name in east})
        if moved:
            detail = shown(moved)
        elif len(base_edge) != 1 or len(narrow_edge) != 1:
            detail = "east pins on more than one line, base x %s, narrow x %s" % (
                shown(["%.4f" % x for x in base_edge]), shown(["%.4f" % x for x in narrow_edge]))
        elif narrow_edge[0] >= base_edge[0]:
            detail = "narrow east pins at x %.4f, not west of the base's %.4f" % (narrow_edge[0], base_edge[0])
        else:
            detail = "%d pins moved west by %.4f um to x %.4f at their base layer and height" % (
                len(east), base_edge[0] - narrow_edge[0], narrow_edge[0])
        verdict("east pins", not moved and len(base_edge) == 1 and len(narrow_edge) == 1
                and narrow_edge[0] < base_edge[0], detail)

        # East order and pitch from south to north
        base_order = sorted(east, key=lambda name: base[name]["y"])
        narrow_order = sorted(east, key=lambda name: narrow[name]["y"])
        swapped = ["%d: %s became %s" % (index, first, second)
                   for index, (first, second) in enumerate(zip(base_order, narrow_order)) if first != second]
        verdict("east order", not swapped, shown(swapped) or "%s to %s as in the base" % (base_order[0], base_order[-1]))
        base_steps = [base[upper]["y"] - base[lower]["y"] for lower, upper in zip(base_order, base_order[1:])]
        narrow_steps = [narrow[upper]["y"] - narrow[lower]["y"] for lower, upper in zip(narrow_order, narrow_order[1:])]
        different = ["after %s %.4f, base %.4f" % (narrow_order[index], step, base_step)
                     for index, (step, base_step) in enumerate(zip(narrow_steps, base_steps)) if not same(step, base_step)]
        pitches = sorted({round(step, 4) for step in base_steps})
        verdict("east pitch", not different,
                shown(different) or "steps of %s um as in the base" % ", ".join("%.4f" % step for step in pitches))

    if failures:
        print("pins: %d failed" % failures)
        return 1
    print("pins: only the east edge moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
