#!/usr/bin/env python3
# ======================================================================
# area_operators.py
# Arithmetic operators of the RTL and their mapped area
# ======================================================================

"""Usage:
  area_operators.py list OUT_DIR [--design design.json]
  area_operators.py table OUT_DIR --areas SHAPE_AREAS.tsv --built BUILT.tsv"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(HERE / "scripts"))

KINDS = {
    "$mul": ("multiplier", "*"), "$div": ("divider", "/"), "$mod": ("divider", "%"),
    "$add": ("adder", "+"), "$sub": ("subtractor", "-"), "$neg": ("subtractor", "-"),
    "$lt": ("comparator", "<"), "$le": ("comparator", "<="), "$gt": ("comparator", ">"), "$ge": ("comparator", ">="),
    "$eq": ("equality", "=="), "$ne": ("equality", "!="),
}

# Word-level cells that only later passes make; their presence means the read was not the one intended
UNEXPECTED = ("$alu", "$macc", "$lcu", "$divfloor", "$modfloor", "$pow")

YOSYS_STEPS = "hierarchy -top {top}; proc; opt; flatten; opt; wreduce; opt_clean; write_json operators.json"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Operators from Yosys
# ----------------------------------------------------------------------

def run_yosys(design, work):
    from register_groups import write_stubs
    stubs = work / "stubs.v"
    write_stubs(design, stubs)
    files = " ".join(str(HERE / name) for name in design["files"])
    top = design["top"]
    script = f"read_slang {stubs} {files} --top {top} --keep-hierarchy; " + YOSYS_STEPS.format(top=top)
    with open(work / "yosys.log", "w") as log:
        status = subprocess.call(["yosys", "-q", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise Failure(f"yosys failed, log {work / 'yosys.log'}")
    with open(work / "operators.json") as handle:
        return json.load(handle)["modules"][top]


def instance_path(cell_name):
    """u_locator.g_edge[0].u_edge from $flatten\\u_locator.\\g_edge[0].u_edge.$12"""
    name = cell_name
    if name.startswith("$flatten"):
        name = name[len("$flatten"):]
    parts = name.replace("\\", "").rsplit(".$", 1)
    return parts[0] if len(parts) == 2 else ""


def operand(bits, order):
    """Pattern of an operand: an index into the distinct signal bits, or a constant bit."""
    pattern = []
    for bit in bits:
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise Failure(f"operand bit {bit!r} is neither a signal nor 0 or 1")
            pattern.append(bit)
        else:
            if bit not in order:
                order[bit] = len(order)
            pattern.append(order[bit])
    return tuple(pattern)


def constant_text(pattern):
    if not pattern:
        return "-"
    constant = [bit for bit in pattern if isinstance(bit, str)]
    if len(constant) == len(pattern):
        return str(int("".join(reversed(pattern)), 2))
    if constant:
        return f"{len(constant)} of {len(pattern)} bits"
    return "-"


def verilog(shape_id, shape):
    kind, a_pattern, b_pattern, y_width, signed, inputs = shape
    lines = [f"module operator_{shape_id} (input logic [{inputs - 1}:0] x, output logic [{y_width - 1}:0] y);"]
    operands = []
    for name, pattern in (("a", a_pattern), ("b", b_pattern)):
        if not pattern:
            continue
        bits = [f"1'b{bit}" if isinstance(bit, str) else f"x[{bit}]" for bit in reversed(pattern)]
        lines.append(f"  logic [{len(pattern) - 1}:0] {name};")
        lines.append(f"  assign {name} = {{{', '.join(bits)}}};")
        operands.append(f"$signed({name})" if signed else name)
    symbol = KINDS[kind][1]
    if kind == "$neg":
        expression = f"-{operands[0]}"
    else:
        expression = f"{operands[0]} {symbol} {operands[1]}"
    lines.append(f"  assign y = {expression};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def list_operators(args):
    with open(args.design) as handle:
        design = json.load(handle)
    out = Path(args.out_dir).resolve()
    work = out / "yosys"
    shapes_dir = out / "shapes"
    work.mkdir(parents=True, exist_ok=True)
    shapes_dir.mkdir(parents=True, exist_ok=True)
    module = run_yosys(design, work)

    unexpected = sorted({cell["type"] for cell in module["cells"].values() if cell["type"] in UNEXPECTED})
    if unexpected:
        raise Failure(f"the read left cells that it should not: {', '.join(unexpected)}")

    shapes = {}
    rows = []
    for name, cell in module["cells"].items():
        if cell["type"] not in KINDS:
            continue
        parameters = cell["parameters"]
        signed = int(parameters.get("A_SIGNED", "0"), 2) == 1
        if "B_SIGNED" in parameters and (int(parameters["B_SIGNED"], 2) == 1) != signed:
            raise Failure(f"{name}: operands of mixed signedness")
        order = {}
        a_pattern = operand(cell["connections"]["A"], order)
        b_pattern = operand(cell["connections"].get("B", []), order)
        y_width = len(cell["connections"]["Y"])
        if not order:
            raise Failure(f"{name}: an operator of constants alone")
        shape = (cell["type"], a_pattern, b_pattern, y_width, signed, len(order))
        if shape not in shapes:
            shapes[shape] = len(shapes)
        path = instance_path(name)
        source = cell["attributes"].get("src", "")
        if not path:
            raise Failure(f"{name}: no instance path")
        # Compares that opt makes from case items carry no source line
        match = re.match(r"(?:.*/)?(\w+)\.s?v:(\d+)", source)
        if source and not match:
            raise Failure(f"{name}: unparsed source {source!r}")
        module, line = (match.group(1), f"rtl/{match.group(1)}.sv:{match.group(2)}") if match else ("-", "case item")
        unit = path.split(".", 1)[0]
        rows.append((unit, module, path, cell["type"], KINDS[cell["type"]][0], len(a_pattern), len(b_pattern),
                     y_width, "signed" if signed else "unsigned", constant_text(a_pattern), constant_text(b_pattern),
                     line, shapes[shape]))
    if not rows:
        raise Failure("no operator in the RTL")

    for shape, shape_id in shapes.items():
        (shapes_dir / f"operator_{shape_id}.sv").write_text(verilog(shape_id, shape))
    with open(out / "shapes.txt", "w") as handle:
        for shape_id in sorted(shapes.values()):
            handle.write(f"operator_{shape_id}\n")
    with open(out / "operators_rtl.tsv", "w") as handle:
        handle.write(f"# Operators of the RTL ({args.design}) after proc, flatten, opt and wreduce in Yosys; widths in bits.\n")
        handle.write("unit\tmodule\tinstance\tcell\tkind\ta_bits\tb_bits\ty_bits\tsign\ta_constant\tb_constant"
                     "\tsource\tshape\n")
        for row in sorted(rows, key=lambda row: (row[0], row[2], row[11], row[3])):
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"area operators: {len(rows)} operators of {len(shapes)} shapes")


# ----------------------------------------------------------------------
# Table with the mapped areas
# ----------------------------------------------------------------------

def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        raise Failure(f"{path}: header is not {', '.join(columns)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}: unparsed line: {line[:80]}")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Failure(f"{path}: {key} is not a number: {row[key]!r}")


def table(args):
    out = Path(args.out_dir)
    rtl_path = out / "operators_rtl.tsv"
    operators = read_tsv(rtl_path, ["unit", "module", "instance", "cell", "kind", "a_bits", "b_bits", "y_bits", "sign",
                                    "a_constant", "b_constant", "source", "shape"])
    areas = {}
    for row in read_tsv(args.areas, ["shape", "goal", "area_um2", "cells", "form"]):
        areas[(row["shape"], row["goal"])] = (number(row, "area_um2", args.areas), row["form"])
    built = read_tsv(args.built, ["area_um2", "input_ns", "output_ns", "bits", "structure", "form"])

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(out / "arithmetic_operators.tsv", "w") as handle:
        handle.write("# Operators of the RTL with the area of each mapped alone by synthesis (slow Liberty): for area "
                     f"(no clock) and at a period of {args.period} ns. Estimates, not the layout's cells.\n")
        handle.write("unit\tmodule\tinstance\tkind\tcell\ta_bits\tb_bits\ty_bits\tsign\ta_constant\tb_constant\tsource"
                     "\tarea_for_area_um2\tarea_at_period_um2\tform_at_period\n")
        for row in operators:
            shape = f"operator_{row['shape']}"
            if (shape, "area") not in areas or (shape, "period") not in areas:
                raise Failure(f"no mapped area for {shape} ({row['instance']}, {row['source']})")
            small, _ = areas[(shape, "area")]
            timed, form = areas[(shape, "period")]
            handle.write("\t".join(row[key] for key in ("unit", "module", "instance", "kind", "cell", "a_bits", "b_bits",
                                                         "y_bits", "sign", "a_constant", "b_constant", "source"))
                         + f"\t{small:.2f}\t{timed:.2f}\t{form}\n")
            for key, table_row in ((row["unit"], by_unit), (row["kind"], by_kind)):
                table_row[key][0] += 1
                table_row[key][1] += small
                table_row[key][2] += timed

    with open(out / "arithmetic_built_whole.tsv", "w") as handle:
        handle.write(f"# Operators that synthesis built whole, with their form, from {args.built_source}.\n")
        handle.write("area_um2\tinput_ns\toutput_ns\tbits\tstructure\tform\n")
        for row in built:
            handle.write("\t".join(row[key] for key in ("area_um2", "input_ns", "output_ns", "bits", "structure", "form"))
                         + "\n")

    forms = collections.Counter(row["form"] for row in built)
    built_area = sum(number(row, "area_um2", args.built) for row in built)
    lines = ["2. Arithmetic of the RTL, each operator mapped alone (estimates)", ""]
    lines.append(f"Each operator synthesized alone with the slow Liberty, for area and at {args.period} ns.")
    lines.append(f"{'kind':<12}{'operators':>10}{'for area um2':>14}{'at period um2':>15}")
    for kind in sorted(by_kind, key=lambda key: -by_kind[key][2]):
        count, small, timed = by_kind[kind]
        lines.append(f"{kind:<12}{count:>10}{small:>14.0f}{timed:>15.0f}")
    lines.append(f"{'total':<12}{sum(v[0] for v in by_kind.values()):>10}{sum(v[1] for v in by_kind.values()):>14.0f}"
                 f"{sum(v[2] for v in by_kind.values()):>15.0f}")
    lines.append("")
    lines.append(f"{'unit':<16}{'operators':>10}{'for area um2':>14}{'at period um2':>15}")
    for unit in sorted(by_unit, key=lambda key: -by_unit[key][2]):
        count, small, timed = by_unit[unit]
        lines.append(f"{unit:<16}{count:>10}{small:>14.0f}{timed:>15.0f}")
    lines.append("")
    largest = sorted(operators, key=lambda row: -areas[(f"operator_{row['shape']}", "period")][0])[:10]
    lines.append("Largest operators at the core clock's period:")
    for row in largest:
        timed, form = areas[(f"operator_{row['shape']}", "period")]
        small, _ = areas[(f"operator_{row['shape']}", "area")]
        lines.append(f"  {row['instance']:<36} {row['kind']:<10} {row['a_bits']:>2} x {row['b_bits']:>2} -> "
                     f"{row['y_bits']:>2} {row['sign']:<8} {timed:8.0f} um2, {form} ({small:.0f} for area) {row['source']}")
    lines.append("")
    lines.append(f"Operators that synthesis built whole ({args.built_source}): {len(built)}, planned at {built_area:,.0f} um2; "
                 "forms: " + ", ".join(f"{form} {count}" for form, count in forms.most_common()))
    lines.append("")
    text = "\n".join(lines) + "\n"
    with open(out / "arithmetic.txt", "w") as handle:
        handle.write(text)
    with open(out / "arithmetic.json", "w") as handle:
        json.dump({"operators": len(operators), "for_area_um2": sum(v[1] for v in by_kind.values()),
                   "at_period_um2": sum(v[2] for v in by_kind.values()), "built_whole": len(built),
                   "built_whole_area_um2": built_area, "built_forms": dict(forms),
                   "by_unit": {unit: values for unit, values in by_unit.items()}}, handle, indent=1)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("out_dir")
    listing.add_argument("--design", default=str(HERE / "design.json"))
    tables = commands.add_parser("table")
    tables.add_argument("out_dir")
    tables.add_argument("--areas", required=True, help="mapped area of each shape, for area and at the period")
    tables.add_argument("--built", required=True, help="operators that synthesis built whole")
    tables.add_argument("--built-source", default="the synthesis report", help="report that the list comes from")
    tables.add_argument("--period", required=True, help="period in ns of the timed builds, for the table's head")
    args = parser.parse_args()
    try:
        if args.command == "list":
            list_operators(args)
        else:
            table(args)
    except Failure as failure:
        print(f"area operators: {failure}")
        print("area operators: FAIL")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"area operators: {error!r}")
        print("area operators: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
