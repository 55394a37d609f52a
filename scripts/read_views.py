#!/usr/bin/env python3
# ======================================================================
# read_views.py
# Hand-off views read back against the layout
# ======================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import Counter, defaultdict

SUPPLY_NETS = ("VDD", "VSS")
MODEL_MODE = "func"

# DEF orientations as maps of a pin shape's corner around its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

problems = []


def problem(message):
    problems.append(message)
    print(f"views check: {message}")


def fail(message):
    print(f"views check: {message}")
    print("views check: FAIL")
    sys.exit(1)


def finish(what):
    if problems:
        print(f"views check: FAIL ({len(problems)} problems in the {what})")
        sys.exit(1)
    print(f"views check: {what} PASS")


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

def read_lef(path, dbu):
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    fail(f"{path} holds more than one macro")
                macro = words[1]
            elif key == "SIZE" and macro and pin is None:
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(box)
                elif pin is not None:
                    pins[pin]["shapes"].add((layer, box))
    if macro is None or size is None:
        fail(f"{path} has no macro with a size")
    return macro, size, pins, obstructions


# ----------------------------------------------------------------------
# DEF of the routed layout
# ----------------------------------------------------------------------

def place_shape(shape, origin, orientation):
    x1, y1, x2, y2 = shape
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    dbu = None
    die = None
    design = None
    pins = {}
    wire_layers = Counter()
    section = None
    pin = None
    pending = []
    route = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
                    pending = []
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pins[pin]["direction"] = words[index + 1]
                    elif word == "USE":
                        pins[pin]["use"] = words[index + 1]
                    elif word == "LAYER":
                        coords = [int(value) for value in words[index + 1:] if re.fullmatch(r"-?\d+", value)]
                        pending.append((words[index + 1], tuple(coords[:4])))
                    elif word in ("PLACED", "FIXED"):
                        origin = (int(words[index + 2]), int(words[index + 3]))
                        orientation = words[index + 5]
                        for layer, shape in pending:
                            pins[pin]["shapes"].add((layer, place_shape(shape, origin, orientation)))
                        pending = []
                if pending and words[-1] == ";":
                    problem(f"DEF pin {pin} has shapes without a place")
            elif section in ("NETS", "SPECIALNETS"):
                for layer in route.findall(line):
                    wire_layers[layer] += 1
    if dbu is None or die is None or not pins:
        fail(f"{path} has no units, die area or pins")
    return design, dbu, die, pins, wire_layers


# ----------------------------------------------------------------------
# Technology: routing layers from bottom to top
# ----------------------------------------------------------------------

def read_routing_layers(path):
    layers = []
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if line.startswith("LAYER ") and layer is None:
                layer = words[1]
            elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
                layers.append(layer)
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not layers:
        fail(f"{path} has no routing layer")
    return layers


def side_of(shape, die):
    x1, y1, x2, y2 = shape
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def um(value, dbu):
    return f"{value / dbu:.2f}"


def check_abstract(args):
    design, dbu, die, def_pins, wire_layers = read_def(args.def_file)
    macro, size, lef_pins, obstructions = read_lef(args.lef, dbu)
    limits = tomllib.load(open(args.limits, "rb"))
    routing = read_routing_layers(args.tech_lef)

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"lef: macro {macro}, {um(size[0], dbu)} x {um(size[1], dbu)} um; "
          f"DEF {design}, die {um(die_size[0], dbu)} x {um(die_size[1], dbu)} um")
    if macro != design:
        problem(f"LEF macro {macro} against DEF design {design}")
    if size != die_size:
        problem("LEF size differs from the DEF's die")

    # Pins: the same names, directions, uses, layers and places
    for name in sorted(set(def_pins) - set(lef_pins)):
        problem(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problem(f"pin {name} is in the LEF but not in the DEF")
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != sorted(SUPPLY_NETS):
        problem(f"supply pins {', '.join(supplies)} in the LEF, {', '.join(SUPPLY_NETS)} expected")
    sides = defaultdict(list)
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                problem(f"pin {name}: {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            for layer, box in sorted(def_pin["shapes"] - lef_pin["shapes"])[:3]:
                problem(f"pin {name}: DEF shape on {layer} at ({', '.join(um(v, dbu) for v in box)}) "
                        "is not in the LEF")
            for layer, box in sorted(lef_pin["shapes"] - def_pin["shapes"])[:3]:
                problem(f"pin {name}: LEF shape on {layer} at ({', '.join(um(v, dbu) for v in box)}) "
                        "is not in the DEF")
        if name in supplies:
            continue
        for layer, box in def_pin["shapes"]:
            side = side_of(box, die)
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            sides[(side, layer)].append(along)

    # Signal pins by edge and layer, with the span of their centers along the edge
    signal_count = len(lef_pins) - len(supplies)
    print(f"lef: {signal_count} signal and {len(supplies)} supply pins compared with the DEF")
    for (side, layer), places in sorted(sides.items()):
        axis = "y" if side in ("west", "east") else "x"
        print(f"lef: {side:5} {layer:9} {len(places):3} pins, {axis} {um(min(places), dbu)} to "
              f"{um(max(places), dbu)} um")
        if side == "inside":
            problem(f"{len(places)} signal pins on {layer} do not touch the die's edge")
    for name in supplies:
        layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
        print(f"lef: supply pin {name}, {len(lef_pins[name]['shapes'])} shapes on {', '.join(layers)}")
        if layers != [limits["routing"]["top_supply_layer"]]:
            problem(f"supply pin {name} on {', '.join(layers)}, "
                    f"{limits['routing']['top_supply_layer']} expected")

    # Obstructions: on every layer that the DEF draws on, and on no layer above the block's supply layer
    top_supply = routing.index(limits["routing"]["top_supply_layer"])
    block_layers = [layer for layer in routing if layer in wire_layers]
    obstructed = [layer for layer in routing if layer in obstructions]
    die_area = die_size[0] * die_size[1]
    print("lef: obstructions " + ", ".join(
        f"{layer} {100.0 * sum((b[2] - b[0]) * (b[3] - b[1]) for b in obstructions[layer]) / die_area:.0f} %"
        for layer in obstructed))
    print(f"def: wires on {', '.join(block_layers)}")
    for layer in obstructions:
        if layer not in routing:
            problem(f"obstruction on {layer}, which is no routing layer")
    for layer in block_layers:
        if layer not in obstructions:
            problem(f"the DEF draws on {layer}, which the LEF does not obstruct")
    for layer in obstructed:
        if layer not in wire_layers:
            problem(f"the LEF obstructs {layer}, on which the DEF draws nothing")
        if routing.index(layer) > top_supply:
            problem(f"the LEF obstructs {layer}, which belongs to the chip")
    for layer in routing[top_supply + 1:]:
        if layer in wire_layers:
            problem(f"the DEF draws on {layer}, which belongs to the chip")

    if args.gds:
        check_gds(args.gds, args.layer_map, design, dbu, die, def_pins)
    finish("abstract")


# ----------------------------------------------------------------------
# GDS: top cell, outline, pin shapes and labels at the DEF's places
# ----------------------------------------------------------------------

def read_layer_map(path):
    pin_layers = {}
    label_layers = {}
    outline = None
    with open(path) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            pair = (int(words[2]), int(words[3]))
            if words[1] == "PIN,LEFPIN":
                pin_layers[words[0]] = pair
            elif words[0] == "NAME" and words[1].endswith("/PIN"):
                label_layers[words[1].split("/")[0]] = pair
            elif words[0] == "DIEAREA":
                outline = pair
    if not pin_layers or not label_layers or outline is None:
        fail(f"{path} has no pin, label or outline layers")
    return pin_layers, label_layers, outline


def check_gds(path, map_path, design, dbu, die, def_pins):
    import klayout.db as db

    pin_layers, label_layers, outline_layer = read_layer_map(map_path)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"GDS top cells {tops}, {design} expected")
    top = layout.cell(design)
    scale = round(1.0 / layout.dbu) / dbu

    def gds_box(box):
        return db.Box(*(round(value * scale) for value in box))

    outline = db.Region(top.shapes(layout.layer(*outline_layer)))
    if outline.bbox() != gds_box(die):
        problem(f"GDS outline {outline.bbox()} against the DEF die {die}")

    regions = {}
    labels = defaultdict(list)
    for layer, pair in pin_layers.items():
        regions[layer] = db.Region(top.shapes(layout.layer(*pair)))
    for layer, pair in label_layers.items():
        for shape in top.shapes(layout.layer(*pair)).each():
            if shape.is_text():
                labels[shape.text_string].append((layer, shape.text_pos))

    missing_shape = 0
    missing_label = 0
    for name, pin in sorted(def_pins.items()):
        for layer, box in sorted(pin["shapes"]):
            if layer not in regions or not (db.Region(gds_box(box)) - regions[layer]).is_empty():
                missing_shape += 1
                if missing_shape <= 5:
                    problem(f"GDS has no {layer} pin shape for {name} at "
                            f"({', '.join(um(v, dbu) for v in box)})")
        inside = any(lay == layer and gds_box(box).contains(pos)
                     for lay, pos in labels.get(name, []) for layer, box in pin["shapes"])
        if not inside:
            missing_label += 1
            if missing_label <= 5:
                problem(f"GDS has no label {name} on a pin shape of its own")
    print(f"gds: top cell {design}, outline {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, "
          f"{len(def_pins)} pins, {missing_shape} without their pin shape, {missing_label} without their label")


# ----------------------------------------------------------------------
# Liberty models: pins, and the port budgets for the timer
# ----------------------------------------------------------------------

def read_liberty(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.MULTILINE)
    supplies = re.findall(r"\bpg_pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text)
    pins = {}
    arcs = defaultdict(set)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        pins[name] = direction.group(1) if direction else None
        for related, kind in re.findall(r"related_pin\s*:\s*\"([^\"]+)\"\s*;\s*timing_type\s*:\s*(\w+)", block):
            arcs[name].add((related, kind))
    return cells, supplies, pins, arcs


def object_names(kind, text):
    return [braced or bare for braced, bare in
            re.findall(r"\[get_" + kind + r"\s+(?:\{([^}]*)\}|([^\]\s]+))\]", text)]


def read_constraints(path):
    held = {}
    clocks = defaultdict(set)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "set_case_analysis":
            for name in object_names("ports", line):
                held[name] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = object_names("clocks", line)
            ports = object_names("ports", line)
            if clock and ports:
                clocks[ports[-1]].add(clock[0])
    return held, clocks


def port_entries(limits, config):
    entries = []
    for source, table in (("limits", limits), ("configuration", config)):
        for entry in table.get("timing", {}).get("port", []):
            entries.append((source, entry))
    return entries


def budget_of(port, entries, mode):
    for source, entry in entries:
        if entry.get("modes") and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry["name"]):
            return source, entry
    return None, None


def write_budgets(args):
    limits = tomllib.load(open(args.limits, "rb"))
    config = tomllib.load(open(args.config, "rb"))
    entries = port_entries(limits, config)
    macro, _, lef_pins, _ = read_lef(args.lef, 1000)
    cells, supplies, pins, arcs = read_liberty(args.liberty)
    held, sdc_clocks = read_constraints(args.sdc)
    print(f"liberty: {args.liberty}: cell {', '.join(cells)}, {len(pins)} pins, supplies {', '.join(supplies)}")
    if cells != [macro]:
        problem(f"Liberty cells {cells}, {macro} expected")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(lef_signals - set(pins)):
        problem(f"pin {name} of the LEF is not in the Liberty")
    for name in sorted(set(pins) - lef_signals):
        problem(f"pin {name} of the Liberty is not a signal pin of the LEF")
    if sorted(supplies) != sorted(set(lef_pins) - lef_signals):
        problem(f"supply pins {supplies} in the Liberty, {sorted(set(lef_pins) - lef_signals)} in the LEF")
    for name in sorted(set(pins) & lef_signals):
        direction = (pins[name] or "").upper()
        if direction != lef_pins[name]["direction"]:
            problem(f"pin {name}: direction {direction} in the Liberty, {lef_pins[name]['direction']} in the LEF")

    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"]
              if not clock.get("modes") or MODEL_MODE in clock["modes"]}
    max_delay = limits["timing"].get("max_delay_ns")
    lines = [f"set budget_mode {MODEL_MODE}", f"set budget_max_delay {max_delay}", "set budget_clocks {"]
    for name, clock in sorted(clocks.items()):
        hold, setup = clock["uncertainty_ns"]
        lines.append(f"  {{{name} {clock['period_ns']} {setup} {hold}}}")
    lines.append("}")
    lines.append("set budget_ports {")
    counts = Counter()
    for name in sorted(pins):
        source, entry = budget_of(name, entries, MODEL_MODE)
        if entry is None:
            problem(f"port {name} has no entry in [[timing.port]] for mode {MODEL_MODE}")
            continue
        direction = "input" if pins[name] == "input" else "output"
        related = sorted({clock for clock, kind in arcs[name]
                          if kind in ("setup_rising", "hold_rising", "rising_edge")})
        window = entry.get(f"{direction}_ns")
        if name in clocks:
            kind = "clock"
        elif name in held:
            kind = "held"
        elif window is not None:
            kind = "budget"
        elif related and direction == "input":
            kind = "reset"
        else:
            problem(f"port {name} has no budget, no case analysis and no arc in mode {MODEL_MODE}")
            continue
        if kind == "budget" and len(related) != 1:
            problem(f"port {name} has a budget but arcs to {related or 'no clock'}")
            continue
        if kind == "budget" and sdc_clocks.get(name) != set(related):
            print(f"views check: note: port {name} is timed against {', '.join(sorted(sdc_clocks.get(name, [])))} "
                  f"in the constraints and has its arcs to {related[0]} in the model")
            counts["clock differs"] += 1
        minimum, maximum = window if window else (0.0, 0.0)
        load = entry.get("load_ff", 0.0) / 1000.0
        lines.append(f"  {{{name} {direction} {kind} {{{' '.join(related)}}} {minimum} {maximum} "
                     f"{{{entry['name']}}} {entry.get('driver', '')} {load}}}")
        counts[kind] += 1
    lines.append("}")

    # A plain top around the model, so that the timer sees the block as one instance
    buses = defaultdict(list)
    for name in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append(bit)
    ports = []
    connections = []
    for base, bits in sorted(buses.items()):
        direction = "input" if pins[f"{base}[{bits[0]}]" if bits[0] is not None else base] == "input" else "output"
        width = f" [{max(bits)}:{min(bits)}]" if bits[0] is not None else ""
        ports.append(f"  {direction}{width} {base}")
        connections.append(f"    .{base}({base})")
    top = [f"module {macro}_views_top (", ",\n".join(ports), ");", f"  {macro} u_block (",
           ",\n".join(connections), "  );", "endmodule", ""]

    with open(f"{args.out}/budgets.tcl", "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(f"{args.out}/top.v", "w") as output:
        output.write("\n".join(top))
    print("liberty: ports " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    finish("port list")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back against the layout")
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="LEF and GDS against the DEF")
    abstract.add_argument("def_file")
    abstract.add_argument("lef")
    abstract.add_argument("tech_lef")
    abstract.add_argument("limits")
    abstract.add_argument("--gds")
    abstract.add_argument("--layer-map")

    budgets = commands.add_parser("budgets", help="Liberty pins, and the port budgets for the timer")
    budgets.add_argument("liberty")
    budgets.add_argument("lef")
    budgets.add_argument("limits")
    budgets.add_argument("config")
    budgets.add_argument("sdc", help="constraints view of the model's mode at the model's corner, for its case analysis")
    budgets.add_argument("out")

    args = parser.parse_args()
    if args.command == "abstract":
        if args.gds and not args.layer_map:
            fail("--gds needs --layer-map")
        check_abstract(args)
    else:
        write_budgets(args)


if __name__ == "__main__":
    main()
