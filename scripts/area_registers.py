#!/usr/bin/env python3
# ======================================================================
# area_registers.py
# Register bits that synthesis would drop, by group
# ======================================================================

import argparse
import collections
import json
import os
import re
import sys

from area_cells import Failure, read_lefs, read_netlist

FLOP_MASTER = re.compile(r"sg13g2_s?df\w+$")


def flop_bits(instances):
    """Register bit of each flop, by its instance name without the cell suffix."""
    return {re.sub(r"\$_\w+_$", "", name) for name, (master, _) in instances.items() if FLOP_MASTER.match(master)}


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def logic_and_flops(instances, masters):
    logic = collections.Counter()
    flops = collections.Counter()
    for name, (master, _) in instances.items():
        if masters[master]["class"] == "BLOCK":
            continue
        if FLOP_MASTER.match(master):
            flops[unit_of(name)] += 1
        else:
            logic[unit_of(name)] += masters[master]["area"]
    return logic, flops


def main():
    parser = argparse.ArgumentParser(description="Register bits that synthesis would drop, by group")
    parser.add_argument("removed", help="register bits with kind and reason")
    parser.add_argument("netlist", help="synthesized netlist of the release, whose flops count")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--kept", required=True, help="netlist of the same run with the register policy")
    parser.add_argument("--free", required=True, help="netlist of the same run without it")
    parser.add_argument("--q-only", required=True, help="flop whose area a removed bit saves")
    parser.add_argument("--source", default="", help="where the list comes from, for the table's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.removed, args.netlist, args.kept, args.free] + args.lefs:
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        masters = read_lefs(args.lefs)
        if args.q_only not in masters:
            raise Failure(f"flop {args.q_only} is in no LEF file")
        flop_area = masters[args.q_only]["area"]

        bits = []
        with open(args.removed) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["register_bit", "kind", "reason"]:
                raise Failure(f"{args.removed}: header is not register_bit, kind, reason")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not all(fields):
                    raise Failure(f"{args.removed} line {number}: unparsed line: {line.strip()[:80]}")
                bits.append(fields)

        release = flop_bits(read_netlist(args.netlist, connections=False)[0])
        kept_instances = read_netlist(args.kept, connections=False)[0]
        free_instances = read_netlist(args.free, connections=False)[0]
        for instances in (kept_instances, free_instances):
            unknown = sorted({master for master, _ in instances.values() if master not in masters})
            if unknown:
                raise Failure(f"cells in no LEF file: {', '.join(unknown)}")
        kept_logic, kept_flops = logic_and_flops(kept_instances, masters)
        free_logic, free_flops = logic_and_flops(free_instances, masters)
        removed_flops = sum(kept_flops.values()) - sum(free_flops.values())
        logic_saved = sum(kept_logic.values()) - sum(free_logic.values())
        if removed_flops <= 0:
            raise Failure(f"{args.free} has no fewer flops than {args.kept}")
        logic_per_flop = logic_saved / removed_flops

        listed = {bit for bit, _, _ in bits}
        missing = sorted(release - listed)
        if missing:
            raise Failure(f"{len(missing)} flops of {args.netlist} are not in {args.removed}, such as {missing[0]}")

        groups = collections.defaultdict(lambda: [0, 0])
        for bit, kind, reason in bits:
            if kind == "kept":
                continue
            unit = unit_of(bit)
            register = re.sub(r"\[\d+\]$", "", bit.split(".", 1)[1] if "." in bit else bit)
            register = re.sub(r"\[\d+\]", "[*]", register)
            groups[(unit, register, kind, reason)][0] += 1
            groups[(unit, register, kind, reason)][1] += bit in release

        os.makedirs(args.out, exist_ok=True)
        rows = []
        for (unit, register, kind, reason), (count, in_release) in groups.items():
            flops = in_release * flop_area
            logic = in_release * logic_per_flop
            rows.append((unit, register, count, in_release, kind, reason, flops, logic, flops + logic))
        rows.sort(key=lambda row: (-row[8], row[0], row[1]))
        with open(os.path.join(args.out, "register_candidates.tsv"), "w") as handle:
            handle.write(f"# Register bits that synthesis would drop if it did not keep every register{args.source}, by group. "
                         "This is synthesis's finding, not a proof.\n")
            handle.write(f"# Saved area: each bit that is a flop of {args.netlist} at {flop_area:.2f} um2 ({args.q_only}), "
                         f"plus {logic_per_flop:.2f} um2 of logic a flop, the mean over both runs' netlists.\n")
            handle.write("unit\tregister\tbits\tflops_in_release\tkind\treason\tflop_area_um2\tlogic_estimate_um2"
                         "\tsaved_um2\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row[:6]) + f"\t{row[6]:.2f}\t{row[7]:.2f}\t{row[8]:.2f}\n")

        by_kind = collections.defaultdict(lambda: [0, 0, 0, 0.0])
        for row in rows:
            entry = by_kind[(row[4], row[5])]
            entry[0] += 1
            entry[1] += row[2]
            entry[2] += row[3]
            entry[3] += row[8]
        total_saved = sum(row[8] for row in rows)
        lines = [f"4. Register candidates for removal ({args.removed})", ""]
        lines.append("Synthesis's finding, not a proof: every removal still needs a proof from reset.")
        lines.append(f"{'kind':<11}{'reason':<34}{'groups':>7}{'bits':>7}{'flops':>7}{'saved um2':>11}")
        for (kind, reason), (count, listed_bits, in_release, saved) in sorted(by_kind.items(), key=lambda item: -item[1][3]):
            lines.append(f"{kind:<11}{reason:<34}{count:>7}{listed_bits:>7}{in_release:>7}{saved:>11.0f}")
        lines.append(f"{'total':<45}{len(rows):>7}{sum(row[2] for row in rows):>7}{sum(row[3] for row in rows):>7}"
                     f"{total_saved:>11.0f}")
        lines.append(f"(flops: bits that are flops of the release's netlist; the others synthesis drops already)")
        lines.append(f"Logic estimate: {logic_saved:,.0f} um2 of logic between the two runs for {removed_flops} flops, "
                     f"{logic_per_flop:.2f} um2 a flop")
        lines.append("")
        lines.append("Largest groups:")
        for row in rows[:12]:
            lines.append(f"  {row[0] + '.' + row[1]:<52} {row[4]:<10} {row[3]:>4} of {row[2]:>4} bits {row[8]:>9.0f} um2")
        lines.append("")
        text = "\n".join(lines) + "\n"
        with open(os.path.join(args.out, "register_candidates.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(args.out, "register_candidates.json"), "w") as handle:
            json.dump({"groups": len(rows), "bits": sum(row[2] for row in rows), "flops": sum(row[3] for row in rows),
                       "saved_um2": total_saved, "logic_per_flop_um2": logic_per_flop,
                       "flop_area_um2": flop_area,
                       "by_kind": {kind: [sum(row[3] for row in rows if row[4] == kind),
                                          sum(row[8] for row in rows if row[4] == kind)]
                                   for kind in sorted({row[4] for row in rows})}}, handle, indent=1)
        print(text, end="")
    except Failure as failure:
        print(f"area registers: {failure}")
        print("area registers: FAIL")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"area registers: {error!r}")
        print("area registers: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
