#!/usr/bin/env python3
# Power by instance class

import argparse
import math
import sys

POWERS = ("internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("tree_buffers", "dummy_loads", "clock_gates", "registers", "srams", "other")
TREE_PREFIXES = ("clkbuf_", "delaybuf_", "clock_pin_buffer_", "clock_reach_buffer_",
                 "clock_split_buffer_", "sram_clock_buffer_", "clock_tree_")
SHOWN = 10

report = []


def say(line):
    print(line)
    report.append(line)


def finish(arguments, status):
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join(report) + "\n")
        print("power: report in %s" % arguments.out)
    sys.exit(status)


def fail(arguments, what, text):
    say("FAIL %s: %s" % (what, text))
    finish(arguments, 1)


# Names go first: a tree or dummy load name on a cell other than a buffer or
# inverter fits no class, whatever that cell would otherwise make it.
def class_of(name, cell):
    buffer = cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))
    if name.startswith(TREE_PREFIXES):
        return "tree_buffers" if buffer else None
    if name.startswith("clkload"):
        return "dummy_loads" if buffer else None
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "clock_gates"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll")):
        return "registers"
    if cell.startswith("RM_IHPSG13_"):
        return "srams"
    if cell.startswith("sg13g2_"):
        return "other"
    return None


def read_sums(arguments):
    path = arguments.list
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(arguments, "list", "cannot read %s: %s" % (path, error.strerror))
    if len(lines) < 2:
        fail(arguments, "list", "%s lists no instances" % path)

    # Find the columns
    header = lines[0].split("\t")
    columns = {}
    for name in ("instance", "cell") + POWERS:
        if name not in header:
            fail(arguments, "column", "%s has no column %s" % (path, name))
        columns[name] = header.index(name)

    # Sum each row into its class
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    unclassed = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(arguments, "row", "%s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
        values = []
        for name in POWERS:
            text = fields[columns[name]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                fail(arguments, "number", "%s line %d has '%s' under %s" % (path, number, text, name))
            values.append(value)
        instance, cell = fields[columns["instance"]], fields[columns["cell"]]
        group = class_of(instance, cell)
        if group is None:
            unclassed.append("%s %s" % (instance, cell))
            continue
        sums[group][0] += 1
        for index, value in enumerate(values, start=1):
            sums[group][index] += value

    print("power: %d instances from %s" % (len(lines) - 1, path))
    for text in unclassed[:SHOWN]:
        say("FAIL class: %s fits no class" % text)
    if len(unclassed) > SHOWN:
        say("FAIL class: %d more instances fit no class" % (len(unclassed) - SHOWN))
    if unclassed:
        finish(arguments, 1)
    return sums


def row(name, counts):
    return "%-14s %9d %12.3f %12.3f %12.3f %12.3f" % ((name, counts[0]) + tuple(value * 1e3 for value in counts[1:]))


def parse_limits(arguments):
    limits = []
    for text in arguments.limit_class:
        name, _, value = text.partition("=")
        if name not in CLASSES:
            fail(arguments, "limit", "%s is not a class of %s" % (name, ", ".join(CLASSES)))
        try:
            limits.append((name, float(value)))
        except ValueError:
            fail(arguments, "limit", "%s is not a limit in mW" % text)
    if arguments.limit_total is not None:
        limits.append(("total", arguments.limit_total))
    return limits


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power list by instance class.")
    parser.add_argument("list", help="instances.tsv written by the sign-off power step")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--limit-class", action="append", default=[], metavar="CLASS=MW")
    parser.add_argument("--limit-total", type=float, metavar="MW")
    arguments = parser.parse_args()
    limits = parse_limits(arguments)
    sums = read_sums(arguments)

    # Print the table
    total = [sum(counts[index] for counts in sums.values()) for index in range(5)]
    say("%-14s %9s %12s %12s %12s %12s" % ("class", "instances", "internal_mW", "switching_mW", "leakage_mW", "total_mW"))
    for name in CLASSES:
        say(row(name, sums[name]))
    say(row("total", total))
    say("PASS classes: every instance classed")

    # Check the limits
    status = 0
    for name, limit in limits:
        power = (total if name == "total" else sums[name])[4] * 1e3
        verdict = "PASS" if power <= limit else "FAIL"
        say("%s %s: %.3f mW, limit %g mW" % (verdict, name, power, limit))
        if verdict == "FAIL":
            status = 1
    finish(arguments, status)


if __name__ == "__main__":
    main()
