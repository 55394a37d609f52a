#!/usr/bin/env python3
# ======================================================================
# register_groups.py
# Register groups and memory ports of the RTL, from Yosys
# ======================================================================

"""Usage: register_groups.py OUT_DIR [--design design.json]"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ("clk_core", "clk_pix", "clk_reg")
GATE_CELL = "sg13g2_slgcp_1"      # latch clock gate: CLK, GATE, SCE -> GCLK
MUX_CELL = "sg13g2_mux2_2"        # clock mux: A0 functional, A1 test, S -> X
KIT_CELLS = {
    GATE_CELL: "input CLK, input GATE, input SCE, output GCLK",
    MUX_CELL: "input A0, input A1, input S, output X",
}


def fail(text):
    print(f"register groups: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------

def macro_stub(name, model):
    """Ports of a kit memory model, as a black box module."""
    text = model.read_text()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)(`ifdef|endmodule)" % re.escape(name), text, re.S | re.M)
    if not match:
        fail(f"no module {name} in {model}")
    declarations = [line.strip() for line in match.group(2).splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line)]
    if not declarations:
        fail(f"no port declarations for {name} in {model}")
    return f"(* blackbox *)\nmodule {name} ({match.group(1).strip()});\n  " + "\n  ".join(declarations) + "\nendmodule\n"


def write_stubs(design, path):
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    parts = [macro_stub(name, sram / f"{name}.v") for name in design["macros"]]
    rtl = "\n".join((HERE / f).read_text() for f in design["files"])
    for cell, ports in KIT_CELLS.items():
        if re.search(r"\b%s\b" % cell, rtl):
            parts.append(f"(* blackbox *)\nmodule {cell} ({ports});\nendmodule\n")
    used = set(re.findall(r"\b(sg13g2_\w+)\s+u_\w+", rtl))
    unknown = used - set(KIT_CELLS)
    if unknown:
        fail(f"kit cells without a black box: {sorted(unknown)}")
    path.write_text("".join(parts))


def run_yosys(design, work):
    stubs = work / "stubs.v"
    write_stubs(design, stubs)
    files = " ".join(str(HERE / f) for f in design["files"])
    top = design["top"]
    read = f"read_slang {stubs} {files} --top {top}"
    with open(work / "yosys.log", "w") as log:
        # instance tree, with the module of each instance
        status = subprocess.call(["yosys", "-q", "-p",
                                  f"{read} --best-effort-hierarchy; hierarchy -top {top}; write_json hierarchy.json"],
                                 cwd=work, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"yosys (hierarchy) failed, log {work / 'yosys.log'}")
        # declared types, for the unpacked dimensions of each register
        with open(work / "ast.json", "w") as ast:
            status = subprocess.call(["yosys", "-q", "-p", f"{read} --dump-ast"], cwd=work, stdout=ast, stderr=log)
        if status != 0:
            fail(f"yosys (syntax tree) failed, log {work / 'yosys.log'}")
        status = subprocess.call(["yosys", "-p",
                                  f"{read}; hierarchy -top {top}; script {HERE / 'scripts/register_groups.ys'}"],
                                 cwd=work, stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"yosys failed, log {work / 'yosys.log'}")


# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        self.module = json.load(open(path))["modules"][top]
        self.names = defaultdict(list)         # bit -> [(name parts, index, wire name)]
        self.wires = {}                        # wire name -> netname record
        for name, net in self.module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            parts = net.get("attributes", {}).get("hdlname", "").split() or name.split(".")
            self.wires[name] = net
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((tuple(parts), index, name))
        self.driver = {}
        for cell_name, cell in self.module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        self.ports = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit] = (name, index)

    def flops(self):
        for name, cell in self.module["cells"].items():
            kind = cell["type"].lower()
            if kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind.startswith(("$sr", "$_sr_"))):
                yield name, cell

    def net_name(self, bit, prefer=""):
        """A public name of a net bit, the one closest to PREFER."""
        if not isinstance(bit, int):
            return f"const {bit}"
        if bit in self.ports:
            name, index = self.ports[bit]
            width = len(self.module["ports"][name]["bits"])
            return name if width == 1 else f"{name}[{index}]"
        candidates = self.names.get(bit)
        if not candidates:
            return None

        def rank(entry):
            parts, index, _ = entry
            dotted = ".".join(parts)
            return (not dotted.startswith(prefer), len(parts), len(dotted), dotted)
        parts, index, wire = min(candidates, key=rank)
        width = len(self.wires[wire]["bits"])
        dotted = ".".join(parts)
        return dotted if width == 1 else f"{dotted}[{index}]"


def flop_kind(cell_type):
    """Reset kind and reset pin of a coarse flop cell."""
    if cell_type in ("$adff", "$adffe"):
        return "async", "ARST", "ARST_POLARITY"
    if cell_type in ("$aldff", "$aldffe"):
        return "async", "ALOAD", "ALOAD_POLARITY"
    if cell_type in ("$sdff", "$sdffe", "$sdffce"):
        return "sync", "SRST", "SRST_POLARITY"
    if cell_type in ("$dff", "$dffe"):
        return "none", None, None
    fail(f"flop cell type {cell_type} not handled")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out_dir")
    parser.add_argument("--design", default=str(HERE / "design.json"))
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    out = Path(args.out_dir).resolve()
    work = out / "yosys"
    work.mkdir(parents=True, exist_ok=True)
    run_yosys(design, work)

    # instances: path -> module, and each module's ports
    hierarchy = json.load(open(work / "hierarchy.json"))["modules"]
    instance_module = {"": top}
    module_ports = {}
    for type_name, module in hierarchy.items():
        module_ports[type_name.split("$")[0]] = set(module.get("ports", {}))

    def walk(type_name, path):
        for cell_name, cell in hierarchy[type_name]["cells"].items():
            if cell["type"] in hierarchy and not cell["type"].startswith("$"):
                child = f"{path}.{cell_name}" if path else cell_name
                instance_module[child] = cell["type"].split("$")[0]
                walk(cell["type"], child)
    walk(top, "")

    # unpacked dimensions of each module's variables, from slang's types ('logic[3:0]$[0:2][0:1]')
    unpacked = defaultdict(set)
    text = (work / "ast.json").read_text()
    tree = json.loads(text[text.index("{"):])

    def walk_ast(node, module):
        if isinstance(node, list):
            for item in node:
                walk_ast(item, module)
            return
        if not isinstance(node, dict) or node.get("kind") in ("Subroutine", "ProceduralBlock"):
            return
        if node.get("kind") == "InstanceBody":
            module = node.get("name")
        if node.get("kind") in ("Variable", "Net") and module:
            match = re.search(r"\$((\[-?\d+:-?\d+\])+)$", node.get("type", ""))
            dims = tuple(tuple(int(v) for v in d.split(":")) for d in re.findall(r"\[(-?\d+:-?\d+)\]", match.group(1))) \
                if match else ()
            unpacked[(module, node["name"])].add(dims)
        for key in ("members", "body"):
            if key in node:
                walk_ast(node[key], module)
    walk_ast(tree, None)
    del tree, text

    # the module of each RTL file, and the files' lines
    file_module = {}
    file_lines = {}
    for f in design["files"]:
        text = (HERE / f).read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            fail(f"{f} defines {len(modules)} modules")
        file_module[str((HERE / f).resolve())] = modules[0]
        file_lines[str((HERE / f).resolve())] = text.splitlines()

    def parse_src(src):
        match = re.match(r"([^|:]+):(\d+)", src or "")
        if not match:
            return None, None
        return str((work / match.group(1)).resolve()), int(match.group(2))

    # memories: memory_map's flops carry no source line; their declaration stands for it
    memories = json.load(open(work / "proc.json"))["modules"][top].get("memories", {})
    memory_source = {name: parse_src(memory["attributes"].get("src")) for name, memory in memories.items()}

    def source_of(cell):
        path, line = parse_src(cell.get("attributes", {}).get("src"))
        if path is None:
            # a word of a memory
            for parts, _, wire in coarse.names.get(cell["connections"]["Q"][0], []):
                match = re.match(r"(.*)\[\d+\]$", wire)
                if match and match.group(1) in memory_source:
                    return memory_source[match.group(1)]
        return path, line

    coarse = Netlist(work / "coarse.json", top)
    fine = Netlist(work / "fine.json", top)
    pre = Netlist(work / "pre.json", top)

    # ------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------

    def gate_of(cell_name):
        """The clock gate that a kit gate cell stands for: its clock_gate wrapper, else the cell."""
        parent = cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
        return parent if instance_module.get(parent) == "clock_gate" else cell_name

    def trace_clock(bit, seen=0):
        """(base clock port, [clock gate instances, outermost first]) of a clock net."""
        if seen > 16:
            fail("clock trace loops")
        if bit in coarse.ports:
            name, _ = coarse.ports[bit]
            if name not in CLOCK_PORTS:
                fail(f"flop clocked by port {name}")
            return name, []
        if bit not in coarse.driver:
            fail(f"clock net {coarse.net_name(bit)} has no driver")
        cell_name, port, _ = coarse.driver[bit]
        cell = coarse.module["cells"][cell_name]
        if cell["type"] == GATE_CELL:
            base, gates = trace_clock(cell["connections"]["CLK"][0], seen + 1)
            return base, gates + [gate_of(cell_name)]
        if cell["type"] == MUX_CELL:
            return trace_clock(cell["connections"]["A0"][0], seen + 1)
        fail(f"clock net {coarse.net_name(bit)} driven by {cell['type']} {cell_name}")

    # ------------------------------------------------------------------
    # RTL name of each flop bit
    # ------------------------------------------------------------------

    process_text_cache = {}

    def process_text(path, line):
        key = (path, line)
        if key not in process_text_cache:
            lines = file_lines.get(path, [])
            body = []
            for number in range(line - 1, min(len(lines), line + 400)):
                if number > line - 1 and re.match(r"\s*(always|assign|end\s*:|endmodule|for\s*\(genvar)", lines[number]):
                    break
                body.append(re.sub(r"//.*", "", lines[number]))
            process_text_cache[key] = "\n".join(body)
        return process_text_cache[key]

    def split_instance(parts):
        """(instance path, generate scopes, local name) of a hierarchical name."""
        for cut in range(len(parts) - 1, -1, -1):
            prefix = ".".join(parts[:cut])
            if prefix in instance_module:
                return prefix, parts[cut:-1], parts[-1]
        return "", parts[:-1], parts[-1]

    ambiguous = []

    def bit_name(bit, path, line):
        """(name parts, index in the named object) of a flop output bit."""
        module = file_module.get(path)
        candidates = []
        for parts, index, wire in coarse.names.get(bit, []):
            instance, scopes, local = split_instance(parts)
            if instance_module.get(instance) != module:
                continue
            base = re.sub(r"\[\d+\]$", "", local)
            assigned = ".".join(parts[:-1] + (base,)) in memories or bool(re.search(r"\b%s\b(\s*\[[^\]]*\])*(\s*\.\s*\w+)?\s*<=" % re.escape(base),
                                      process_text(path, line)))
            is_port = local in module_ports.get(module, set())
            candidates.append(((not assigned, is_port, len(parts), ".".join(parts)), parts, index, wire))
        if not candidates:
            return None
        candidates.sort()
        if len(candidates) > 1 and candidates[0][0][:2] == candidates[1][0][:2]:
            ambiguous.append((".".join(candidates[0][1]), ".".join(candidates[1][1])))
        _, parts, index, wire = candidates[0]
        return parts, index, wire

    # ------------------------------------------------------------------
    # Enables of the gate-level copy, by RTL name of the flop bit
    # ------------------------------------------------------------------

    fine_enable = {}
    for name, cell in fine.flops():
        q = cell["connections"].get("Q", [None])[0]
        enable = cell["connections"].get("E")
        if enable is None:
            continue
        for parts, index, wire in fine.names.get(q, []):
            fine_enable[(wire, index)] = enable[0]

    # ------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------

    groups = {}
    order = []
    unnamed_bits = 0
    cells_total = 0
    bits_total = 0
    for cell_name, cell in coarse.flops():
        cells_total += 1
        cell_type = cell["type"]
        if "dlatch" in cell_type or cell_type in ("$sr", "$_SR_"):
            fail(f"latch or set-reset cell {cell_type} {cell_name}")
        conns = cell["connections"]
        params = cell.get("parameters", {})
        q = conns["Q"]
        bits_total += len(q)
        path, line = source_of(cell)
        if path is None:
            fail(f"flop {cell_name} has no source line")
        clock, gates = trace_clock(conns["CLK"][0])
        if int(params.get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"flop {cell_name} on a falling edge")
        kind, reset_pin, polarity_parameter = flop_kind(cell_type)
        reset_bit = conns[reset_pin][0] if reset_pin else None
        reset_polarity = int(params[polarity_parameter], 2) if reset_pin else None
        enable_bit = conns["EN"][0] if "EN" in conns else None
        enable_polarity = int(params.get("EN_POLARITY", "1"), 2) if enable_bit is not None else None
        for offset, bit in enumerate(q):
            named = bit_name(bit, path, line)
            if named is None:
                unnamed_bits += 1
                parts, index, wire = (tuple(cell_name.split(".")), offset, None)
            else:
                parts, index, wire = named
            # the enable's function: the gate-level copy's net, else this cell's own enable
            function = None
            if enable_bit is not None:
                function = ("fine", fine_enable[(wire, index)]) if (wire, index) in fine_enable \
                    else ("cell", cell_name)
            key = (".".join(parts), path, line, cell_type, conns["CLK"][0], str(reset_bit), str(reset_polarity),
                   enable_polarity, function)
            if key not in groups:
                groups[key] = {"cells": [], "bits": [], "enable_bits": set(), "parts": parts, "wire": wire,
                               "path": path, "line": line, "cell_type": cell_type, "clock": clock, "gates": gates,
                               "kind": kind, "reset_bit": reset_bit, "reset_polarity": reset_polarity,
                               "enable_polarity": enable_polarity}
                order.append(key)
            group = groups[key]
            if cell_name not in group["cells"]:
                group["cells"].append(cell_name)
            group["bits"].append(index)
            if enable_bit is not None:
                group["enable_bits"].add(enable_bit)

    # ------------------------------------------------------------------
    # Sources that the probe samples and the groups' table rows
    # ------------------------------------------------------------------

    sources = {}

    def source_for(group):
        parts = group["parts"]
        wire = group["wire"]
        if wire is None:
            fail(f"flop {'.'.join(parts)} has no RTL name")
        net = coarse.wires[wire]
        width = len(net["bits"])
        dotted = ".".join(parts)
        memory_word = "hdlname" not in net.get("attributes", {}) and re.search(r"\[\d+\]$", parts[-1])
        if dotted not in sources:
            instance, _, local = split_instance(parts)
            local = re.sub(r"\[\d+\]$", "", local) if memory_word else local
            declared = unpacked.get((instance_module[instance], local))
            if not declared or len(declared) != 1:
                fail(f"{dotted}: declared unpacked dimensions {declared}")
            dims = list(next(iter(declared)))
            if memory_word:
                if not dims:
                    fail(f"{dotted}: a memory word of a variable without unpacked dimensions")
                dims = dims[1:]
            if any(left > right for left, right in dims):
                fail(f"{dotted}: descending unpacked range, layout not checked")
            sources[dotted] = {"name": dotted, "width": width, "memory_word": bool(memory_word),
                               "unpacked": dims, "clock": group["clock"]}
        elif sources[dotted]["clock"] != group["clock"]:
            fail(f"{dotted} has bits on {sources[dotted]['clock']} and {group['clock']}")
        return dotted, width

    def ranges(bits):
        bits = sorted(set(bits))
        runs = []
        start = previous = bits[0]
        for bit in bits[1:]:
            if bit != previous + 1:
                runs.append((previous, start))
                start = bit
            previous = bit
        runs.append((previous, start))
        return sorted(runs, reverse=True)

    table = []
    split = defaultdict(int)
    for key in order:
        split[".".join(groups[key]["parts"])] += 1
    for key in order:
        group = groups[key]
        source, width = source_for(group)
        bits = sorted(set(group["bits"]))
        if len(bits) != len(group["bits"]):
            fail(f"{source}: a bit in two flop cells")
        runs = ranges(bits)
        if len(bits) == width:
            name = source
        else:
            name = source + "[" + ",".join(f"{hi}:{lo}" if hi != lo else f"{hi}" for hi, lo in runs) + "]"
        unit = group["parts"][0] if len(group["parts"]) > 1 and group["parts"][0] in instance_module else "top"
        clock = group["clock"] if not group["gates"] else " > ".join(group["gates"])
        if group["enable_polarity"] is None:
            enable = "no"
        else:
            names = sorted({coarse.net_name(bit, prefer=".".join(group["parts"][:-1])) or "" for bit in group["enable_bits"]})
            invert = "~" if group["enable_polarity"] == 0 else ""
            if len(names) == 1 and names[0]:
                enable = f"yes: {invert}{names[0]}"
            elif len(names) == 1:
                enable = "yes (unnamed net)"
            else:
                enable = f"yes ({len(names)} nets of one function)"
        reset_name = None
        if group["reset_bit"] is not None:
            reset_name = ("~" if group["reset_polarity"] == 0 else "") + \
                (coarse.net_name(group["reset_bit"], prefer=".".join(group["parts"][:-1])) or "unnamed net")
        table.append({
            "id": len(table),
            "unit": unit,
            "group": name,
            "width": len(bits),
            "reset": group["kind"],
            "reset_net": reset_name,
            "clock": clock,
            "clock_base": group["clock"],
            "clock_gates": group["gates"],
            "enable": enable,
            "source": source,
            "ranges": runs,
            "src": f"{os.path.relpath(group['path'], HERE)}:{group['line']}",
            "yosys_cells": len(group["cells"]),
            "yosys_type": group["cell_type"],
        })

    # ------------------------------------------------------------------
    # Memory ports
    # ------------------------------------------------------------------

    ports = []
    for cell_name, cell in sorted(coarse.module["cells"].items()):
        if cell["type"] not in design["macros"]:
            continue
        conns = cell["connections"]
        for port in ("A", "B"):
            if f"{port}_CLK" not in conns:
                continue
            clock, gates = trace_clock(conns[f"{port}_CLK"][0])
            if gates:
                fail(f"{cell_name} {port}_CLK is gated")
            pins = {}
            for pin in ("MEN", "WEN", "REN"):
                bit = conns[f"{port}_{pin}"][0]
                driver = "constant"
                if isinstance(bit, int):
                    driver_cell = coarse.driver.get(bit)
                    driver = coarse.module["cells"][driver_cell[0]]["type"] if driver_cell else "port"
                    # A write enable may be the complement of the registered read, a glitch-free net as well
                    if driver == "$not":
                        source = coarse.module["cells"][driver_cell[0]]["connections"]["A"][0]
                        source_cell = coarse.driver.get(source) if isinstance(source, int) else None
                        if source_cell and "dff" in coarse.module["cells"][source_cell[0]]["type"]:
                            driver = "complement of " + coarse.module["cells"][source_cell[0]]["type"]
                    if "dff" not in driver:
                        fail(f"{cell_name}.{port}_{pin} is not driven by a flop ({driver})")
                pins[pin] = {"net": coarse.net_name(bit, prefer=cell_name.rsplit(".", 1)[0]), "driver": driver}
            ports.append({"id": len(ports), "instance": cell_name, "macro": cell["type"], "port": port,
                          "clock": clock, "pins": pins,
                          "bist_pin": f"{port}_BIST_EN" if f"{port}_BIST_EN" in conns else None})

    # ------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------

    gates = []
    for cell_name, cell in sorted(coarse.module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        conns = cell["connections"]
        name = gate_of(cell_name)
        clock, outer = trace_clock(conns["CLK"][0])
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        first = name.split(".")[0]
        behind = [row for row in table if name in row["clock_gates"]]
        direct = [row for row in behind if row["clock_gates"][-1] == name]
        gates.append({
            "unit": first if "." in name and first in instance_module else "top",
            "gate": name,
            "cell": cell_name,
            "clock": clock if not outer else " > ".join(outer),
            "clock_base": clock,
            "clock_gates": outer,
            "enable": coarse.net_name(conns["GATE"][0], prefer=scope) or "unnamed net",
            "test_enable": coarse.net_name(conns["SCE"][0]) or "unnamed net",
            "groups": [row["id"] for row in behind],
            "flops": sum(row["width"] for row in behind),
            "flops_direct": sum(row["width"] for row in direct),
        })

    # outer gates ahead of the gates they clock, as the probe evaluates them
    gates.sort(key=lambda gate: (len(gate["clock_gates"]), gate["gate"]))
    for number, gate in enumerate(gates):
        gate["id"] = number
    index = {gate["gate"]: gate["id"] for gate in gates}
    for gate in gates:
        gate["outer_id"] = index[gate["clock_gates"][-1]] if gate["clock_gates"] else None

    # every gate of the instance tree must be in the netlist, or the probe would miss it
    expected = {path for path, module in instance_module.items() if module == "clock_gate"}
    expected |= {path for path, module in instance_module.items()
                 if module == GATE_CELL and gate_of(path) == path}
    if expected != set(index):
        fail(f"clock gates of the instance tree and of the netlist differ: only in the tree "
             f"{sorted(expected - set(index))}, only in the netlist {sorted(set(index) - expected)}")
    if len(index) != len(gates):
        fail("two kit gate cells in one clock_gate instance")

    # ------------------------------------------------------------------
    # Checks and output
    # ------------------------------------------------------------------

    pre_bits = sum(len(c["connections"]["Q"]) for _, c in pre.flops())
    merged_bits = sum(len(c["connections"]["Q"]) for _, c in Netlist(work / "merged.json", top).flops())
    width_sum = sum(row["width"] for row in table)
    if width_sum != bits_total:
        fail(f"groups hold {width_sum} bits, the flop cells {bits_total}")
    if unnamed_bits:
        fail(f"{unnamed_bits} flop bits without an RTL name")

    result = {
        "top": top,
        "flop_bits": bits_total,
        "flop_cells": cells_total,
        "flop_bits_before_opt": pre_bits,
        "flop_bits_after_opt_merge": merged_bits,
        "clock_periods_ns": {c["port"]: c["period_ns"] for c in design["clocks"]},
        "groups": table,
        "sources": sorted(sources.values(), key=lambda s: s["name"]),
        "ports": ports,
        "gates": gates,
    }
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "register_groups.json", "w") as f:
        json.dump(result, f, indent=1)

    with open(work / "choices.log", "w") as log:
        log.write(f"flop bits {bits_total} in {cells_total} yosys cells, {len(table)} groups; "
                  f"{pre_bits} flop bits before enable extraction\n")
        for row in table:
            if row["yosys_cells"] > 1:
                log.write(f"merged {row['yosys_cells']} yosys cells into {row['group']} (enable {row['enable']})\n")
        for first, second in ambiguous:
            log.write(f"name chosen {first} over {second}\n")
    merged = sum(1 for row in table if row["yosys_cells"] > 1)
    print(f"register groups: {bits_total} flop bits in {cells_total} Yosys cells, {len(table)} groups "
          f"({merged} of them merged from slices with one enable function), {len(ports)} memory ports, "
          f"{len(gates)} clock gates ({sum(1 for g in gates if g['clock_gates'])} nested); "
          f"{pre_bits - bits_total} bits removed by enable extraction (constant or unused); "
          f"opt_merge would share {bits_total - merged_bits} bits with identical ones")
    print(f"register groups: wrote {out / 'register_groups.json'}")


if __name__ == "__main__":
    main()
