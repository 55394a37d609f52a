#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_taps.py
# Supply tap points of the chip's grid, from the DEF
# ----------------------------------------------------------------------
"""Usage: power_taps.py LAYOUT.def [DRAFT.toml] [--settings flow/settings.tcl]

Prints the [power] sources of sign-off: three VDD and three VSS taps on each of the north and south
core edges, and fails unless each lies on a TopMetal1 wire of its own net. The die and the core edges
come from the DEF, the taps' offset from the settings. With DRAFT.toml, the sources replace that file's
[power] sources, or are added to it.
"""

import argparse
import re
import sys

LAYER = "TopMetal1"
CENTERS = (1 / 6, 1 / 2, 5 / 6)


def read_def(path):
    units = 1000
    die = None
    rows = []
    shapes = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] == "ROW":
            rows.append((int(words[3]) / units, int(words[4]) / units))
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special:
            if words[0] == "-":
                net = words[1]
            if net not in shapes:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) (\d+)[^(]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
                layer, width, x1, y1, x2, y2 = match.groups()
                if layer != LAYER:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / units / 2
                xs = sorted((int(x1) / units, int(x2) / units))
                ys = sorted((int(y1) / units, int(y2) / units))
                shapes[net].append((xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))
            for match in re.finditer(r"RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
                layer, x1, y1, x2, y2 = match.groups()
                if layer == LAYER:
                    shapes[net].append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
    if die is None or not rows:
        sys.exit("power_taps: %s has no die area or no rows" % path)
    return die, rows, shapes


def read_tap_offset(path):
    for line in open(path):
        match = re.match(r"\s*set\s+supply_tap_offset\s+(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit("power_taps: no supply_tap_offset in %s" % path)


# The rows span the core; the top row's height is the step between two rows
def tap_points(die, rows, offset):
    width = die[2] - die[0]
    heights = sorted({y for _, y in rows})
    steps = [high - low for low, high in zip(heights, heights[1:])]
    if not steps:
        sys.exit("power_taps: fewer than two rows")
    south = heights[0]
    north = heights[-1] + min(steps)
    points = {"VDD": [], "VSS": []}
    for y in (north, south):
        for share in CENTERS:
            center = die[0] + share * width
            points["VDD"].append((round(center - offset, 3), round(y, 3)))
            points["VSS"].append((round(center + offset, 3), round(y, 3)))
    return points


def covered(point, boxes):
    x, y = point
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def toml_lines(points):
    lines = []
    for net in ("VDD", "VSS"):
        entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points[net])
        lines.append("sources.%s = [%s]" % (net, entries))
    return lines


def write_draft(path, lines):
    try:
        text = open(path).read()
    except FileNotFoundError:
        text = ""
    text = re.sub(r"(?m)^sources\.(VDD|VSS) = .*\n", "", text)
    if re.search(r"(?m)^\[power\]\s*$", text):
        text = re.sub(r"(?m)^\[power\]\s*\n", "[power]\n" + "\n".join(lines) + "\n", text, count=1)
    else:
        text = (text.rstrip("\n") + "\n\n" if text else "") + "[power]\n" + "\n".join(lines) + "\n"
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("layout")
    parser.add_argument("draft", nargs="?")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    die, rows, shapes = read_def(arguments.layout)
    points = tap_points(die, rows, read_tap_offset(arguments.settings))
    missing = [(net, point) for net in points for point in points[net] if not covered(point, shapes[net])]
    for net, (x, y) in missing:
        print("FAIL %s tap at (%.3f, %.3f) lies on no %s wire of %s" % (net, x, y, LAYER, net))
    lines = toml_lines(points)
    print("\n".join(lines))
    if missing:
        sys.exit(1)
    if arguments.draft:
        write_draft(arguments.draft, lines)


if __name__ == "__main__":
    main()
