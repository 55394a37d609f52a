#!/usr/bin/env python3
# ======================================================================
# register_activity.py
# Hold shares of the register groups and access shares of the memory ports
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
    """The counts of one run, checked against the groups and ports of DESIGN."""
    groups = {g["id"]: g for g in design["groups"]}
    ports = {p["id"]: p for p in design["ports"]}
    counts = {"groups": {}, "ports": {}, "edges": {}, "eol": {}}
    problems = []
    patterns = [
        ("header", re.compile(r"activity_counts 1")),
        ("run", re.compile(r"run (\S+)")),
        ("sizes", re.compile(r"groups (\d+) ports (\d+)")),
        ("window", re.compile(rf"window ([01]) ({NUMBER}) ({NUMBER})")),
        ("sim_end", re.compile(rf"sim_end_ns ({NUMBER})")),
        ("eol", re.compile(rf"eol (\d+) ({NUMBER})")),
        ("edges", re.compile(r"edges (\S+) (\d+)")),
        ("group", re.compile(r"group (\d+) (\S+) (\d+) (\d+)")),
        ("port", re.compile(r"port (\d+) (\S+) ([AB]) (\d+) (\d+) (\d+) (\d+) (\d+)")),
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
            if (int(match.group(1)), int(match.group(2))) != (len(groups), len(ports)):
                problems.append(f"line {number}: {match.group(1)} groups and {match.group(2)} ports, "
                                f"the groups file has {len(groups)} and {len(ports)}")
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
    rows = []
    for group in design["groups"]:
        base = group["clock_base"]
        rows.append(dict(group,
                         hold_power=share(power["groups"][group["id"]], power["edges"][base]),
                         hold_frame=share(frame["groups"][group["id"]], frame["edges"][base])))
    rows.sort(key=lambda r: (r["unit"], r["group"]))

    with open(out / "register_groups.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["unit", "group", "width", "reset", "clock", "enable", "hold_power_window", "hold_frame_window"])
        for r in rows:
            clock = r["clock"] if r["clock_base"] == "clk_core" or r["clock_gates"] else f"{r['clock']} (own edges)"
            writer.writerow([r["unit"], r["group"], r["width"], r["reset"], clock, r["enable"],
                             f"{r['hold_power']:.4f}", f"{r['hold_frame']:.4f}"])
    with open(out / "register_groups_detail.csv", "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["id", "unit", "group", "width", "reset", "reset_net", "clock_base", "clock_gates", "enable",
                         "source_line", "yosys_cells", "yosys_type", "hold_power_edges", "power_edges",
                         "hold_frame_edges", "frame_edges"])
        for r in rows:
            base = r["clock_base"]
            writer.writerow([r["id"], r["unit"], r["group"], r["width"], r["reset"], r["reset_net"] or "", base,
                             " > ".join(r["clock_gates"]), r["enable"], r["src"], r["yosys_cells"], r["yosys_type"],
                             power["groups"][r["id"]], power["edges"][base],
                             frame["groups"][r["id"]], frame["edges"][base]])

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
    out_line(f"hold share: share of the group's clock edges (clk_core edges for gated groups) in the window at "
             f"which none of its bits changed")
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
    print(f"register activity: wrote {out / 'register_groups.csv'}, {out / 'memory_ports.csv'}, "
          f"{out / 'register_activity_summary.txt'}")


if __name__ == "__main__":
    main()
