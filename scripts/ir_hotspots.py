#!/usr/bin/env python3
# ======================================================================
# ir_hotspots.py
# Hot spots of a rail's static drop, with the cells under them
# ======================================================================
"""Usage: ir_hotspots.py IR_DIR INSTANCES.tsv [--count N] [--sites FILE]

IR_DIR holds NET.voltage.csv of each rail from a sign-off run, INSTANCES.tsv the power of each
instance from the same run. A hot spot is a group of 10 um bins whose worst drop stands more than
EXCESS_MV above the mean of the bins within BACKGROUND_UM around it, which is the drop that the
distance to the taps alone explains. For each rail the N hot spots with the largest excess are
printed with their drop, the background, the power of the cells under them by unit, and the clock
buffers among them. --sites writes the hot spots' boxes as 'NET XMIN YMIN XMAX YMAX' for the grid
stage."""

import csv
import os
import sys

import numpy

BIN_UM = 10.0
BACKGROUND_UM = 150.0
EXCESS_MV = 0.25
MARGIN_UM = 10.0
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2


def unit_of(name):
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith(("FILLER", "ANTENNA", "TAP", "PHY")):
        return "fill and diodes"
    return "repair and port buffers"


def read_power(path):
    power = {}
    with open(path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            power[record["instance"]] = (record["cell"], float(record["total_w"]))
    if not power:
        sys.exit("no instances in %s" % path)
    return power


def read_nodes(path):
    nodes = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = SUPPLY_V - volts if volts > SUPPLY_V / 2 else volts
            nodes.append((record["Instance"].replace("\\", ""), float(record["X location"]),
                          float(record["Y location"]), drop))
    if not nodes:
        sys.exit("no nodes in %s" % path)
    return nodes


def box_mean(values, present, radius):
    # mean over a square window of present bins, by summed-area tables
    def table(array):
        summed = numpy.zeros((array.shape[0] + 1, array.shape[1] + 1))
        summed[1:, 1:] = array.cumsum(0).cumsum(1)
        return summed
    total, count = table(numpy.where(present, values, 0.0)), table(present.astype(float))
    rows, columns = values.shape
    low_r = numpy.clip(numpy.arange(rows) - radius, 0, rows)
    high_r = numpy.clip(numpy.arange(rows) + radius + 1, 0, rows)
    low_c = numpy.clip(numpy.arange(columns) - radius, 0, columns)
    high_c = numpy.clip(numpy.arange(columns) + radius + 1, 0, columns)
    def window(summed):
        return (summed[high_r][:, high_c] - summed[low_r][:, high_c] - summed[high_r][:, low_c]
                + summed[low_r][:, low_c])
    return window(total) / numpy.maximum(window(count), 1.0)


def groups_of(mask):
    # 8-connected groups of hot bins
    seen = numpy.zeros_like(mask)
    groups = []
    for start in zip(*numpy.nonzero(mask)):
        if seen[start]:
            continue
        seen[start] = True
        stack, members = [start], []
        while stack:
            row, column = stack.pop()
            members.append((row, column))
            for d_row in (-1, 0, 1):
                for d_column in (-1, 0, 1):
                    neighbour = (row + d_row, column + d_column)
                    if 0 <= neighbour[0] < mask.shape[0] and 0 <= neighbour[1] < mask.shape[1] \
                            and mask[neighbour] and not seen[neighbour]:
                        seen[neighbour] = True
                        stack.append(neighbour)
        groups.append(members)
    return groups


def hotspots(nodes, power, count):
    xs = numpy.array([node[1] for node in nodes])
    ys = numpy.array([node[2] for node in nodes])
    drops = numpy.array([node[3] for node in nodes])
    columns = int(xs.max() / BIN_UM) + 1
    rows = int(ys.max() / BIN_UM) + 1
    bin_column = (xs / BIN_UM).astype(int)
    bin_row = (ys / BIN_UM).astype(int)
    worst = numpy.zeros((rows, columns))
    present = numpy.zeros((rows, columns), dtype=bool)
    numpy.maximum.at(worst, (bin_row, bin_column), drops)
    present[bin_row, bin_column] = True
    background = box_mean(worst, present, int(BACKGROUND_UM / BIN_UM))
    excess = numpy.where(present, worst - background, 0.0)
    hot = excess > EXCESS_MV / 1000.0

    found = []
    for members in groups_of(hot):
        rows_in = [member[0] for member in members]
        columns_in = [member[1] for member in members]
        box = (min(columns_in) * BIN_UM, min(rows_in) * BIN_UM, (max(columns_in) + 1) * BIN_UM,
               (max(rows_in) + 1) * BIN_UM)
        peak = max(members, key=lambda member: excess[member])
        inside = (xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3])
        names = sorted({nodes[index][0] for index in numpy.nonzero(inside)[0]})
        by_unit, clock_buffers, total = {}, [], 0.0
        for name in names:
            cell, watts = power.get(name, ("", 0.0))
            unit = unit_of(name)
            by_unit[unit] = by_unit.get(unit, 0.0) + watts
            total += watts
            if unit == "clock tree":
                clock_buffers.append((watts, name, cell))
        found.append({"box": box, "drop": worst[peak], "background": background[peak],
                      "excess": excess[peak], "cells": len(names), "power": total, "units": by_unit,
                      "clock": sorted(clock_buffers, reverse=True),
                      "area": (box[2] - box[0]) * (box[3] - box[1])})
    found.sort(key=lambda spot: -spot["excess"])
    return found[:count], drops.max(), drops.mean()


def main():
    arguments = sys.argv[1:]
    count, sites = 8, None
    if "--count" in arguments:
        position = arguments.index("--count")
        count = int(arguments[position + 1])
        del arguments[position:position + 2]
    if "--sites" in arguments:
        position = arguments.index("--sites")
        sites = arguments[position + 1]
        del arguments[position:position + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    ir_dir, instances = arguments
    power = read_power(instances)

    site_lines = []
    for rail in RAILS:
        path = os.path.join(ir_dir, rail + ".voltage.csv")
        spots, worst, mean = hotspots(read_nodes(path), power, count)
        print("%s: worst %.2f mV (%.3f %%), mean %.2f mV, %d hot spots above the background by %.2f mV or more"
              % (rail, worst * 1e3, 100 * worst / SUPPLY_V, mean * 1e3, len(spots), EXCESS_MV))
        for number, spot in enumerate(spots, 1):
            box = spot["box"]
            units = ", ".join("%s %.2f" % (unit, watts * 1e3) for unit, watts in
                              sorted(spot["units"].items(), key=lambda item: -item[1]) if watts > 1e-5)
            print("  %s-%d (%.0f, %.0f)-(%.0f, %.0f) um: drop %.2f mV, background %.2f mV, excess %.2f mV; "
                  "%d cells, %.2f mW (%.1f mW/mm2): %s" % (
                      rail, number, box[0], box[1], box[2], box[3], spot["drop"] * 1e3,
                      spot["background"] * 1e3, spot["excess"] * 1e3, spot["cells"], spot["power"] * 1e3,
                      spot["power"] * 1e3 / (spot["area"] * 1e-6), units))
            for watts, name, cell in spot["clock"][:4]:
                print("      clock buffer %s (%s) %.3f mW" % (name, cell, watts * 1e3))
            site_lines.append("%s %.1f %.1f %.1f %.1f" % (rail, box[0] - MARGIN_UM, box[1] - MARGIN_UM,
                                                          box[2] + MARGIN_UM, box[3] + MARGIN_UM))
    if sites:
        with open(sites, "w") as out:
            out.write("\n".join(site_lines) + "\n")


if __name__ == "__main__":
    main()
