#!/usr/bin/env python3
# ======================================================================
# area_cells.py
# Standard-cell area of a final layout by unit and class
# ======================================================================

import argparse
import collections
import json
import os
import re
import sys

UNITS = ["u_locator", "u_warp", "u_sampler", "u_tile_cache", "u_value_ring", "u_sensor_ring", "u_calib_store",
         "u_regs", "u_reg_port", "u_mbist"]
TOP = "top"
SHARED = "shared"
SPARES = "spares"

# Cells that the layout adds without hierarchy, by name
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap|remap|split|wire|clone)\d+$")
NET_BUFFER_NAME = re.compile(r"((input|output|scan_input|scan_output)\d+|(scan_en_port|test_mode_port|clock_gate_enable)\d*"
                             r"|(scan_en_tree|reset_\d+_tree)_\d+_\d+)$")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clkmux)_\S+$")
LINK_NAME = re.compile(r"(clkmux_memory_tie|scan_lockup_\d+(_tie)?)$")
ANTENNA_NAME = re.compile(r"ANTENNA_\d+$")
SPARE_NAME = re.compile(r"spare_\d+_\w+$")

# Cells that synthesis leaves at the top level: its own names and register names
SYNTH_TOP_NAME = re.compile(r"(_\d+_|\w+\$_\w+_)$")

FLOP_MASTER = re.compile(r"sg13g2_s?df\w+$")
GATE_MASTER = re.compile(r"sg13g2_s?lgcp_\d+$")
LATCH_MASTER = re.compile(r"sg13g2_dl[hl]r?\w*$")
MUX_MASTER = re.compile(r"sg13g2_mux\d_\d+$")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
KIT_MASTER = re.compile(r"sg13g2_\w+$")

RULES = [
    "Units: the first level of a hierarchical name; reset synchronizers, clock muxes and the cells that synthesis",
    "leaves at the top are top. A cell that the layout added without a unit name (clock tree, hold, repair, port and",
    "tree buffers, antenna diodes) takes the one unit of the named cells that it drives, through other added cells",
    "and apart from spares and diodes, else that of its drivers; several units make it shared.",
    "Classes: by name first (spares, antenna diodes, hold cells holdN, repair buffers, port and tree buffers, clock",
    "tree clkbuf/clkload), then by master (flops, clock gates, latches), then clock tree for any cell that drives a",
    "net of USE CLOCK, then ties, multiplexers and other logic. Fill, taps and macros stand apart.",
]

# Classes in the order of the tables; fill, taps and macros stand apart
CLASSES = ["flops", "clock gates", "latches", "multiplexers", "other logic", "clock tree", "hold cells",
           "repair buffers", "port and tree buffers", "antenna diodes", "ties", "spares"]
APART = ["fill", "taps", "macros"]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions of every LEF macro."""
    masters = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    masters[cell] = {"area": None, "class": "", "pins": {}}
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[cell]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        masters[cell]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise Failure(f"{path} line {number}: unparsed SIZE: {line.strip()}")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[cell]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        if masters[cell]["area"] is None:
                            raise Failure(f"{path}: macro {cell} has no SIZE")
                        cell = None
    if not masters:
        raise Failure("no macro in the LEF files")
    return masters


def read_def(path):
    """Placed components and the nets marked USE CLOCK."""
    components = {}
    clock_nets = set()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                if statement:
                    raise Failure(f"{path} line {number}: statement without ';' before END {section}")
                section = None
                continue
            if section == "NETS" and not statement and not line.lstrip().startswith("-"):
                raise Failure(f"{path} line {number}: unparsed line in NETS: {line.strip()[:80]}")
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", text)
                if not match:
                    raise Failure(f"{path} line {number}: unparsed component: {text.strip()[:80]}")
                if match.group(3) == "UNPLACED":
                    raise Failure(f"{path} line {number}: component {plain(match.group(1))} is not placed")
                components[plain(match.group(1))] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise Failure(f"{path} line {number}: unparsed net: {text.strip()[:80]}")
                if re.search(r"\+\s+USE\s+CLOCK\b", text):
                    clock_nets.add(plain(match.group(1)))
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    return components, clock_nets


PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire|tri|supply0|supply1)\b")


def net_names(expression):
    """Nets of a pin's expression: a name, a bit, or a concatenation; constants drop out."""
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    names = []
    for part in re.findall(r"\\\S+\s?|[^,\s{}]+", text):
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", part.strip()):
            continue
        names.append(plain(part))
    return names


def read_netlist(path, connections=True):
    """Instances of a flat netlist: name -> (master, [(pin, [nets])]), and assign aliases."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = re.sub(r"\bendmodule\b", ";", text.split(";", 1)[1])
    instances = {}
    aliases = []
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) in ("input", "output", "inout"):
                names = re.sub(r"^\w+\s*(\[\s*\d+\s*:\s*\d+\s*\])?", "", statement)
                ports.update(plain(name) for name in names.split(","))
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s?|\S+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed assign: {statement[:80]}")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if name in instances:
            raise Failure(f"{path}: instance {name} appears twice")
        if re.sub(r"[\s,]", "", PIN.sub("", pins)):
            raise Failure(f"{path}: unparsed pins of {name}: {' '.join(pins.split())[:80]}")
        pin_list = [(pin, net_names(expression)) for pin, expression in PIN.findall(pins)] if connections else []
        instances[name] = (master, pin_list)
    if not instances:
        raise Failure(f"{path}: no instance")
    return instances, aliases, ports


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    for key in ("scan_flop", "scan_swap_masters"):
        if key not in settings:
            raise Failure(f"{path} sets no {key}")
    return settings


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Graph:
    def __init__(self, instances, aliases, ports, masters):
        self.ports = ports
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net
        for left, right in aliases:
            root[find(left)] = find(right)

        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        self.loads = collections.defaultdict(set)
        self.drivers = collections.defaultdict(set)
        for name, (master, pins) in instances.items():
            directions = masters[master]["pins"]
            for pin, nets in pins:
                direction = directions.get(pin) or directions.get(f"{pin}[0]")
                if direction is None:
                    raise Failure(f"instance {name}: cell {master} has no pin {pin} in the LEF files")
                for net in nets:
                    net = find(net)
                    if direction == "OUTPUT":
                        self.outputs[name].add(net)
                        self.drivers[net].add(name)
                    else:
                        self.inputs[name].add(net)
                        self.loads[net].add(name)


# ----------------------------------------------------------------------
# Classes and units
# ----------------------------------------------------------------------

def cell_class(name, master, masters, clock_drivers):
    kind = masters[master]["class"]
    if kind == "BLOCK":
        return "macros"
    if kind.startswith("CORE SPACER"):
        return "fill"
    if kind.startswith("CORE WELLTAP"):
        return "taps"
    if not KIT_MASTER.match(master):
        raise Failure(f"instance {name}: {master} is no kit cell")
    if SPARE_NAME.match(name):
        return "spares"
    if ANTENNA_NAME.match(name) or kind.startswith("CORE ANTENNACELL"):
        return "antenna diodes"
    if HOLD_NAME.match(name):
        return "hold cells"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if NET_BUFFER_NAME.match(name):
        return "port and tree buffers"
    if CLOCK_NAME.match(name) and not LINK_NAME.match(name):
        if name not in clock_drivers:
            raise Failure(f"instance {name}: a clock tree cell by name that drives no clock net")
        return "clock tree"
    if FLOP_MASTER.match(master):
        return "flops"
    if GATE_MASTER.match(master):
        return "clock gates"
    if LATCH_MASTER.match(master) and not master.startswith("sg13g2_dlygate"):
        return "latches"
    if name in clock_drivers:
        return "clock tree"
    if TIE_MASTER.match(master):
        return "ties"
    if MUX_MASTER.match(master):
        return "multiplexers"
    if master.startswith("sg13g2_dlygate"):
        raise Failure(f"instance {name}: delay cell {master} outside the hold, repair and port buffers")
    return "other logic"


def named_unit(name, units):
    """Unit that a name gives, None for a cell that the layout added."""
    if "." in name:
        first = name.split(".", 1)[0]
        return first if first in units else TOP
    if SPARE_NAME.match(name):
        return SPARES
    if (HOLD_NAME.match(name) or REPAIR_NAME.match(name) or NET_BUFFER_NAME.match(name) or CLOCK_NAME.match(name)
            or ANTENNA_NAME.match(name) or LINK_NAME.match(name)):
        return None
    if SYNTH_TOP_NAME.match(name):
        return TOP
    raise Failure(f"instance {name}: its name follows no rule of hierarchy, of synthesis or of an added cell")


class Units:
    """Added cells take the unit of the named cells that they drive, through other added cells."""

    def __init__(self, graph, units, classes):
        self.graph = graph
        self.units = set(units)
        self.classes = classes
        self.unit = {}
        self.ignored = {name for name, kind in classes.items() if kind in ("spares", "antenna diodes")}

    def reach(self, name, forward, seen):
        found = set()
        nets = self.graph.outputs[name] if forward else self.graph.inputs[name]
        for net in nets:
            others = self.graph.loads[net] if forward else self.graph.drivers[net]
            if net.split("[", 1)[0] in self.graph.ports:
                found.add(TOP)
            for other in others:
                if other in seen or other in self.ignored:
                    continue
                seen.add(other)
                unit = named_unit(other, self.units)
                if unit is None:
                    found |= self.reach(other, forward, seen)
                else:
                    found.add(unit)
        return found

    def of(self, name):
        if name in self.unit:
            return self.unit[name]
        unit = named_unit(name, self.units)
        if unit is None:
            found = self.reach(name, True, {name}) or self.reach(name, False, {name})
            unit = found.pop() if len(found) == 1 else SHARED
        self.unit[name] = unit
        return unit


# ----------------------------------------------------------------------
# Flops against the RTL's register groups
# ----------------------------------------------------------------------

def register_name(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+_$", "", name))


def flop_reconciliation(flops, groups_path):
    with open(groups_path) as handle:
        groups = json.load(handle)
    rtl = collections.Counter()
    for group in groups["groups"]:
        rtl[register_name(group["source"])] += group["width"]
    netlist = collections.Counter(register_name(name) for name in flops)
    rows = []
    for register in sorted(set(rtl) | set(netlist)):
        if rtl[register] != netlist[register]:
            rows.append((register, rtl[register], netlist[register]))
    return groups["flop_bits"], sum(rtl.values()), rows


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def read_arithmetic(path):
    estimate = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header = rows[0]
    for fields in rows[1:]:
        row = dict(zip(header, fields))
        estimate[row["unit"]][0] += 1
        estimate[row["unit"]][1] += float(row["area_at_period_um2"])
    return estimate


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a final layout by unit and class")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--register-groups", help="register groups of the RTL, for the flop count")
    parser.add_argument("--arithmetic", help="operator estimates, for the arithmetic rows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.netlist] + args.lefs + \
                [path for path in (args.register_groups, args.arithmetic) if path]:
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        masters = read_lefs(args.lefs)
        instances, aliases, ports = read_netlist(args.netlist)
        unknown = sorted({(master, name) for name, (master, _) in instances.items() if master not in masters})
        if unknown:
            more = f" ({len(unknown) - 1} more)" if len(unknown) > 1 else ""
            raise Failure(f"instance {unknown[0][1]}: cell {unknown[0][0]} is in no LEF file{more}")
        components, clock_nets = read_def(args.def_file)

        # The DEF adds fill and taps; every other component is the netlist's
        placed = {name: master for name, master in components.items()
                  if not masters.get(master, {"class": ""})["class"].startswith(("CORE SPACER", "CORE WELLTAP"))}
        for name, master in placed.items():
            if name not in instances:
                raise Failure(f"component {name} ({master}) of the DEF is not in the netlist")
            if instances[name][0] != master:
                raise Failure(f"instance {name} is {master} in the DEF and {instances[name][0]} in the netlist")
        missing = sorted(set(instances) - set(placed))
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist are not in the DEF, such as {missing[0]}")
        for name, master in components.items():
            if master not in masters:
                raise Failure(f"component {name}: cell {master} is in no LEF file")

        graph = Graph(instances, aliases, ports, masters)
        clock_drivers = {driver for net in clock_nets for driver in graph.drivers.get(net, ())}
        classes = {name: cell_class(name, master, masters, clock_drivers) for name, master in components.items()}
        units = Units(graph, UNITS, classes)

        table = collections.defaultdict(lambda: [0, 0.0])
        by_master = collections.Counter()
        apart = collections.defaultdict(lambda: [0, 0.0])
        hold_units = collections.defaultdict(lambda: [0, 0.0])
        for name, master in components.items():
            kind = classes[name]
            area = masters[master]["area"]
            if kind in APART:
                apart[kind][0] += 1
                apart[kind][1] += area
                by_master[(kind, master)] += 1
                continue
            unit = units.of(name)
            label = f"flops {master}" if kind == "flops" else kind
            table[(unit, label)][0] += 1
            table[(unit, label)][1] += area
            by_master[(label, master)] += 1
            if kind == "hold cells":
                hold_units[unit][0] += 1
                hold_units[unit][1] += area

        # Q_N of the scan flops: the Q-only flop serves only where it is left open
        scan_flops = [name for name, (master, _) in instances.items() if FLOP_MASTER.match(master)]
        qn_connected = [name for name in scan_flops
                        if any(pin == "Q_N" and nets for pin, nets in instances[name][1])]

        # Flops against the RTL's register groups
        flops = [name for name in scan_flops if classes[name] == "flops"]
        reconciliation = None
        if args.register_groups:
            stated, summed, rows = flop_reconciliation(flops, args.register_groups)
            if stated != summed:
                raise Failure(f"{args.register_groups} states {stated} flop bits and its groups sum to {summed}")
            more = sum(netlist - rtl for _, rtl, netlist in rows if netlist > rtl)
            fewer = sum(rtl - netlist for _, rtl, netlist in rows if netlist < rtl)
            if stated + more - fewer != len(flops):
                raise Failure(f"the flop count does not reconcile: {stated} + {more} - {fewer} != {len(flops)}")
            reconciliation = (stated, more, fewer, rows)

        # Tie cells whose every load is a memory pin
        macro_ties = sum(1 for name, kind in classes.items() if kind == "ties"
                         and all(masters[instances[load][0]]["class"] == "BLOCK"
                                 for net in graph.outputs[name] for load in graph.loads[net])
                         and any(graph.loads[net] for net in graph.outputs[name]))

        arithmetic = read_arithmetic(args.arithmetic) if args.arithmetic else {}
        write_tables(args, masters, table, by_master, apart, hold_units, scan_flops, qn_connected,
                     arithmetic, instances, classes, flops, reconciliation, macro_ties)
    except Failure as failure:
        print(f"area cells: {failure}")
        print("area cells: FAIL")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"area cells: {error!r}")
        print("area cells: FAIL")
        return 1
    return 0


def write_tables(args, masters, table, by_master, apart, hold_units, scan_flops, qn_connected,
                 arithmetic, instances, classes, flops, reconciliation, macro_ties):
    os.makedirs(args.out, exist_ok=True)
    order = [unit for unit in UNITS + [TOP, SHARED, SPARES] if any(key[0] == unit for key in table)]
    flop_labels = sorted({label for _, label in table if label.startswith("flops ")})
    labels = flop_labels + [kind for kind in CLASSES if kind != "flops"]

    with open(os.path.join(args.out, "area_by_unit_class.tsv"), "w") as handle:
        handle.write(f"# Standard-cell area of {args.def_file} by unit and class; fill, taps and macros apart.\n")
        handle.write("# Arithmetic rows are estimates of operators mapped alone and lie inside other logic.\n")
        handle.write("unit\tclass\tcells\tarea_um2\tbasis\n")
        for unit in order:
            for label in labels:
                if (unit, label) in table:
                    cells, area = table[(unit, label)]
                    handle.write(f"{unit}\t{label}\t{cells}\t{area:.2f}\tlayout\n")
            if unit in arithmetic:
                count, area = arithmetic[unit]
                handle.write(f"{unit}\tarithmetic in other logic\t{count}\t{area:.2f}\testimate mapped alone\n")

    columns = labels + ["total"]
    with open(os.path.join(args.out, "area_by_unit.tsv"), "w") as handle:
        handle.write(f"# Standard-cell area (um2) of {args.def_file} by unit (rows) and class (columns).\n")
        handle.write("unit\t" + "\t".join(label.replace(" ", "_") + "_um2" for label in columns)
                     + "\tarithmetic_estimate_um2\n")
        sums = [0.0] * len(columns)
        for unit in order:
            values = [table.get((unit, label), [0, 0.0])[1] for label in labels]
            values.append(sum(values))
            sums = [a + b for a, b in zip(sums, values)]
            estimate = arithmetic.get(unit, [0, 0.0])[1]
            handle.write(unit + "\t" + "\t".join(f"{value:.2f}" for value in values) + f"\t{estimate:.2f}\n")
        handle.write("total\t" + "\t".join(f"{value:.2f}" for value in sums)
                     + f"\t{sum(value[1] for value in arithmetic.values()):.2f}\n")

    with open(os.path.join(args.out, "cells_by_master.tsv"), "w") as handle:
        handle.write(f"# Cells of {args.def_file} by class and master, with the LEF area of one cell.\n")
        handle.write("class\tmaster\tcells\tarea_per_cell_um2\tarea_um2\n")
        for kind in labels + APART:
            rows = [(master, count) for (label, master), count in by_master.items() if label == kind]
            for master, count in sorted(rows, key=lambda row: -row[1] * masters[row[0]]["area"]):
                area = masters[master]["area"]
                handle.write(f"{kind}\t{master}\t{count}\t{area:.4f}\t{count * area:.2f}\n")

    if reconciliation:
        rows = reconciliation[3]
        with open(os.path.join(args.out, "flops_against_rtl.tsv"), "w") as handle:
            handle.write(f"# Registers whose flop count in {args.netlist} differs from the RTL's register groups "
                         f"({args.register_groups}); indices dropped.\n")
            handle.write("register\trtl_bits\tnetlist_flops\tdifference\n")
            for register, rtl, netlist in rows:
                handle.write(f"{register}\t{rtl}\t{netlist}\t{netlist - rtl:+d}\n")

    # Summary
    total_cells = sum(cells for cells, _ in table.values())
    total_area = sum(area for _, area in table.values())
    spare_cells = sum(table[key][0] for key in table if key[1] == "spares")
    spare_area = sum(table[key][1] for key in table if key[1] == "spares")
    lines = [f"1. Standard-cell area by unit and class ({args.def_file})", ""]
    heads = ["flops", "gates", "muxes", "logic", "arith est", "clock", "hold", "repair", "port/tree",
             "antenna", "ties", "spares", "total"]
    groups = [[label for label in labels if label.startswith("flops ")], ["clock gates", "latches"], ["multiplexers"],
              ["other logic"], None, ["clock tree"], ["hold cells"], ["repair buffers"], ["port and tree buffers"],
              ["antenna diodes"], ["ties"], ["spares"]]
    width = max(len(unit) for unit in order + ["total"]) + 2
    for title, index, form in (("area um2", 1, "11.0f"), ("cells", 0, "11d")):
        lines.append(title.ljust(width) + "".join(head.rjust(11) for head in heads))
        sums = [0] * len(heads)
        for unit in order:
            values = []
            for group in groups:
                if group is None:
                    values.append(arithmetic.get(unit, [0, 0.0])[index])
                else:
                    values.append(sum(table.get((unit, label), [0, 0.0])[index] for label in group))
            values.append(sum(value for value, group in zip(values, groups) if group is not None))
            sums = [a + b for a, b in zip(sums, values)]
            lines.append(unit.ljust(width) + "".join(f"{value:{form}}" for value in values))
        lines.append("total".ljust(width) + "".join(f"{value:{form}}" for value in sums))
        if index:
            lines.append("")
    lines.append("(arith est: operators of the RTL mapped alone at the core clock, a part of logic; cells = operators)")
    lines.append("")
    lines.append(f"Placed standard cells: {total_cells:,} cells, {total_area:,.2f} um2; without spares "
                 f"{total_cells - spare_cells:,} cells, {total_area - spare_area:,.2f} um2 "
                 f"(spares {spare_cells:,} cells, {spare_area:,.2f} um2)")
    for kind in APART:
        if kind in apart:
            lines.append(f"Apart: {kind} {apart[kind][0]:,} cells, {apart[kind][1]:,.2f} um2")
    for label in flop_labels:
        cells = sum(table[key][0] for key in table if key[1] == label)
        area = sum(table[key][1] for key in table if key[1] == label)
        lines.append(f"Functional {label}: {cells:,} cells, {area:,.2f} um2")
    functional = len(flops)
    lines.append(f"Functional flops: {functional:,}; scan flops in all, spares included: {len(scan_flops):,}")
    if reconciliation:
        stated, more, fewer, rows = reconciliation
        lines.append(f"RTL register groups: {stated:,} flop bits; the netlist has {more:,} more in "
                     f"{sum(1 for row in rows if row[2] > row[1])} registers and {fewer:,} fewer in "
                     f"{sum(1 for row in rows if row[2] < row[1])} ({functional:,} = {stated:,} + {more:,} - {fewer:,}; "
                     "flops_against_rtl.tsv)")
    hold_cells = sum(table[key][0] for key in table if key[1] == "hold cells")
    hold_area = sum(table[key][1] for key in table if key[1] == "hold cells")
    hold_masters = collections.Counter(instances[name][0] for name, kind in classes.items() if kind == "hold cells")
    lines.append(f"Hold cells: {hold_cells:,} cells, {hold_area:,.2f} um2 ("
                 + ", ".join(f"{master} {count:,}" for master, count in hold_masters.most_common()) + ")")
    delay_elsewhere = collections.Counter(kind for name, kind in classes.items()
                                          if instances.get(name, ("",))[0].startswith("sg13g2_dlygate")
                                          and kind != "hold cells")
    if delay_elsewhere:
        lines.append("Delay cells outside the hold cells: "
                     + ", ".join(f"{kind} {count}" for kind, count in delay_elsewhere.most_common()))
    lines.append("Hold cells by unit: " + ", ".join(f"{unit} {cells:,} ({area:,.0f} um2)" for unit, (cells, area)
                                                    in sorted(hold_units.items(), key=lambda item: -item[1][1])))
    lines.append(f"Tie cells: {sum(table[key][0] for key in table if key[1] == 'ties'):,}, of which {macro_ties:,} drive "
                 "memory pins alone")
    lines.append(f"Scan flops with Q_N connected: {len(qn_connected)} of {len(scan_flops):,}"
                 + (f", such as {qn_connected[0]}" if qn_connected else ""))
    lines.append("")
    lines.extend(RULES)
    lines.append("")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "area_cells.txt"), "w") as handle:
        handle.write(text)

    figures = {"cells": total_cells, "area_um2": total_area, "spare_cells": spare_cells, "spare_area_um2": spare_area,
               "hold_cells": hold_cells, "hold_area_um2": hold_area, "functional_flops": functional,
               "scan_flops": {master: sum(1 for name in scan_flops if instances[name][0] == master)
                              for master in sorted({instances[name][0] for name in scan_flops})},
               "spare_flops": {master: sum(1 for name in scan_flops
                                           if instances[name][0] == master and classes[name] == "spares")
                               for master in sorted({instances[name][0] for name in scan_flops})},
               "qn_connected": len(qn_connected),
               "ties": [sum(table[key][0] for key in table if key[1] == "ties"),
                        sum(table[key][1] for key in table if key[1] == "ties")],
               "ties_at_macros": macro_ties,
               "classes": {label: [sum(table[key][0] for key in table if key[1] == label),
                                   sum(table[key][1] for key in table if key[1] == label)] for label in labels}}
    with open(os.path.join(args.out, "area_cells.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
    print(text, end="")


if __name__ == "__main__":
    sys.exit(main())
