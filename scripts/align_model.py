#!/usr/bin/env python3
# ----------------------------------------------------------------------
# align_model.py
# Timing model of one corner aligned to the flat analysis at the port budgets
# ----------------------------------------------------------------------
"""Edits the Liberty model that the layout tool writes.

    align_model.py tables WRITTEN.lib CLOCKS SDC OUT.lib
        Scales each arc's tables by the constraints' derates, late tables by the late derate and
        early ones by the early derate, so that their slopes over slew and load are those of the
        flat analysis, and sets each clock pin's clock tree arcs to the clock's mean register
        arrival, the point that the port budgets count from.
    align_model.py arcs TABLED.lib FLAT MODEL MARGIN OUT.lib
        Moves each port's arcs by the difference between the model's slack in the budgets' plain top
        and the flat slack, less the margin, for each check (setup, hold) and each clock.

The written model holds, for each arc, one table for late and one for early timing (the early one
in the group with an sdf_cond). The flat analysis derates the clock and data paths apart, removes
the common clock path's pessimism and refers every budget to the mean register arrival; a table
holds none of these. The arcs keep their slopes over slew and load and move as a whole.

The figure files hold a line 'PORT CLOCK SETUP HOLD' for each port and clock, in ns, with '-'
where the check has no path. CLOCKS holds a line 'CLOCK NS' for each clock.
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling")
REMOVAL_TYPES = ("removal_rising", "removal_falling")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"align model: {message}")
    print("align model: FAIL")
    sys.exit(1)


def read_figures(path, columns):
    """Lines of whitespace-separated words: PORT CLOCK SETUP HOLD, or CLOCK NS."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != columns:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                if columns == 4:
                    found[tuple(words[:2])] = [None if word == "-" else float(word) for word in words[2:]]
                else:
                    found[words[0]] = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed figure: {line.strip()}")
    if not found:
        fail(f"{path} holds no figure")
    return found


def edit_values(block, tables, operation, where):
    """Applies operation to every number of the named tables in one timing group."""
    count = 0

    def table(match):
        nonlocal count
        count += 1
        values = re.sub(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{operation(float(number.group(0))):.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    pattern = r"(\b(?:%s)\([^)]*\)\s*\{\s*values\()(.*?)(\);)" % "|".join(tables)
    edited = re.sub(pattern, table, block, flags=re.S)
    if count == 0:
        fail(f"{where}: no {' or '.join(tables)} table")
    return edited


def shift_values(block, tables, delta, where):
    return edit_values(block, tables, lambda value: value + delta, where)


def scale_values(block, tables, factor, where):
    return edit_values(block, tables, lambda value: value * factor, where)


def read_derates(sdc):
    """The design-wide early and late derates of the constraints, one value each."""
    found = {"early": set(), "late": set()}
    for line in open(sdc):
        match = re.match(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line.strip())
        if match:
            found[match.group(1)].add(float(match.group(2)))
        elif line.startswith("set_timing_derate"):
            fail(f"{sdc}: unparsed derate: {line.strip()}")
    for side, values in found.items():
        if len(values) != 1:
            fail(f"{sdc}: expected one {side} derate, found {sorted(values) or 'none'}")
    return found["early"].pop(), found["late"].pop()


def first_value(block, name, where):
    match = re.search(r"\b%s\([^)]*\)\s*\{\s*values\(\"\s*([-+0-9.eE]+)" % name, block, flags=re.S)
    if not match:
        fail(f"{where}: no {name} table")
    return float(match.group(1))


def timing_groups(text):
    """Yields (start, end, pin) of each timing group, with the name of the pin that holds it."""
    pin = None
    depth = 0
    pin_depth = None
    group_start = None
    for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{|timing\(\)\s*\{|\{|\}", text):
        token = match.group(0)
        if token.startswith("pin("):
            depth += 1
            pin = match.group(1)
            pin_depth = depth
        elif token.startswith("timing"):
            depth += 1
            if group_start is not None:
                fail(f"nested timing group in pin {pin}")
            group_start = (match.start(), depth)
        elif token == "{":
            depth += 1
        else:
            if group_start is not None and depth == group_start[1]:
                yield group_start[0], match.end(), pin
                group_start = None
            if pin_depth is not None and depth == pin_depth:
                pin = None
                pin_depth = None
            depth -= 1
    if depth != 0:
        fail("unbalanced braces in the model")


def attribute(block, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, block)
    return match.group(1).strip() if match else None


def edit_groups(text, edit):
    """Rebuilds the text with edit(block, pin) applied to each timing group."""
    pieces = []
    last = 0
    for start, end, pin in timing_groups(text):
        pieces.append(text[last:start])
        pieces.append(edit(text[start:end], pin))
        last = end
    pieces.append(text[last:])
    return "".join(pieces)




def align_tables(written, clocks_file, sdc, output):
    text = open(written).read()
    means = read_figures(clocks_file, 2)
    early, late = read_derates(sdc)
    moved = {}
    scaled = {"early": 0, "late": 0}

    def edit(block, pin):
        kind = attribute(block, "timing_type")
        where = f"{pin} {kind}"
        if kind in TREE_TYPES:
            if pin not in means:
                fail(f"clock pin {pin} has tree arcs but no mean arrival")
            # The mean arrival stands at an ideal clock edge; the table keeps its slope over slew
            delta = means[pin] - first_value(block, "cell_rise", where)
            moved.setdefault(pin, []).append(f"{kind} {delta:+.3f}")
            return shift_values(block, DELAY_TABLES, delta, where)
        if kind in DELAY_TYPES:
            side = "early" if attribute(block, "sdf_cond") is not None else "late"
            tables = DELAY_TABLES
        elif kind in SETUP_TYPES:
            side, tables = "late", CHECK_TABLES
        elif kind in HOLD_TYPES + REMOVAL_TYPES:
            side, tables = "early", CHECK_TABLES
        else:
            return block
        scaled[side] += 1
        return scale_values(block, tables, early if side == "early" else late, where)

    text = edit_groups(text, edit)
    for pin in means:
        if pin not in moved or len(moved[pin]) != 2:
            fail(f"clock {pin}: expected a min and a max tree arc, found {moved.get(pin, [])}")
        print(f"align model: clock {pin}: tree arcs to the mean arrival {means[pin]:.3f} ns "
              f"({', '.join(moved[pin])})")
    print(f"align model: {scaled['late']} late arcs scaled by {late}, {scaled['early']} early arcs by {early}")
    open(output, "w").write(text)


def align_arcs(clocked, flat_file, model_file, margin, output):
    text = open(clocked).read()
    flat = read_figures(flat_file, 4)
    model = read_figures(model_file, 4)
    if set(flat) != set(model):
        only = sorted(" ".join(key) for key in set(flat) ^ set(model))
        fail(f"the flat and model figures name different ports and clocks: {', '.join(only[:6])}")

    # Slack to take off: setup and hold, for each port and clock
    deltas = {}
    for key in sorted(flat):
        pin, clock = key
        for index, check in enumerate(("setup", "hold")):
            a, b = model[key][index], flat[key][index]
            if (a is None) != (b is None):
                fail(f"port {pin} {check} in clock {clock} is timed in only one of model and flat")
            if a is not None:
                deltas[(pin, clock, check)] = a - b + margin
    used = set()
    early = "sdf_cond"

    def edit(block, pin):
        kind = attribute(block, "timing_type")
        clock = attribute(block, "related_pin")
        if kind in TREE_TYPES or kind is None:
            return block
        if kind in SETUP_TYPES:
            check, tables, sign = "setup", CHECK_TABLES, 1.0
        elif kind in HOLD_TYPES:
            check, tables, sign = "hold", CHECK_TABLES, 1.0
        elif kind in DELAY_TYPES:
            # Late arcs set the setup side, early arcs (with an sdf_cond) the hold side; a later
            # launch takes setup slack and an earlier one hold slack
            if attribute(block, early) is not None:
                check, tables, sign = "hold", DELAY_TABLES, -1.0
            else:
                check, tables, sign = "setup", DELAY_TABLES, 1.0
        else:
            return block
        key = (pin, clock, check)
        if key not in deltas:
            return block
        used.add(key)
        return shift_values(block, tables, sign * deltas[key], f"{pin} {kind} {clock}")

    text = edit_groups(text, edit)
    text, count = re.subn(r"^(library \([^)]*\) \{\n)", r"\1  /* Tables scaled by the derates, clock tree arcs at the mean register "
                          r"arrival and port arcs aligned to the flat analysis by align_model.py. */\n", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{clocked}: no library group")
    unused = sorted(set(deltas) - used)
    if unused:
        fail(f"{len(unused)} figures found no arc, first {unused[0]}")
    worst = {}
    for (pin, clock, check), delta in deltas.items():
        name = re.sub(r"\[\d+\]$", "", pin)
        group = worst.setdefault((name, clock, check), [delta, delta, 0])
        group[0] = min(group[0], delta)
        group[1] = max(group[1], delta)
        group[2] += 1
    for (name, clock, check), (low, high, count) in sorted(worst.items()):
        print(f"align model: {name:<12} {clock:<8} {check:<5} {count:3d} arcs moved by "
              f"{-high:+.3f} to {-low:+.3f} ns of slack")
    open(output, "w").write(text)


def main(argv):
    if len(argv) == 6 and argv[1] == "tables":
        align_tables(argv[2], argv[3], argv[4], argv[5])
    elif len(argv) == 7 and argv[1] == "arcs":
        align_arcs(argv[2], argv[3], argv[4], float(argv[5]), argv[6])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv)
