#!/usr/bin/env python3
# ======================================================================
# plan.py
# Gate-level patch of the surround color for the routed layout
# ======================================================================
"""Writes the edits of the ECO as Tcl data for eco_patch.tcl.

usage: plan.py RESYNTH.v RELEASED.v CELLS.lef CELLS.lib OUT.tcl

The new registers come from the resynthesized netlist with their fan-in cones, which end on registers,
memories, ports and ties of the released layout. Each changed register gets one AND-OR gate in front of
its D pin, and the locator's shared sample value net one in front of its loads.
"""

import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w, \\\[\]]+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    insts = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = clean(net)
        insts[clean(name)] = (master, pins)
    ports = {}
    for direction, _, high, low, names in PORT.findall(text):
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not insts:
        sys.exit(f"plan: no instances read from {path}")
    return insts, ports


def read_directions(path):
    directions = defaultdict(dict)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
    return directions


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_output(directions, master, pin):
    if master.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    if master not in directions:
        sys.exit(f"plan: no LEF pins for {master}")
    return directions[master].get(pin) == "OUTPUT"


class Netlist:
    def __init__(self, path, directions):
        self.insts, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if is_output(directions, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)


# ----------------------------------------------------------------------
# Cones of the new registers
# ----------------------------------------------------------------------

SCAN_FLOP = "sg13g2_sdfrbp_1"
TIE = {"sg13g2_tiehi": "high", "sg13g2_tielo": "low"}


class Plan:
    def __init__(self, resynth, released):
        self.resynth = resynth
        self.released = released
        self.cells = []            # name master {pin ref}
        self.copied = {}           # resynthesized net -> ref
        self.count = 0

    def new_name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def ref(self, net):
        """The released layout's signal, or a copied cell's output, for a net of the resynthesized netlist."""
        if net in self.copied:
            return self.copied[net]
        if net not in self.resynth.driver:
            sys.exit(f"plan: net {net} of the resynthesized netlist has no driver")
        inst, pin = self.resynth.driver[net]
        if inst is None:
            result = ["port", pin]
        else:
            master, pins = self.resynth.insts[inst]
            if master in TIE:
                result = ["tie", TIE[master]]
            elif is_flop(master) or master.startswith("RM_IHPSG13"):
                if inst in self.new_flops:
                    result = ["new", inst, "Q"]
                elif inst in self.released.insts:
                    result = ["inst", inst, pin]
                else:
                    sys.exit(f"plan: register {inst} is in neither the released layout nor the new set")
            elif re.match(r"sg13g2_buf_\d+$", master):
                result = self.ref(pins["A"])
            else:
                name = self.new_name("cone")
                self.copied[net] = ["new", name, pin]
                inputs = {p: self.ref(n) for p, n in pins.items() if p != pin}
                self.cells.append([name, master, inputs])
                return self.copied[net]
        self.copied[net] = result
        return result

    def neighbour(self, pin, net, flop):
        """A released register on the same net at the same pin, whose tree the new register joins."""
        for inst, load_pin in self.resynth.loads[net]:
            if load_pin == pin and inst != flop and inst in self.released.insts:
                return inst
        # through buffers to the root, then any released register under it
        inst, out = self.resynth.driver.get(net, (None, None))
        if inst is not None and re.match(r"sg13g2_buf_\d+$", self.resynth.insts[inst][0]):
            return self.neighbour(pin, self.resynth.insts[inst][1]["A"], flop)
        sys.exit(f"plan: no released register shares {pin} of {flop}")

    def add_flops(self):
        self.new_flops = [name for name, (master, _) in self.resynth.insts.items()
                          if is_flop(master) and name not in self.released.insts]
        self.flops = []
        for flop in self.new_flops:
            master, pins = self.resynth.insts[flop]
            if set(pins) - {"D", "Q", "CLK", "RESET_B"} or "Q" not in pins:
                sys.exit(f"plan: new register {flop} ({master}) has pins {sorted(pins)}")
            reset = self.ref(pins["RESET_B"])
            if reset[0] == "tie":
                reset_kind = ["tie", reset[1]]
            else:
                reset_kind = ["tree", self.neighbour("RESET_B", pins["RESET_B"], flop)]
            clock = self.neighbour("CLK", pins["CLK"], flop)
            if flop.startswith("u_sampler.stage_absent[1]$"):
                data = self.first_absent_stage()
            else:
                data = self.ref(pins["D"])
            self.flops.append([flop, SCAN_FLOP, clock, reset_kind, data])

    def first_absent_stage(self):
        """issue & line_match & ~sampled, from the next states of stage_valid[1] (issue & write_core) and
        stage_sampled[1] (issue & sampled) and the line match, since a matching line is always written.
        The resynthesized cone repeats the issue, window and gain logic, some 140 cells."""
        def q(name):
            return ["inst", released_register(self.released, self.resynth, name), "Q"]

        valid = ["inst", released_register(self.released, self.resynth, "u_sampler.stage_valid[1]"), "D"]
        sampled = ["inst", released_register(self.released, self.resynth, "u_sampler.stage_sampled[1]"), "D"]
        index = [q("u_sampler.group_index[0]"), q("u_sampler.group_index[1]")]
        target = [q(f"u_sampler.group_target[{bit}]") for bit in range(3)]

        # bits 19:16 of the entry that the group index selects: the sign, bit 8 and bits 7:6 of dy
        entry = {}
        for bit in (16, 17, 18, 19):
            name = f"eco_line_entry_{bit}"
            self.cells.append([name, "sg13g2_mux4_1", {
                "A0": q(f"u_sampler.group_entry[{bit}]"), "A1": q(f"u_sampler.group_entry[{32 + bit}]"),
                "A2": q(f"u_sampler.group_entry[{64 + bit}]"), "A3": q(f"u_sampler.group_entry[{96 + bit}]"),
                "S0": index[0], "S1": index[1]}])
            entry[bit] = ["new", name, "X"]

        # the saturated offset's bits 8:6: bit 8 is the sign; a saturated offset repeats bit 8 below it
        self.cells.append(["eco_line_saturated", "sg13g2_xor2_1", {"A": entry[19], "B": entry[18]}])
        self.cells.append(["eco_line_offset_7", "sg13g2_mux2_1", {"A0": entry[17], "A1": entry[18],
                                                                  "S": ["new", "eco_line_saturated", "X"]}])
        self.cells.append(["eco_line_offset_6", "sg13g2_mux2_1", {"A0": entry[16], "A1": entry[18],
                                                                  "S": ["new", "eco_line_saturated", "X"]}])
        self.cells.append(["eco_line_equal_8", "sg13g2_xnor2_1", {"A": entry[19], "B": target[2]}])
        self.cells.append(["eco_line_equal_7", "sg13g2_xnor2_1", {"A": ["new", "eco_line_offset_7", "X"], "B": target[1]}])
        self.cells.append(["eco_line_equal_6", "sg13g2_xnor2_1", {"A": ["new", "eco_line_offset_6", "X"], "B": target[0]}])
        self.cells.append(["eco_line_sampled", "sg13g2_inv_1", {"A": sampled}])
        self.cells.append(["eco_line_absent", "sg13g2_and4_1", {
            "A": ["new", "eco_line_equal_8", "Y"], "B": ["new", "eco_line_equal_7", "Y"],
            "C": ["new", "eco_line_equal_6", "Y"], "D": ["new", "eco_line_sampled", "Y"]}])
        self.cells.append(["eco_line_issue", "sg13g2_and2_1", {"A": valid, "B": ["new", "eco_line_absent", "X"]}])
        return ["new", "eco_line_issue", "X"]


# ----------------------------------------------------------------------
# Patches of the changed registers and of the locator's sample value
# ----------------------------------------------------------------------

def released_register(released, resynth, name):
    """The original of a register that the layout may have copied, which the resynthesized netlist also has."""
    matches = [n for n in released.insts if n.startswith(name + "$") and n in resynth.insts]
    if len(matches) != 1:
        sys.exit(f"plan: register {name} matches {matches}")
    return matches[0]


def bit_of(name):
    return int(re.search(r"\[(\d+)\]\$", name).group(1))


def register_group(netlist, prefix):
    flops = {}
    for name, (master, _) in netlist.insts.items():
        if name.startswith(prefix + "[") and is_flop(master):
            flops[bit_of(name)] = name
    return flops


def color(bit):
    return ["new", f"u_regs.border_color[{bit}]$_DFFE_PN0P_", "Q"]


def liberty_functions(path):
    """Output functions of the cells, as Python expressions of their input pins on bit vectors."""
    functions = {}
    cell = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, text)
    return functions


class Simulator:
    """Random patterns on the registers, with one register's output held low, through the gates."""

    WIDTH = 4096

    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.values = {}
        self.random = random.Random(1)
        self.mask = (1 << self.WIDTH) - 1

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            inst, pin = self.netlist.driver.get(top, (None, None))
            if inst is None:
                self.values[top] = self.random.getrandbits(self.WIDTH)
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            if inst == self.held:
                self.values[top] = 0 if pin == "Q" else self.mask
            elif master in TIE:
                self.values[top] = self.mask if TIE[master] == "high" else 0
            elif is_flop(master) or master.startswith("RM_IHPSG13"):
                self.values[top] = self.random.getrandbits(self.WIDTH)
            else:
                missing = [n for p, n in pins.items() if p != pin and n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: self.values[n] for p, n in pins.items() if p != pin}
                self.values[top] = eval(self.functions[master], {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def constant(self, net):
        return self.value(net) in (0, self.mask)


def through_buffers(netlist, net):
    """The net that buffers and inverters repeat, and whether an odd number of inverters lies between."""
    inverted = False
    while True:
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None or not re.match(r"sg13g2_(buf|inv)_\d+$", netlist.insts[inst][0]):
            return net, inverted
        inverted ^= netlist.insts[inst][0].startswith("sg13g2_inv")
        net = netlist.insts[inst][1]["A"]


def sample_value_roots(netlist, flops, stop, functions):
    """The gates that give one bit of the sample value, with the sense of their output.

    With the present flag low the sample value is zero, and it does not depend on the write select of
    the buffers, which the write mux's own gates do. Back from each buffer register's D pin, the first
    net that stays constant over random register values with the flag low, and has no select register
    in its cone, is the value or its complement; back from it through buffers and inverters lies the
    gate that forms it. The layout's clones of that gate each count."""
    simulator = Simulator(netlist, functions, stop)
    select = {}

    def selected(net):
        # whether the net's cone holds a register of the write select or of the buffers themselves
        stack = [net]
        order = []
        while stack:
            top = stack.pop()
            if top in select:
                continue
            inst, pin = netlist.driver.get(top, (None, None))
            if inst is None:
                select[top] = False
                continue
            master, pins = netlist.insts[inst]
            if is_flop(master) or master.startswith("RM_IHPSG13"):
                select[top] = inst.startswith(("u_locator.u_quads.", "u_locator.u_blend.product_valid",
                                               "u_locator.u_blend.product_tag"))
                continue
            inputs = [n for p, n in pins.items() if p != pin]
            if all(n in select for n in inputs):
                select[top] = any(select[n] for n in inputs)
            else:
                stack.append(top)
                stack.extend(n for n in inputs if n not in select)
        return select[net]

    present = netlist.insts[stop][1]["Q"]
    roots = {}
    merged = []
    for flop in flops:
        frontier = [(netlist.insts[flop][1]["D"], None)]
        data = []
        for depth in range(6):
            following = []
            for net, consumer in frontier:
                if simulator.constant(net) and not selected(net):
                    data.append((net, consumer))
                    continue
                inst, pin = netlist.driver.get(net, (None, None))
                if inst is None or is_flop(netlist.insts[inst][0]):
                    continue
                following.extend((n, inst) for p, n in netlist.insts[inst][1].items() if p != pin)
            frontier = following
        if len(set(data)) != 1:
            sys.exit(f"plan: the write mux of {flop} has {len(set(data))} inputs that carry the value")
        net, consumer = data[0]
        while True:
            inst, pin = netlist.driver[net]
            master, pins = netlist.insts[inst]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", master):
                break
            net = pins["A"]
        if net == present:
            # The layout merged the flag into this register's write mux (select AND flag AND value):
            # the mux gate takes the flag's active level and the patched complement in place of the
            # flag and the value's complement
            master, pins = netlist.insts[consumer]
            flag_pin = [p for p, n in pins.items() if n == data[0][0]][0]
            value_pins = [p for p, n in pins.items()
                          if p != flag_pin and not is_output(DIRECTIONS, master, p) and not selected(n)]
            if len(value_pins) != 1:
                sys.exit(f"plan: merged write mux {consumer} ({master}) has value inputs {value_pins}")
            merged.append([consumer, flag_pin, "low" if simulator.value(data[0][0]) else "high", value_pins[0]])
            continue
        roots[net] = "complement" if simulator.value(net) else "value"
    return sorted(roots.items()), merged


def reaches(netlist, net, stop, seen=None, depth=0):
    seen = set() if seen is None else seen
    if net in seen or depth > 12:
        return False
    seen.add(net)
    inst, pin = netlist.driver.get(net, (None, None))
    if inst is None:
        return False
    if inst == stop:
        return True
    master, pins = netlist.insts[inst]
    if is_flop(master) or master.startswith("RM_IHPSG13"):
        return False
    return any(reaches(netlist, n, stop, seen, depth + 1) for p, n in pins.items() if p != pin)


def main():
    resynth_path, released_path, lef_path, liberty_path, out_path = sys.argv[1:6]
    global DIRECTIONS
    directions = DIRECTIONS = read_directions(lef_path)
    functions = liberty_functions(liberty_path)
    resynth = Netlist(resynth_path, directions)
    released = Netlist(released_path, directions)
    plan = Plan(resynth, released)
    plan.add_flops()

    # D-pin patches: the site's flag, ANDed with the color, ORed into the released next state
    or_patches = []
    for bit, flop in sorted(register_group(released, "u_sampler.value_write_data").items()):
        or_patches.append(["sampler", flop, ["new", "u_sampler.gain_absent$_DFF_P_", "Q"], color(bit)])
    black = [n for n in released.insts if n.startswith("u_warp.u_interpolate.b1_black$")]
    for bit, flop in sorted(register_group(released, "u_warp.u_interpolate.pixel_data").items()):
        or_patches.append(["warp", flop, ["inst", black[0], "Q"], color(bit)])

    # Read-back: the response register loads the register map's data when a command is valid and no
    # calibration read completes; address 0x000D then selects the color
    def q(name):
        return ["inst", released_register(released, resynth, name), "Q"]

    address = [q(f"u_reg_port.command_address[{bit}]") for bit in range(14)]
    cells = plan.cells
    cells.append(["eco_read_high", "sg13g2_nor4_1", {"A": address[13], "B": address[12], "C": address[11], "D": address[10]}])
    cells.append(["eco_read_middle", "sg13g2_nor4_1", {"A": address[9], "B": address[8], "C": address[7], "D": address[6]}])
    cells.append(["eco_read_low", "sg13g2_nor3_1", {"A": address[5], "B": address[4], "C": address[1]}])
    cells.append(["eco_read_index", "sg13g2_and4_1", {"A": address[3], "B": address[2], "C": address[0],
                                                     "D": q("u_reg_port.command_valid")}])
    cells.append(["eco_read_calibration", "sg13g2_nand2_1", {"A": q("u_regs.cal_reg_request"),
                                                            "B": q("u_calib_store.cal_reg_done")}])
    cells.append(["eco_read_map", "sg13g2_and3_1", {"A": ["new", "eco_read_high", "Y"], "B": ["new", "eco_read_middle", "Y"],
                                                   "C": ["new", "eco_read_low", "Y"]}])
    cells.append(["eco_read_select", "sg13g2_and3_1", {"A": ["new", "eco_read_map", "X"], "B": ["new", "eco_read_index", "X"],
                                                      "C": ["new", "eco_read_calibration", "Y"]}])
    for bit, flop in sorted(register_group(released, "u_regs.response_read_data").items()):
        if bit < 30:
            or_patches.append(["regs", flop, ["new", "eco_read_select", "X"], color(bit)])

    # The locator's sample value is one net a bit, shared by the 32 sample buffers; it is patched once
    present = q("u_locator.u_blend.product_present")
    cells.append(["eco_absent_sample", "sg13g2_inv_1", {"A": present}])
    stores = defaultdict(list)
    for name, (master, _) in released.insts.items():
        if name.startswith("u_locator.u_quads.sample_store[") and is_flop(master):
            stores[bit_of(name) % 30].append(name)
    net_patches = []
    mux_patches = []
    for bit in range(30):
        if len(stores[bit]) != 32:
            sys.exit(f"plan: sample value bit {bit} has {len(stores[bit])} buffer registers, not 32")
        roots, merged = sample_value_roots(released, stores[bit], present[1], functions)
        complement = None
        for index, (net, sense) in enumerate(roots):
            gate = f"eco_locator_{bit}_{index}"
            net_patches.append(["locator", net, sense, gate, ["new", "eco_absent_sample", "Y"], color(bit)])
            if sense == "complement":
                complement = gate
        for consumer, flag_pin, level, value_pin in merged:
            if complement is None:
                sys.exit(f"plan: bit {bit} has a merged write mux but no complement to give it")
            mux_patches.append([consumer, flag_pin, level, value_pin, ["new", complement, "X"]])

    counts = {"sampler": 30, "warp": 30, "regs": 30}
    for site, count in counts.items():
        found = sum(1 for p in or_patches if p[0] == site)
        if found != count:
            sys.exit(f"plan: {found} registers to patch in {site}, not {count}")

    def tcl(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{k} {tcl(v)}" for k, v in sorted(value.items())) + "}"
        if isinstance(value, list):
            return "{" + " ".join(tcl(v) for v in value) + "}"
        return "{" + str(value) + "}"

    with open(out_path, "w") as out:
        out.write("# Generated by eco/surround_color/plan.py from the resynthesized and the released netlist\n")
        out.write(f"set eco_flops {tcl(plan.flops)}\n")
        out.write(f"set eco_cells {tcl(cells)}\n")
        out.write(f"set eco_register_patches {tcl(or_patches)}\n")
        out.write(f"set eco_net_patches {tcl(net_patches)}\n")
        out.write(f"set eco_mux_patches {tcl(mux_patches)}\n")
    print(f"plan: {len(plan.flops)} new registers, {len(plan.cells)} cone and read-back cells, "
          f"{len(or_patches)} register patches, {len(net_patches)} net patches, {len(mux_patches)} merged muxes")
    for name in sorted({f[0].split('[')[0].split('$')[0] for f in plan.flops}):
        print(f"plan: new register {name}")


if __name__ == "__main__":
    main()
