#!/usr/bin/env python3
# ======================================================================
# power_table.py
# Instance power by unit and class, clock trees by clock
# ======================================================================

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

UNITS = ["u_warp", "u_tile_cache", "u_locator", "u_sampler", "u_sensor_ring", "u_calib_store",
         "u_value_ring", "u_regs", "u_reg_port", "u_mbist"]
TOP = "top"
CLOCK_SHARED = "clock tree"
SPARES = "spares"
FILL = "fill"

CLASSES = ["memories", "memory additions", "registers", "clock trees", "logic", "hold buffers"]

# Clock/reset blocks of the top-level RTL: reset synchronizers and clock muxes
TOP_BLOCK = re.compile(r"u_\w+_(sync|mux)$")

# Cells that synthesis leaves at the top level: its own names and register names
TOP_CELL = re.compile(r"(_\d+_(_band_[ab])?|\S+\$_\w+_)$")

# Cells that layout adds without hierarchy; each names the rule that gives its unit
ADDED = [
    (re.compile(r"hold\d+$"), "sinks"),
    (re.compile(r"clkbuf_\S+$"), "clock"),
    (re.compile(r"clkmux_memory(_functional)?$"), "clock"),
    (re.compile(r"clkmux_memory_tie$"), "driver"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|wire|clone|remap)\d+$"), "driver"),
    (re.compile(r"(input|output|scan_input|scan_output)\d+$"), "driver"),
    (re.compile(r"(scan_en_port|test_mode_port|clock_gate_enable)\d*$"), "driver"),
    (re.compile(r"(scan_en_tree|reset_\d+_tree)_\d+_\d+$"), "driver"),
    (re.compile(r"ANTENNA_\d+$"), "driver"),
    (re.compile(r"spare_\d+_\w+$"), "spares"),
    (re.compile(r"FILLER_\d+_\d+$"), "fill"),
]

HOLD_NAME = re.compile(r"hold\d+$")
REGISTER_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
MUX_CELL = re.compile(r"sg13g2_mux2_\d+$")

# The clock mux passes its functional clock on A0 (rtl/clock_mux.sv); A1 is the test clock. The test
# clock's copy of the pixel clock mux has A0 tied and passes clk_core on A1
MUX_FUNCTIONAL_PIN = "A0"
MUX_TEST_PIN = "A1"

# A clock tree cell belongs to a unit that holds at least this share of its end sinks
CLOCK_UNIT_SHARE = 0.75

# Tolerances: a row's total against its parts, the rows against a stated total
ROW_TOLERANCE = 1e-9
TOTAL_TOLERANCE_MW = 0.01


RULES = [
    "Units: a hierarchical name gives its top-level instance; the reset synchronizers, clock muxes and",
    "synthesized cells of the top level are unit top. Cells that layout added without hierarchy take a",
    "unit by rule: a clock tree buffer the unit of at least three quarters of the registers and memories",
    "below it, else the unit clock tree; a hold buffer (name holdN) the unit of the cells it drives; any",
    "other repair, port, scan enable, reset tree or antenna cell the unit of the cells driving it, top",
    "for a port; spare cells spares; fill and decap cells fill.",
    "Classes: memories are the macros; registers the flip-flops and latches; clock trees the cells that",
    "drive a clock net (USE CLOCK) and the clock gates; hold buffers apart; logic the rest. A clock gate",
    "or clock mux counts as a level of its tree.",
]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Instance power rows
# ----------------------------------------------------------------------

def read_rows(path, errors):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                errors.append(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
                continue
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                errors.append(f"{path} line {number}: unparsed number: {line.strip()[:80]}")
                continue
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                errors.append(f"{path} line {number}: power is not a number: {line.strip()[:80]}")
                continue
            parts = internal + switching + leakage
            if abs(total - parts) > ROW_TOLERANCE + 1e-6 * abs(total):
                errors.append(f"{path} line {number}: total {total:.6e} W of {fields[0]} differs from the sum "
                              f"of its parts {parts:.6e} W")
                continue
            name = plain(fields[0])
            if name in rows:
                errors.append(f"{path} line {number}: instance {name} listed twice")
                continue
            rows[name] = (fields[1], internal, switching, leakage, total)
    return rows


# ----------------------------------------------------------------------
# Layout: cells, pin directions and nets
# ----------------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    macros = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions.setdefault(cell, {})
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    directions[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    if not directions:
        raise Failure("no cell in the LEF files")
    return directions, macros


def read_def(path):
    cells = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END " + section):
                section = None
                statement = []
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise Failure(f"{path}: unparsed component: {text[:80]}")
                cells[plain(match.group(1))] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", text)
                if not match:
                    raise Failure(f"{path}: unparsed pin: {text[:80]}")
                ports[plain(match.group(1))] = match.group(3)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise Failure(f"{path}: unparsed net: {text[:80]}")
                head = re.split(r"\s\+\s", text, maxsplit=1)
                connections = [(plain(inst), plain(pin)) for inst, pin in
                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                clock = len(head) > 1 and re.search(r"\+\s+USE\s+CLOCK\b", " + " + head[1]) is not None
                nets[plain(match.group(1))] = (clock, connections)
    if not cells or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return cells, ports, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.directions, self.macros = read_lefs(lef_paths)
        self.cells, self.ports, nets = read_def(def_path)
        self.clock_nets = set()
        self.port_nets = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, (clock, connections) in nets.items():
            if clock:
                self.clock_nets.add(net)
            for inst, pin in connections:
                if inst == "PIN":
                    direction = self.ports.get(pin)
                    if direction is None:
                        raise Failure(f"net {net} names port {pin}, which the DEF does not list")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                        self.port_nets[pin] = net
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                cell = self.cells.get(inst)
                if cell is None:
                    raise Failure(f"net {net} names instance {inst}, which the DEF does not place")
                direction = self.pin_direction(cell, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append((pin, net))
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append((pin, net))

    def pin_direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise Failure(f"cell {cell} is in none of the LEF files")
        bus = re.sub(r"\[\d+\]$", "", pin)
        for name in (pin, bus):
            if name in pins:
                return pins[name]
        raise Failure(f"cell {cell} has no pin {pin} in the LEF files")


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def cell_class(name, cell, layout, tree):
    if cell in layout.macros:
        return "memories"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock trees"
    if REGISTER_CELL.match(cell):
        return "registers"
    if name in tree:
        return "clock trees"
    if cell.startswith("sg13g2_"):
        return "logic"
    raise Failure(f"instance {name}: cell {cell} is no memory, register, clock cell or kit cell")


def clock_tree_cells(layout):
    """Cells that drive a clock net, registers aside, and the clock gates."""
    tree = set()
    for net in layout.clock_nets:
        inst, _ = layout.driver.get(net, (None, None))
        if inst in (None, "PIN"):
            continue
        cell = layout.cells[inst]
        if cell in layout.macros or REGISTER_CELL.match(cell):
            continue
        tree.add(inst)
    for inst, cell in layout.cells.items():
        if CLOCK_GATE_CELL.match(cell):
            tree.add(inst)
    return tree


def mux_clock_pin(layout, inst):
    """The mux input whose clock goes on: the functional one, or the test one where that is tied."""
    for pin, net in layout.inputs[inst]:
        if pin == MUX_FUNCTIONAL_PIN and net not in layout.clock_nets:
            return MUX_TEST_PIN
    return MUX_FUNCTIONAL_PIN


def passes_clock(layout, tree, inst, pin):
    """Whether a clock arriving on this pin goes on through the cell."""
    if inst not in tree:
        return False
    cell = layout.cells[inst]
    if MUX_CELL.match(cell):
        return pin == mux_clock_pin(layout, inst)
    if CLOCK_GATE_CELL.match(cell):
        return pin == "CLK"
    return True


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

class Units:
    def __init__(self, layout, tree, units):
        self.layout = layout
        self.tree = tree
        self.units = set(units)
        self.unit = {}
        self.backward = {}
        self.forward = {}
        self.sinks = {}

    def by_name(self, name):
        """Unit that a name gives, or the rule that decides it."""
        if "." in name:
            first = name.split(".", 1)[0]
            if first in self.units:
                return first, None
            if TOP_BLOCK.match(first):
                return TOP, None
            raise Failure(f"instance {name}: {first} is no unit and no clock or reset block at the top")
        if FILL_CELL.match(self.layout.cells.get(name, "")):
            return FILL, None
        for pattern, rule in ADDED:
            if pattern.match(name):
                if rule == "spares":
                    return SPARES, None
                if rule == "fill":
                    return FILL, None
                return None, rule
        if TOP_CELL.match(name):
            return TOP, None
        raise Failure(f"instance {name}: its name follows no rule of hierarchy or of an added cell")

    def named(self, inst):
        if inst == "PIN":
            return TOP
        unit, rule = self.by_name(inst)
        return unit if rule is None else None

    @staticmethod
    def vote(counter):
        if not counter:
            return TOP
        return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def driver_unit(self, inst):
        """Unit of the named cells that drive this cell, traced back through added cells."""
        if inst in self.backward:
            return self.backward[inst] or TOP
        self.backward[inst] = None
        counter = collections.Counter()
        for _, net in self.layout.inputs[inst]:
            source, _ = self.layout.driver.get(net, ("PIN", None))
            unit = self.named(source)
            if unit is None:
                unit = self.driver_unit(source)
            counter[unit] += 1
        self.backward[inst] = self.vote(counter)
        return self.backward[inst]

    def sink_unit(self, inst):
        """Unit of the named cells that this cell drives, traced forward through added cells."""
        if inst in self.forward:
            return self.forward[inst] or TOP
        self.forward[inst] = None
        counter = collections.Counter()
        for _, net in self.layout.outputs[inst]:
            for load, _ in self.layout.loads[net]:
                unit = self.named(load)
                if unit is None:
                    unit = self.sink_unit(load)
                counter[unit] += 1
        self.forward[inst] = self.vote(counter) if counter else self.driver_unit(inst)
        return self.forward[inst]

    def end_sinks(self, inst):
        """Units of the end sinks below a clock tree cell."""
        if inst in self.sinks:
            return self.sinks[inst]
        self.sinks[inst] = collections.Counter()
        counter = collections.Counter()
        for _, net in self.layout.outputs[inst]:
            for load, pin in self.layout.loads[net]:
                if passes_clock(self.layout, self.tree, load, pin):
                    counter.update(self.end_sinks(load))
                else:
                    counter[self.of(load)] += 1
        self.sinks[inst] = counter
        return counter

    def clock_unit(self, inst):
        counter = self.end_sinks(inst)
        total = sum(counter.values())
        if total:
            unit, count = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            if count >= CLOCK_UNIT_SHARE * total:
                return unit
        return CLOCK_SHARED

    def of(self, inst):
        if inst == "PIN":
            return TOP
        if inst in self.unit:
            return self.unit[inst]
        unit, rule = self.by_name(inst)
        if rule == "clock":
            if inst not in self.tree:
                raise Failure(f"instance {inst}: a clock tree buffer by name that drives no clock net")
            unit = self.clock_unit(inst)
        elif rule == "sinks":
            unit = self.sink_unit(inst)
        elif rule == "driver":
            unit = self.driver_unit(inst)
        self.unit[inst] = unit
        return unit


# ----------------------------------------------------------------------
# Clock trees by clock
# ----------------------------------------------------------------------

def clock_trees(layout, tree, rows):
    owner = {}
    clocks = []
    for port, net in sorted(layout.port_nets.items()):
        if net not in layout.clock_nets:
            continue
        buffers = gates = muxes = 0
        power = 0.0
        depths = collections.Counter()
        example = {}
        test_inputs = 0
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            for load, pin in layout.loads[net]:
                if load in tree and MUX_CELL.match(layout.cells[load]) and pin != mux_clock_pin(layout, load):
                    test_inputs += 1
                    continue
                if not passes_clock(layout, tree, load, pin):
                    depths[depth] += 1
                    example.setdefault(depth, f"{load}/{pin}")
                    continue
                if load in owner and owner[load] != port:
                    raise Failure(f"clock tree cell {load} is reached from {owner[load]} and {port}")
                if load in seen:
                    continue
                seen.add(load)
                owner[load] = port
                cell = layout.cells[load]
                if CLOCK_GATE_CELL.match(cell):
                    gates += 1
                elif MUX_CELL.match(cell):
                    muxes += 1
                else:
                    buffers += 1
                power += rows[load][4] if load in rows else 0.0
                for _, out in layout.outputs[load]:
                    frontier.append((out, depth + 1))
        if not depths:
            raise Failure(f"clock {port} reaches no sink")
        clocks.append({"clock": port, "buffers": buffers, "gates": gates, "muxes": muxes,
                       "sinks": sum(depths.values()), "min_levels": min(depths), "max_levels": max(depths),
                       "levels": dict(sorted(depths.items())), "power_w": power,
                       "nearest": example[min(depths)], "farthest": example[max(depths)],
                       "test_inputs": test_inputs})
    if not clocks:
        raise Failure("no clock port drives a clock net")
    stray = sorted(tree - set(owner))
    if stray:
        raise Failure(f"{len(stray)} clock tree cells are reached from no clock port, such as {stray[0]}")
    return clocks


# ----------------------------------------------------------------------
# Memory additions and stated totals
# ----------------------------------------------------------------------

def read_additions(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        additions = config["power"]["macro_mw"]
    except KeyError:
        raise Failure(f"{path} has no [power] macro_mw")
    return {cell: float(value) for cell, value in additions.items()}


def read_total(path):
    """Stated total in mW, and whether it counts the memory additions."""
    if path.endswith(".json"):
        with open(path) as handle:
            report = json.load(handle)
        try:
            return float(report["figures"]["power_mw"]), True
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path} has no figure power_mw")
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if fields[0] == "total":
                try:
                    return 1e3 * float(fields[4]), False
                except (IndexError, ValueError):
                    raise Failure(f"{path}: unparsed total line: {line.strip()}")
    raise Failure(f"{path} has no total line")


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def milliwatts(value):
    return f"{1e3 * value:.3f}"


def write_outputs(out, table, counts, clocks, hold, notes, units_order):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "unit_class.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for unit in units_order:
            for name in CLASSES:
                internal, switching, leakage, total = table[unit][name]
                if counts[unit][name] or total:
                    writer.writerow([unit, name, counts[unit][name], milliwatts(internal), milliwatts(switching),
                                     milliwatts(leakage), milliwatts(total)])
    with open(os.path.join(out, "unit_matrix.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + [name.replace(" ", "_") + "_mw" for name in CLASSES] + ["total_mw"])
        sums = [0.0] * len(CLASSES)
        for unit in units_order:
            values = [table[unit][name][3] for name in CLASSES]
            sums = [a + b for a, b in zip(sums, values)]
            writer.writerow([unit] + [milliwatts(v) for v in values + [sum(values)]])
        writer.writerow(["total"] + [milliwatts(v) for v in sums + [sum(sums)]])
    with open(os.path.join(out, "clock_trees.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "buffers", "clock_gates", "muxes", "sinks", "min_levels", "max_levels", "power_mw"])
        for clock in clocks:
            writer.writerow([clock["clock"], clock["buffers"], clock["gates"], clock["muxes"], clock["sinks"],
                             clock["min_levels"], clock["max_levels"], milliwatts(clock["power_w"])])

    lines = []
    width = max(len(unit) for unit in units_order + ["total"]) + 2
    heads = ["memories", "mem add", "registers", "clock", "logic", "hold buf", "total"]
    lines.append("Power by unit and class (mW)")
    lines.append("")
    lines.append("unit".ljust(width) + "".join(head.rjust(11) for head in heads))
    sums = [0.0] * len(CLASSES)
    for unit in units_order:
        values = [table[unit][name][3] for name in CLASSES]
        sums = [a + b for a, b in zip(sums, values)]
        lines.append(unit.ljust(width) + "".join(milliwatts(v).rjust(11) for v in values + [sum(values)]))
    lines.append("total".ljust(width) + "".join(milliwatts(v).rjust(11) for v in sums + [sum(sums)]))
    lines.append("")
    lines.append("Cells by unit and class")
    lines.append("")
    lines.append("unit".ljust(width) + "".join(head.rjust(11) for head in heads))
    cell_sums = [0] * len(CLASSES)
    for unit in units_order:
        values = [counts[unit][name] for name in CLASSES]
        cell_sums = [a + b for a, b in zip(cell_sums, values)]
        lines.append(unit.ljust(width) + "".join(str(v).rjust(11) for v in values + [sum(values)]))
    lines.append("total".ljust(width) + "".join(str(v).rjust(11) for v in cell_sums + [sum(cell_sums)]))
    lines.append("")
    lines.append("Clock trees by clock")
    lines.append("")
    lines.append(f"{'clock':<10}{'buffers':>9}{'gates':>7}{'muxes':>7}{'sinks':>8}{'levels':>10}{'power mW':>10}")
    for clock in clocks:
        levels = f"{clock['min_levels']}-{clock['max_levels']}"
        lines.append(f"{clock['clock']:<10}{clock['buffers']:>9}{clock['gates']:>7}{clock['muxes']:>7}"
                     f"{clock['sinks']:>8}{levels:>10}{milliwatts(clock['power_w']):>10}")
    for clock in clocks:
        spread = ", ".join(f"{depth}: {count}" for depth, count in clock["levels"].items())
        lines.append(f"  {clock['clock']} sinks by level: {spread}; nearest {clock['nearest']}, "
                     f"farthest {clock['farthest']}")
        if clock["test_inputs"]:
            lines.append(f"  {clock['clock']} also reaches {clock['test_inputs']} clock mux test inputs")
    lines.append("")
    lines.append(f"Hold buffers: {hold[0]} cells, {milliwatts(hold[1])} mW")
    lines.append("")
    lines.extend(notes)
    lines.append("")
    lines.extend(RULES)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "power_table.txt"), "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Instance power by unit and class")
    parser.add_argument("instances", help="per-instance power, TSV")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("lefs", nargs="+", help="cell and memory LEF files")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--additions", help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--total", help="stated total: a sign-off report.json or a totals TSV")
    parser.add_argument("--units", default=",".join(UNITS), help="top-level RTL instances that are units")
    args = parser.parse_args()

    try:
        errors = []
        rows = read_rows(args.instances, errors)
        layout = Layout(args.def_file, args.lefs)
        tree = clock_tree_cells(layout)
        units = Units(layout, tree, args.units.split(","))

        for name, (cell, *_rest) in rows.items():
            placed = layout.cells.get(name)
            if placed is None:
                errors.append(f"instance {name} of the power table is not in the DEF")
            elif placed != cell:
                errors.append(f"instance {name} is {cell} in the power table and {placed} in the DEF")
        # Fill and decap cells stand in the layout alone and draw no power, so a netlist's table may omit them
        missing = sorted(name for name in set(layout.cells) - set(rows) if not FILL_CELL.match(layout.cells[name]))
        if missing:
            errors.append(f"{len(missing)} instances of the DEF have no power row, such as {missing[0]}")

        table = collections.defaultdict(lambda: {name: [0.0, 0.0, 0.0, 0.0] for name in CLASSES})
        counts = collections.defaultdict(lambda: collections.Counter())
        hold_cells, hold_power = 0, 0.0
        for name, (cell, internal, switching, leakage, total) in sorted(rows.items()):
            if name not in layout.cells:
                continue
            try:
                unit = units.of(name)
                kind = cell_class(name, cell, layout, tree)
            except Failure as failure:
                errors.append(str(failure))
                continue
            entry = table[unit][kind]
            for index, value in enumerate((internal, switching, leakage, total)):
                entry[index] += value
            counts[unit][kind] += 1
            if kind == "hold buffers":
                hold_cells += 1
                hold_power += total
        if errors:
            for error in errors[:20]:
                print(f"power table: {error}")
            if len(errors) > 20:
                print(f"power table: {len(errors) - 20} more")
            raise Failure(f"{len(errors)} problems in {args.instances}")

        rows_w = sum(row[4] for row in rows.values())
        table_w = sum(table[unit][name][3] for unit in table for name in CLASSES)
        if abs(rows_w - table_w) * 1e3 > TOTAL_TOLERANCE_MW:
            raise Failure(f"the table sums to {1e3 * table_w:.3f} mW, the rows to {1e3 * rows_w:.3f} mW")

        notes = []
        additions_w = 0.0
        if args.additions:
            per_cell = read_additions(args.additions)
            for name, (cell, *_rest) in rows.items():
                if cell in per_cell:
                    unit = units.of(name)
                    table[unit]["memory additions"][3] += 1e-3 * per_cell[cell]
                    counts[unit]["memory additions"] += 1
                    additions_w += 1e-3 * per_cell[cell]
            notes.append("Memory additions: " + ", ".join(f"{cell} {mw} mW each" for cell, mw in per_cell.items())
                         + f", {1e3 * additions_w:.3f} mW in all")

        if args.total:
            stated, counts_additions = read_total(args.total)
            rows_mw = 1e3 * rows_w
            expected = rows_mw + (1e3 * additions_w if counts_additions else 0.0)
            if abs(stated - expected) <= TOTAL_TOLERANCE_MW:
                if counts_additions and additions_w:
                    notes.append(f"The rows leave the memory additions out: rows {rows_mw:.3f} mW + additions "
                                 f"{1e3 * additions_w:.3f} mW = stated total {stated:.3f} mW")
                else:
                    notes.append(f"The rows sum to {rows_mw:.3f} mW, the stated total is {stated:.3f} mW")
            elif counts_additions and additions_w and abs(stated - rows_mw) <= TOTAL_TOLERANCE_MW:
                # The macro rows already hold the additions: move them out of the memories
                for unit in table:
                    table[unit]["memories"][3] -= table[unit]["memory additions"][3]
                    table[unit]["memories"][0] -= table[unit]["memory additions"][3]
                notes.append(f"The macro rows hold the memory additions: rows {rows_mw:.3f} mW = stated total "
                             f"{stated:.3f} mW; the additions are moved out of the memories")
            else:
                with_additions = f" ({expected:.3f} mW with the memory additions)" if expected != rows_mw else ""
                raise Failure(f"the rows sum to {rows_mw:.3f} mW{with_additions}, the stated total in {args.total} "
                              f"is {stated:.3f} mW")

        clocks = clock_trees(layout, tree, rows)
        order = [unit for unit in args.units.split(",") if unit in table]
        order += sorted(unit for unit in table if unit not in order)
        text = write_outputs(args.out, table, counts, clocks, (hold_cells, hold_power), notes, order)
        with open(os.path.join(args.out, "instances_classified.tsv"), "w") as handle:
            handle.write("instance\tcell\tunit\tclass\ttotal_w\n")
            for name, (cell, *_rest, total) in sorted(rows.items()):
                handle.write(f"{name}\t{cell}\t{units.of(name)}\t{cell_class(name, cell, layout, tree)}\t{total!r}\n")
        print(text, end="")
    except Failure as failure:
        print(f"power table: {failure}")
        print("power table: FAIL")
        return 1
    except OSError as error:
        print(f"power table: {error}")
        print("power table: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
