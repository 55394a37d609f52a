#!/usr/bin/env python3
# ======================================================================
# make_cases.py
# Generator of the committed reference test inputs
# ======================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dewarp_model as model

SEED = 0x44570001
DISK_CENTER = 256
DISK_RADIUS = 220
OFFSET_LIMIT = 128
GAIN_LOW = 870
GAIN_HIGH = 1177

# Zoom on the grid center, about 69 samples across, whose first row reads tile row 12 alone.
# The color is the frame run's, which no pixel of this frame takes.
ZOOM_LENS = (31339, 34551, 566793, -37629, 0)
ZOOM_COLOR = 0x14A96436


class SplitMix64:
    """Fixed generator, so the calibration never depends on a library's stream."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def between(self, low, high):
        return low + self.next() % (high - low + 1)


def inside_disk(row, column):
    x = 8 * column + 4 * (row % 2) + 2
    y = 7 * row + 35
    return (x - DISK_CENTER) ** 2 + (y - DISK_CENTER) ** 2 <= DISK_RADIUS ** 2


def reference_calibration():
    generator = SplitMix64(SEED)
    dx = np.zeros((64, 64), dtype=np.int64)
    dy = np.zeros((64, 64), dtype=np.int64)
    gain = np.zeros((64, 64), dtype=np.int64)
    for row in range(64):
        for column in range(64):
            if inside_disk(row, column):
                dx[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
                dy[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
                gain[row, column] = generator.between(GAIN_LOW, GAIN_HIGH)

    # redraw the offsets of every core at a bad triangle or cell until none is left
    for attempt in range(1000):
        calibration = model.Calibration(model.encode_entry(dx, dy, gain).reshape(-1))
        bad = set()
        areas = model.doubled_areas(calibration)
        for triangle in np.nonzero(areas < model.AREA_MIN)[0]:
            bad.update(tuple(corner) for corner in model.TRIANGLES[triangle].tolist())
        turns = model.quad_turns(calibration)
        for strip, column in zip(*np.nonzero((turns <= 0).any(axis=0))):
            bad.update([(strip, column), (strip, column + 1), (strip + 1, column), (strip + 1, column + 1)])
        bad = sorted((int(r), int(c)) for r, c in bad if inside_disk(r, c))
        if not bad:
            return calibration, attempt
        for row, column in bad:
            dx[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
            dy[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
    raise RuntimeError("no valid calibration after 1000 redraws")


def main():
    parser = argparse.ArgumentParser(description="Write the reference calibration and frame CRCs.")
    parser.add_argument("--output", default="tests/cases", help="folder of the generated files")
    arguments = parser.parse_args()
    command = "python3 model/make_cases.py" + ("" if arguments.output == "tests/cases"
                                               else " --output " + arguments.output)

    calibration, redraws = reference_calibration()
    samples = model.Samples(calibration, np.zeros((3, 64, 64), dtype=np.int64))
    faults = model.calibration_faults(calibration, samples)
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        return 1
    calibration_path = os.path.join(arguments.output, "reference_calibration.hex")
    model.write_hex(calibration_path, calibration.entries, 8, command)

    frame = model.Frame(model.Calibration.from_file(calibration_path), model.test_image())
    if frame.span.span_error_rows:
        print("span errors in the reference frame", file=sys.stderr)
        return 1
    crc_path = os.path.join(arguments.output, "reference_frame_crc.hex")
    model.write_hex(crc_path, frame.row_crcs(), 8, command)

    # zoom map: no absent sample anywhere, so the color must not show
    zoom = model.Frame(calibration, model.test_image(), ZOOM_LENS, border_color=ZOOM_COLOR)
    if zoom.span.span_error_rows or zoom.black.any() or (zoom.pixels == ZOOM_COLOR).any():
        print("span errors or pixels in the border color in the zoom frame", file=sys.stderr)
        return 1
    zoom_path = os.path.join(arguments.output, "zoom_color_crc.hex")
    model.write_hex(zoom_path, zoom.row_crcs(), 8, command)

    present = int((calibration.gain > 0).sum())
    print("%s: %d cores present, %d redraw rounds" % (calibration_path, present, redraws))
    print("%s: %d rows" % (crc_path, model.OUTPUT_SIZE))
    print("%s: %d rows, span from lattice row %d" % (zoom_path, model.OUTPUT_SIZE, zoom.span.base[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
