#!/usr/bin/env python3
# ======================================================================
# ir_map.py
# Picture of one rail's static drop
# ======================================================================
"""Usage: ir_map.py NET.voltage.csv DIE_WIDTH DIE_HEIGHT SUPPLY_V OUT.png

Reads the node voltages that the sign-off's drop analysis writes for one rail and draws the worst drop
in each 5 um bin over the die, from blue (no drop) to red (the rail's worst), with the worst node
marked white. Prints the worst drop and where it lies."""

import csv
import struct
import sys
import zlib

BIN_UM = 5.0


def color(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    weight = position - low
    return tuple(int(a + (b - a) * weight) for a, b in zip(stops[low], stops[high]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, die_width, die_height, supply, out_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), \
        float(sys.argv[4]), sys.argv[5]

    # drop of each node: VDD nodes sag below the supply, VSS nodes rise above zero
    nodes = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            x, y, volts = float(record["X location"]), float(record["Y location"]), float(record["Voltage"])
            drop = supply - volts if volts > supply / 2 else volts
            nodes.append((x, y, drop))
    if not nodes:
        sys.exit("no nodes in %s" % path)

    columns = int(die_width / BIN_UM) + 1
    lines = int(die_height / BIN_UM) + 1
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in nodes:
        column = min(max(int(x / BIN_UM), 0), columns - 1)
        line = min(max(int(y / BIN_UM), 0), lines - 1)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    worst_x, worst_y, worst = max(nodes, key=lambda node: node[2])

    # picture rows run north to south
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = grid[line][column]
            row.extend((24, 24, 24) if value is None else color(value / worst if worst > 0 else 0.0))
        rows.append(row)
    mark_line = lines - 1 - min(int(worst_y / BIN_UM), lines - 1)
    mark_column = min(int(worst_x / BIN_UM), columns - 1)
    for line in range(max(mark_line - 2, 0), min(mark_line + 3, lines)):
        for column in range(max(mark_column - 2, 0), min(mark_column + 3, columns)):
            rows[line][3 * column:3 * column + 3] = [255, 255, 255]
    write_png(out_path, columns, lines, rows)

    print("%s: worst drop %.2f mV (%.3f %% of %.2f V) at (%.1f, %.1f) um, %d nodes" % (
        path, worst * 1000.0, 100.0 * worst / supply, supply, worst_x, worst_y, len(nodes)))


if __name__ == "__main__":
    main()
