#!/usr/bin/env python3
# ======================================================================
# seam_drc.py
# Kit rules across the gaps between neighbouring memories
# ======================================================================
"""Usage: seam_drc.py [--compose] DEF GDS OUTDIR LEF...

Every two memories of the DEF that stand within REACH of each other, side by side or one above the
other, give a window over the gap between them, 8 um into each. The window is cut out of the GDS and
the kit's main and extra rule decks run on it flat. A marker counts when it lies at least 1 um inside
the window, since the cut itself leaves slivers at the window's edge, and when the same window of a
layout that holds one of the two memories alone does not show it: those markers are the kit's own
layout's and are printed as such. The script fails on a counted marker, and on a deck that did not
write its report.

With --compose, GDS is written instead: the memories of the DEF, placed from the kit's layouts, for a
test of the check itself."""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

REACH = 10.0     # um between memory edges that makes two memories neighbours
DEPTH = 8.0      # um of each memory in a window
MARGIN = 1.0     # um inside the window edge for a marker to count
DBU = 0.001
DECKS = {"main": "ihp-sg13g2.drc", "extra": "rule_decks/sg13g2_maximal.drc"}
DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
MEMORY_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
JOBS = int(os.environ.get("SEAM_DRC_JOBS", "8"))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_memories(path, sizes):
    memories = []
    pattern = re.compile(r"\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = pattern.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit("seam-drc: no LEF size for %s" % master)
            if orient not in ("N", "FS"):
                sys.exit("seam-drc: %s has orientation %s" % (name, orient))
            width, height = sizes[master]
            x, y = int(x) / units, int(y) / units
            memories.append({"name": name.replace("\\", ""), "master": master, "orient": orient,
                             "box": (x, y, x + width, y + height)})
    if not memories:
        sys.exit("seam-drc: no memory in %s" % path)
    return memories


def windows(memories):
    found = []
    for index, first in enumerate(memories):
        for second in memories[index + 1:]:
            a, b = first["box"], second["box"]
            across_x = max(b[0] - a[2], a[0] - b[2])
            across_y = max(b[1] - a[3], a[1] - b[3])
            if across_x < REACH and across_y < 0:
                west, east = (a, b) if a[0] < b[0] else (b, a)
                box = (west[2] - DEPTH, max(a[1], b[1]) - DEPTH, east[0] + DEPTH, min(a[3], b[3]) + DEPTH)
            elif across_y < REACH and across_x < 0:
                south, north = (a, b) if a[1] < b[1] else (b, a)
                box = (max(a[0], b[0]) - DEPTH, south[3] - DEPTH, min(a[2], b[2]) + DEPTH, north[1] + DEPTH)
            else:
                continue
            found.append({"pair": (first, second), "box": box, "gap": max(across_x, across_y)})
    return found


def memory_trans(memory, height):
    x, y = memory["box"][0], memory["box"][1]
    if memory["orient"] == "N":
        return db.DCplxTrans(1, 0, False, x, y)
    return db.DCplxTrans(1, 0, True, x, y + height)


def compose(memories, sizes, out_path, top_name="memories"):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(top_name)
    cells = {}
    for memory in memories:
        master = memory["master"]
        if master not in cells:
            library = db.Layout()
            library.read(os.path.join(MEMORY_GDS, master + ".gds"))
            cells[master] = layout.create_cell(master)
            cells[master].copy_tree(library.cell(master))
        transform = memory_trans(memory, sizes[master][1])
        top.insert(db.DCellInstArray(cells[master].cell_index(), transform))
    layout.write(out_path)


def top_of(layout):
    if len(layout.top_cells()) != 1:
        sys.exit("seam-drc: the GDS has %d top cells" % len(layout.top_cells()))
    return layout.top_cells()[0]


def cut(layout, top, box, out_path, name):
    clip = layout.clip(top.cell_index(), db.DBox(*box))
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(name).copy_tree(layout.cell(clip))
    out.write(out_path)


def run_deck(gds, cell, deck, report):
    log = report.replace(".lyrdb", ".log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        subprocess.run(["klayout", "-b", "-r", os.path.join(DECK_DIR, DECKS[deck]), "-rd", "input=" + gds,
                        "-rd", "topcell=" + cell, "-rd", "report=" + report, "-rd", "run_mode=flat"],
                       stdout=handle, stderr=subprocess.STDOUT, check=False)
    if not os.path.exists(report):
        return None
    markers = set()
    for item in ElementTree.parse(report).getroot().find("items"):
        rule = item.find("category").text.strip("'")
        for value in item.find("values"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", value.text.split(":", 1)[-1])]
            if not numbers:
                continue
            xs, ys = numbers[0::2], numbers[1::2]
            markers.add((rule, round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3)))
    return markers


def inside(marker, box):
    _, x0, y0, x1, y1 = marker
    return x0 > box[0] + MARGIN and y0 > box[1] + MARGIN and x1 < box[2] - MARGIN and y1 < box[3] - MARGIN


def check(def_path, gds_path, out_dir, sizes):
    memories = read_memories(def_path, sizes)
    found = windows(memories)
    print("seam-drc: %d memories, %d windows over gaps below %.0f um" % (len(memories), len(found), REACH))
    layout = db.Layout()
    layout.read(gds_path)
    top = top_of(layout)
    jobs = []
    for index, window in enumerate(found):
        name = "window%d" % index
        cut(layout, top, window["box"], os.path.join(out_dir, name + ".gds"), name)
        for side, memory in enumerate(window["pair"]):
            alone = os.path.join(out_dir, "%s_alone%d" % (name, side))
            compose([memory], sizes, alone + "_whole.gds")
            single = db.Layout()
            single.read(alone + "_whole.gds")
            cut(single, top_of(single), window["box"], alone + ".gds", "%s_alone%d" % (name, side))
        for deck in DECKS:
            for suffix in ("", "_alone0", "_alone1"):
                cell = name + suffix
                jobs.append((cell, deck, os.path.join(out_dir, cell + ".gds"),
                             os.path.join(out_dir, "%s_%s.lyrdb" % (cell, deck))))
    with ThreadPoolExecutor(JOBS) as pool:
        results = dict(zip([(cell, deck) for cell, deck, _, _ in jobs],
                           pool.map(lambda job: run_deck(job[2], job[0], job[1], job[3]), jobs)))

    failures = 0
    for index, window in enumerate(found):
        name = "window%d" % index
        first, second = window["pair"]
        box = window["box"]
        counted, own = {}, {}
        for deck in DECKS:
            markers = results[(name, deck)]
            alone = [results[(name + suffix, deck)] for suffix in ("_alone0", "_alone1")]
            if markers is None or None in alone:
                print("FAIL %s: the %s deck wrote no report (%s)" % (name, deck, out_dir))
                failures += 1
                continue
            kit = alone[0] | alone[1]
            for marker in markers:
                if not inside(marker, box):
                    continue
                table = own if marker in kit else counted
                table[marker[0]] = table.get(marker[0], 0) + 1
        where = "%s | %s, gap %.2f um, window %.2f %.2f %.2f %.2f" % (
            first["name"], second["name"], window["gap"], *box)
        kit_note = ("; the kit's layout alone: " + ", ".join("%s %d" % item for item in sorted(own.items()))) if own else ""
        if counted:
            failures += 1
            print("FAIL %s: %s%s" % (where, ", ".join("%s %d" % item for item in sorted(counted.items())), kit_note))
        else:
            print("pass %s%s" % (where, kit_note))
    if failures:
        print("seam-drc: %d of %d windows fail" % (failures, len(found)))
        return 1
    print("seam-drc: passed, %d windows, main and extra rules" % len(found))
    return 0


def main():
    arguments = sys.argv[1:]
    composing = "--compose" in arguments
    if composing:
        arguments.remove("--compose")
    if len(arguments) < 4:
        sys.exit(__doc__)
    def_path, gds_path, out_dir, lefs = arguments[0], arguments[1], arguments[2], arguments[3:]
    sizes = read_sizes(lefs)
    os.makedirs(out_dir, exist_ok=True)
    if composing:
        compose(read_memories(def_path, sizes), sizes, gds_path)
        return 0
    return check(def_path, gds_path, os.path.abspath(out_dir), sizes)


if __name__ == "__main__":
    sys.exit(main())
