#!/usr/bin/env python3
# ======================================================================
# gds_one_cell_moved.py
# Copy of a layout with one standard cell moved
# ======================================================================
"""Usage: gds_one_cell_moved.py SOURCE.gds TARGET.gds [--step UM]

Moves the lowest, then leftmost, logic cell of the top cell right by one site."""

import argparse
import re
import sys

import klayout.db as db

SITE_UM      = 0.48
LOGIC_MASTER = re.compile(r"^sg13g2_(?!fill|decap|antenna)")

parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--step", type=float, default=SITE_UM)
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.top_cell()

candidates = [instance for instance in top.each_inst()
              if LOGIC_MASTER.match(instance.cell.name) and not instance.is_regular_array()]
if not candidates:
    sys.exit("gds one cell moved: no standard cell in " + top.name)
instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))

before = str(instance.trans)
step = int(round(options.step / layout.dbu))
instance.transform(db.Trans(step, 0))
layout.write(options.target)
print("gds one cell moved: %s from %s to %s" % (instance.cell.name, before, instance.trans))
