#!/usr/bin/env python3
# ======================================================================
# ir_map.py
# Picture of one rail's static drop
# ======================================================================
"""Usage: ir_map.py NET.voltage.csv FINAL.def LIMITS.toml SUPPLY_V OUT.png MACRO.lef...

Draws the worst drop in each 4 um bin over the die from the node voltages of the sign-off's drop
analysis, with a scale in mV from no drop (blue) to the rail's worst (red), the supply taps of
[power.sources], the outline of each memory of the DEF with its unit and bank, and the worst node.
The drop of a VDD node is its sag below the supply, that of a VSS node its rise above zero. Prints
the worst drop and where it lies."""

import csv
import math
import os
import re
import sys
import tomllib

import numpy
import klayout.db as db
import klayout.lay as lay

from crossing_count import read_macro_sizes

PIXEL_UM = 4.0
TAP_UM = 13.0
COLUMNS = ("X location", "Y location", "Voltage")
RAILS = ("VDD", "VSS")
RAMP = numpy.array([(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]) / 255.0
EMPTY = (0.1, 0.1, 0.1)
MEMORY = re.compile(r"^u_([a-z_]+)\.(?:g_bank\\?\[|u_bank_)(\d+)")


def fail(message):
    print(f"ir map: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_nodes(path, supply):
    if not os.path.isfile(path):
        fail(f"no node voltages {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        nodes = numpy.array([[float(record[column]) for column in COLUMNS] for record in reader])
    if len(nodes) == 0:
        fail(f"no nodes in {path}")
    volts = nodes[:, 2]
    return nodes[:, 0], nodes[:, 1], numpy.where(volts > supply / 2, supply - volts, volts)


def read_layout(path, sizes):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    units, die, memories = None, None, []
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = re.match(r" - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                statement = ""
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x) / units, int(y) / units
                    memories.append((name, (x, y, x + width, y + height)))
    if die is None or not memories:
        fail(f"{path} has no die area or no memory of the given LEFs")
    return die, memories


def read_taps(path, die):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    taps = {}
    for net in RAILS:
        if not sources.get(net):
            fail(f"{path} has no taps of {net} in [power.sources]")
        for layer, x, y in sources[net]:
            if not (0 <= x <= die[0] and 0 <= y <= die[1]):
                fail(f"{net} tap on {layer} at ({x}, {y}) um lies off the die")
        taps[net] = [(x, y) for _, x, y in sources[net]]
    return taps


# ----------------------------------------------------------------------
# Drop in bins, and its colours
# ----------------------------------------------------------------------

def drop_grid(x, y, drop, die):
    columns, lines = math.ceil(die[0] / PIXEL_UM), math.ceil(die[1] / PIXEL_UM)
    grid = numpy.full((lines, columns), numpy.nan)
    numpy.fmax.at(grid, (numpy.minimum(y // PIXEL_UM, lines - 1).astype(int),
                         numpy.minimum(x // PIXEL_UM, columns - 1).astype(int)), drop)

    # The followpins lie 3.78 um apart, so a row of bins can hold no node; it takes its neighbours' worst
    padded = numpy.pad(grid, 1, constant_values=numpy.nan)
    around = numpy.fmax.reduce([padded[1 + dy:1 + dy + lines, 1 + dx:1 + dx + columns]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    return numpy.where(numpy.isnan(grid), around, grid)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    return [numpy.interp(position, range(len(RAMP)), RAMP[:, channel]) for channel in range(3)]


def tick_step(top_mv):
    return next(step for step in (0.5, 1, 2, 5, 10, 20, 50) if top_mv / step <= 8)


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

class Picture:
    def __init__(self):
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("default-font-size", "2")
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.cell = self.layout.create_cell("map")
        self.view.select_cell(self.cell.cell_index(), index)
        self.styles = {}

    def shapes(self, frame, fill=None, text=False):
        key = (frame, fill, text)
        if key not in self.styles:
            number = len(self.styles) + 1
            properties = lay.LayerPropertiesNode()
            properties.source_layer, properties.source_datatype = number, 0
            properties.frame_color = properties.text_color = frame
            properties.fill_color = frame if fill is None else fill
            properties.dither_pattern = 1 if fill is None else 0
            # A line width of its own would also mark each text's origin with a dot
            properties.width = 0 if text else 1
            self.view.insert_layer(self.view.end_layers(), properties)
            self.styles[key] = self.cell.shapes(self.layout.layer(number, 0))
        return self.styles[key]

    def text(self, string, x, y, colour=0x000000, halign=db.HAlign.HAlignCenter):
        label = db.DText(string, x, y)
        label.halign, label.valign = halign, db.VAlign.VAlignCenter
        self.shapes(colour, text=True).insert(label)

    def image(self, red, green, blue, x, y, pixel):
        lines, columns = red.shape
        trans = db.DCplxTrans(pixel, 0, False, db.DVector(x, y))
        self.view.insert_image(lay.Image(columns, lines, trans, *[list(c.ravel()) for c in (red, green, blue)]))

    def save(self, path, box):
        self.view.max_hier()
        width, height = round(box.width() / PIXEL_UM), round(box.height() / PIXEL_UM)
        self.view.save_image_with_options(path, width, height, 1, 1, 1, box, False)


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    csv_path, def_path, limits_path, supply, out_path = sys.argv[1:6]
    supply = float(supply)
    rail = os.path.basename(csv_path).split(".")[0]

    # inputs, each checked before anything is drawn
    sizes = read_macro_sizes(sys.argv[6:])
    if not sizes:
        fail("no macro size in " + " ".join(sys.argv[6:]))
    x, y, drop = read_nodes(csv_path, supply)
    die, memories = read_layout(def_path, sizes)
    taps = read_taps(limits_path, die)
    off = (x < 0) | (x > die[0]) | (y < 0) | (y > die[1])
    if off.any():
        fail(f"{off.sum()} nodes of {csv_path} lie off the die of {def_path}")

    worst = int(numpy.argmax(drop))
    worst_mv = drop[worst] * 1000.0
    step = tick_step(worst_mv)
    top_mv = math.ceil(worst_mv / step) * step

    # drop map, empty bins dark
    grid = drop_grid(x, y, drop, die) * 1000.0
    picture = Picture()
    channels = colours(grid / top_mv)
    for channel, empty in zip(channels, EMPTY):
        channel[numpy.isnan(grid)] = empty
    picture.image(*channels, 0.0, 0.0, PIXEL_UM)
    picture.shapes(0x808080).insert(db.DBox(0, 0, *die))

    # memories, taps and the worst node
    for name, box in memories:
        picture.shapes(0xffffff).insert(db.DBox(*box))
        match = MEMORY.match(name)
        label = f"{match.group(1).split('_')[0]} {match.group(2)}" if match else name
        picture.text(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 0xffffff)
    tap_styles = {"VDD": (0x000000, 0xffffff), "VSS": (0xffffff, 0x000000)}
    for net in RAILS:
        for tap_x, tap_y in taps[net]:
            picture.shapes(*tap_styles[net]).insert(db.DBox(tap_x, tap_y, tap_x, tap_y).enlarged(TAP_UM))
    picture.shapes(0xffffff).insert(db.DBox(x[worst], y[worst], x[worst], y[worst]).enlarged(24))

    # scale and key east of the die
    bar_x, bar_bottom, bar_top = die[0] + 80, 0.25 * die[1], die[1] - 120
    bar_pixel = (bar_top - bar_bottom) / 256
    ramp = numpy.repeat(numpy.linspace(0.0, 1.0, 256)[:, None], round(80 / bar_pixel), axis=1)
    picture.image(*colours(ramp), bar_x, bar_bottom, bar_pixel)
    picture.shapes(0x000000).insert(db.DBox(bar_x, bar_bottom, bar_x + ramp.shape[1] * bar_pixel, bar_top))
    for index in range(round(top_mv / step) + 1):
        tick_y = bar_bottom + (bar_top - bar_bottom) * index * step / top_mv
        picture.shapes(0x000000).insert(db.DBox(bar_x, tick_y, bar_x + 100, tick_y))
        picture.text(f"{index * step:g}", bar_x + 110, tick_y, halign=db.HAlign.HAlignLeft)
    below = f"below {supply:g} V" if rail == "VDD" else "above 0 V"
    picture.text(f"{rail} static drop in mV {below}, worst {worst_mv:.2f} mV at ({x[worst]:.0f}, {y[worst]:.0f}) um",
                 0, die[1] + 70, halign=db.HAlign.HAlignLeft)
    picture.text("mV", bar_x, bar_top + 80, halign=db.HAlign.HAlignLeft)
    key_x = bar_x + 20
    for row, (net, label) in enumerate((("VDD", "VDD tap"), ("VSS", "VSS tap"), (None, "worst node"))):
        key_y = bar_bottom - 110 - 80 * row
        style = tap_styles[net] if net else (0x000000,)
        picture.shapes(*style).insert(db.DBox(key_x, key_y, key_x, key_y).enlarged(20))
        picture.text(label, key_x + 50, key_y, halign=db.HAlign.HAlignLeft)

    picture.save(out_path, db.DBox(-40, -40, die[0] + 640, die[1] + 140))
    print(f"{csv_path}: worst drop {worst_mv:.2f} mV ({100.0 * drop[worst] / supply:.3f} % of {supply:.2f} V) "
          f"at ({x[worst]:.1f}, {y[worst]:.1f}) um, {len(drop)} nodes, {len(memories)} memories")


if __name__ == "__main__":
    main()
