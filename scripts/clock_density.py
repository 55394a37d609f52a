#!/usr/bin/env python3
# ======================================================================
# clock_density.py
# Clock tree power density in bins, at the memories' pin sides
# ======================================================================
"""Usage: clock_density.py DEF INSTANCES.tsv LEF... [--bin UM] [--depth UM] [--count N]

Bins the clock buffers of a placed or routed DEF (cells named clkbuf* and clkload*) and their power from
a sign-off run's INSTANCES.tsv into square bins of BIN um over the die; the LEFs give the cells' and the memories' sizes. A memory's pin side is the strip
DEPTH um deep along the memory's pin edge, which faces the south for orientation N and the north for FS,
in bins of about BIN um that start at the memory's west edge and at its pin edge.
The bands are the rows between the memory tiers: band A between the two northern tiers, band B
between the two southern ones. The script prints the die's bins that stand highest above the mean of
their band, each memory's pin side (peak and mean density, buffers in its densest bin) and the peak and
mean over all pin sides."""

import csv
import re
import sys

from crossing_count import read_macro_sizes

BIN_UM = 20.0
DEPTH_UM = 60.0
COUNT = 8


def read_sizes(lefs):
    sizes = read_macro_sizes(lefs)
    if not sizes:
        sys.exit("clock density: no MACRO with a SIZE in %s" % " ".join(lefs))
    return sizes


def read_def(path):
    units, die, cells = None, None, {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = placement.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name.replace("\\", "")] = (master, float(x), float(y), orient)
    if units is None or die is None or not cells:
        sys.exit("clock density: %s lacks its units, die area or placed components" % path)
    width, height = die[2] / units, die[3] / units
    return width, height, {name: (master, x / units, y / units, orient)
                           for name, (master, x, y, orient) in cells.items()}


def read_power(path):
    power = {}
    with open(path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            power[record["instance"]] = float(record["total_w"])
    if not power:
        sys.exit("clock density: no instances in %s" % path)
    return power


def is_clock_buffer(name):
    return name.startswith("clkbuf") or name.startswith("clkload")


def main():
    arguments = sys.argv[1:]
    options = {"--bin": BIN_UM, "--depth": DEPTH_UM, "--count": COUNT}
    for option in list(options):
        if option in arguments:
            position = arguments.index(option)
            options[option] = float(arguments[position + 1])
            del arguments[position:position + 2]
    if len(arguments) < 3:
        sys.exit(__doc__)
    bin_um, depth_um, count = options["--bin"], options["--depth"], int(options["--count"])
    width, height, cells = read_def(arguments[0])
    power = read_power(arguments[1])
    sizes = read_sizes(arguments[2:])
    for name, (master, x, y, orient) in list(cells.items()):
        if is_clock_buffer(name):
            if master not in sizes:
                sys.exit("clock density: no LEF gives the size of %s" % master)
            cells[name] = (master, x + sizes[master][0] / 2, y + sizes[master][1] / 2, orient)

    # Memories and their pin strips
    memories = []
    for name, (master, x, y, orient) in sorted(cells.items()):
        if master not in sizes or not master.startswith("RM_"):
            continue
        size_x, size_y = sizes[master]
        if orient in ("N", "FN"):
            strip = (x, y - depth_um, x + size_x, y)
        elif orient in ("S", "FS"):
            strip = (x, y + size_y, x + size_x, y + size_y + depth_um)
        else:
            sys.exit("clock density: %s has orientation %s, whose pin side is not known" % (name, orient))
        memories.append((name, (x, y, x + size_x, y + size_y), strip))
    if len(memories) != 16:
        sys.exit("clock density: %d memories found, 16 expected" % len(memories))

    # Bands between the tiers: north of the die's middle the outer tier faces south (N) and the inner one
    # north (FS), south of it the inner tier faces south and the outer one north
    tiers = {"n_outer": [], "n_inner": [], "s_inner": [], "s_outer": []}
    for name, outline, strip in memories:
        north = outline[1] > height / 2
        faces_south = strip[3] <= outline[1]
        tiers[("n_" if north else "s_") + ("outer" if north == faces_south else "inner")].append(outline)
    if not all(tiers.values()):
        sys.exit("clock density: the memories do not stand in four tiers")
    bands = {"A": (max(outline[3] for outline in tiers["n_inner"]), min(outline[1] for outline in tiers["n_outer"])),
             "B": (max(outline[3] for outline in tiers["s_outer"]), min(outline[1] for outline in tiers["s_inner"]))}

    # Clock buffers into bins
    columns, rows = int(width / bin_um) + 1, int(height / bin_um) + 1
    bin_power = [[0.0] * columns for _ in range(rows)]
    bin_count = [[0] * columns for _ in range(rows)]
    buffers = 0
    total = 0.0
    for name, (master, x, y, orient) in cells.items():
        if not is_clock_buffer(name):
            continue
        if name not in power:
            sys.exit("clock density: clock buffer %s has no power in %s" % (name, arguments[1]))
        row, column = int(y / bin_um), int(x / bin_um)
        bin_power[row][column] += power[name]
        bin_count[row][column] += 1
        buffers += 1
        total += power[name]
    if not buffers:
        sys.exit("clock density: no clock buffer in %s" % arguments[0])
    area_mm2 = (bin_um * 1e-3) ** 2

    def density(row, column):
        return bin_power[row][column] * 1e3 / area_mm2

    def band_of(row):
        center = (row + 0.5) * bin_um
        for band, (low, high) in bands.items():
            if low <= center < high:
                return band
        return None

    # Band means over every bin of the band's rows
    band_mean = {}
    for band, (low, high) in bands.items():
        band_rows = [row for row in range(rows) if band_of(row) == band]
        values = [density(row, column) for row in band_rows for column in range(columns)]
        band_mean[band] = sum(values) / len(values)
    print("clock density: %d clock buffers, %.2f mW, bins of %.0f um, die %.1f x %.1f um"
          % (buffers, total * 1e3, bin_um, width, height))
    for band, (low, high) in sorted(bands.items()):
        print("clock density: band %s, y %.1f to %.1f um, mean %.2f mW/mm2" % (band, low, high, band_mean[band]))

    # Die's bins highest above their band
    ranked = []
    for row in range(rows):
        band = band_of(row)
        if band is None:
            continue
        for column in range(columns):
            ranked.append((density(row, column) - band_mean[band], row, column, band))
    ranked.sort(reverse=True)
    for excess, row, column, band in ranked[:count]:
        print("clock density: bin (%.0f, %.0f) um in band %s, %.1f mW/mm2, %.1f above the band, %d buffers"
              % (column * bin_um, row * bin_um, band, density(row, column), excess, bin_count[row][column]))

    # Each memory's pin side, in bins that start at the memory's west edge and at its pin edge
    buffer_places = [(x, y, power[name]) for name, (master, x, y, orient) in cells.items() if is_clock_buffer(name)]
    peaks, means = [], []
    for name, outline, strip in memories:
        strip_columns = max(1, int(round((strip[2] - strip[0]) / bin_um)))
        strip_rows = max(1, int(round((strip[3] - strip[1]) / bin_um)))
        step_x = (strip[2] - strip[0]) / strip_columns
        step_y = (strip[3] - strip[1]) / strip_rows
        strip_power = [[0.0] * strip_columns for _ in range(strip_rows)]
        strip_count = [[0] * strip_columns for _ in range(strip_rows)]
        for x, y, watts in buffer_places:
            if strip[0] <= x < strip[2] and strip[1] <= y < strip[3]:
                row, column = int((y - strip[1]) / step_y), int((x - strip[0]) / step_x)
                strip_power[row][column] += watts
                strip_count[row][column] += 1
        strip_area = step_x * step_y * 1e-6
        cells_in = [(strip_power[row][column] * 1e3 / strip_area, strip_count[row][column], row, column)
                    for row in range(strip_rows) for column in range(strip_columns)]
        top, top_count, top_row, top_column = max(cells_in)
        mean = sum(item[0] for item in cells_in) / len(cells_in)
        peaks.append((top, name))
        means.append(mean)
        print("clock density: pin side of %s, peak %.1f mW/mm2 at (%.0f, %.0f) um with %d buffers, mean %.1f mW/mm2"
              % (name, top, strip[0] + top_column * step_x, strip[1] + top_row * step_y, top_count, mean))
    peak, peak_name = max(peaks)
    print("clock density: pin sides, peak %.1f mW/mm2 (%s), mean %.1f mW/mm2"
          % (peak, peak_name, sum(means) / len(means)))


if __name__ == "__main__":
    main()
