#!/usr/bin/env python3
# ======================================================================
# design_copy.py
# Points a patched copy's design description at its own files
# ======================================================================

import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
path = root / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(root / name)


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
