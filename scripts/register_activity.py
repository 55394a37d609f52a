#!/usr/bin/env python3
# ======================================================================
# register_activity.py
# Hold, clock-stop and memory access shares, as tables
# ======================================================================

"""Usage: register_activity.py GROUPS_JSON POWER_COUNTS FRAME_COUNTS OUT_DIR [--power-log LOG] [--window-ns NS] [--eol N]"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BASES = ("clk_core", "clk_pix", "clk_reg")
NUMBER = r"-?\d+(?:\.\d+)?"


class Refused(Exception):
    pass


def parse_counts(path, design):
    """The counts of one run, checked against the groups, gates and ports of DESIGN."""
    groups = {g["id"]: g for g in design["groups"]}
    ports = {p["id"]: p for p in design["ports"]}
    gates = {g["id"]: g for g in design["gates"]}
    gate_ids = {g["gate"]: g["id"] for g in design["gates"]}
    counts = {"groups": {}, "ports": {}, "gates": {}, "edges": {}, "eol": {}}
    problems = []
    patterns = [
        ("header", re.compile(r"activity_counts 1")),
        ("run", re.compile(r"run (\S+)")),
        ("sizes", re.compile(r"groups (\d+) ports (\d+) gates (\d+)")),
        ("window", re.compile(rf"window ([01]) ({NUMBER}) ({NUMBER})")),
        ("sim_end", re.compile(rf"sim_end_ns ({NUMBER})")),
        ("eol", re.compile(rf"eol (\d+) ({NUMBER})")),
        ("edges", re.compile(r"edges (\S+) (\d+)")),
        ("group", re.compile(r"group (\d+) (\S+) (\d+) (\d+)")),
        ("port", re.compile(r"port (\d+) (\S+) ([AB]) (\d+) (\d+) (\d+) (\d+) (\d+)")),
        ("gate", re.compile(r"gate (\d+) (\S+) (\d+) (\d+) (\d+)")),
        ("end", re.compile(r"end")),
    ]
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}")
    seen_end = False
    for number, line in enumerate(lines, 1):
        for kind, pattern in patterns:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            problems.append(f"line {number} does not parse: {line!r}")
            continue
        if seen_end:
            problems.append(f"line {number} after the end line: {line!r}")
            continue
        if kind == "header":
            counts["header"] = True
        elif kind == "run":
            counts["run"] = match.group(1)
        elif kind == "sizes":
            sizes = tuple(int(match.group(i)) for i in (1, 2, 3))
            if sizes != (len(groups), len(ports), len(gates)):
                problems.append(f"line {number}: {sizes[0]} groups, {sizes[1]} ports and {sizes[2]} gates, "
                                f"the groups file has {len(groups)}, {len(ports)} and {len(gates)}")
        elif kind == "window":
            counts["window"] = (match.group(1) == "1", float(match.group(2)), float(match.group(3)))
        elif kind == "sim_end":
            counts["sim_end"] = float(match.group(1))
        elif kind == "eol":
            counts["eol"][int(match.group(1))] = float(match.group(2))
        elif kind == "edges":
            if match.group(1) not in BASES:
                problems.append(f"line {number}: unknown clock {match.group(1)}")
            elif match.group(1) in counts["edges"]:
                problems.append(f"line {number}: clock {match.group(1)} repeated")
            counts["edges"][match.group(1)] = int(match.group(2))
        elif kind == "group":
            gid, name, hold, changes = int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))
            if gid not in groups:
                problems.append(f"line {number}: unknown group {gid} {name}")
            elif groups[gid]["group"] != name:
                problems.append(f"line {number}: group {gid} is {groups[gid]['group']}, not {name}")
            elif gid in counts["groups"]:
                problems.append(f"line {number}: group {gid} {name} repeated")
            else:
                counts["groups"][gid] = hold
                counts.setdefault("changes", {})[gid] = changes
        elif kind == "port":
            pid = int(match.group(1))
            values = [int(match.group(i)) for i in range(4, 9)]
            if pid not in ports:
                problems.append(f"line {number}: unknown port {pid}")
            elif (ports[pid]["instance"], ports[pid]["port"]) != (match.group(2), match.group(3)):
                problems.append(f"line {number}: port {pid} is {ports[pid]['instance']} {ports[pid]['port']}")
            elif pid in counts["ports"]:
                problems.append(f"line {number}: port {pid} repeated")
            else:
                counts["ports"][pid] = dict(zip(("edges", "access", "read", "write", "bist"), values))
        elif kind == "gate":
            gid, name = int(match.group(1)), match.group(2)
            if gid not in gates:
                problems.append(f"line {number}: unknown gate {gid} {name}")
            elif gates[gid]["gate"] != name:
                problems.append(f"line {number}: gate {gid} is {gates[gid]['gate']}, not {name}")
            elif gid in counts["gates"]:
                problems.append(f"line {number}: gate {gid} {name} repeated")
            else:
                counts["gates"][gid] = dict(zip(("stopped", "passed", "disagree"),
                                                (int(match.group(i)) for i in (3, 4, 5))))
        elif kind == "end":
            seen_end = True

    if not counts.get("header"):
        problems.append("no header line 'activity_counts 1'")
    if not seen_end:
        problems.append("no end line (file cut short?)")
    for key in ("run", "window", "sim_end"):
        if key not in counts:
            problems.append(f"no {key} line")
    missing = [g for g in groups if g not in counts["groups"]]
    for gid in missing[:10]:
        problems.append(f"misses group {gid} {groups[gid]['group']}")
    if len(missing) > 10:
        problems.append(f"misses {len(missing) - 10} more groups")
    missing = [g for g in gates if g not in counts["gates"]]
    for gid in missing[:10]:
        problems.append(f"misses gate {gid} {gates[gid]['gate']}")
    if len(missing) > 10:
        problems.append(f"misses {len(missing) - 10} more gates")
    for pid in ports:
        if pid not in counts["ports"]:
            problems.append(f"misses port {pid} {ports[pid]['instance']} {ports[pid]['port']}")
    for base in BASES:
        if base not in counts["edges"]:
            problems.append(f"misses the edges of {base}")

    if not problems:
        known, start, end = counts["window"]
        if not known:
            problems.append("window never set")
        elif counts["sim_end"] < end:
            problems.append(f"run ended at {counts['sim_end']} ns, before the window's end at {end} ns")
        else:
            for base in BASES:
                expected = (end - start) / design["clock_periods_ns"][base]
                if abs(counts["edges"][base] - expected) > 1.5:
                    problems.append(f"{counts['edges'][base]} edges of {base} in {end - start} ns, "
                                    f"expected {expected:.1f}")
        for gid, hold in counts["groups"].items():
            edges = counts["edges"].get(groups[gid]["clock_base"], 0)
            if hold > edges:
                problems.append(f"group {gid} {groups[gid]['group']} holds {hold} of {edges} edges")
            elif hold + counts["changes"][gid] != edges:
                problems.append(f"group {gid} {groups[gid]['group']}: {hold} edges held and {counts['changes'][gid]} "
                                f"value changes, not the {edges} edges")
        # a stopped edge must be seen as a missing pulse, and the flops behind it must hold
        for gid, values in counts["gates"].items():
            gate = gates[gid]
            edges = counts["edges"].get(gate["clock_base"], 0)
            if values["stopped"] + values["passed"] != edges:
                problems.append(f"gate {gid} {gate['gate']}: {values['stopped']} edges stopped and "
                                f"{values['passed']} passed, not the {edges} edges")
            if values["disagree"]:
                problems.append(f"gate {gid} {gate['gate']}: at {values['disagree']} edges the gated clock "
                                f"did not follow the latched enable")
        for gid, hold in counts["groups"].items():
            inner = gate_ids.get(groups[gid]["clock_gates"][-1]) if groups[gid]["clock_gates"] else None
            if inner in counts["gates"] and hold < counts["gates"][inner]["stopped"]:
                problems.append(f"group {gid} {groups[gid]['group']} holds at {hold} edges, fewer than the "
                                f"{counts['gates'][inner]['stopped']} at which {gates[inner]['gate']} stopped")
        for pid, values in counts["ports"].items():
            if values["edges"] != counts["edges"].get(ports[pid]["clock"]):
                problems.append(f"port {pid} counted {values['edges']} edges, its clock {ports[pid]['clock']} "
                                f"{counts['edges'].get(ports[pid]['clock'])}")
            if values["read"] > values["access"] or values["write"] > values["access"] \
                    or values["access"] > values["edges"]:
                problems.append(f"port {pid} counts out of range: {values}")
    if problems:
        raise Refused(f"{path}: refused, {len(problems)} problems:\n  " + "\n  ".join(problems))
    return counts


def share(count, total):
    return count / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("groups_json")
    parser.add_argument("power_counts")
    parser.add_argument("frame_counts")
    parser.add_argument("out_dir")
    parser.add_argument("--power-log")
    parser.add_argument("--window-ns", type=float, default=50000.0)
    parser.add_argument("--eol", type=int, default=2)
    args = parser.parse_args()

    design = json.load(open(args.groups_json))
    if "gates" not in design:
        print(f"register activity: {args.groups_json}: refused, it lists no clock gates (rerun register_groups.py)")
        sys.exit(1)
    gate_names = {g["gate"] for g in design["gates"]}
    unlisted = sorted({name for g in design["groups"] for name in g["clock_gates"]} - gate_names)
    if unlisted:
        print(f"register activity: {args.groups_json}: refused, groups behind unlisted gates {unlisted}")
        sys.exit(1)
    try:
        power = parse_counts(args.power_counts, design)
        frame = parse_counts(args.frame_counts, design)
    except Refused as refusal:
        print(f"register activity: {refusal}")
        sys.exit(1)

    # the windows: the bench's power window, the frame window at the N-th output row
    problems = []
    _, power_start, power_end = power["window"]
    if args.power_log:
        text = Path(args.power_log).read_text()
        figures = {key: float(value) for key, value in re.findall(r"^FIGURE (virus_\w+_ns) (\S+)$", text, re.M)}
        if figures.get("virus_start_ns") != power_start or figures.get("virus_end_ns") != power_end:
            problems.append(f"power window {power_start} to {power_end} ns, the bench printed {figures}")
    _, frame_start, frame_end = frame["window"]
    if frame["eol"].get(args.eol) != frame_start:
        problems.append(f"frame window starts at {frame_start} ns, output row {args.eol} at {frame['eol'].get(args.eol)} ns")
    # the probe's row count against the bench's: in the virus run, the bench prints virus_start_ns at the
    # falling edge at which it takes output row 2, which the probe sees accepted at the next rising edge
    row_edge = power["eol"].get(args.eol, -1.0)
    if args.power_log and args.eol == 2 and not power_start <= row_edge < power_start + design["clock_periods_ns"]["clk_core"]:
        problems.append(f"virus run: output row 2 accepted at {row_edge} ns, not within a clk_core period after the "
                        f"bench's virus_start_ns {power_start}")
    if abs(frame_end - frame_start - args.window_ns) > 1e-3 or abs(power_end - power_start - args.window_ns) > 1e-3:
        problems.append(f"window lengths {power_end - power_start} and {frame_end - frame_start} ns, "
                        f"not {args.window_ns}")
    if problems:
        print("register activity: refused:\n  " + "\n  ".join(problems))
        sys.exit(1)

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    gate_rows = []
    for gate in design["gates"]:
        base = gate["clock_base"]
        gate_rows.append(dict(gate,
                              stopped_power=share(power["gates"][gate["id"]]["stopped"], power["edges"][base]),
                              stopped_frame=share(frame["gates"][gate["id"]]["stopped"], frame["edges"][base])))
    gate_by_name = {g["gate"]: g for g in gate_rows}
    gate_rows.sort(key=lambda g: (g["unit"], g["gate"]))

    # the innermost gate's count already holds the stops of the gates outside it
    rows = []
    for group in design["groups"]:
        base = group["clock_base"]
        inner = gate_by_name[group["clock_gates"][-1]] if group["clock_gates"] else None
        rows.append(dict(group,
                         hold_power=share(power["groups"][group["id"]], power["edges"][base]),
                         hold_frame=share(frame["groups"][group["id"]], frame["edges"][base]),
                         stopped_power=inner["stopped_power"] if inner else 0.0,
                         stopped_frame=inner["stopped_frame"] if inner else 0.0,
                         stopped_power_edges=power["gates"][inner["id"]]["stopped"] if inner else 0,
                         stopped_frame_edges=frame["gates"][inner["id"]]["stopped"] if inner else 0))
    rows.sort(key=lambda r: (r["unit"], r["group"]))

    with open(out / "register_groups.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["unit", "group", "width", "reset", "clock", "enable", "hold_power_window", "hold_frame_window",
                         "stopped_power_window", "stopped_frame_window"])
        for r in rows:
            clock = r["clock"] if r["clock_base"] == "clk_core" or r["clock_gates"] else f"{r['clock']} (own edges)"
            writer.writerow([r["unit"], r["group"], r["width"], r["reset"], clock, r["enable"],
                             f"{r['hold_power']:.4f}", f"{r['hold_frame']:.4f}",
                             f"{r['stopped_power']:.4f}", f"{r['stopped_frame']:.4f}"])
    with open(out / "register_groups_detail.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["id", "unit", "group", "width", "reset", "reset_net", "clock_base", "clock_gates", "enable",
                         "source_line", "yosys_cells", "yosys_type", "hold_power_edges", "power_edges",
                         "hold_frame_edges", "frame_edges", "stopped_power_edges", "stopped_frame_edges"])
        for r in rows:
            base = r["clock_base"]
            writer.writerow([r["id"], r["unit"], r["group"], r["width"], r["reset"], r["reset_net"] or "", base,
                             " > ".join(r["clock_gates"]), r["enable"], r["src"], r["yosys_cells"], r["yosys_type"],
                             power["groups"][r["id"]], power["edges"][base],
                             frame["groups"][r["id"]], frame["edges"][base],
                             r["stopped_power_edges"], r["stopped_frame_edges"]])

    with open(out / "clock_gates.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["unit", "gate", "clock", "flops", "stopped_power_window", "stopped_frame_window"])
        for g in gate_rows:
            writer.writerow([g["unit"], g["gate"], g["clock"], g["flops"],
                             f"{g['stopped_power']:.4f}", f"{g['stopped_frame']:.4f}"])

    port_rows = []
    for port in design["ports"]:
        p, q = power["ports"][port["id"]], frame["ports"][port["id"]]
        port_rows.append({
            "instance": port["instance"], "macro": port["macro"], "port": port["port"], "clock": port["clock"],
            "access_power": share(p["access"], p["edges"]), "read_power": share(p["read"], p["edges"]),
            "write_power": share(p["write"], p["edges"]), "access_frame": share(q["access"], q["edges"]),
            "read_frame": share(q["read"], q["edges"]), "write_frame": share(q["write"], q["edges"]),
            "bist": p["bist"] + q["bist"]})
    with open(out / "memory_ports.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["instance", "macro", "port", "clock", "access_power", "read_power", "write_power",
                         "access_frame", "read_frame", "write_frame"])
        for r in port_rows:
            writer.writerow([r["instance"], r["macro"], r["port"], r["clock"]] +
                            [f"{r[k]:.4f}" for k in ("access_power", "read_power", "write_power",
                                                     "access_frame", "read_frame", "write_frame")])

    # ------------------------------------------------------------------
    # Summary by unit
    # ------------------------------------------------------------------

    third = 1.0 / 3.0
    units = defaultdict(lambda: defaultdict(int))
    for r in rows:
        u = units[r["unit"]]
        u["flops"] += r["width"]
        u["groups"] += 1
        if r["clock_gates"]:
            u["gated"] += r["width"]
        if r["enable"] != "no":
            u["enable"] += r["width"]
        if r["width"] >= 8:
            u["wide"] += r["width"]
            if r["hold_frame"] >= third:
                u["wide_frame"] += r["width"]
            if r["hold_power"] >= third:
                u["wide_power"] += r["width"]
            if r["hold_frame"] >= third and r["hold_power"] >= third:
                u["wide_both"] += r["width"]
                if not r["clock_gates"]:
                    u["wide_both_ungated"] += r["width"]
            if r["hold_frame"] >= 0.9 and r["hold_power"] >= 0.9 and not r["clock_gates"]:
                u["wide_90_ungated"] += r["width"]
        if r["reset"] == "sync":
            u["sync"] += r["width"]
    total = defaultdict(int)
    for u in units.values():
        for k, v in u.items():
            total[k] += v

    lines = []
    out_line = lines.append
    out_line("Register groups and memory ports: activity by simulation")
    out_line("")
    out_line(f"power window (virus run, the bench's virus_start_ns to virus_end_ns): {power_start:.3f} to {power_end:.3f} ns; "
             f"edges: " + ", ".join(f"{b} {power['edges'][b]}" for b in BASES))
    out_line(f"reference-frame window (frame run, from output row {args.eol} accepted at a clk_core edge): "
             f"{frame_start:.3f} to {frame_end:.3f} ns; edges: " + ", ".join(f"{b} {frame['edges'][b]}" for b in BASES))
    out_line(f"hold share: share of the group's clock edges (its base clock's edges for gated groups) in the "
             f"window at which none of its bits changed")
    out_line(f"flops: {design['flop_bits']} in {len(rows)} groups ({design['flop_cells']} Yosys flop cells; "
             f"{design['flop_bits_before_opt'] - design['flop_bits']} more bits before enable extraction were constant or unused)")
    out_line("")
    header = ("unit", "flops", "groups", "gated", "with enable", "sync clear", ">=8-bit groups", "hold>=1/3 frame",
              "hold>=1/3 power", "both", "both, not gated", ">=0.9 both, not gated")
    keys = ("flops", "groups", "gated", "enable", "sync", "wide", "wide_frame", "wide_power", "wide_both",
            "wide_both_ungated", "wide_90_ungated")
    widths = [24] + [max(len(h), 7) for h in header[1:]]
    out_line("  ".join(h.rjust(w) if i else h.ljust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for name in sorted(units, key=lambda n: (-units[n]["flops"], n)):
        u = units[name]
        out_line("  ".join([name.ljust(widths[0])] + [str(u[k]).rjust(w) for k, w in zip(keys, widths[1:])]))
    out_line("  ".join(["total".ljust(widths[0])] + [str(total[k]).rjust(w) for k, w in zip(keys, widths[1:])]))
    out_line("")
    out_line("columns: flops = flop bits; gated = bits behind an existing clock gate; with enable = bits whose group "
             "has an enable in Yosys; sync clear = bits whose group Yosys gave a synchronous reset (reset 'sync': a "
             "synchronous clear or set found in the logic, see reset_net in register_groups_detail.csv); "
             "the next four count bits in groups of >= 8 bits whose hold share is >= 1/3 (frame window, power window, "
             "both, both and not behind a clock gate); the last, bits in groups of >= 8 bits, not behind a clock gate, "
             "holding >= 0.9 in both windows")
    out_line("")

    # clock gating by unit
    gating = defaultdict(lambda: defaultdict(float))
    for r in rows:
        for name in (r["unit"], None):
            u = gating[name]
            u["flops"] += r["width"]
            if r["clock_gates"]:
                u["gated"] += r["width"]
                u["stopped_power"] += r["width"] * r["stopped_power"]
                u["stopped_frame"] += r["width"] * r["stopped_frame"]
    out_line(f"Clock gating by unit ({len(gate_rows)} clock gates)")
    out_line("stopped: mean over the gated flops of the share of base clock edges at which some gate on the flop's "
             "clock path passes no pulse")
    header = ("unit", "flops", "gated", "gated share", "stopped power", "stopped frame")
    widths = [24, 7, 7, 11, 13, 13]
    out_line("  ".join(h.rjust(w) if i else h.ljust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for name in sorted((n for n in gating if n is not None), key=lambda n: (-gating[n]["flops"], n)) + [None]:
        u = gating[name]
        cells = [("block" if name is None else name).ljust(widths[0]), f"{u['flops']:.0f}".rjust(widths[1]),
                 f"{u['gated']:.0f}".rjust(widths[2]), f"{u['gated'] / u['flops']:.3f}".rjust(widths[3])]
        for key, width in (("stopped_power", widths[4]), ("stopped_frame", widths[5])):
            cells.append((f"{u[key] / u['gated']:.3f}" if u["gated"] else "-").rjust(width))
        out_line("  ".join(cells))
    out_line("")
    out_line("Clock gates (flops behind the gate, stopped shares: power window, frame window)")
    gate_width = max([len(g["gate"]) for g in gate_rows] + [4])
    clock_width = max([len(g["clock"]) for g in gate_rows] + [5])
    for g in gate_rows:
        out_line(f"  {g['unit']:<16} {g['gate']:<{gate_width}} {g['clock']:<{clock_width}} {g['flops']:>5}  "
                 f"{g['stopped_power']:.3f}  {g['stopped_frame']:.3f}  enable {g['enable']}, "
                 f"test enable {g['test_enable']}")
    out_line("")
    out_line("Groups of >= 8 bits (hold shares: power window, frame window)")
    for r in rows:
        if r["width"] >= 8:
            clock = r["clock"] if r["clock_base"] == "clk_core" or r["clock_gates"] else f"{r['clock']} (own edges)"
            out_line(f"  {r['unit']:<16} {r['group']:<72} {r['width']:>4}  {r['hold_power']:.3f}  {r['hold_frame']:.3f}  "
                     f"{r['reset']:<5} {clock}; enable {r['enable']}")
    out_line("")
    out_line("Memory ports (shares of the port clock's edges: access, read, write; power window | frame window)")
    for r in port_rows:
        out_line(f"  {r['instance']:<44} {r['port']} {r['clock']:<8} {r['access_power']:.3f} {r['read_power']:.3f} "
                 f"{r['write_power']:.3f} | {r['access_frame']:.3f} {r['read_frame']:.3f} {r['write_frame']:.3f}")
    bist = sum(r["bist"] for r in port_rows)
    out_line(f"  edges with a macro's BIST port enabled in the windows: {bist}")
    (out / "register_activity_summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(units) + 12]))
    print(f"register activity: wrote {out / 'register_groups.csv'}, {out / 'clock_gates.csv'}, "
          f"{out / 'memory_ports.csv'}, {out / 'register_activity_summary.txt'}")


if __name__ == "__main__":
    main()
