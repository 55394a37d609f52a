#!/usr/bin/env python3
# ======================================================================
# signoff_slack.py
# Worst setup and hold slack of one mode and corner from a sign-off run
# ======================================================================
"""Usage: signoff_slack.py REPORT.json MODE CORNER

Prints the worst setup and hold slack in ns that the sign-off run's slack check recorded for MODE at the
corner whose name starts with CORNER (slow, typ or fast), as 'SETUP HOLD'."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, mode, corner = sys.argv[1:]
    try:
        with open(path) as handle:
            figures = json.load(handle)["checks"]["slack"]["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit("signoff slack: no slack figures in %s (%s)" % (path, error))
    found = {}
    for check in ("setup", "hold"):
        names = [name for name in figures
                 if name.startswith("%s_slack_%s_%s" % (check, mode, corner)) and name.endswith("_ns")]
        if len(names) != 1:
            sys.exit("signoff slack: %d figures for %s of mode %s at corner %s in %s" % (len(names), check, mode, corner, path))
        found[check] = figures[names[0]]["value"]
    print("%.6f %.6f" % (found["setup"], found["hold"]))


if __name__ == "__main__":
    main()
