#!/usr/bin/env python3
# ======================================================================
# gds_layers.py
# Two layouts of one top cell compared layer by layer
# ======================================================================
"""Usage: gds_layers.py FIRST.gds SECOND.gds [--allow LAYER,...] [--threads N] [--tile UM] [--layer-names FILE.lyp]

A LAYER of --allow is a name of the kit's layer table (Metal1 for all its datatypes, Metal1.pin for
one) or a number pair such as 8/2."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
TILE_UM     = 200.0
LISTED_MAX  = 10


def fail(message):
    print("gds layers: " + message)
    print("gds layers: FAIL")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("can't read %s: %s" % (path, str(error).strip().split("\n")[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells (%s)" % (path, len(tops), ", ".join(cell.name for cell in tops[:5])))
    return layout, tops[0]


def flat_counts(layout, top):
    """Flat shape count by layer index: each cell's shapes times its placements under the top."""
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += times * instance.size()
    counts = Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += cell.shapes(layer).size() * times
    return counts


def flat_texts(top, layer):
    texts = Counter()
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


class AreaSum(db.TileOutputReceiver):

    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", default="")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tile", type=float, default=TILE_UM)
    parser.add_argument("--layer-names", default=LAYER_TABLE)
    options = parser.parse_args()
    started = time.time()

    # ------------------------------------------------------------------
    # Layer names
    # ------------------------------------------------------------------

    # The kit's table names each purpose; a drawing layer goes by its bare name
    try:
        table = open(options.layer_names).read()
    except OSError as error:
        fail("can't read the layer table: %s" % error)
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*([^<]+?)\s*</name>\s*<source>\s*(\d+)/(\d+)", table):
        names[(int(layer), int(datatype))] = re.sub(r"\.drawing$", "", name)
    if not names:
        fail("no layers in " + options.layer_names)

    def name_of(key):
        return names.get(key, "-")

    allowed_words = [word.strip() for word in options.allow.split(",") if word.strip()]
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for word in allowed_words:
        if word not in known and not re.fullmatch(r"\d+/\d+", word):
            fail("--allow names no layer of the kit: " + word)

    def allowed(key):
        name = name_of(key)
        return any(word in (name, name.split(".")[0], "%d/%d" % key) for word in allowed_words)

    # ------------------------------------------------------------------
    # Layouts
    # ------------------------------------------------------------------

    first, first_top = read_layout(options.first)
    second, second_top = read_layout(options.second)
    if first_top.name != second_top.name:
        fail("top cells differ: %s and %s" % (first_top.name, second_top.name))
    if abs(first.dbu - second.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (first.dbu, second.dbu))
    read_seconds = time.time() - started

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    first_layers = {key: first.layer(*key) for key in keys}
    second_layers = {key: second.layer(*key) for key in keys}

    # ------------------------------------------------------------------
    # Tiled XOR of every layer
    # ------------------------------------------------------------------

    # One pass over the tiles takes all layers, so each tile's shapes are gathered once per file. A
    # layout smaller than one tile runs untiled, with no _tile to clip to.
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(options.tile, options.tile)
    processor.threads = options.threads
    sums = {}
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, first_top.begin_shapes_rec(first_layers[key]))
        processor.input("b%d" % number, second_top.begin_shapes_rec(second_layers[key]))
        sums[key] = AreaSum()
        processor.output("o%d" % number, sums[key])
        script.append("_output(o%d, _tile ? ((a%d ^ b%d) & _tile).area : (a%d ^ b%d).area)" % ((number,) * 5))
    processor.queue(";".join(script))
    try:
        processor.execute("layer XOR")
    except Exception as error:
        fail("the XOR stopped: %s" % " ".join(str(error).split()))
    xor_seconds = time.time() - started - read_seconds

    first_counts = flat_counts(first, first_top)
    second_counts = flat_counts(second, second_top)

    # ------------------------------------------------------------------
    # Layer table
    # ------------------------------------------------------------------

    print("%-20s %-7s %12s %12s %16s  %s" % ("layer", "gds", "shapes 1st", "shapes 2nd", "XOR area um2", "result"))
    changed, refused, unreadable = [], [], []
    area_unit = first.dbu * first.dbu
    for key in keys:
        count_first = first_counts[first_layers[key]]
        count_second = second_counts[second_layers[key]]
        area = sums[key].total * area_unit
        texts_differ = False
        try:
            texts_first = flat_texts(first_top, first_layers[key])
            texts_second = flat_texts(second_top, second_layers[key])
            texts_differ = texts_first != texts_second
        except Exception as error:
            unreadable.append(key)
            print("%-20s %-7s %12d %12d %16s  not compared: %s"
                  % (name_of(key), "%d/%d" % key, count_first, count_second, "-", str(error).strip().split("\n")[0]))
            continue
        if area == 0 and not texts_differ and count_first == count_second:
            result = "same"
        else:
            what = []
            if texts_differ:
                what.append("%d texts differ" % sum(((texts_first - texts_second) + (texts_second - texts_first)).values()))
            if count_first != count_second:
                what.append("%+d shapes" % (count_second - count_first))
            if area:
                what.append("XOR %.3f um2" % area)
            changed.append(key)
            if allowed(key):
                result = "changed, allowed (%s)" % ", ".join(what)
            else:
                refused.append(key)
                result = "CHANGED (%s)" % ", ".join(what)
        print("%-20s %-7s %12d %12d %16.3f  %s" % (name_of(key), "%d/%d" % key, count_first, count_second, area, result))

    # ------------------------------------------------------------------
    # Placements in the top cell
    # ------------------------------------------------------------------

    # Via cells move with a metal change; a cell with shapes on a layer that may not change may not
    def placements(layout, top):
        found = Counter()
        for instance in top.each_inst():
            placement = str(instance.cell_inst) if instance.is_regular_array() else str(instance.trans)
            found[(instance.cell.name, placement)] += 1
        return found

    def fixed_masters(layout, layers):
        fixed = set()
        for cell in layout.each_cell():
            if any(not cell.bbox(layers[key]).empty() for key in keys if not allowed(key)):
                fixed.add(cell.name)
        return fixed

    placed_first = placements(first, first_top)
    placed_second = placements(second, second_top)
    only_first = placed_first - placed_second
    only_second = placed_second - placed_first
    fixed = fixed_masters(first, first_layers) | fixed_masters(second, second_layers)
    moved_fixed = sorted(entry for entry in list(only_first) + list(only_second) if entry[0] in fixed)
    print("placements: %d and %d instances in %s, %d only in the first, %d only in the second"
          % (sum(placed_first.values()), sum(placed_second.values()), first_top.name,
             sum(only_first.values()), sum(only_second.values())))
    for label, entries in (("only in the first", only_first), ("only in the second", only_second)):
        masters = Counter(master for master, placement in entries.elements())
        if masters:
            print("placements %s by master: %s" % (label, ", ".join("%s %d" % item for item in masters.most_common(LISTED_MAX))))
        for master, placement in sorted(entries)[:LISTED_MAX]:
            print("placement %s: %s %s" % (label, master, placement))

    # ------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------

    print("gds layers: %d layers, %d changed, %d of them allowed; read %.0f s, XOR %.0f s, all %.0f s, %d threads"
          % (len(keys), len(changed), len(changed) - len(refused), read_seconds, xor_seconds,
             time.time() - started, options.threads))
    reasons = []
    if refused:
        reasons.append("changed: " + ", ".join("%s %d/%d" % ((name_of(key),) + key) for key in refused))
    if unreadable:
        reasons.append("not compared: " + ", ".join("%s %d/%d" % ((name_of(key),) + key) for key in unreadable))
    if moved_fixed:
        reasons.append("%d placements of cells on fixed layers differ (%s)"
                       % (len(moved_fixed), ", ".join(sorted({master for master, placement in moved_fixed})[:LISTED_MAX])))
    if reasons:
        fail("; ".join(reasons))
    print("gds layers: pass")


if __name__ == "__main__":
    main()
