#!/usr/bin/env python3
# ======================================================================
# area_summary.py
# Area recovery levers from the area tables
# ======================================================================

import argparse
import json
import os
import sys

from area_cells import Failure, read_lefs

PARTS = ["area_cells", "arithmetic", "synth_area", "register_candidates"]


def read_json(folder, name):
    path = os.path.join(folder, name + ".json")
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        return json.load(handle)


def q_only_of(master):
    return master.replace("_sdfrbp_", "_sdfrbpq_")


def main():
    parser = argparse.ArgumentParser(description="Area recovery levers from the area tables")
    parser.add_argument("folder", help="folder of the area tables")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lefs)
        cells = read_json(args.folder, "area_cells")
        synth = read_json(args.folder, "synth_area")
        arithmetic = read_json(args.folder, "arithmetic")
        registers = read_json(args.folder, "register_candidates")
        base = cells["area_um2"] - cells["spare_area_um2"]
        levers = []

        # Q-only scan flops, wherever Q_N is open
        for master, count in sorted(cells["scan_flops"].items()):
            q_only = q_only_of(master)
            if q_only == master or q_only not in masters:
                raise Failure(f"scan flop {master} has no Q-only flop in the LEF files")
            step = masters[master]["area"] - masters[q_only]["area"]
            spares = cells["spare_flops"].get(master, 0)
            levers.append((f"{master} to {q_only}", "layout, Q_N open", count - spares, (count - spares) * step,
                           f"{step:.2f} um2 a flop"))
            if spares:
                levers.append((f"{master} to {q_only}, spare flops", "layout, Q_N open", spares, spares * step,
                               "spare islands, outside the area without spares"))
        if cells["qn_connected"]:
            raise Failure(f"{cells['qn_connected']} scan flops have Q_N connected; the Q-only lever does not hold for them")

        # Registers that synthesis would drop
        for kind, (flops, saved) in sorted(registers["by_kind"].items(), key=lambda item: -item[1][1]):
            levers.append((f"registers, {kind}", "synthesis's finding, unproven", flops, saved,
                           f"{registers['flop_area_um2']:.2f} um2 a flop, the Q-only flop's (its step is in the Q-only "
                           f"row), and {registers['logic_per_flop_um2']:.2f} um2 of logic"))

        # Arithmetic, only where synthesis did not build it small
        forms = arithmetic["built_forms"]
        not_small = sum(count for form, count in forms.items() if form != "small")
        lone = arithmetic["at_period_um2"] - arithmetic["for_area_um2"]
        if not_small:
            levers.append(("arithmetic", "estimate, mapped alone", not_small, lone,
                           "at the core period less for area, all RTL operators; an upper bound"))
        else:
            levers.append(("arithmetic", "none", 0, 0.0,
                           f"all {arithmetic['built_whole']} operators built whole are small; mapped alone the RTL's "
                           f"operators differ by {lone:,.0f} um2"))

        # Hold cells, at the release's bound of half their area
        levers.append(("hold cells to half their area", "bound of the release", cells["hold_cells"],
                       cells["hold_area_um2"] / 2, f"{cells['hold_cells']:,} cells, {cells['hold_area_um2']:,.0f} um2 in all"))

        with open(os.path.join(args.folder, "levers.tsv"), "w") as handle:
            handle.write(f"# Area recovery levers against {base:.2f} um2 of placed standard cells without spares.\n")
            handle.write("lever\tbasis\tcells\texpected_um2\tshare_pct\tnote\n")
            for name, basis, count, area, note in levers:
                handle.write(f"{name}\t{basis}\t{count}\t{area:.2f}\t{100 * area / base:.2f}\t{note}\n")

        lines = ["5. Area recovery levers", ""]
        lines.append(f"Against the placed standard cells without spares, {base:,.0f} um2 "
                     f"(10 % is {0.1 * base:,.0f} um2):")
        lines.append(f"{'lever':<54}{'basis':<32}{'cells':>7}{'um2':>10}{'share':>8}")
        counted = 0.0
        for name, basis, count, area, note in levers:
            lines.append(f"{name:<54}{basis:<32}{count:>7}{area:>10.0f}{100 * area / base:>7.2f}%")
            if "spare flops" not in name:
                counted += area
        lines.append(f"{'sum without the spare flops':<93}{counted:>10.0f}{100 * counted / base:>7.2f}%")
        for name, basis, count, area, note in levers:
            lines.append(f"  {name}: {note}")
        lines.append(f"Outline count: {synth['area_scan_flop_um2']:,.0f} um2 with {synth['scan_flop']}, "
                     f"{synth['area_q_only_um2']:,.0f} um2 with {synth['q_only_flop']} "
                     f"({100 * (synth['area_q_only_um2'] / synth['area_scan_flop_um2'] - 1):+.2f} %)")
        fewer = synth["area_q_only_um2"] - registers["saved_um2"]
        lines.append(f"Outline count with the register candidates removed too: {fewer:,.0f} um2 "
                     f"({100 * (fewer / synth['area_scan_flop_um2'] - 1):+.2f} %)")
        lines.append(f"Also seen, not counted: {cells['ties'][0]:,} tie cells of {cells['ties'][1]:,.0f} um2 outside the "
                     f"spares, {cells['ties_at_macros']:,} of them driving memory pins alone")
        lines.append("")

        text = ""
        for part in PARTS:
            path = os.path.join(args.folder, part + ".txt")
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
            with open(path) as handle:
                text += handle.read() + "\n"
        text += "\n".join(lines) + "\n"
        with open(os.path.join(args.folder, "area_summary.txt"), "w") as handle:
            handle.write(text)
        print("\n".join(lines))
    except Failure as failure:
        print(f"area summary: {failure}")
        print("area summary: FAIL")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"area summary: {error!r}")
        print("area summary: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
