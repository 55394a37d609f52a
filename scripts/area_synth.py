#!/usr/bin/env python3
# ======================================================================
# area_synth.py
# Synthesized area by the outline rule's count
# ======================================================================

import argparse
import collections
import json
import os
import re
import sys

from area_cells import Failure, read_lefs, read_netlist, read_settings

# The floorplan prints its count on this line
OUTLINE_LINE = re.compile(r"^outline: cells (\d+) um2 (?:with scan flops|\(flops as [^)]*\)), macros (\d+) um2")


def main():
    parser = argparse.ArgumentParser(description="Synthesized area with every flop at a scan flop's area")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--settings", required=True, help="flow settings with the scan flop and the swapped flops")
    parser.add_argument("--q-only", required=True, help="the Q-only scan flop, counted as well")
    parser.add_argument("--floorplan-log", help="the floorplan's log, whose count must agree")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.settings] + args.lefs + ([args.floorplan_log] if args.floorplan_log else []):
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        masters = read_lefs(args.lefs)
        settings = read_settings(args.settings)
        scan_flop = settings["scan_flop"]
        swapped = settings["scan_swap_masters"].split()
        for master in [scan_flop, args.q_only] + swapped:
            if master not in masters:
                raise Failure(f"flop {master} is in no LEF file")
        instances, _, _ = read_netlist(args.netlist, connections=False)
        counts = collections.Counter(master for master, _ in instances.values())
        unknown = sorted(master for master in counts if master not in masters)
        if unknown:
            raise Failure(f"cells in no LEF file: {', '.join(unknown)}")
        unswapped = sorted(master for master in counts
                           if re.match(r"sg13g2_s?df", master) and master not in swapped)
        if unswapped:
            raise Failure(f"flops that the scan swap does not take: {', '.join(unswapped)}")

        cells = {"plain": 0.0, "scan": 0.0, "q_only": 0.0}
        macro_area = 0.0
        rows = []
        for master, count in sorted(counts.items(), key=lambda item: -item[1] * masters[item[0]]["area"]):
            area = masters[master]["area"]
            if masters[master]["class"] == "BLOCK":
                macro_area += count * area
                rows.append((master, "macro", count, area, area, area))
                continue
            flop = master in swapped
            at_scan = masters[scan_flop]["area"] if flop else area
            at_q_only = masters[args.q_only]["area"] if flop else area
            cells["plain"] += count * area
            cells['scan'] += count * at_scan
            cells['q_only'] += count * at_q_only
            rows.append((master, "flop" if flop else "cell", count, area, at_scan, at_q_only))
        flops = sum(counts[master] for master in swapped)
        standard = sum(count for master, count in counts.items() if masters[master]["class"] != "BLOCK")

        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "synth_area.tsv"), "w") as handle:
            handle.write(f"# Cells of {args.netlist} with the LEF area of one cell, and each flop counted at the area of "
                         f"{scan_flop} and of {args.q_only}.\n")
            handle.write(f"master\tkind\tcells\tarea_per_cell_um2\tcounted_{scan_flop}_um2\tcounted_{args.q_only}_um2"
                         f"\tarea_um2\tarea_{scan_flop}_um2\tarea_{args.q_only}_um2\n")
            for master, kind, count, area, at_scan, at_q_only in rows:
                handle.write(f"{master}\t{kind}\t{count}\t{area:.4f}\t{at_scan:.4f}\t{at_q_only:.4f}\t{count * area:.2f}"
                             f"\t{count * at_scan:.2f}\t{count * at_q_only:.2f}\n")
            handle.write(f"standard cells\t\t{standard}\t\t\t\t{cells['plain']:.2f}\t{cells['scan']:.2f}"
                         f"\t{cells['q_only']:.2f}\n")
            handle.write(f"macros\t\t{len(instances) - standard}\t\t\t\t{macro_area:.2f}\t{macro_area:.2f}\t{macro_area:.2f}\n")

        lines = [f"3. Synthesized area by the outline rule's count ({args.netlist})", ""]
        lines.append(f"Standard cells: {standard:,}, of which {flops:,} flops ("
                     + ", ".join(f"{master} {counts[master]:,}" for master in swapped if counts[master]) + ")")
        lines.append(f"Cell area as synthesized: {cells['plain']:,.2f} um2")
        lines.append(f"Cell area with each flop at {scan_flop} ({masters[scan_flop]['area']:.2f} um2): "
                     f"{cells['scan']:,.2f} um2")
        lines.append(f"Cell area with each flop at {args.q_only} ({masters[args.q_only]['area']:.2f} um2): "
                     f"{cells['q_only']:,.2f} um2 ({cells['q_only'] - cells['scan']:+,.2f} um2, "
                     f"{100 * (cells['q_only'] / cells['scan'] - 1):+.2f} %)")
        lines.append(f"Macros apart: {len(instances) - standard}, {macro_area:,.2f} um2")
        if args.floorplan_log:
            printed = None
            with open(args.floorplan_log) as handle:
                for line in handle:
                    match = OUTLINE_LINE.match(line)
                    if match:
                        printed = (int(match.group(1)), int(match.group(2)))
            if printed is None:
                raise Failure(f"{args.floorplan_log} has no outline line")
            if abs(printed[0] - cells['scan']) > 0.5 or abs(printed[1] - macro_area) > 0.5:
                raise Failure(f"the floorplan printed cells {printed[0]} um2 and macros {printed[1]} um2, this count gives "
                              f"{cells['scan']:.2f} and {macro_area:.2f}")
            lines.append(f"The floorplan's log ({args.floorplan_log}) printed cells {printed[0]:,} um2 and macros "
                         f"{printed[1]:,} um2: the same count")
        lines.append("")
        text = "\n".join(lines) + "\n"
        with open(os.path.join(args.out, "synth_area.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(args.out, "synth_area.json"), "w") as handle:
            json.dump({"cells": standard, "flops": flops, "area_um2": cells["plain"],
                       "scan_flop": scan_flop, "area_scan_flop_um2": cells['scan'],
                       "q_only_flop": args.q_only, "area_q_only_um2": cells['q_only'],
                       "macro_area_um2": macro_area}, handle, indent=1)
        print(text, end="")
    except Failure as failure:
        print(f"area synth: {failure}")
        print("area synth: FAIL")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"area synth: {error!r}")
        print("area synth: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
