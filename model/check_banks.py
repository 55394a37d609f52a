#!/usr/bin/env python3
# ======================================================================
# check_banks.py
# Exhaustive bank conflict check of the memory mappings
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dewarp_model import STRIPS, TRIANGLES

# ----------------------------------------------------------------------
# Mappings
# ----------------------------------------------------------------------


def calibration_location(row, column):
    bank = 2 * (row % 2) + ((column % 2) ^ ((row >> 1) % 2))
    return bank, 16 * (row >> 1) + (column >> 2), (column >> 1) % 2


def plain_parity_location(row, column):
    bank = 2 * (row % 2) + (column % 2)
    return bank, 16 * (row >> 1) + (column >> 2), (column >> 1) % 2


def value_location(row, column):
    return 2 * (row % 2) + (column % 2), 32 * ((row % 24) >> 1) + (column >> 1)


def tile_location(slot, i, j):
    return 2 * (j % 2) + (i % 2), 16 * slot + 4 * ((j % 8) >> 1) + ((i % 8) >> 1)


def sensor_location(x, y):
    return 2 * (y % 2) + (x % 2), 256 * ((y >> 1) % 2) + (x >> 1)


# ----------------------------------------------------------------------
# Groups of lattice positions read together
# ----------------------------------------------------------------------

def edge_kind(a, b):
    if a[0] == b[0]:
        return "horizontal edge"
    upper, lower = sorted((a, b))
    shift = 8 * (lower[1] - upper[1]) + 4 * (lower[0] % 2 - upper[0] % 2)
    return "edge down right" if shift > 0 else "edge down left"


def triangles():
    return [tuple(tuple(corner) for corner in triangle) for triangle in TRIANGLES.tolist()]


def rhombi():
    sharing = {}
    for index, triangle in enumerate(triangles()):
        for k in range(3):
            edge = tuple(sorted((triangle[k], triangle[(k + 1) % 3])))
            sharing.setdefault(edge, []).append(index)
    groups = []
    every = triangles()
    for edge, owners in sorted(sharing.items()):
        if len(owners) == 2:
            corners = sorted(set(every[owners[0]]) | set(every[owners[1]]))
            groups.append((edge, corners))
    return groups


def triangle_chains():
    """Sets of three triangles joined by shared edges, as one step of three triangles would read."""
    every = triangles()
    neighbours = {index: set() for index in range(len(every))}
    sharing = {}
    for index, triangle in enumerate(every):
        for k in range(3):
            sharing.setdefault(tuple(sorted((triangle[k], triangle[(k + 1) % 3]))), []).append(index)
    for owners in sharing.values():
        if len(owners) == 2:
            neighbours[owners[0]].add(owners[1])
            neighbours[owners[1]].add(owners[0])
    chains = set()
    for first in neighbours:
        for second in neighbours[first]:
            for third in neighbours[first] | neighbours[second]:
                if third not in (first, second):
                    chains.add(frozenset((first, second, third)))
    return every, chains


def calibration_conflict(corners, location):
    addresses = {}
    for row, column in corners:
        bank, address, _ = location(row, column)
        addresses.setdefault(bank, set()).add(address)
    for bank, used in sorted(addresses.items()):
        if len(used) > 1:
            return bank, sorted(used)
    return None


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_calibration(location):
    failures = []
    cells = {}
    for row in range(64):
        for column in range(64):
            cells.setdefault(location(row, column), []).append((row, column))
    for place, cores in cells.items():
        if len(cores) > 1 or place[1] >= 512:
            failures.append("entries %s share bank %d address %d half %d" % ((cores,) + place))

    triangle_count = 0
    for triangle in triangles():
        triangle_count += 1
        conflict = calibration_conflict(triangle, location)
        if conflict:
            failures.append("triangle %s reads bank %d at addresses %s" % ((triangle,) + conflict))

    kinds = {}
    for edge, corners in rhombi():
        kind = edge_kind(*edge)
        kinds[kind] = kinds.get(kind, 0) + 1
        conflict = calibration_conflict(corners, location)
        if conflict:
            apexes = [corner for corner in corners if corner not in edge]
            failures.append("rhombus on %s %s-%s with apexes %s reads bank %d at addresses %s"
                            % ((kind, edge[0], edge[1], apexes) + conflict))
    return failures, triangle_count, kinds


def three_triangle_reads(location):
    every, chains = triangle_chains()
    fitting = set()
    conflicts = 0
    for chain in chains:
        corners = sorted(set().union(*(every[index] for index in chain)))
        if calibration_conflict(corners, location):
            conflicts += 1
        else:
            fitting |= chain
    # lattice columns of the triangles that no fitting set holds, modulo 4
    columns = sorted({min(column for _, column in every[index]) % 4
                      for index in range(len(every)) if index not in fitting})
    return len(chains), conflicts, len(every) - len(fitting), columns


def check_values():
    failures = []
    for first in range(64 - 24 + 1):
        rows = [first + k for k in range(24)]
        places = {value_location(row, column) for row in rows for column in range(64)}
        if len(places) != 24 * 64 or max(address for _, address in places) >= 512:
            failures.append("value ring rows %d.. do not fit one word each" % first)
    for triangle in triangles():
        banks = {value_location(*corner)[0] for corner in triangle}
        if len(banks) != 3:
            failures.append("triangle %s corners share a value bank" % (triangle,))
    return failures


def check_tiles():
    failures = []
    places = {tile_location(slot, i, j) for slot in range(16) for i in range(8) for j in range(8)}
    if len(places) != 16 * 64 or max(address for _, address in places) >= 256:
        failures.append("tile slots do not fit one word a sample")
    for i in range(255):
        for j in range(255):
            banks = {tile_location(0, i + a, j + b)[0] for a in (0, 1) for b in (0, 1)}
            if len(banks) != 4:
                failures.append("footprint at %d,%d shares a tile bank" % (i, j))
    for i in range(0, 8, 2):
        for j in range(0, 8, 2):
            places = {tile_location(0, i + a, j + b) for a in (0, 1) for b in (0, 1)}
            if len({bank for bank, _ in places}) != 4:
                failures.append("quad at %d,%d shares a tile bank" % (i, j))
    return failures


def check_sensor():
    failures = []
    places = {sensor_location(x, y) for x in range(512) for y in range(4)}
    if len(places) != 4 * 512 or max(address for _, address in places) >= 512:
        failures.append("sensor ring lines do not fit one word a pixel")
    for x in range(511):
        for y in range(4):
            banks = {sensor_location(x + a, y + b)[0] for a in (0, 1) for b in (0, 1)}
            if len(banks) != 4:
                failures.append("sampler footprint at %d,%d shares a sensor bank" % (x, y))
    return failures


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that no read group meets a bank twice.")
    parser.add_argument("--plain-parity", action="store_true",
                        help="bank the calibration by plain row and column parity instead")
    arguments = parser.parse_args()

    location = plain_parity_location if arguments.plain_parity else calibration_location
    name = "plain parity" if arguments.plain_parity else "calibration"
    calibration_failures, triangle_count, kinds = check_calibration(location)
    print("%-14s %d triangles, %d rhombi (%s)" % (name, triangle_count, sum(kinds.values()),
          ", ".join("%d on %s" % (count, kind) for kind, count in sorted(kinds.items()))))

    failures = list(calibration_failures)
    if not arguments.plain_parity:
        chains, conflicts, stranded, columns = three_triangle_reads(location)
        print("%-14s %d sets of three joined triangles, %d read a bank twice; %d triangles lie in no set"
              " that reads each bank once (cell column mod 4 in %s)"
              % ("three a step", chains, conflicts, stranded, columns))
        checks = [
            ("value ring", "triangle corners in three banks, 24 rows in 384 words a bank", check_values()),
            ("tile cache", "footprints and quads in four banks, 16 slots in 256 words a bank", check_tiles()),
            ("sensor ring", "sampler footprints in four banks, 4 lines in 512 words a bank", check_sensor()),
        ]
        for unit, claim, unit_failures in checks:
            result = "%d conflicts" % len(unit_failures) if unit_failures else "holds"
            print("%-14s %s: %s" % (unit, claim, result))
            failures += unit_failures

    for failure in failures[:10]:
        print("FAIL " + failure)
    if failures:
        print("%d conflicts" % len(failures))
        return 1
    print("no conflicts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
