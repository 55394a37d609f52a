#!/usr/bin/env python3
# ======================================================================
# new_cells.py
# Cells that a layout adds to its start, fill aside
# ======================================================================
"""usage: new_cells.py START.def FINAL.def OUT.txt"""

import re
import sys


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) (\S+) ", line)
            if found:
                cells[found.group(1)] = found.group(2)
    if not cells:
        sys.exit(f"new cells: no components in {path}")
    return cells


start = components(sys.argv[1])
final = components(sys.argv[2])
added = sorted(name for name, master in final.items() if name not in start and not master.startswith("sg13g2_fill"))
with open(sys.argv[3], "w") as out:
    out.write("\n".join(added) + "\n")
print(f"new cells: {len(added)} added")
