#!/usr/bin/env python3
# ======================================================================
# plan.py
# Spare-cell plan of the BIST start status change
# ======================================================================
# Arguments: released final netlist, its DEF, cell Liberty, plan Tcl to write, plan table to write.

import random
import re
import sys

netlist_path, def_path, liberty_path, plan_path, table_path = sys.argv[1:6]

# ----------------------------------------------------------------------
# Released netlist, placement and cell functions
# ----------------------------------------------------------------------

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

cells = {}
driver = {}
loads = {}
text = open(netlist_path).read()
for master, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        output = pin.endswith("DOUT") if master.startswith("RM_") else pin in OUTPUT_PINS
        if output:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

place = {}
layout = open(def_path).read()
components = layout[layout.index("\nCOMPONENTS"):layout.index("END COMPONENTS")]
for name, x, y in re.findall(r"-\s+(\S+)\s+sg13g2_(?!fill|decap)\w+\s+(?:\+ SOURCE \S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    place[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)

functions = {}
library = open(liberty_path).read()
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', library):
    end = library.find("\n  cell (", cell.end())
    body = library[cell.end():end if end > 0 else len(library)]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
        function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
        if function:
            functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)


def sequential(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df", "RM_", "sg13g2_dll", "sg13g2_dlh", "sg13g2_lgcp", "sg13g2_slgcp"))


def register(name):
    found = [cell for cell in cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        sys.exit("plan: register %s found %d times" % (name, len(found)))
    return found[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------
# Random simulation of the released logic
# ----------------------------------------------------------------------

# Bit-parallel words: every net holds one value per bit. Registers, ports and memory outputs are free,
# except the register block's address bits 13:4, which are mostly zero so that its decodes are seen.
WIDTH = 8192
ONES = (1 << WIDTH) - 1
random.seed(21)


class Simulation:
    def __init__(self, forced=None, edits=None):
        self.values = dict(forced or {})
        self.edits = edits or {}

    def net(self, name):
        if name in self.values:
            return self.values[name]
        if name in ("1'b0",):
            return 0
        if name in ("1'b1",):
            return ONES
        source = driver.get(name)
        if source is None or sequential(cells[source[0]][0]):
            value = random.getrandbits(WIDTH)
        else:
            value = self.gate(*source)
        self.values[name] = value
        return value

    def gate(self, name, output):
        master, pins = cells[name]
        pins = dict(pins)
        pins.update(self.edits.get(name, {}))
        if master == "sg13g2_tiehi":
            return ONES
        if master == "sg13g2_tielo":
            return 0
        function = functions[master][output].replace("!", "~").replace("*", "&").replace("+", "|")
        inputs = {pin: self.net(net) for pin, net in pins.items() if pin != output and re.search(r"\b%s\b" % pin, function)}
        return eval(function, {}, inputs) & ONES


def sparse(count):
    value = ONES
    for _ in range(count):
        value &= random.getrandbits(WIDTH)
    return value


released = Simulation()
q = lambda name: cells[register(name)][1]["Q"]
for bit in range(4, 14):
    released.values[q("u_reg_port.command_address[%d]" % bit)] = sparse(5)
leaf = {}
for signal, name in [("valid", "u_reg_port.command_valid"), ("write", "u_reg_port.command_write"),
                     ("request", "u_regs.cal_reg_request"), ("done", "u_calib_store.cal_reg_done"),
                     ("run", "u_regs.run"), ("window_busy", "u_sampler.window_busy")]:
    leaf[signal] = released.net(q(name))
address = [released.net(q("u_reg_port.command_address[%d]" % bit)) for bit in range(14)]
data = [released.net(q("u_reg_port.command_write_data[%d]" % bit)) for bit in range(32)]
register_access = ONES
for bit in range(4, 14):
    register_access &= ONES ^ address[bit]


def index(value):
    result = ONES
    for bit in range(4):
        result &= address[bit] if (value >> bit) & 1 else ONES ^ address[bit]
    return result


calibration_done = leaf["request"] & leaf["done"]
register_write = leaf["valid"] & leaf["write"] & register_access

# ----------------------------------------------------------------------
# Tapped nets by function
# ----------------------------------------------------------------------

# Each is the net nearest a given cell that carries the function; the cones of the register block's
# registers are searched
cone = set()
pending = [pins["D"] for name, (master, pins) in cells.items() if name.startswith("u_regs.") and sequential(master)]
while pending:
    net = pending.pop()
    if net in cone:
        continue
    cone.add(net)
    source = driver.get(net)
    if source and not sequential(cells[source[0]][0]):
        pending += [other for pin, other in cells[source[0]][1].items() if pin != source[1]]


def tap(label, value, near):
    found = [net for net in sorted(cone) if released.net(net) == value]
    if not found:
        sys.exit("plan: no net carries %s" % label)
    return min(found, key=lambda net: distance(place[driver[net][0]], near))


bist_start = register("u_regs.bist_start")
near_control = place[bist_start]
taps = {
    "control_write":   tap("the CONTROL write", register_write & index(1), near_control),
    "status_write_n":  tap("no STATUS write", ONES ^ (register_write & index(2)), near_control),
    "register_read":   tap("a register access without a calibration response",
                           register_access & (ONES ^ calibration_done), near_control),
    "status_index":    tap("index 2", index(2), near_control),
    "id_read":         tap("an ID access without a calibration response",
                           register_access & index(0) & (ONES ^ calibration_done), near_control),
    "id_read_n":       tap("no ID access without a calibration response",
                           ONES ^ (register_access & index(0) & (ONES ^ calibration_done)), near_control),
    "write_data1":     q("u_reg_port.command_write_data[1]"),
    "write_data4":     q("u_reg_port.command_write_data[4]"),
    "window_busy":     q("u_sampler.window_busy"),
    "bist_start_next": cells[bist_start][1]["D"],
}

# Read data: the register terms of bits 4 and 11 enter the flop's AND-OR gate at A1 behind its output
# inverter, those of bits 0 and 1 at B1 of the gate that also takes the calibration data
read_pins = {}
for bit in (0, 1, 4, 11):
    flop = register("u_regs.response_read_data[%d]" % bit)
    gate, _ = driver[cells[flop][1]["D"]]
    if cells[gate][0].startswith("sg13g2_inv"):
        gate, _ = driver[cells[gate][1]["A"]]
        pin = "A1"
    else:
        gate, _ = driver[cells[gate][1]["A2"]]
        pin = "B1"
    if not cells[gate][0].startswith("sg13g2_a22oi"):
        sys.exit("plan: bit %d's read data gate is %s" % (bit, cells[gate][0]))
    read_pins[bit] = (gate, pin, cells[gate][1][pin])

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

# The flag's island is the clk_core island nearest the BIST start register; the second is the island
# nearest the bit 11 data driver among the others
islands = {}
for name, (master, pins) in cells.items():
    match = re.fullmatch(r"spare_(\d+)_flop0", name)
    if match:
        islands[int(match.group(1))] = (place[name], pins["CLK"])
core_islands = [number for number, (_, clock) in islands.items() if clock.endswith("_clk_core")]
flag_island = min(core_islands, key=lambda number: distance(islands[number][0], near_control))
bit11_driver = place[driver[read_pins[11][2]][0]]
read_island = min((number for number in islands if number != flag_island),
                  key=lambda number: distance(islands[number][0], bit11_driver))

# ----------------------------------------------------------------------
# The patch on the islands' cells
# ----------------------------------------------------------------------

f = "spare_%d_" % flag_island
r = "spare_%d_" % read_island
flag = f + "flop0_q"
gates = [
    # flag: set by a refused start, cleared by a STATUS write of bit 4
    (f + "nand0", {"A": taps["control_write"], "B": taps["write_data1"]}, "Y", "eco_bist_request_n"),
    (f + "xor0",  {"A": "eco_bist_request_n", "B": taps["bist_start_next"]}, "X", "eco_bist_ignored_set_n"),
    (f + "inv0",  {"A": taps["write_data4"]}, "Y", "eco_write_data4_n"),
    (f + "nor0",  {"A": taps["status_write_n"], "B": "eco_write_data4_n"}, "Y", "eco_bist_ignored_clear"),
    (f + "oai0",  {"A1": "eco_bist_ignored_n", "A2": "eco_bist_ignored_clear", "B1": "eco_bist_ignored_set_n"}, "Y",
     "eco_bist_ignored_next"),
    (f + "flop0", {"D": "eco_bist_ignored_next"}, "Q_N", "eco_bist_ignored_n"),
    # STATUS read select and bits 4 and 11; the second island's multiplexer lies under a released Metal2
    # wire that leaves its inputs no clean access (run F1), so bit 11 takes its OR-AND-invert gate
    (f + "nand1", {"A": taps["register_read"], "B": taps["status_index"]}, "Y", "eco_status_read_n"),
    (f + "mux0",  {"A0": flag, "A1": read_pins[4][2], "S": "eco_status_read_n"}, "X", "eco_read_data4"),
    (r + "inv1",  {"A": read_pins[11][2]}, "Y", "eco_read_terms11_n"),
    (r + "nand1", {"A": taps["window_busy"]}, "Y", "eco_window_busy_n"),
    (r + "oai0",  {"A1": "eco_status_read_n", "A2": "eco_window_busy_n", "B1": "eco_read_terms11_n"}, "Y",
     "eco_read_data11"),
    # identifier 0x4457_0002: bit 1 set and bit 0 clear at ID; the ID select feeds each bit in its own
    # polarity, since one more load on the true select breaks its fanout limit of 8 (run F2)
    (f + "nor1",  {"A": read_pins[1][2], "B": taps["id_read"]}, "Y", "eco_read_data1_n"),
    (f + "inv1",  {"A": "eco_read_data1_n"}, "Y", "eco_read_data1"),
    (r + "nand0", {"A": read_pins[0][2], "B": taps["id_read_n"]}, "Y", "eco_read_data0_n"),
    (r + "inv0",  {"A": "eco_read_data0_n"}, "Y", "eco_read_data0"),
]
rewired = [(read_pins[bit][0], read_pins[bit][1], "eco_read_data%d" % bit) for bit in (0, 1, 4, 11)]

for name, inputs, output, net in gates:
    if name not in cells:
        sys.exit("plan: no spare cell %s" % name)
    pins = cells[name][1]
    for pin in inputs:
        if pin not in pins or not re.fullmatch(r"spare_\d+_(one|zero)", pins[pin]):
            sys.exit("plan: %s pin %s is not on its island's ties" % (name, pin))
    if pins.get(output):
        sys.exit("plan: %s output %s is already connected" % (name, output))

# The Liberty's fanout limit of 8 holds on every tapped net
for label, net in taps.items():
    added = sum(1 for _, inputs, _, _ in gates for other in inputs.values() if other == net)
    if len(loads.get(net, [])) + added > 8:
        sys.exit("plan: tapped net %s (%s) would drive %d pins" % (net, label, len(loads[net]) + added))

# ----------------------------------------------------------------------
# Self-check by simulation against the patched register block
# ----------------------------------------------------------------------

# The same random words on the registers and inputs, with the spare gates connected as planned and
# the four read gates rewired
edits = {name: dict(inputs, **{output: net}) for name, inputs, output, net in gates if not name.endswith("flop0")}
for gate, pin, net in rewired:
    edits.setdefault(gate, {})[pin] = net
for name, inputs, output, net in gates:
    if not name.endswith("flop0"):
        driver[net] = (name, output)
free = {net: value for net, value in released.values.items()
        if driver.get(net) is None or sequential(cells[driver[net][0]][0])}
patched = Simulation(free, edits)
ignored = patched.net(flag)
patched.values["eco_bist_ignored_n"] = ONES ^ ignored

control_start = register_write & index(1) & data[1]
status_clear = register_write & index(2) & data[4]
expected_next = (control_start & (ONES ^ released.net(taps["bist_start_next"]))) | (ignored & (ONES ^ status_clear))
failures = []
if patched.net("eco_bist_ignored_next") != expected_next:
    failures.append("bist_ignored next state")
loaded = leaf["valid"] & register_access & (ONES ^ calibration_done)
for bit, term, mask in [(4, ignored, loaded & index(2)), (11, leaf["window_busy"], loaded & index(2)),
                        (1, ONES, loaded & index(0)), (0, 0, loaded & index(0))]:
    flop = register("u_regs.response_read_data[%d]" % bit)
    before = released.net(cells[flop][1]["D"])
    after = patched.net(cells[flop][1]["D"])
    expected = (before & (ONES ^ mask)) | (term & mask)
    if after != expected:
        failures.append("read data bit %d (%d of %d words differ)" % (bit, bin(after ^ expected).count("1"), WIDTH))
    if not mask:
        failures.append("read data bit %d never selected" % bit)
if failures:
    sys.exit("plan: the simulated patch differs from the change: " + ", ".join(failures))

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

changed = set()
for name, inputs, output, net in gates:
    changed.add(net)
    for pin, other in inputs.items():
        changed.add(other)
        changed.add(cells[name][1][pin])
for gate, pin, net in rewired:
    changed.add(cells[gate][1][pin])
changed.add(flag)


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


with open(plan_path, "w") as plan:
    plan.write("# Generated by eco/bist_status/plan.py from the released final netlist; not edited by hand\n")
    plan.write("set eco_islands {%d %d}\n" % (flag_island, read_island))
    plan.write("set eco_connections {\n")
    for name, inputs, output, net in gates:
        for pin, other in sorted(inputs.items()):
            plan.write("  {%s %s {%s}}\n" % (name, pin, layout_name(other)))
        plan.write("  {%s %s {%s}}\n" % (name, output, layout_name(net)))
    for gate, pin, net in rewired:
        plan.write("  {{%s} %s {%s}}\n" % (layout_name(gate), pin, net))
    plan.write("}\n")
    plan.write("set eco_changed_nets {\n")
    for net in sorted(changed):
        plan.write("  {%s}\n" % layout_name(net))
    plan.write("}\n")

with open(table_path, "w") as table:
    table.write("island %d (flag, clk_core) at %.1f %.1f; island %d at %.1f %.1f\n"
                % (flag_island, *islands[flag_island][0], read_island, *islands[read_island][0]))
    for label, net in taps.items():
        table.write("tap %-16s %-36s driver %s\n" % (label, net, driver[net][0] if net in driver else "-"))
    for name, inputs, output, net in gates:
        table.write("gate %-16s %-9s %s -> %s\n" % (name, cells[name][0][7:],
                    " ".join("%s=%s" % item for item in sorted(inputs.items())), net))
    for gate, pin, net in rewired:
        table.write("rewire %s %s: %s -> %s\n" % (gate, pin, cells[gate][1][pin], net))
    table.write("nets with a changed connection: %d\n" % len(changed))

print("plan: islands %d and %d, %d spare cells, %d rewired pins, %d changed nets, simulated against the change on %d words"
      % (flag_island, read_island, len(gates), len(rewired), len(changed), WIDTH))
