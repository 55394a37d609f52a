#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------
"""Usage: check_floorplan.py [--spares-only | --trunk-only | --scan-only] PLACED.def flow/settings.tcl CELLS.lef MACRO.lef...

With --spares-only only the spare islands are checked, as on a routed DEF, whose fill and repairs the
floorplan and scan targets of placement do not foresee. With --trunk-only only the clock trees' trunk
cells are checked, on a DEF after the clock tree stage: none may overlap a memory's pin strip. With
--scan-only only the scan chains are checked, as on a DEF after the clock tree stage, which orders them
again and may put lockup latches into their links."""
import re
import sys
from collections import defaultdict

import numpy as np

DIE_ASPECT_LEAST      = 1.35
UTILIZATION_TOLERANCE = 0.01
TIER_INSET_TOLERANCE  = 1.0
CHAIN_FOLLOW          = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
WEST_NAMES            = ("clk_pix", "rst_pix_n")
LAYER_ORDER           = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    sizes, pins_low = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin, lows = words[1], None, []
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and (words[:1] == ["OBS"] or (pin and words == ["END", pin])):
                pin = None
            elif macro and pin and words[:1] == ["RECT"] and not pin.startswith(("VDD", "VSS")):
                lows.append(float(words[2]) < sizes[macro][1] / 2)
            elif macro and words == ["END", macro]:
                pins_low[macro] = all(lows) if lows else None
                macro = None
    return sizes, pins_low


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            section = words[0]
            words = words[2:]
        if words[:1] == ["ROW"]:
            design["rows"].append((int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units))
            continue
        # Hard placement blockages alone keep every cell out
        if section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and not {"SOFT", "PARTIAL"} & set(words):
            corners = [int(v) / units for v in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))[:4]]
            design["blockages"].append((min(corners[0], corners[2]), min(corners[1], corners[3]),
                                        max(corners[0], corners[2]), max(corners[1], corners[3])))
            continue
        if not words or words[0] != "-" or section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)) if placed else None
            design["components"][name] = (words[2], location)
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
            design["pins"][name] = (layer.group(1) if layer else None, location)
        elif section == "NETS":
            # The connections come before the first option; a routed net's points follow it
            pairs = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
            design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs]
    return design


def spares_alone(settings, design, sizes, failures):
    """The spare checks alone, with the core and the tiers that they need."""
    die_left, die_bottom, die_right, die_top = design["die"]
    core = (die_left + float(settings["core_margin_x"]), die_bottom + float(settings["core_margin_y"]),
            die_right - float(settings["core_margin_x"]), die_top - float(settings["core_margin_y"]))
    cells, boxes = {}, {}
    for name, (master, location) in design["components"].items():
        if location is None or master not in sizes:
            failures.append("%s is not placed or has no LEF size" % name)
        elif master.startswith("RM_IHPSG13"):
            boxes[name] = (location[0], location[1], location[0] + sizes[master][0], location[1] + sizes[master][1])
        else:
            cells[name] = (master, location)
    tiers = {}
    for tier in settings["tier_order"].split():
        words = settings["tier_macros(%s)" % tier].split()
        members = [box for unit, bank in zip(words[0::2], words[1::2]) for name, box in boxes.items()
                   if re.search(r"u_%s\W+(?:u_bank_|g_bank\W+)%s\W" % (unit, bank), name)]
        tiers[tier] = [min(b[0] for b in members), min(b[1] for b in members),
                       max(b[2] for b in members), max(b[3] for b in members)] if members else None
    check_spares(settings, sys.argv[2], design, sizes, cells, core, tiers.get("n_inner"), failures)
    for failure in failures:
        print("FAIL " + failure)
    print("spare check: %d failed" % len(failures) if failures else "spare check: passed")
    sys.exit(1 if failures else 0)


def trunk_alone(settings, design, sizes, pins_low, failures):
    """The clock trees' trunk cells against the memories' pin strips.

    A trunk cell is a buffer or dummy load of a tree (named clkbuf* or clkload*) that drives no register,
    latch or memory, as the clock tree stage tells them apart. A pin strip spans the memory's width and
    its halo on each side, and reaches spare_pin_strip um from the memory's pin edge. A trunk cell whose
    middle lies in a strip fails, as the clock tree stage judges them; one that only overlaps a strip's
    outer edge, where the rows do not meet that edge, is counted apart."""
    halo, depth = float(settings["macro_halo"]), float(settings["spare_pin_strip"])
    components = design["components"]
    strips = []
    for name, (master, location) in components.items():
        if not master.startswith("RM_IHPSG13"):
            continue
        if location is None or master not in sizes:
            failures.append("%s is not placed or has no LEF size" % name)
            continue
        x, y, orient = location
        width, height = sizes[master]
        pins_south = pins_low[master] == (orient == "N")
        low, high = (y - depth, y) if pins_south else (y + height, y + height + depth)
        strips.append((name, x - halo, low, x + width + halo, high, pins_south))
    if len(strips) != 16:
        failures.append("%d memories, 16 expected" % len(strips))
    register = re.compile(r"sg13g2_(s?df|dl)")
    drivers = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if pin == "X" and inst in components:
                drivers[inst] = net

    def drives_registers(inst):
        net = drivers.get(inst)
        return net is not None and any(
            other != "PIN" and other != inst and
            (components[other][0].startswith("RM_IHPSG13") or register.match(components[other][0]))
            for other, _ in design["nets"][net])

    trunk, inside, edge = 0, [], []
    for name, (master, location) in components.items():
        if not name.startswith(("clkbuf", "clkload")) or drives_registers(name):
            continue
        trunk += 1
        if location is None or master not in sizes:
            failures.append("%s is not placed or has no LEF size" % name)
            continue
        x, y, _ = location
        width, height = sizes[master]
        for memory, left, low, right, high, pins_south in strips:
            across = min(x + width, right) - max(x, left)
            # How far the cell reaches into the strip from its outer edge, towards the memory's pins
            deep = min(y + height, high) - low if pins_south else high - max(y, low)
            if across > 0 and 0 < deep and (y < high and y + height > low):
                middle_x, middle_y = x + width / 2, y + height / 2
                if left <= middle_x < right and low <= middle_y < high:
                    inside.append("trunk cell %s (%s) at (%.2f, %.2f) reaches %.2f um into the pin strip of %s"
                                  % (name, master, x, y, deep, memory))
                else:
                    edge.append(deep)
                break
    if not trunk:
        failures.append("no trunk cell of a clock tree found")
    failures.extend(inside)
    print("trunk cells: %d, %d in the %d memories' %.0f um pin strips; %d more overlap a strip's outer edge%s"
          % (trunk, len(inside), len(strips), depth, len(edge), " by up to %.2f um" % max(edge) if edge else ""))
    for failure in failures:
        print("FAIL " + failure)
    print("trunk check: %d failed" % len(failures) if failures else "trunk check: passed")
    sys.exit(1 if failures else 0)


def check_chains(settings, design, failures):
    """Eight chains from scan_in to scan_out within one flop of each other, every scan flop on one, none
    ending on a synchronizer's first stage. A link may pass buffers, pairs of inverters and delay cells,
    and one lockup latch, which must be open while its launch flop's clock is low (GATE_N on that flop's
    clock net) and never reset (RESET_B on a tie-high cell)."""
    # Repair may resize a scan flop; any drive strength of either scan flop counts
    scan_family = settings["scan_family"]
    lockup_cell = settings["scan_lockup_cell"]
    tie_high = settings["scan_lockup_tie"]
    loads = defaultdict(list)
    output_net = {}
    pin_net = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            loads[net].append((inst, pin))
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in ("Q", "X", "Y", "L_HI"):
                output_net[(inst, pin)] = net
    components = design["components"]
    flops = {name for name, (master, _) in components.items() if master.startswith(scan_family)}
    latches = {name for name, (master, _) in components.items() if master == lockup_cell}
    plain = [name for name, (master, _) in components.items()
             if re.match(r"sg13g2_(s?dfr|dfrbp|dl[hl])", master) and not master.startswith(scan_family)
             and name not in latches]
    for name in plain[:5]:
        failures.append("flop %s is no scan flop" % name)

    # Repair may put buffers or pairs of inverters into a link; an odd count would invert the chain
    def next_in_chain(net, chain_out):
        found, seen, todo = [], set(), [(net, 0, ())]
        while todo:
            current, inverted, passed = todo.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads[current]:
                if inst == "PIN" and pin == chain_out:
                    found.append(("port", pin, inverted, passed))
                elif inst in flops and pin == "SCD":
                    found.append(("flop", inst, inverted, passed))
                elif inst in latches and pin == "D" and output_net.get((inst, "Q")):
                    todo.append((output_net[(inst, "Q")], inverted, passed + (inst,)))
                elif inst != "PIN" and pin == "A" and components[inst][0].startswith(CHAIN_FOLLOW):
                    output = output_net.get((inst, "X")) or output_net.get((inst, "Y"))
                    if output:
                        todo.append((output, inverted ^ components[inst][0].startswith("sg13g2_inv"), passed))
        return found

    def lockup_problem(latch, launch):
        if launch is None or pin_net.get((latch, "GATE_N")) != pin_net.get((launch, "CLK")):
            return "lockup latch %s is not open on the low phase of %s's clock" % (latch, launch or "the chain input")
        high = [(inst, pin) for inst, pin in loads.get(pin_net.get((latch, "RESET_B")), [])
                if inst != "PIN" and pin == "L_HI" and components[inst][0] == tie_high]
        if not high:
            return "lockup latch %s is not held out of reset by a tie-high cell" % latch
        return None

    chain_count = int(settings["scan_chain_count"])
    lengths, stitched, latched = [], set(), set()
    no_end = settings["scan_chain_no_end"].replace("*", "")
    for chain in range(chain_count):
        chain_in, chain_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = next((n for n, pairs in loads.items() if ("PIN", chain_in) in pairs), None)
        members, problem = [], None
        while net is not None and problem is None:
            found = next_in_chain(net, chain_out)
            if len(found) != 1:
                problem = "%d scan loads after %s" % (len(found), members[-1] if members else chain_in)
                break
            kind, name, inverted, passed = found[0]
            if inverted:
                problem = "the link after %s is inverted" % (members[-1] if members else chain_in)
            elif len(passed) > 1:
                problem = "the link after %s passes %d lockup latches" % (members[-1] if members else chain_in, len(passed))
            elif passed:
                problem = lockup_problem(passed[0], members[-1] if members else None)
                latched.add(passed[0])
            if problem or kind == "port":
                break
            if name in stitched:
                problem = "%s is reached twice" % name
            members.append(name)
            stitched.add(name)
            net = output_net.get((name, "Q"))
        if net is None:
            problem = "the chain breaks after %s" % (members[-1] if members else chain_in)
        if problem:
            failures.append("scan chain %d: %s" % (chain, problem))
        elif no_end in members[-1]:
            failures.append("scan chain %d ends on %s" % (chain, members[-1]))
        lengths.append(len(members))
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append("scan chains from %d to %d flops" % (min(lengths), max(lengths)))
    if len(stitched) != len(flops):
        failures.append("%d of %d scan flops are on no chain" % (len(flops) - len(stitched), len(flops)))
    for latch in sorted(latches - latched)[:5]:
        failures.append("lockup latch %s is on no chain link" % latch)
    print("scan chains: %s flops, %d lockup latches" % (" ".join(str(length) for length in lengths), len(latched)))


SPARE_NAME     = re.compile(r"^spare_(\d+)_")
PHYSICAL_ONLY  = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
GATE_OUTPUTS   = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")


def check_spares(settings, settings_path, design, sizes, cells, core, n_inner, failures):
    """Every island whole and numbered, their outputs, the spares' share of the placed cells, and an island
    within reach of every row site outside the placement blockages and of every placed cell. The share is
    judged at placement too, where it is highest, since the clock trees and later repairs add cells."""
    text = open(settings_path).read()
    island = re.search(r"set\s+spare_island\s+\{([^}]*)\}", text, re.S)
    if not island:
        failures.append("no spare_island in %s" % settings_path)
        return
    words = island.group(1).split()
    expected = defaultdict(int)
    combinational = set()
    for kind, cell, count, _ in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        expected[cell] += int(count)
        if kind != "flop":
            combinational.add(cell)
    expected[settings["spare_tie_high"]] += 1
    expected[settings["spare_tie_low"]] += 1
    combinational |= {settings["spare_tie_high"], settings["spare_tie_low"]}

    islands = defaultdict(list)
    for name, (master, location) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            islands[int(match.group(1))].append((name, master, location))
    placed = sum(1 for master, _ in cells.values() if not master.startswith(PHYSICAL_ONLY))
    spare_cells = sum(len(members) for members in islands.values())
    if not islands:
        failures.append("no spare island")
        return
    # Islands are numbered from 0 without a gap, so a lost island shows by its number
    for number in sorted(set(range(max(islands) + 1)) - set(islands))[:5]:
        failures.append("spare island %d is missing" % number)
    broken = 0
    spare_flop = next(cell for kind, cell in zip(words[0::4], words[1::4]) if kind == "flop")
    flop_family = spare_flop.rsplit("_", 1)[0] + "_"
    resized = 0
    for number, members in sorted(islands.items()):
        found = defaultdict(int)
        for _, master, _ in members:
            # Repair may resize a spare flop, which is no dont_touch; any drive of the island's flop counts
            if master.startswith(flop_family) and master != spare_flop:
                resized += 1
                master = spare_flop
            found[master] += 1
        if found != expected:
            broken += 1
            if broken <= 5:
                missing = {cell: count - found.get(cell, 0) for cell, count in expected.items() if found.get(cell, 0) != count}
                failures.append("spare island %d is not whole: %s" % (number, ", ".join(
                    "%s %+d" % (cell, -difference) for cell, difference in sorted(missing.items()))))
    share = spare_cells / placed
    share_most = float(settings["spare_share_max"])
    if share > share_most:
        failures.append("spare cells are %.2f %% of the placed cells, at most %.1f %% asked" % (100 * share, 100 * share_most))

    # Outputs: the combinational spares' open, the spare flops' on the chains alone
    spare_names = {name for members in islands.values() for name, _, _ in members}
    flops_and_ports = ("SCD",)
    for net, pairs in design["nets"].items():
        drivers = [(inst, pin) for inst, pin in pairs if inst in spare_names and pin in GATE_OUTPUTS]
        for inst, pin in drivers:
            master = cells[inst][0]
            if master in combinational and pin not in ("L_HI", "L_LO"):
                failures.append("spare %s drives net %s" % (inst, net))
            elif master not in combinational:
                others = [(i, p) for i, p in pairs if (i, p) != (inst, pin)]
                bad = [(i, p) for i, p in others
                       if not (p in flops_and_ports or (i == "PIN" and p.startswith("scan_out"))
                               or (i != "PIN" and p == "A" and cells.get(i, ("",))[0].startswith(CHAIN_FOLLOW)))]
                if bad:
                    failures.append("spare flop %s drives %s beyond the chain" % (inst, " ".join("%s/%s" % b for b in bad[:3])))

    # Reach: the island's middle within reach of the middle of every row site and every placed cell
    middles = []
    for members in islands.values():
        xs = [location[0] + sizes[master][0] / 2 for _, master, location in members]
        ys = [location[1] + sizes[master][1] / 2 for _, master, location in members]
        middles.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    reach = float(settings["spare_reach"])
    # Band A takes the standard-cell area north of the inner tiers' seam, band B the rest
    seam = n_inner[1] if n_inner else core[3]

    def band_of(x, y):
        return "band_a" if y >= seam else "band_b"

    worst = {"band_a": (0.0, None), "band_b": (0.0, None)}
    out_of_reach = 0
    for name, (master, (x, y, _)) in cells.items():
        if name in spare_names or master.startswith(PHYSICAL_ONLY):
            continue
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        band = band_of(cx, cy)
        distance = min(abs(cx - mx) + abs(cy - my) for mx, my in middles)
        if distance > worst[band][0]:
            worst[band] = (distance, name)
        if distance > reach:
            out_of_reach += 1
            if out_of_reach <= 5:
                failures.append("%s (%s) lies %.0f um from the nearest spare island" % (name, band, distance))
    if out_of_reach > 5:
        failures.append("%d more cells out of a spare island's reach" % (out_of_reach - 5))

    row_height = float(settings["row_height"])
    island_x = np.array([m[0] for m in middles])
    island_y = np.array([m[1] for m in middles])
    sites, far_sites, farthest = 0, defaultdict(int), {"band_a": (0.0, None), "band_b": (0.0, None)}
    if not design["rows"]:
        failures.append("the layout has no rows")
    for x, y, count, step in design["rows"]:
        middle_y = y + row_height / 2
        xs = x + (np.arange(count) + 0.5) * step
        for left, bottom, right, top in design["blockages"]:
            if bottom <= middle_y < top:
                xs = xs[(xs < left) | (xs >= right)]
        if not len(xs):
            continue
        distance = (np.abs(xs[:, None] - island_x[None, :]) + np.abs(middle_y - island_y)[None, :]).min(axis=1)
        sites += len(xs)
        index = int(np.argmax(distance))
        band = band_of(xs[index], middle_y)
        if distance[index] > farthest[band][0]:
            farthest[band] = (float(distance[index]), (float(xs[index]), middle_y))
        far_sites[band] += int((distance > reach).sum())
    for band in ("band_a", "band_b"):
        if far_sites[band]:
            failures.append("%d row sites of %s lie beyond %.0f um of every spare island, the farthest %.1f um at "
                            "(%.2f, %.2f)" % (far_sites[band], band, reach, farthest[band][0], *farthest[band][1]))

    def where(figure):
        return "%.1f um at (%.2f, %.2f)" % (figure[0], *figure[1]) if figure[1] else "none"

    print("spares: %d islands, %d cells, %.2f %% of %d placed cells (%d without spares), at most %.1f %%; "
          "%d spare flops resized" % (len(islands), spare_cells, 100 * share, placed, placed - spare_cells,
                                      100 * share_most, resized))
    print("spares: reach %.0f um; farthest cell %.0f um in band A (%s), %.0f um in band B (%s); %d cells out of reach"
          % (reach, worst["band_a"][0], worst["band_a"][1], worst["band_b"][0], worst["band_b"][1], out_of_reach))
    print("spares: %d row sites; farthest in band A %s, in band B %s; %d beyond reach"
          % (sites, where(farthest["band_a"]), where(farthest["band_b"]), sum(far_sites.values())))


def main():
    spares_only = len(sys.argv) > 1 and sys.argv[1] == "--spares-only"
    trunk_only = len(sys.argv) > 1 and sys.argv[1] == "--trunk-only"
    scan_only = len(sys.argv) > 1 and sys.argv[1] == "--scan-only"
    if spares_only or trunk_only or scan_only:
        del sys.argv[1]
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    settings = read_settings(sys.argv[2])
    sizes, pins_low = read_lefs(sys.argv[3:])
    design = read_def(sys.argv[1])
    failures = []
    if spares_only:
        spares_alone(settings, design, sizes, failures)
        return
    if trunk_only:
        trunk_alone(settings, design, sizes, pins_low, failures)
        return
    if scan_only:
        check_chains(settings, design, failures)
        for failure in failures:
            print("FAIL " + failure)
        print("scan check: %d failed" % len(failures) if failures else "scan check: passed")
        sys.exit(1 if failures else 0)

    # ----------------------------------------------------------------------
    # Outline and utilization
    # ----------------------------------------------------------------------
    die_left, die_bottom, die_right, die_top = design["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die_left + margin_x, die_bottom + margin_y, die_right - margin_x, die_top - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (die_right - die_left) / (die_top - die_bottom)
    aspect_most = float(settings["die_aspect_max"])
    if not DIE_ASPECT_LEAST <= aspect <= aspect_most + 1e-3:
        failures.append("die aspect %.3f outside %.2f to %.2f" % (aspect, DIE_ASPECT_LEAST, aspect_most))

    macros, cells = {}, {}
    area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            failures.append("no LEF size for %s (%s)" % (master, name))
            continue
        width, height = sizes[master]
        area += width * height
        if location is None:
            failures.append("%s is not placed" % name)
            continue
        (macros if master.startswith("RM_IHPSG13") else cells)[name] = (master, location)
    utilization = area / core_area
    target = float(settings["core_utilization"])
    aspect_bound = aspect >= aspect_most - 0.005 and utilization < target
    if abs(utilization - target) > UTILIZATION_TOLERANCE and not aspect_bound:
        failures.append("utilization %.3f, target %.2f" % (utilization, target))
    print("die %.2f x %.2f um, aspect %.3f, utilization %.3f%s" % (die_right - die_left, die_top - die_bottom,
          aspect, utilization, " (held by the aspect limit)" if aspect_bound else ""))

    # ----------------------------------------------------------------------
    # Macro tiers, orientation, pins towards the band
    # ----------------------------------------------------------------------
    boxes = {}
    for name, (master, (x, y, orient)) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        if orient not in ("N", "FS"):
            failures.append("%s has orientation %s" % (name, orient))
    if len(macros) != 16:
        failures.append("%d macros, 16 expected" % len(macros))

    facing = {"n_outer": "south", "n_inner": "north", "s_inner": "south", "s_outer": "north"}
    tiers = {}
    for tier in settings["tier_order"].split():
        words = settings["tier_macros(%s)" % tier].split()
        members = []
        for unit, bank in zip(words[0::2], words[1::2]):
            found = [name for name in macros if re.search(r"u_%s\W+(?:u_bank_|g_bank\W+)%s\W" % (unit, bank), name)]
            if len(found) != 1:
                failures.append("%s: bank %s of %s found %d times" % (tier, bank, unit, len(found)))
                continue
            name = found[0]
            members.append(name)
            master, (_, _, orient) = macros[name]
            pins_south = pins_low[master] == (orient == "N")
            if ("south" if pins_south else "north") != facing[tier]:
                failures.append("%s in %s turns its pins %s" % (name, tier, "south" if pins_south else "north"))
        lefts = [boxes[name][0] for name in members]
        if lefts != sorted(lefts):
            failures.append("%s is not in the order west to east" % tier)
        for west, east in zip(members, members[1:]):
            spacing = round(boxes[east][0] - boxes[west][2], 3) + 0.0
            if spacing < float(settings["macro_spacing"]) - 1e-3:
                failures.append("%s and %s stand %.2f um apart in %s, %s asked" % (
                    west, east, spacing, tier, settings["macro_spacing"]))
        tiers[tier] = members

    def tier_box(tier):
        members = [boxes[name] for name in tiers.get(tier, [])]
        return [min(b[0] for b in members), min(b[1] for b in members), max(b[2] for b in members), max(b[3] for b in members)] if members else None

    inset = float(settings["outer_tier_inset"])
    n_outer, n_inner, s_inner, s_outer = (tier_box(t) for t in ("n_outer", "n_inner", "s_inner", "s_outer"))
    if n_outer and abs(core[3] - n_outer[3] - inset) > TIER_INSET_TOLERANCE:
        failures.append("N-outer stands %.1f um inside the core edge, %.0f asked" % (core[3] - n_outer[3], inset))
    if s_outer and abs(s_outer[1] - core[1] - inset) > TIER_INSET_TOLERANCE:
        failures.append("S-outer stands %.1f um inside the core edge, %.0f asked" % (s_outer[1] - core[1], inset))
    seam = float(settings["inner_tier_seam"])
    if n_inner and s_inner and abs(n_inner[1] - s_inner[3] - seam) > 0.01:
        failures.append("N-inner and S-inner stand %.2f um apart, %.2f asked" % (n_inner[1] - s_inner[3], seam))
    gap_least = float(settings["crossing_gap_min"])
    for name, box in (("N-inner", n_inner), ("S-inner", s_inner)):
        if box and core[2] - box[2] < gap_least:
            failures.append("%s leaves %.1f um at the east end, %.0f asked" % (name, core[2] - box[2], gap_least))
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append("%s lies outside the core" % name)

    # ----------------------------------------------------------------------
    # Keep-outs around macros
    # ----------------------------------------------------------------------
    halo = float(settings["macro_halo"])
    intruders = 0
    for name, (master, (x, y, _)) in cells.items():
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                intruders += 1
                if intruders <= 5:
                    failures.append("%s lies in the keep-out of a macro" % name)
    if intruders > 5:
        failures.append("%d more cells in macro keep-outs" % (intruders - 5))

    # ----------------------------------------------------------------------
    # Pin sides and layers
    # ----------------------------------------------------------------------
    bottom, top = settings["signal_layer_bottom"], settings["signal_layer_top"]
    if (bottom, top) != ("Metal1", "Metal5"):
        failures.append("signal layers %s to %s, Metal1 to Metal5 asked" % (bottom, top))
    allowed = LAYER_ORDER[LAYER_ORDER.index("Metal1"):LAYER_ORDER.index("Metal5") + 1]
    south_end = core[0] + float(settings["south_west_pins_width"])
    for name, (layer, location) in design["pins"].items():
        if layer not in allowed:
            failures.append("pin %s on %s" % (name, layer))
        if location is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = location
        side = "west" if x <= die_left + 1 else "east" if x >= die_right - 1 else "south" if y <= die_bottom + 1 else "north"
        wanted = "west" if name.startswith("pix_") or name in WEST_NAMES else "east" if name.startswith("out_") else "south"
        if side != wanted:
            failures.append("pin %s on the %s side, %s asked" % (name, side, wanted))
        elif side == "south" and x > south_end:
            failures.append("pin %s at x %.1f, east of the south-west group" % (name, x))

    # ----------------------------------------------------------------------
    # Scan chains
    # ----------------------------------------------------------------------
    check_chains(settings, design, failures)

    # ----------------------------------------------------------------------
    # Spare islands
    # ----------------------------------------------------------------------
    check_spares(settings, sys.argv[2], design, sizes, cells, core, n_inner, failures)

    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %d failed" % len(failures) if failures else "floorplan check: passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
