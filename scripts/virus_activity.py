#!/usr/bin/env python3
# ======================================================================
# virus_activity.py
# Unit power and locator occupancy of the power workload
# ======================================================================

"""Usage: virus_activity.py SIGNOFF_DIR

Reads the per-instance power and the switching activity that a whole sign-off
run wrote for the power workload, and prints the power of each unit, how busy
the locator and the output were over the workload's window, and how often the
operands and products of the arithmetic toggled.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

# nets whose time high tells how busy a stage is
DUTY_NETS = [
    ("locator clock enabled", "u_locator.u_clock_gate.u_cell.GATE"),
    ("locator decide stage valid", "u_locator.decide_valid$_DFF_PN0_.Q"),
    ("sampler channel stage valid", "u_sampler.pick_valid$_DFF_PN0_.Q"),
    ("output valid", "out_valid"),
    ("output ready", "out_ready"),
]

# registers of the arithmetic, with indices written as []
OPERANDS = [
    ("locator", "edge deltas", ["u_locator.edge_delta_x", "u_locator.edge_delta_y"]),
    ("locator", "edge starts", ["u_locator.edge_start_x", "u_locator.edge_start_y"]),
    ("locator", "edge products", ["u_locator.g_edge[].u_edge.product_x", "u_locator.g_edge[].u_edge.product_y"]),
    ("locator", "divisor", ["u_locator.u_blend.area"]),
    ("locator", "dividends", ["u_locator.u_blend.area_remainder"]),
    ("locator", "divider remainders", ["u_locator.u_blend.u_divider.stage_remainder"]),
    ("locator", "blend shares", ["u_locator.u_blend.color_share"]),
    ("locator", "blend differences", ["u_locator.u_blend.color_difference"]),
    ("locator", "blend products", ["u_locator.u_blend.product"]),
    ("sampler", "pixel steps", ["u_sampler.pick_top_step", "u_sampler.pick_bottom_step"]),
    ("sampler", "column weight", ["u_sampler.pick_fx"]),
    ("sampler", "row step", ["u_sampler.row_step_value"]),
    ("sampler", "row weight", ["u_sampler.row_fy"]),
    ("sampler", "mixed value", ["u_sampler.mixed"]),
    ("sampler", "gain", ["u_sampler.mixed_gain"]),
    ("sampler", "gain products", ["u_sampler.product_low", "u_sampler.product_high"]),
    ("memories", "calibration read data", ["u_calib_store.g_bank[].u_bank.read_data"]),
    ("memories", "core values read data", ["u_value_ring.g_bank[].u_bank.read_data"]),
    ("warp", "radius operands", ["u_warp.u_source.raster_q_step", "u_warp.u_source.raster_q_pair"]),
    ("warp", "radius product", ["u_warp.u_source.p1_square_step"]),
    ("warp", "lens terms k1, k2", ["u_warp.u_source.term_k1", "u_warp.u_source.term_k2"]),
    ("warp", "radius steps", ["u_warp.u_source.p2_q_step", "u_warp.u_source.p2_q2_step"]),
    ("warp", "lens products", ["u_warp.u_source.p3_linear_step", "u_warp.u_source.p3_quadratic_step"]),
    ("warp", "position", ["u_warp.u_source.p5_dx", "u_warp.u_source.p5_dy"]),
    ("warp", "scale", ["u_warp.u_source.p5_scale_sum"]),
    ("warp", "offset products", ["u_warp.u_source.p6_offset_u_high", "u_warp.u_source.p6_offset_u_low",
                                 "u_warp.u_source.p6_offset_v_high", "u_warp.u_source.p6_offset_v_low"]),
    ("warp", "sample differences", ["u_warp.u_interpolate.d_step_x", "u_warp.u_interpolate.d_step_y",
                                    "u_warp.u_interpolate.d_twist"]),
    ("warp", "column weight", ["u_warp.u_interpolate.d_column_weight"]),
    ("warp", "row blend operands", ["u_warp.u_interpolate.b1_rise"]),
    ("warp", "row weight", ["u_warp.u_interpolate.b1_row_weight"]),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\[\d+\]")


def fail(text):
    print(f"virus activity: FAIL: {text}")
    sys.exit(1)


def unit_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    power = defaultdict(float)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no instance table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        unit = fields[0].split(".")[0]
        power[unit if unit.startswith("u_") else "top level and trees"] += float(fields[5])
    return power


def duties(path):
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    wanted = {net.replace("$", "\\$"): name for name, net in DUTY_NETS}
    for line in path.read_text().splitlines():
        match = ACTIVITY_LINE.match(line)
        if match and match.group(1) in wanted:
            found[wanted[match.group(1)]] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name, _ in DUTY_NETS if name not in found]
    if missing:
        fail(f"{path} has no activity for {', '.join(missing)}")
    return found


# A register bit is the Q pin of its flop, which is named after the RTL
# register with a suffix after "$".
def operand_rates(path, core_hz):
    wanted = {}
    for index, (_, _, registers) in enumerate(OPERANDS):
        for register in registers:
            wanted[register] = index
    toggles = [[] for _ in OPERANDS]
    for line in path.read_text().splitlines():
        match = ACTIVITY_LINE.match(line)
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        if not pin.endswith(".Q") or "$" not in pin:
            continue
        register = INDEX.sub("[]", pin.split("$")[0])
        while register.endswith("[]"):
            register = register[:-2]
        if register in wanted:
            toggles[wanted[register]].append(float(match.group(2)) / core_hz)
    missing = [f"{unit} {name}" for (unit, name, _), bits in zip(OPERANDS, toggles) if not bits]
    if missing:
        fail(f"{path} has no register of {', '.join(missing)}")
    return toggles


def clock_hz(path):
    for line in path.read_text().splitlines():
        match = ACTIVITY_LINE.match(line)
        if match and match.group(1) == "clk_core":
            return float(match.group(2)) / 2
    fail(f"{path} has no activity for clk_core")


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[0])
    folder = Path(sys.argv[1])
    power = unit_power(folder / "power" / "instances.tsv")
    activity = duties(folder / "activity" / "activity.tcl")

    total = sum(power.values())
    print(f"{'unit':28s} {'mW':>8s} {'share':>7s}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        if watts * 1e3 >= 0.05:
            print(f"{unit:28s} {watts * 1e3:8.2f} {100 * watts / total:6.1f}%")
    print(f"{'instances in all':28s} {total * 1e3:8.2f}")
    print()
    for name, _ in DUTY_NETS:
        toggles, high = activity[name]
        print(f"{name:28s} high {100 * high:5.1f}% of the window, {toggles / 1e6:7.2f} M toggles/s")

    # toggles of a bit per clk_core cycle, 1.0 for a bit that changes in every cycle
    core_hz = clock_hz(folder / "activity" / "activity.tcl")
    rates = operand_rates(folder / "activity" / "activity.tcl", core_hz)
    print()
    print(f"{'unit':8s} {'operand':22s} {'bits':>5s} {'toggles/cycle':>14s} {'still':>6s}")
    for (unit, name, _), bits in zip(OPERANDS, rates):
        still = sum(1 for rate in bits if rate == 0.0)
        print(f"{unit:8s} {name:22s} {len(bits):5d} {sum(bits) / len(bits):14.3f} {still:6d}")


if __name__ == "__main__":
    main()
