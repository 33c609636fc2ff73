#!/usr/bin/env python3
# Pin comparison of the base and narrow outlines

import argparse
import csv
import sys

# Half a database unit, in um
TOLERANCE = 0.0005
SHOWN = 6


def read_rows(path):
    try:
        with open(path, newline="") as file:
            return list(csv.DictReader(file))
    except OSError as error:
        sys.exit("pins: cannot read %s: %s" % (path, error.strerror))


def number(path, row, key):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        sys.exit("pins: %s has no number under %s in %s" % (path, key, row))


def read_pins(path):
    pins = {}
    for row in read_rows(path):
        name = row.get("pin")
        if not name:
            sys.exit("pins: %s has a row without a pin name" % path)
        if name in pins:
            sys.exit("pins: %s lists %s twice" % (path, name))
        pins[name] = {
            "direction": row.get("direction"),
            "edge": row.get("edge"),
            "layer": row.get("layer"),
            "x": number(path, row, "x_um"),
            "y": number(path, row, "y_um"),
            "width": number(path, row, "width_um"),
            "height": number(path, row, "height_um"),
        }
    print("pins: %d pins from %s" % (len(pins), path))
    return pins


def read_outline(path):
    rows = read_rows(path)
    if len(rows) != 1:
        sys.exit("pins: %s holds %d outlines, not one" % (path, len(rows)))
    row = rows[0]
    outline = {
        "revision": row.get("revision") or "unknown",
        "width": number(path, row, "die_width_um"),
        "height": number(path, row, "die_height_um"),
        "strip": number(path, row, "strip_width_um") if row.get("strip_width_um") else None,
    }
    print("pins: %s outline %.4f x %.4f um from %s" % (outline["revision"], outline["width"], outline["height"], path))
    return outline


def same(first, second):
    return abs(first - second) <= TOLERANCE


def shown(items):
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += " and %d more" % (len(items) - SHOWN)
    return text


def place(pin):
    return "%s %.4f x %.4f at (%.4f, %.4f)" % (pin["layer"], pin["width"], pin["height"], pin["x"], pin["y"])


def same_shape(first, second):
    return (first["layer"] == second["layer"] and same(first["width"], second["width"])
            and same(first["height"], second["height"]))


def main():
    parser = argparse.ArgumentParser(description="Compare the base and narrow pin lists")
    parser.add_argument("base", help="pin list of the base outline")
    parser.add_argument("narrow", help="pin list of the narrow outline")
    parser.add_argument("--base-outline", required=True, help="die and strip of the base outline")
    parser.add_argument("--narrow-outline", required=True, help="die and strip of the narrow outline")
    arguments = parser.parse_args()

    base = read_pins(arguments.base)
    narrow = read_pins(arguments.narrow)
    base_outline = read_outline(arguments.base_outline)
    narrow_outline = read_outline(arguments.narrow_outline)
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            failures += 1

    # Outline, the base's less the strip at the east edge
    strip = narrow_outline["strip"]
    problems = []
    if narrow_outline["revision"] != "narrow":
        problems.append("the narrow list comes from a %s database" % narrow_outline["revision"])
    if base_outline["revision"] not in ("base", "unknown"):
        problems.append("the base list comes from a %s database" % base_outline["revision"])
    if strip is None or strip <= 0.0:
        problems.append("the narrow database records no strip width")
        strip = base_outline["width"] - narrow_outline["width"]
    elif base_outline["strip"] is not None and not same(base_outline["strip"], strip):
        problems.append("strip %.4f um in the base, %.4f um in the narrow" % (base_outline["strip"], strip))
    if not same(base_outline["height"], narrow_outline["height"]):
        problems.append("die height %.4f um, base %.4f um" % (narrow_outline["height"], base_outline["height"]))
    if not same(base_outline["width"] - narrow_outline["width"], strip):
        problems.append("die %.4f um narrower than the base, strip %.4f um" % (
            base_outline["width"] - narrow_outline["width"], strip))
    verdict("outline", not problems, shown(problems) or "narrow die %.4f x %.4f um, the base's less the %.4f um strip" % (
        narrow_outline["width"], narrow_outline["height"], strip))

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

    # West, north and south pins keep layer, shape and coordinates
    for edge in ("west", "north", "south"):
        names = [name for name in common if base[name]["edge"] == edge]
        moved = [
            "%s from %s to %s" % (name, place(base[name]), place(narrow[name]))
            for name in names
            if not same_shape(base[name], narrow[name])
            or not same(base[name]["x"], narrow[name]["x"])
            or not same(base[name]["y"], narrow[name]["y"])
        ]
        verdict("%s pins" % edge, bool(names) and not moved,
                shown(moved) if moved else "%d pins at their base layer, shape and coordinates" % len(names))

    # East pins keep layer, shape and height, and move west by the strip
    east = [name for name in common if base[name]["edge"] == "east" and narrow[name]["edge"] == "east"]
    if not east:
        verdict("east pins", False, "no east pin in both lists")
    else:
        moved = [
            "%s from %s to %s" % (name, place(base[name]), place(narrow[name]))
            for name in east
            if not same_shape(base[name], narrow[name])
            or not same(base[name]["y"], narrow[name]["y"])
            or not same(base[name]["x"] - narrow[name]["x"], strip)
        ]
        verdict("east pins", not moved, shown(moved) if moved else
                "%d pins moved west by the %.4f um strip at their base layer, shape and height" % (len(east), strip))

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
