#!/usr/bin/env python3
# ======================================================================
# crossing_count.py
# Wires between the logic bands against crossing tracks
# ======================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
INNER_TIERS = {
    "n_inner": [("calib_store", 2), ("calib_store", 3), ("value_ring", 2), ("value_ring", 3)],
    "s_inner": [("sensor_ring", 0), ("sensor_ring", 1), ("tile_cache", 0), ("tile_cache", 1)],
}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "RESET_B"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_\d+$")
UNIT_RULES = [
    ("BIST", {"mbist"}, set()),
    ("register port", {"reg_port"}, set()),
    ("register port", {"regs"}, set()),
    ("sampler to calibration and values", {"sampler"}, {"calib_store", "value_ring"}),
    ("locator to tile cache", {"locator"}, {"tile_cache"}),
]


def fail(message):
    print(f"crossing count: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Technology and macro LEFs
# ----------------------------------------------------------------------

def read_layers(path):
    layers = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                layers.setdefault(layer, {})
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and words[0] == "PITCH":
                layers[layer]["pitch"] = float(words[1])
    for name in LAYERS:
        if "pitch" not in layers.get(name, {}) or "direction" not in layers[name]:
            fail(f"{name} has no pitch or direction in {path}")
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# ----------------------------------------------------------------------
# Placed DEF
# ----------------------------------------------------------------------

def read_def(path):
    units = None
    components = {}
    pins = {}
    nets = []
    rows = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement.strip(), ""
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        fail(f"unplaced or unread component: {text[:80]}")
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                elif section == "PINS":
                    match = re.match(r"- (\S+) \+ NET (\S+)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if match and place and "+ SPECIAL" not in text:
                        pins[match.group(1)] = (int(place.group(1)), int(place.group(2)))
                elif section == "NETS":
                    match = re.match(r"- (\S+)", text)
                    if "+ USE POWER" in text or "+ USE GROUND" in text:
                        continue
                    terms = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                    nets.append((match.group(1), terms))
    if units is None or not components or not nets or not rows:
        fail(f"{path} lacks units, components, nets or rows")
    return units, components, pins, nets, rows


# ----------------------------------------------------------------------
# Geometry of the crossing
# ----------------------------------------------------------------------

def macro_box(components, sizes, units, unit, bank):
    pattern = re.compile(rf"^u_{unit}\.(g_bank\\\[{bank}\\\]\.u_bank|u_bank_{bank})\.u_macro$")
    found = [name for name in components if pattern.match(name)]
    if len(found) != 1:
        fail(f"macro {unit} bank {bank} not found once in the DEF")
    master, x, y, orient = components[found[0]]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def tier_box(components, sizes, units, tier):
    boxes = [macro_box(components, sizes, units, unit, bank) for unit, bank in INNER_TIERS[tier]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def crosses(points, seam):
    return any(y > seam for _, y in points) and any(y < seam for _, y in points)


def unit_of(instance):
    return instance.split(".", 1)[0][2:] if instance.startswith("u_") else None


def classify(pin_names, units_seen, is_port_clock):
    if pin_names & SCAN_PINS:
        return "scan"
    if is_port_clock or pin_names & CLOCK_PINS:
        return "clocks and resets"
    for label, needed, any_of in UNIT_RULES:
        if needed <= units_seen and (not any_of or any_of & units_seen):
            return label
    return "other: " + ", ".join(sorted(units_seen) or ["top level"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("macro_lefs", nargs="+")
    parser.add_argument("--east-edge", type=float, help="moves the east edge of the inner tiers (um)")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    sizes = read_macro_sizes(args.macro_lefs)
    units, components, pins, nets, rows = read_def(args.def_file)

    core_west = min(r[0] for r in rows) / units
    core_east = max(r[2] for r in rows) / units
    north = tier_box(components, sizes, units, "n_inner")
    south = tier_box(components, sizes, units, "s_inner")
    seam = (north[1] + south[3]) / 2
    inner_west = min(north[0], south[0])
    inner_east = max(north[2], south[2])
    if args.east_edge is not None:
        inner_east = args.east_edge
    gaps = {"east": (inner_east, core_east), "west": (core_west, inner_west)}

    # Positions of cells and ports, and the nets joined through buffers and inverters
    def location(instance, pin):
        if instance == "PIN":
            if pin not in pins:
                fail(f"port {pin} has no placement")
            return pins[pin]
        master, x, y, _ = components[instance]
        return (x, y)

    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    nets_of_instance = defaultdict(list)
    for index, (name, terms) in enumerate(nets):
        for instance, pin in terms:
            if instance != "PIN" and PASS_THROUGH.match(components[instance][0]):
                nets_of_instance[instance].append(index)
    for indices in nets_of_instance.values():
        for index in indices[1:]:
            parent[find(index)] = find(indices[0])

    group_units = defaultdict(set)
    group_pins = defaultdict(set)
    for index, (name, terms) in enumerate(nets):
        for instance, pin in terms:
            if instance == "PIN":
                group_pins[find(index)].add("PORT")
                continue
            if PASS_THROUGH.match(components[instance][0]):
                continue
            group_pins[find(index)].add(pin)
            unit = unit_of(instance)
            if unit:
                group_units[find(index)].add(unit)

    # Nets with pins on both sides of the seam, given to the gap of least detour
    seam_dbu = seam * units
    counts = {side: Counter() for side in gaps}
    for index, (name, terms) in enumerate(nets):
        if len(terms) < 2:
            continue
        points = [location(instance, pin) for instance, pin in terms]
        if not crosses(points, seam_dbu):
            continue

        # A flop's output that also feeds the next scan input counts as scan only when that link alone crosses
        functional = [location(instance, pin) for instance, pin in terms if pin not in SCAN_PINS]
        scan_only = not crosses(functional, seam_dbu)
        low = min(x for x, _ in points) / units
        high = max(x for x, _ in points) / units
        detour = {side: max(0.0, left - high, low - right) for side, (left, right) in gaps.items()}
        side = min(detour, key=lambda s: (detour[s], s != "east"))
        group = find(index)
        is_port_clock = any(instance == "PIN" and (pin.startswith("clk_") or pin.startswith("rst_")) for instance, pin in terms)
        if scan_only:
            counts[side]["scan"] += 1
        else:
            counts[side][classify(group_pins[group] - SCAN_PINS, group_units[group], is_port_clock)] += 1

    # Tracks: only layers that run north and south cross the seam
    status = 0
    print(f"seam between the inner tiers at y = {seam:.2f} um; each net crossing it goes to the gap of least detour")
    for side in ("east", "west"):
        left, right = gaps[side]
        width = right - left
        print(f"{side} crossing: x = {left:.2f} to {right:.2f} um, gap {width:.2f} um")
        total_tracks = 0
        for layer in LAYERS:
            pitch = layers[layer]["pitch"]
            direction = layers[layer]["direction"]
            tracks = int(max(width, 0.0) / pitch) if direction == "VERTICAL" else 0
            total_tracks += tracks
            note = "" if direction == "VERTICAL" else " (runs east and west, crosses nothing)"
            print(f"  {layer:8s} pitch {pitch:.2f} um  tracks {tracks:6d}{note}")
        total = sum(counts[side].values())
        for label, count in sorted(counts[side].items(), key=lambda item: -item[1]):
            print(f"  nets {label:45s} {count:6d}")
        print(f"  {side} crossing: {total} nets, {total_tracks} tracks, {100.0 * total / max(total_tracks, 1):.1f} % used")
        if total > total_tracks:
            print(f"crossing count: the {side} crossing needs {total} tracks and has {total_tracks}")
            status = 1
    print("crossing count: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
