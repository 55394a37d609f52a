#!/usr/bin/env python3
# ======================================================================
# make_bench_cases.py
# Expected data of the top-level testbench runs
# ======================================================================

import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dewarp_model as model
from make_cases import SplitMix64

CASES_DIR = "tests/cases"
COMMAND = "python3 tests/cases/make_bench_cases.py"

# ----------------------------------------------------------------------
# Lens maps of the runs (CU, CV, K0, K1, K2), repeated in the testbench
# ----------------------------------------------------------------------

LENS_TOP          = (32640, 13304, 524288, 0, 0)
LENS_FOLD         = (32640, 14840, 524288, 0, 0)
LENS_BOTTOM_RIGHT = (61440, 59392, 524288, 0, 0)
LENS_TOP_LEFT     = ( 4096,  4096, 524288, 0, 0)
LENS_LIMIT        = (32640, 29688, 524288, 0, 0)
LENS_BEYOND       = (32640, 31736, 524288, 0, 0)
LENS_VIRUS        = (32640, 32640, 1638400, -699051, 699050)
LENS_QUARTER      = (65535, 65535, 4194304, 0, 0)

FIRST_ROWS = 8
QUARTER_ROWS = 200

# ----------------------------------------------------------------------
# Calibrations
# ----------------------------------------------------------------------

BENCH_SEED = 0x54420001
BENCH_RADIUS = 300
OFFSET_LIMIT = 128
GAIN_LOW = 800
GAIN_HIGH = 1200

FOLD_STRIP = 2
FOLD_COLUMN = 27
COLLAPSE_COLUMN = 33


def inside_disk(row, column):
    x = 8 * column + 4 * (row % 2) + 2
    y = 7 * row + 35
    return (x - 256) ** 2 + (y - 256) ** 2 <= BENCH_RADIUS ** 2


# Cores on the hull keep their nominal positions, so that no sample depends on how
# the walk treats a bent hull edge.
def on_hull(row, column):
    return row in (0, 63) or column in (0, 63)


def load_rule_breakers(dx, dy, gain):
    # the calibration of these fields, and the cores of its small triangles and concave cells
    calibration = model.Calibration(model.encode_entry(dx, dy, gain).reshape(-1))
    bad = set()
    for triangle in np.nonzero(model.doubled_areas(calibration) < model.AREA_MIN)[0]:
        bad.update(tuple(corner) for corner in model.TRIANGLES[triangle].tolist())
    turns = model.quad_turns(calibration)
    for strip, column in zip(*np.nonzero((turns <= 0).any(axis=0))):
        bad.update([(strip, column), (strip, column + 1), (strip + 1, column), (strip + 1, column + 1)])
    return calibration, bad


def bench_calibration():
    generator = SplitMix64(BENCH_SEED)
    dx = np.zeros((64, 64), dtype=np.int64)
    dy = np.zeros((64, 64), dtype=np.int64)
    gain = np.zeros((64, 64), dtype=np.int64)
    for row in range(64):
        for column in range(64):
            if inside_disk(row, column):
                gain[row, column] = generator.between(GAIN_LOW, GAIN_HIGH)
                if not on_hull(row, column):
                    dx[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
                    dy[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)

    # redraw the cores of every small triangle or concave cell
    for _ in range(1000):
        calibration, bad = load_rule_breakers(dx, dy, gain)
        bad = [(row, column) for row, column in bad if not on_hull(row, column)]
        if not bad:
            return calibration.entries
        for row, column in bad:
            dx[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
            dy[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
    raise RuntimeError("no valid bench calibration")


# The last cores of every row sit 3 to 4 px low, so that they lie on the first
# line of the next row and the sampler writes the two rows back to back.
LOW_SEED = 0x54420002
LOW_COLUMNS = 4
LOW_DY_MIN = 192


def low_calibration(entries):
    generator = SplitMix64(LOW_SEED)
    base = model.Calibration(entries)
    dx = base.dx.astype(np.int64)
    dy = base.dy.astype(np.int64)
    gain = (entries.reshape(64, 64) >> 20) & 0xFFF
    lowered = set()
    for row in range(1, 63):
        present = [column for column in range(1, 63) if gain[row, column] > 0]
        for column in present[-LOW_COLUMNS:]:
            dy[row, column] = generator.between(LOW_DY_MIN, model.OFFSET_MAX)
            lowered.add((row, column))

    # redraw the other cores of every small triangle or concave cell
    for _ in range(1000):
        calibration, bad = load_rule_breakers(dx, dy, gain)
        bad = sorted((row, column) for row, column in bad if not on_hull(row, column) and (row, column) not in lowered)
        if not bad:
            return calibration.entries, sorted(lowered)
        for row, column in bad:
            dx[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
            dy[row, column] = generator.between(-OFFSET_LIMIT, OFFSET_LIMIT)
    raise RuntimeError("no valid low calibration")


def set_dy(entries, row, column, dy):
    index = 64 * row + column
    entries[index] = (entries[index] & ~np.int64(0x3FF << 10)) | ((dy & 0x3FF) << 10)


def fold_calibration(entries):
    entries = entries.copy()

    # triangle a of cell (2, FOLD_COLUMN) turned over: apex 0.98 px above its base
    set_dy(entries, FOLD_STRIP, FOLD_COLUMN, 255)
    set_dy(entries, FOLD_STRIP, FOLD_COLUMN + 1, 255)
    set_dy(entries, FOLD_STRIP + 1, FOLD_COLUMN, -256)

    # triangle a of cell (2, COLLAPSE_COLUMN) flattened onto y = 52.5 px
    set_dy(entries, FOLD_STRIP, COLLAPSE_COLUMN, 224)
    set_dy(entries, FOLD_STRIP, COLLAPSE_COLUMN + 1, 224)
    set_dy(entries, FOLD_STRIP + 1, COLLAPSE_COLUMN, -224)
    return entries


def gain_calibration(entries):
    gain = (entries >> 20) & 0xFFF
    return (entries & 0xFFFFF) | (((gain * 3) // 4) << 20)


# The power workload draws every field over its whole range, hull cores
# included, so that neighbouring cells and cores drive the locator's edges,
# the divider and the sampler's weights with unrelated words.
VIRUS_SEED = 0x56495255
VIRUS_GAIN_LOW = 1
VIRUS_GAIN_HIGH = 4095
VIRUS_LOADED_ROWS = 16


def virus_calibration():
    generator = SplitMix64(VIRUS_SEED)
    dx = np.zeros((64, 64), dtype=np.int64)
    dy = np.zeros((64, 64), dtype=np.int64)
    gain = np.zeros((64, 64), dtype=np.int64)
    for row in range(64):
        for column in range(64):
            gain[row, column] = generator.between(VIRUS_GAIN_LOW, VIRUS_GAIN_HIGH)
            dx[row, column] = generator.between(model.OFFSET_MIN, model.OFFSET_MAX)
            dy[row, column] = generator.between(model.OFFSET_MIN, model.OFFSET_MAX)

    # redraw the cores of every small triangle or concave cell
    for _ in range(1000):
        calibration, bad = load_rule_breakers(dx, dy, gain)
        if not bad:
            return calibration.entries
        for row, column in sorted(bad):
            dx[row, column] = generator.between(model.OFFSET_MIN, model.OFFSET_MAX)
            dy[row, column] = generator.between(model.OFFSET_MIN, model.OFFSET_MAX)
    raise RuntimeError("no valid virus calibration")


def write_calibration(name, entries, note):
    path = os.path.join(ROOT, CASES_DIR, name)
    with open(path, "w") as handle:
        handle.write("// Generated by %s (%s)\n" % (COMMAND, note))
        for value in entries:
            handle.write("%08x\n" % int(value))
    return os.path.join(CASES_DIR, name)


# ----------------------------------------------------------------------
# Expected row CRCs from the model's command line
# ----------------------------------------------------------------------

def model_crc(name, calibration, lens, rows_absent_from=None, walk_values=False):
    command = ["python3", "model/dewarp_model.py", "--calibration", calibration,
               "--lens", ",".join(str(term) for term in lens), "--image", "test"]
    if rows_absent_from is not None:
        command += ["--rows-absent-from", str(rows_absent_from)]
    if walk_values:
        command += ["--walk-values"]
    command += ["--crc", os.path.join(CASES_DIR, name)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model failed for %s:\n%s" % (name, result.stderr))
    for line in result.stderr.splitlines():
        print("  model (%s): %s" % (name, line))
    return [int(value) for value in model.read_hex(os.path.join(ROOT, CASES_DIR, name))]


# ----------------------------------------------------------------------
# Checks on the generated data
# ----------------------------------------------------------------------

failures = []


def require(condition, text):
    print("  %s %s" % ("ok  " if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def frame(entries, lens, rows_absent_from=64, walk_values=True):
    return model.Frame(model.Calibration(entries), model.test_image(), lens, rows_absent_from, walk_values)


def first_rows_independent(entries, lens, loaded_rows):
    """Rows 0 to FIRST_ROWS - 1 do not depend on calibration rows that the run leaves unloaded."""
    reference = frame(entries, lens).row_crcs()[:FIRST_ROWS]
    generator = SplitMix64(0x5EED)
    fills = {
        "zeros": np.zeros(64 * (64 - loaded_rows), dtype=np.int64),
        "ones": np.full(64 * (64 - loaded_rows), 0xFFFFFFFF, dtype=np.int64),
        "random": np.array([generator.next() & 0xFFFFFFFF for _ in range(64 * (64 - loaded_rows))],
                           dtype=np.int64),
    }
    for fill_name, fill in fills.items():
        changed = entries.copy()
        changed[64 * loaded_rows:] = fill
        rows = frame(changed, lens).row_crcs()[:FIRST_ROWS]
        require(rows == reference, "first rows independent of unloaded rows %d+ (%s)" % (loaded_rows, fill_name))


def nonblack_rows(crcs):
    black = model.zlib.crc32(bytes(4 * model.OUTPUT_SIZE))
    return [row for row, crc in enumerate(crcs) if crc != black]


def walk_summary(entries, tile_row):
    """Walk endings in one tile row; hull endings are counted apart from those beside the side edges."""
    walks = model.TileWalks(model.Calibration(entries))
    status = walks.status[8 * tile_row:8 * tile_row + 8]
    side = np.zeros(status.shape, dtype=bool)
    side[:, :3] = True
    side[:, -3:] = True
    return {"found": int((status == model.WALK_FOUND).sum()),
            "side": int(((status == model.WALK_HULL) & side).sum()),
            "hull": int(((status == model.WALK_HULL) & ~side).sum()),
            "limit": int((status == model.WALK_LIMIT).sum()),
            "stuck": int((status == model.WALK_STUCK).sum())}


def double_containment(entries, lens_rows_j):
    """Samples that both triangles of one cell contain on their walk (order of the two tests would matter)."""
    calibration = model.Calibration(entries)
    walker = model.Walker(calibration)
    found = []
    for j in lens_rows_j:
        for i in range(256):
            px, py = 128 * i, 128 * j
            for strip in range(4):
                for column in range(model.STRIPS):
                    first = (strip * model.STRIPS + column) * 2
                    if walker.contains(first, px, py) and walker.contains(first + 1, px, py):
                        found.append((i, j, strip, column))
    return found


def lens_faults(lens):
    """Breaks of the load rule for lens terms (a scale that saturates, or r * s not rising with the radius),
    and the least slope of r * s in units of k0."""
    _, _, k0, k1, k2 = lens
    position = np.arange(model.OUTPUT_SIZE, dtype=np.int64)
    dx = (2 * position - 1023)[None, :]
    dy = (2 * position - 1023)[:, None]
    q = ((dx * dx + dy * dy) >> 6).astype(np.float64)
    scale = k0 + k1 * q / 2 ** 15 + k2 * q * q / 2 ** 30
    slope = k0 + 3 * k1 * q / 2 ** 15 + 5 * k2 * q * q / 2 ** 30
    faults = []
    if scale.min() < 0 or scale.max() > model.SCALE_MAX:
        faults.append("scale %.0f .. %.0f saturates" % (scale.min(), scale.max()))
    if slope.min() <= 0:
        faults.append("r * s falls with the radius (slope %.0f)" % slope.min())
    return faults, slope.min() / k0


def first_rows_needed(output):
    _, _, top, bottom = model.footprint_tiles(output.u[:FIRST_ROWS], output.v[:FIRST_ROWS], output.black[:FIRST_ROWS])
    return model.tile_high(int(max(top.max(), bottom.max())))


def virus_cases():
    entries = virus_calibration()
    write_calibration("virus_calibration.hex", entries,
                      "power workload, offsets over the whole field and gains 1 to 4095 on every core")
    calibration = model.Calibration(entries)
    require(len(model.calibration_faults(calibration)) == 0, "virus calibration is valid")
    walks = model.TileWalks(calibration)
    require(int((walks.status == model.WALK_LIMIT).sum() + (walks.status == model.WALK_STUCK).sum()) == 0,
            "virus: no walk reaches the step limit (largest %d steps)" % walks.steps.max())
    require(lens_faults(model.REFERENCE_LENS)[0] == [], "reference lens keeps the load rule")
    faults, slope = lens_faults(LENS_VIRUS)
    require(faults == [], "virus lens keeps the load rule, slope of r * s at least %.3f k0" % slope)
    require(lens_faults((32640, 32640, 1638400, -1398101, 0))[0] != [], "a lens whose r * s falls breaks the load rule")

    # The window covers the first output rows, which must need only the rows that the run loads.
    virus = frame(entries, LENS_VIRUS, walk_values=False)
    require(virus.span.span_error_rows == [] and not virus.black.any(), "virus: no span error and no black pixel")
    needed = first_rows_needed(virus)
    require(needed < VIRUS_LOADED_ROWS, "virus: the first rows need lattice rows up to %d" % needed)
    limit_needed = first_rows_needed(frame(entries, LENS_LIMIT, walk_values=False))
    require(limit_needed >= VIRUS_LOADED_ROWS, "limit map: its first rows need lattice rows up to %d, beyond those loaded" % limit_needed)


def main():
    print("virus")
    virus_cases()

    print("calibrations")
    bench = bench_calibration()
    bench_path = write_calibration("bench_calibration.hex", bench,
                                   "every core inside a 300 px disk, offsets up to 2 px off the hull")
    fold = fold_calibration(bench)
    fold_path = write_calibration("fold_calibration.hex", fold,
                                  "bench calibration with a folded and a collapsed triangle in strip 2")
    gain_path = write_calibration("bench_gain_calibration.hex", gain_calibration(bench),
                                  "bench calibration with every gain at three quarters")
    low, lowered = low_calibration(bench)
    low_path = write_calibration("bench_low_calibration.hex", low,
                                 "bench calibration with the last 4 cores of every row 3 to 4 px low")
    areas = model.doubled_areas(model.Calibration(fold))
    fold_triangle = model.triangle_id(FOLD_STRIP, FOLD_COLUMN, 0)
    collapse_triangle = model.triangle_id(FOLD_STRIP, COLLAPSE_COLUMN, 0)
    require(len(model.calibration_faults(model.Calibration(bench))) == 0, "bench calibration is valid")
    require(areas[fold_triangle] < 0, "folded triangle area %d" % areas[fold_triangle])
    require(areas[collapse_triangle] == 0, "collapsed triangle area %d" % areas[collapse_triangle])
    require(len(model.calibration_faults(model.Calibration(low))) == 0, "low calibration is valid")
    low_field = model.Calibration(low)
    shared = [row for row in range(1, 63)
              if any(7 * row + 35 + (int(low_field.dy[row, column]) >> 6) == 7 * row + 38
                     for column in range(64) if (row, column) in lowered)]
    require(shared == list(range(1, 63)), "low: rows 1 to 62 end on the first line of the next row")

    print("model runs")
    top = model_crc("bench_top_crc.hex", bench_path, LENS_TOP)
    top_gain = model_crc("bench_top_gain_crc.hex", gain_path, LENS_TOP)
    bottom_right = model_crc("bench_bottom_right_crc.hex", low_path, LENS_BOTTOM_RIGHT, rows_absent_from=55)
    top_left = model_crc("bench_top_left_gain_crc.hex", gain_path, LENS_TOP_LEFT, rows_absent_from=50)
    limit = model_crc("bench_limit_crc.hex", bench_path, LENS_LIMIT)
    beyond = model_crc("bench_beyond_crc.hex", bench_path, LENS_BEYOND)
    folded = model_crc("bench_fold_crc.hex", fold_path, LENS_FOLD, walk_values=True)
    quarter = model_crc("bench_quarter_crc.hex", low_path, LENS_QUARTER)

    print("checks")
    for name, crcs in (("top", top), ("limit", limit), ("fold", folded)):
        require(len(nonblack_rows(crcs[:FIRST_ROWS])) == FIRST_ROWS, "%s: first rows carry image" % name)
    require(len(nonblack_rows(beyond[1:FIRST_ROWS])) == FIRST_ROWS - 1, "beyond: rows 1+ carry image")
    require(nonblack_rows(beyond[:1]) == [], "beyond: row 0 black from the span rule")
    first_rows_independent(bench, LENS_TOP, 8)
    first_rows_independent(gain_calibration(bench), LENS_TOP, 8)
    require(all(a != b for a, b in zip(top[:FIRST_ROWS], top_gain[:FIRST_ROWS])),
            "gains visible in every first row")
    first_rows_independent(fold, LENS_FOLD, 8)
    first_rows_independent(bench, LENS_LIMIT, 32)
    first_rows_independent(bench, LENS_BEYOND, 32)

    # The pixel reset cuts the bottom right map at lattice row 55. The pix_sof
    # cut at row 50 lies below all that the top left map uses, so that frame
    # carries image to its last row and the next frame fills tiles at once.
    whole = frame(low, LENS_BOTTOM_RIGHT, walk_values=False)
    differ = sum(a != b for a, b in zip(whole.row_crcs(), bottom_right))
    require(differ > 100, "pixel reset changes %d rows of the bottom right map" % differ)
    gain = gain_calibration(bench)
    require(top_left == frame(gain, LENS_TOP_LEFT, walk_values=False).row_crcs(), "rows 50 and up unused by the top left map")

    # Window 1 is sampled with the other gains, which the run loads into rows 0 to 15 only.
    mixed = low.copy()
    mixed[:64 * 16] = gain[:64 * 16]
    require(frame(mixed, LENS_TOP_LEFT, 50, walk_values=False).row_crcs() == top_left,
            "top left map uses calibration rows 0 to 15 alone")
    bench_top_left = frame(bench, LENS_TOP_LEFT, 50, walk_values=False).row_crcs()
    require(all(top_left[row] != bench_top_left[row] for row in nonblack_rows(top_left)),
            "gains of window 1 visible in every image row of frame 1")
    require(nonblack_rows(top_left[-1:]) == [0], "top left map carries image in its last row")
    require(whole.span.span_error_rows == [0] and whole.span.below_base == [],
            "bottom right map: span error in row 0 alone")
    require(frame(bench, LENS_TOP_LEFT, walk_values=False).span.span_error_rows == [], "top left map: no span error")

    # Both maps together pass every grid edge and the hull on every side.
    top_left_frame = frame(bench, LENS_TOP_LEFT, walk_values=False)
    require(top_left_frame.u.min() < 0 and top_left_frame.v.min() < 0, "top left map passes the top and left edges")
    require(whole.u.max() > model.SOURCE_MAX and whole.v.max() > model.SOURCE_MAX,
            "bottom right map passes the bottom and right edges")

    # lens writes during a frame: the new terms, taken at once, would change the rest of that frame
    top_left55 = frame(low, LENS_TOP_LEFT, 55, walk_values=False).row_crcs()
    top50 = frame(gain, LENS_TOP, 50, walk_values=False).row_crcs()
    require(sum(a != b for a, b in zip(bottom_right[500:], top_left55[500:])) > 400, "top left terms visible after row 500")
    require(sum(a != b for a, b in zip(top_left[400:], top50[400:])) > 400, "top terms visible after row 400")
    require(all(a != b for a, b in zip(top[:FIRST_ROWS], top_left[:FIRST_ROWS])), "top terms visible in the next frame")
    require(all(a != b for a, b in zip(folded[:FIRST_ROWS], frame(bench, LENS_FOLD).row_crcs()[:FIRST_ROWS])),
            "fold visible in every first row")

    limit_frame = frame(bench, LENS_LIMIT, walk_values=False)
    beyond_frame = frame(bench, LENS_BEYOND, walk_values=False)
    require(limit_frame.span.span_error_rows == [], "limit: no span error in the frame")
    require(beyond_frame.span.span_error_rows[:1] == [0], "beyond: span error in row 0")

    # The fold lies two strips below the hull, so no walk of tile row 3 leaves
    # through the top or bottom hull edge. Walks around the fold run into the
    # step limit, so the run expects the step error.
    overlaps = double_containment(fold, [26, 27])
    require(overlaps == [], "fold: no sample of rows 26 and 27 lies in both triangles of one cell")
    walks = walk_summary(fold, 3)
    print("  fold walks in tile row 3: %s" % walks)
    require(walks["hull"] == 0 and walks["stuck"] == 0 and walks["limit"] > 0,
            "fold: tile row 3 leaves the hull at its sides alone, and some walks reach the step limit")

    # The quarter map holds the sampler at line 199 until the span moves off
    # lattice row 0, so the end of row 23 and the start of row 24 are written
    # while the locator fills a new tile row. The rows compared must show the
    # last low core of row 23.
    require(lens_faults(LENS_QUARTER)[0] == [], "quarter lens keeps the load rule")
    quarter_frame = frame(low, LENS_QUARTER, walk_values=False)
    require(quarter_frame.span.span_error_rows == [], "quarter map: no span error")
    require(quarter[:QUARTER_ROWS] == quarter_frame.row_crcs()[:QUARTER_ROWS], "quarter map: rows from the command line")
    last_low = max(column for row, column in lowered if row == 23)
    dropped = low.copy()
    dropped[64 * 23 + last_low] &= 0xFFFFF
    changed = [row for row, (a, b) in enumerate(zip(quarter[:QUARTER_ROWS],
                                                     frame(dropped, LENS_QUARTER, walk_values=False).row_crcs()))
               if a != b]
    require(len(changed) > 0, "quarter map: core (23, %d) as zero changes rows %s of the first %d"
            % (last_low, "%d to %d" % (changed[0], changed[-1]) if changed else "none", QUARTER_ROWS))

    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
