#!/usr/bin/env python3
# ======================================================================
# virus_activity.py
# Unit power and locator occupancy of the power workload
# ======================================================================

"""Usage: virus_activity.py SIGNOFF_DIR

Reads the per-instance power and the switching activity that a whole sign-off
run wrote for the power workload, and prints the power of each unit and how
busy the locator and the output were over the workload's window.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

# nets whose time high tells how busy a stage is
DUTY_NETS = [
    ("locator clock enabled", "u_locator.u_clock_gate.u_cell.GATE"),
    ("locator decide stage valid", "u_locator.decide_valid$_DFF_PN0_.Q"),
    ("output valid", "out_valid"),
    ("output ready", "out_ready"),
]


def fail(text):
    print(f"virus activity: FAIL: {text}")
    sys.exit(1)


def unit_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    power = defaultdict(float)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no instance table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        unit = fields[0].split(".")[0]
        power[unit if unit.startswith("u_") else "top level and trees"] += float(fields[5])
    return power


def duties(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    wanted = {net.replace("$", "\\$"): name for name, net in DUTY_NETS}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in wanted:
            found[wanted[match.group(1)]] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name, _ in DUTY_NETS if name not in found]
    if missing:
        fail(f"{path} has no activity for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[0])
    folder = Path(sys.argv[1])
    power = unit_power(folder / "power" / "instances.tsv")
    activity = duties(folder / "activity" / "activity.tcl")

    total = sum(power.values())
    print(f"{'unit':28s} {'mW':>8s} {'share':>7s}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        if watts * 1e3 >= 0.05:
            print(f"{unit:28s} {watts * 1e3:8.2f} {100 * watts / total:6.1f}%")
    print(f"{'instances in all':28s} {total * 1e3:8.2f}")
    print()
    for name, _ in DUTY_NETS:
        toggles, high = activity[name]
        print(f"{name:28s} high {100 * high:5.1f}% of the window, {toggles / 1e6:7.2f} M toggles/s")


if __name__ == "__main__":
    main()
