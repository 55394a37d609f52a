#!/usr/bin/env python3
# ======================================================================
# timing_tables.py
# Hold cells, setup slack by unit and kept endpoints
# ======================================================================

import argparse
import collections
import os
import re
import sys

UNITS = ["u_locator", "u_warp", "u_sampler", "u_tile_cache", "u_value_ring", "u_sensor_ring", "u_calib_store",
         "u_regs", "u_reg_port", "u_mbist"]
WHOLE_UNITS = ["u_regs", "u_reg_port", "u_mbist"]
MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
SETUP_MODES = ["func", "mbist"]
SETUP_CORNER = "slow"
LIMITS = [0.6, 1.05]
KEPT_BOUND = 1.05

# Modes within this of the tightest check count as tied with it
TIE_NS = 0.0005

CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_PIN = "SCD"
RESET_PINS = {"RESET_B", "SET_B"}

# Memory input pins by group, the BIST pins in a group of their own
MEMORY_GROUPS = [("BIST pins", re.compile(r"^[AB]_BIST_")),
                 ("address", re.compile(r"^[AB]_ADDR")),
                 ("data", re.compile(r"^[AB]_DIN")),
                 ("mask", re.compile(r"^[AB]_BM")),
                 ("enables", re.compile(r"^[AB]_(MEN|WEN|REN|DLY)$"))]

# Control state by the register's own name (last level, bit index and cell suffix removed): sequencers,
# valid flags, enables and handshakes, the memory wrappers' registered enables, and a few flags of the
# sensor ring's and sampler's framing and the tile cache's fills. The row counts that carry such a word
# are data.
CONTROL_WORDS = {"state", "phase", "valid", "enable", "busy", "ready", "request", "acknowledge", "ack", "pending",
                 "grant", "done", "seen", "owner", "armed", "credits", "issued"}
CONTROL_NAMES = {"frame_start", "head_start", "next_start", "slot_start", "fetch_in_flight", "in_line", "window_open",
                 "line_free", "fill_discard"}
COUNT_NAMES = {"rows_done", "window_rows_valid"}
MEMORY_ENABLE = re.compile(r"^(bist_)?(read|write|access|enable)(_[ab])?_q$")

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


class Refused(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise Refused(f"{path}: missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Refused(f"{path}: header {header} is not {columns}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Refused(f"{path}: line {line_number} does not parse: {line.strip()!r}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


def split_endpoint(endpoint):
    if "/" not in endpoint:
        return endpoint, None
    instance, pin = endpoint.rsplit("/", 1)
    return instance, pin


def unit_of(endpoint):
    instance, pin = split_endpoint(endpoint)
    if pin is None:
        return "top"
    first = instance.split(".")[0]
    if first in UNITS:
        return first
    if first.startswith("spare_"):
        return "spares"
    return "top"


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def kept_key(endpoint):
    instance, pin = split_endpoint(endpoint)
    return endpoint if pin is None else f"{register_name(instance)}/{pin}"


def pin_class(endpoint, cell):
    instance, pin = split_endpoint(endpoint)
    if pin is None:
        return "port"
    if cell.startswith("RM_"):
        return "memory"
    if cell == CLOCK_GATE:
        return "gate enable"
    if pin == SCAN_PIN:
        return "scan in"
    if pin in RESET_PINS:
        return "reset"
    return "data"


def memory_group(pin):
    for group, pattern in MEMORY_GROUPS:
        if pattern.match(pin):
            return group
    return "other"


def is_control(endpoint, cell):
    instance, pin = split_endpoint(endpoint)
    if cell == CLOCK_GATE:
        return True
    leaf = re.sub(r"\[\d+\]$", "", register_name(instance).split(".")[-1])
    if leaf in COUNT_NAMES:
        return False
    return bool(CONTROL_WORDS & set(leaf.split("_"))) or leaf in CONTROL_NAMES or bool(MEMORY_ENABLE.match(leaf))


# Endpoints counted by unit: register and latch data, clock gate enables, memory inputs and output ports.
# Scan-in pins and asynchronous resets stay in the endpoint table only.
COUNTED = {"data", "gate enable", "memory", "port"}


def read_session(directory, mode, corner, hold_cells):
    folder = os.path.join(directory, f"{mode}_{corner}")
    worst_path = os.path.join(folder, "worst.txt")
    if not os.path.isfile(worst_path):
        raise Refused(f"{worst_path}: missing")
    with open(worst_path) as handle:
        text = handle.read().strip()
    match = re.fullmatch(r"mode (\S+) corner (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)", text)
    if not match or match.group(1) != mode or match.group(2) != corner:
        raise Refused(f"{worst_path}: does not parse: {text!r}")
    session = {"setup": float(match.group(3)), "hold": float(match.group(4))}
    session["endpoints"] = read_tsv(os.path.join(folder, "endpoints.tsv"), ["endpoint", "cell", "setup_ns", "hold_ns"])
    if hold_cells:
        session["cells"] = read_tsv(os.path.join(folder, "hold_cells.tsv"),
                                    ["cell", "master", "area_um2", "endpoint", "end_kind", "cells_after", "through"])
        session["paths"] = read_tsv(os.path.join(folder, "hold_paths.tsv"),
                                    ["endpoint", "hold_ns", "startpoint", "launch_clock", "capture_clock",
                                     "launch_arrival_ns", "capture_arrival_ns", "skew_ns", "crpr_ns"])
    return session


def setup_table(sessions):
    table = {}
    for mode in SETUP_MODES:
        for row in sessions[(mode, SETUP_CORNER)]["endpoints"]:
            slack = number(row["setup_ns"])
            entry = table.setdefault(row["endpoint"], {"cell": row["cell"], "slacks": {}})
            entry["slacks"][mode] = slack
    for endpoint, entry in table.items():
        values = [value for value in entry["slacks"].values() if value is not None]
        entry["worst"] = min(values) if values else None
        entry["unit"] = unit_of(endpoint)
        entry["class"] = pin_class(endpoint, entry["cell"])
    return {endpoint: entry for endpoint, entry in table.items() if entry["worst"] is not None}


def unit_counts(table):
    counts = collections.OrderedDict((unit, {"endpoints": 0, "worst": None, 0.6: 0, 1.05: 0})
                                     for unit in UNITS + ["top", "spares"])
    for entry in table.values():
        if entry["class"] not in COUNTED:
            continue
        count = counts[entry["unit"]]
        count["endpoints"] += 1
        if count["worst"] is None or entry["worst"] < count["worst"]:
            count["worst"] = entry["worst"]
        for limit in LIMITS:
            if entry["worst"] < limit:
                count[limit] += 1
    return counts


def format_counts(counts):
    lines = [f"{'unit':<15} {'endpoints':>9} {'worst_ns':>9} {'below_0.6':>9} {'below_1.05':>10}"]
    for unit, count in counts.items():
        worst = "-" if count["worst"] is None else f"{count['worst']:.3f}"
        lines.append(f"{unit:<15} {count['endpoints']:>9} {worst:>9} {count[0.6]:>9} {count[1.05]:>10}")
    return lines


# ----------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------

def hold_tables(sessions, out):
    reference = sessions[(MODES[0], CORNERS[0])]["cells"]
    for key, session in sessions.items():
        if session["cells"] != reference:
            raise Refused(f"hold cells of {key[0]} {key[1]} differ from those of {MODES[0]} {CORNERS[0]}")

    cells = collections.OrderedDict()
    ends = {}
    for row in reference:
        cell = cells.setdefault(row["cell"], {"master": row["master"], "area": float(row["area_um2"]), "ends": []})
        if row["end_kind"] != "none":
            cell["ends"].append(row["endpoint"])
            end = ends.setdefault(row["endpoint"], {"kind": row["end_kind"], "through": set(), "cells": []})
            end["through"].add(row["through"])
            end["cells"].append(row["cell"])

    # The tightest hold check of each endpoint over every mode and corner
    for end in ends.values():
        end["checks"] = {}
    for (mode, corner), session in sessions.items():
        for row in session["paths"]:
            if row["endpoint"] not in ends:
                raise Refused(f"hold path to {row['endpoint']} in {mode} {corner}, which no hold cell pads")
            if row["hold_ns"] != "-":
                ends[row["endpoint"]]["checks"][(mode, corner)] = row
    for endpoint, end in ends.items():
        if not end["checks"]:
            end["worst"] = None
            end["tied"] = []
            continue
        worst = min(float(row["hold_ns"]) for row in end["checks"].values())
        tied = [key for key in ((m, c) for c in CORNERS for m in MODES)
                if key in end["checks"] and float(end["checks"][key]["hold_ns"]) <= worst + TIE_NS]
        end["worst"] = worst
        end["tied"] = tied
        end["path"] = end["checks"][tied[0]]

    for endpoint, end in ends.items():
        instance, pin = split_endpoint(endpoint)
        start = end["path"]["startpoint"] if end["worst"] is not None else "-"
        if end["kind"] == "port" or ("/" not in start and start != "-"):
            end["group"] = ("ports", "-", "-")
        elif end["kind"] == "memory":
            end["group"] = ("memory inputs", instance, memory_group(pin))
        elif pin == SCAN_PIN:
            end["group"] = ("scan links", "-", "-")
        else:
            end["group"] = ("register to register", "-", "-")

    # A cell that pads several endpoints is counted once, at the endpoint with the tightest check
    for name, cell in cells.items():
        checked = [endpoint for endpoint in cell["ends"] if ends[endpoint]["worst"] is not None]
        if checked:
            cell["primary"] = min(checked, key=lambda endpoint: (ends[endpoint]["worst"], endpoint))
        else:
            cell["primary"] = cell["ends"][0] if cell["ends"] else None
        if cell["primary"]:
            ends[cell["primary"]].setdefault("primary_cells", []).append(name)

    with open(os.path.join(out, "hold_cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tarea_um2\tendpoint\tkind\tmacro\tpin_group\tother_endpoints\n")
        for name, cell in cells.items():
            primary = cell["primary"]
            kind, macro, group = ends[primary]["group"] if primary else ("unconnected", "-", "-")
            handle.write(f"{name}\t{cell['master']}\t{cell['area']:.2f}\t{primary or '-'}\t{kind}\t{macro}\t{group}\t"
                         f"{len(cell['ends']) - 1 if primary else 0}\n")

    with open(os.path.join(out, "hold_endpoints.tsv"), "w") as handle:
        handle.write("endpoint\tkind\tmacro\tpin_group\tcells\tcells_counted\tarea_counted_um2\tthrough\ttightest\t"
                     "hold_ns\tskew_ns\tcrpr_ns\tstartpoint\tlaunch_clock\tcapture_clock\n")
        for endpoint in sorted(ends, key=lambda e: (ends[e]["group"], e)):
            end = ends[endpoint]
            kind, macro, group = end["group"]
            counted = end.get("primary_cells", [])
            area = sum(cells[name]["area"] for name in counted)
            through = ",".join(sorted(end["through"]))
            head = f"{endpoint}\t{kind}\t{macro}\t{group}\t{len(end['cells'])}\t{len(counted)}\t{area:.2f}\t{through}"
            if end["worst"] is None:
                handle.write(f"{head}\t-\t-\t-\t-\t-\t-\t-\n")
                continue
            path = end["path"]
            tightest = ",".join(f"{m}/{c}" for m, c in end["tied"])
            handle.write(f"{head}\t{tightest}\t"
                         f"{end['worst']:.4f}\t{path['skew_ns']}\t{path['crpr_ns']}\t{path['startpoint']}\t"
                         f"{path['launch_clock']}\t{path['capture_clock']}\n")

    # Summaries, each cell once
    lines = []
    by_kind = collections.OrderedDict()
    by_group = collections.OrderedDict()
    by_check = collections.Counter()
    by_check_area = collections.Counter()
    by_master = collections.OrderedDict()
    for name, cell in cells.items():
        primary = cell["primary"]
        kind, macro, group = ends[primary]["group"] if primary else ("unconnected", "-", "-")
        for table, key in ((by_kind, kind), (by_master, cell["master"])):
            entry = table.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += cell["area"]
        if kind == "memory inputs":
            entry = by_group.setdefault((macro, group), [0, 0.0])
            entry[0] += 1
            entry[1] += cell["area"]
        if primary and ends[primary]["worst"] is not None:
            corners = sorted({c for m, c in ends[primary]["tied"]}, key=CORNERS.index)
            modes = [m for m in MODES if any(t == (m, corners[0]) for t in ends[primary]["tied"])]
            key = f"{'+'.join(modes)} at {'+'.join(corners)}"
        else:
            key = "no hold check"
        by_check[key] += 1
        by_check_area[key] += cell["area"]

    total_count = len(cells)
    total_area = sum(cell["area"] for cell in cells.values())
    counted_ends = sum(1 for end in ends.values() if end.get("primary_cells"))
    lines.append(f"hold cells: {total_count}, {total_area:.1f} um2 (masters sg13g2_dlygate* and the hold repair's "
                 f"buffers named holdN); endpoints reached {len(ends)}, {counted_ends} of them with cells counted at them")
    lines.append("")
    lines.append("Hold cells by master")
    lines.append(f"{'master':<24} {'cells':>6} {'area_um2':>10}")
    for master, (count, area) in sorted(by_master.items()):
        lines.append(f"{master:<24} {count:>6} {area:>10.1f}")
    lines.append("")
    lines.append("Hold cells by kind of the endpoint that they pad")
    lines.append(f"{'kind':<22} {'cells':>6} {'area_um2':>10} {'share':>6}")
    for kind, (count, area) in by_kind.items():
        lines.append(f"{kind:<22} {count:>6} {area:>10.1f} {area / total_area:>6.1%}")
    lines.append("")
    lines.append("Hold cells at memory inputs by macro and pin group")
    lines.append(f"{'macro':<48} {'pin group':<10} {'cells':>6} {'area_um2':>10}")
    for (macro, group), (count, area) in sorted(by_group.items()):
        lines.append(f"{macro:<48} {group:<10} {count:>6} {area:>10.1f}")
    group_totals = collections.OrderedDict()
    for (macro, group), (count, area) in by_group.items():
        entry = group_totals.setdefault(group, [0, 0.0])
        entry[0] += count
        entry[1] += area
    lines.append("")
    lines.append("Hold cells at memory inputs by pin group")
    for group, (count, area) in sorted(group_totals.items()):
        lines.append(f"{group:<10} {count:>6} {area:>10.1f}")
    lines.append("")
    lines.append("Hold cells by the tightest check of their endpoint (modes tied within 0.5 ps at that corner)")
    lines.append(f"{'check':<36} {'cells':>6} {'area_um2':>10}")
    for key, count in by_check.most_common():
        lines.append(f"{key:<36} {count:>6} {by_check_area[key]:>10.1f}")

    # Hold slack and skew on the worst hold path of the endpoints that the cells are counted at
    lines.append("")
    lines.append("Endpoints that the cells are counted at: worst hold slack and the launch-to-capture clock skew on its "
                 "path (ns; skew is capture less launch with the derates, before the common path's credit)")
    lines.append(f"{'kind':<22} {'endpoints':>9} {'hold_min':>8} {'hold_med':>8} {'skew_mean':>9} {'skew_min':>8} "
                 f"{'skew_max':>8}")
    figures = collections.OrderedDict()
    for end in ends.values():
        if end["worst"] is None or not end.get("primary_cells"):
            continue
        entry = figures.setdefault(end["group"][0], {"hold": [], "skew": []})
        entry["hold"].append(end["worst"])
        if end["path"]["skew_ns"] != "-":
            entry["skew"].append(float(end["path"]["skew_ns"]))
    for kind, entry in figures.items():
        holds = sorted(entry["hold"])
        skews = entry["skew"] or [float("nan")]
        lines.append(f"{kind:<22} {len(holds):>9} {holds[0]:>8.3f} {holds[len(holds) // 2]:>8.3f} "
                     f"{sum(skews) / len(skews):>9.3f} {min(skews):>8.3f} {max(skews):>8.3f}")

    lines.append("")
    lines.append("The same endpoints: worst hold slack at each corner, over the modes (ns)")
    lines.append(f"{'kind':<22} " + " ".join(f"{corner:>8}" for corner in CORNERS))
    for kind in figures:
        worst = []
        for corner in CORNERS:
            values = [float(row["hold_ns"]) for end in ends.values() if end.get("primary_cells") and
                      end["group"][0] == kind for (m, c), row in end["checks"].items() if c == corner]
            worst.append(f"{min(values):>8.3f}" if values else f"{'-':>8}")
        lines.append(f"{kind:<22} " + " ".join(worst))
    return lines


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def write_setup(table, out):
    with open(os.path.join(out, "setup_endpoints.tsv"), "w") as handle:
        handle.write("endpoint\tunit\tclass\tcell\t" + "\t".join(f"{m}_{SETUP_CORNER}_ns" for m in SETUP_MODES) +
                     "\tworst_ns\n")
        for endpoint in sorted(table, key=lambda e: (table[e]["worst"], e)):
            entry = table[endpoint]
            slacks = "\t".join("-" if entry["slacks"].get(m) is None else f"{entry['slacks'][m]:.4f}"
                               for m in SETUP_MODES)
            handle.write(f"{endpoint}\t{entry['unit']}\t{entry['class']}\t{entry['cell']}\t{slacks}\t"
                         f"{entry['worst']:.4f}\n")


def kept_endpoints(table):
    kept = []
    for endpoint, entry in table.items():
        if entry["class"] not in ("data", "gate enable") or entry["unit"] not in UNITS:
            continue
        if entry["unit"] not in WHOLE_UNITS and not is_control(endpoint, entry["cell"]):
            continue
        if entry["worst"] >= KEPT_BOUND:
            kept.append((endpoint, entry["worst"]))
    keys = collections.Counter(kept_key(endpoint) for endpoint, _ in kept)
    repeated = [key for key, count in keys.items() if count > 1]
    if repeated:
        raise Refused(f"kept endpoints share a name without the cell suffix: {repeated[:5]}")
    return sorted(kept)


def analyse(args):
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            sessions[(mode, corner)] = read_session(args.sessions, mode, corner, True)
    os.makedirs(args.out, exist_ok=True)
    lines = [f"Timing of {args.layout}", ""]

    lines.append("Worst slack by mode and corner (ns)")
    lines.append(f"{'mode':<8} {'corner':<6} {'setup':>8} {'hold':>8}")
    for corner in CORNERS:
        for mode in MODES:
            session = sessions[(mode, corner)]
            lines.append(f"{mode:<8} {corner:<6} {session['setup']:>8.4f} {session['hold']:>8.4f}")
    setup = min(s["setup"] for s in sessions.values())
    hold = min(s["hold"] for s in sessions.values())
    lines.append(f"worst setup {setup:+.4f} ns, worst hold {hold:+.4f} ns")
    if args.signoff_setup is not None:
        lines.append(f"against the sign-off's {args.signoff_setup:+.3f} and {args.signoff_hold:+.3f} ns: "
                     f"setup {1000 * (setup - args.signoff_setup):+.1f} ps, hold {1000 * (hold - args.signoff_hold):+.1f} ps")
    lines.append("")

    lines.extend(hold_tables(sessions, args.out))
    lines.append("")

    table = setup_table(sessions)
    write_setup(table, args.out)
    counts = unit_counts(table)
    lines.append(f"Setup slack by unit, worst of {' and '.join(SETUP_MODES)} at the {SETUP_CORNER} corner; counted: "
                 "register data pins, clock gate enables, memory inputs and output ports")
    lines.extend(format_counts(counts))
    lines.append("")

    kept = kept_endpoints(table)
    kept_units = collections.Counter(unit_of(endpoint) for endpoint, _ in kept)
    lines.append(f"Kept endpoints (setup slack at least {KEPT_BOUND} ns): {len(kept)}")
    for unit in UNITS:
        lines.append(f"{unit:<15} {kept_units[unit]:>6}")
    with open(os.path.join(args.out, "kept_endpoints.txt"), "w") as handle:
        handle.write(f"# Generated by make kept-endpoints (scripts/timing_tables.py) from {args.layout}; do not edit\n")
        handle.write(f"# bound {KEPT_BOUND}\n")
        for unit, count in counts.items():
            worst = "-" if count["worst"] is None else f"{count['worst']:.4f}"
            handle.write(f"# unit {unit} endpoints {count['endpoints']} worst {worst} below_0.6 {count[0.6]} "
                         f"below_1.05 {count[1.05]}\n")
        for endpoint, slack in kept:
            handle.write(f"{kept_key(endpoint)} {slack:.4f}\n")

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def read_kept(path):
    if not os.path.isfile(path):
        raise Refused(f"{path}: missing")
    bound = None
    baseline = collections.OrderedDict()
    kept = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise Refused(f"{path}: no generated header")
    for line_number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"# bound ([0-9.]+)", line)
        if match:
            bound = float(match.group(1))
            continue
        match = re.fullmatch(r"# unit (\S+) endpoints (\d+) worst (\S+) below_0\.6 (\d+) below_1\.05 (\d+)", line)
        if match:
            baseline[match.group(1)] = {"endpoints": int(match.group(2)), 0.6: int(match.group(4)),
                                        1.05: int(match.group(5))}
            continue
        match = re.fullmatch(r"(\S+) (-?[0-9.]+)", line)
        if match:
            kept[match.group(1)] = float(match.group(2))
            continue
        raise Refused(f"{path}: line {line_number} does not parse: {line!r}")
    if bound is None or not baseline or not kept:
        raise Refused(f"{path}: no bound, unit counts or endpoints")
    return bound, baseline, kept


def check(args):
    bound, baseline, kept = read_kept(args.kept)
    sessions = {(mode, SETUP_CORNER): read_session(args.sessions, mode, SETUP_CORNER, False) for mode in SETUP_MODES}
    table = setup_table(sessions)
    by_key = {}
    for endpoint, entry in table.items():
        by_key.setdefault(kept_key(endpoint), []).append((endpoint, entry))

    found = 0
    below = []
    missing = []
    for key, reference in sorted(kept.items()):
        if key not in by_key:
            missing.append(key)
            continue
        for endpoint, entry in by_key[key]:
            found += 1
            if entry["worst"] < bound:
                below.append((entry["worst"], endpoint, reference))

    counts = unit_counts(table)
    print(f"kept slack of {args.layout}: worst of {' and '.join(SETUP_MODES)} at the {SETUP_CORNER} corner")
    print(f"{'unit':<15} {'endpoints':>9} {'worst_ns':>9} {'below_0.6':>15} {'below_1.05':>15}")
    for unit, count in counts.items():
        base = baseline.get(unit, {"endpoints": 0, 0.6: 0, 1.05: 0})
        worst = "-" if count["worst"] is None else f"{count['worst']:.3f}"
        print(f"{unit:<15} {count['endpoints']:>9} {worst:>9} {count[0.6]:>6} (3.0 {base[0.6]:>4}) "
              f"{count[1.05]:>6} (3.0 {base[1.05]:>4})")
    kept_worst = min((entry["worst"] for key in kept if key in by_key for _, entry in by_key[key]), default=None)
    print(f"kept endpoints: {len(kept)} listed, {found} found, {len(missing)} no longer present"
          + ("" if kept_worst is None else f", worst {kept_worst:.3f} ns"))
    for key in missing[:args.show]:
        print(f"  not present: {key}")
    if not found:
        print("KEPT SLACK FAIL: no listed endpoint was found in the layout")
        return 1
    if below:
        print(f"KEPT SLACK FAIL: {len(below)} kept endpoints below {bound} ns")
        for slack, endpoint, reference in sorted(below):
            print(f"  {endpoint} {slack:.3f} ns (3.0 {reference:.3f})")
        return 1
    print(f"KEPT SLACK PASS: every kept endpoint at {bound} ns or more")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("sessions")
    tables.add_argument("out")
    tables.add_argument("--layout", required=True)
    tables.add_argument("--signoff-setup", type=float)
    tables.add_argument("--signoff-hold", type=float)
    checking = commands.add_parser("check")
    checking.add_argument("kept")
    checking.add_argument("sessions")
    checking.add_argument("--layout", required=True)
    checking.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    try:
        if args.command == "tables":
            analyse(args)
            return 0
        return check(args)
    except Refused as refusal:
        print(f"timing tables: refused: {refusal}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
