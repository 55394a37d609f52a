#!/usr/bin/env python3
# ======================================================================
# make_bench_cases.py
# Expected data of the top-level testbench runs
# ======================================================================

import os
import subprocess
import sys
from multiprocessing import Pool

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
LENS_FOLD_BACK    = (32640, 32640, 6000000, -8388608, 0)
LENS_VIRUS        = (32640, 32640, 1638400, -699051, 699050)
LENS_QUARTER      = (65535, 65535, 4194304, 0, 0)

FIRST_ROWS = 8
QUARTER_ROWS = 200

# ----------------------------------------------------------------------
# Border colors of the runs, repeated in the testbench
# ----------------------------------------------------------------------

# The frame run's color is the complement of the windows run's, and the span
# run's that of the fold run's, so that the sampler and the blend each take
# every bit of the register both high and low. The span run shows the frame
# run's color off the grid as well, so that the warp does too.
COLOR_WINDOWS = (0x2B5 << 20) | (0x1A6 << 10) | 0x3C9
COLOR_FRAME   = COLOR_WINDOWS ^ model.COLOR_MAX
COLOR_FOLD    = (0x3E1 << 20) | (0x07C << 10) | 0x21F
COLOR_SPAN    = COLOR_FOLD ^ model.COLOR_MAX
COLOR_RESETS  = model.COLOR_MAX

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


# Three cores of the left hull, absent by their gain in the bench calibration,
# get a gain and lie 4 px left, so that their centers fall outside the window.
EDGE_CORES = [(2, 0), (4, 0), (6, 0)]
EDGE_GAIN = 900


def edge_calibration(entries):
    entries = entries.copy()
    for row, column in EDGE_CORES:
        entries[64 * row + column] = model.encode_entry(model.OFFSET_MIN, 0, EDGE_GAIN)
    return entries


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

def model_crc(name, calibration, lens, rows_absent_from=None, walk_values=False, border_color=None):
    command = ["python3", "model/dewarp_model.py", "--calibration", calibration,
               "--lens", ",".join(str(term) for term in lens), "--image", "test"]
    if rows_absent_from is not None:
        command += ["--rows-absent-from", str(rows_absent_from)]
    if walk_values:
        command += ["--walk-values"]
    if border_color is not None:
        command += ["--border-color", "0x%08x" % border_color]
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


def frame(entries, lens, rows_absent_from=64, walk_values=True, border_color=0):
    return model.Frame(model.Calibration(entries), model.test_image(), lens, rows_absent_from, walk_values,
                       border_color)


def first_rows_independent(entries, lens, loaded_rows, border_color=0):
    """Rows 0 to FIRST_ROWS - 1 do not depend on calibration rows that the run leaves unloaded."""
    reference = frame(entries, lens, border_color=border_color).row_crcs()[:FIRST_ROWS]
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
        rows = frame(changed, lens, border_color=border_color).row_crcs()[:FIRST_ROWS]
        require(rows == reference, "first rows independent of unloaded rows %d+ (%s%s)"
                % (loaded_rows, fill_name, ", color %08x" % border_color if border_color else ""))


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


def absent_cores(entries):
    calibration = model.Calibration(entries)
    x0 = calibration.x >> 6
    return (calibration.gain == 0) | (x0 < 0) | (x0 > model.SENSOR_SIZE - 2)


def footprints(output):
    """Sample rows and columns of the four footprint corners of every pixel (0 for a pixel off the grid)."""
    u = np.where(output.black, 0, output.u)
    v = np.where(output.black, 0, output.v)
    i0 = u >> 8
    j0 = v >> 8
    return [(j0, i0), (j0, i0 + 1), (j0 + 1, i0), (j0 + 1, i0 + 1)]


def color_sites(entries, output, owner):
    """Pixels by what the border color reaches: off the grid, through an absent sample, through an absent
    core, and those whose four samples hold nothing but the color (owner: each sample's triangle)."""
    absent = absent_cores(entries)
    valid = np.zeros(owner.shape, dtype=bool)
    area = model.doubled_areas(model.Calibration(entries))
    found = owner >= 0
    triangle = np.where(found, owner, 0)
    valid[found] = area[triangle[found]] >= model.AREA_MIN
    corner_absent = absent[model.TRIANGLES[triangle, :, 0], model.TRIANGLES[triangle, :, 1]]
    some_absent = valid & corner_absent.any(axis=-1)
    all_absent = ~valid | corner_absent.all(axis=-1)
    sites = {"grid": output.black.copy(),
             "sample": np.zeros(output.black.shape, dtype=bool),
             "core": np.zeros(output.black.shape, dtype=bool),
             "color alone": output.black.copy()}
    inside = ~output.black
    every = inside.copy()
    for rows, columns in footprints(output):
        sites["sample"] |= inside & ~valid[rows, columns]
        sites["core"] |= inside & some_absent[rows, columns]
        every &= all_absent[rows, columns]
    sites["color alone"] |= every
    return sites


def frame_with_black_cores(entries, lens, rows_absent_from, border_color, cores):
    """The frame of a block that left the given cores black instead of giving them the color."""
    original = model.core_values

    def blackened(*arguments):
        values = original(*arguments)
        for row, column in cores:
            values[:, row, column] = 0
        return values

    model.core_values = blackened
    try:
        return frame(entries, lens, rows_absent_from, walk_values=False, border_color=border_color)
    finally:
        model.core_values = original


def site_counts(sites, rows):
    return ", ".join("%s %d" % (name, int(pixels[rows].sum())) for name, pixels in sites.items())


# ----------------------------------------------------------------------
# Every bit of the color at both levels, at each site
# ----------------------------------------------------------------------

SITES = ("core", "sample", "pixel")


def site_color_frame(entries, lens, rows_absent_from, walk_values, color, site, site_color):
    """The frame of a block whose site takes site_color where the others take color."""
    core_values, blend, masked_samples = model.core_values, model.blend, model.masked_samples
    if site == "core":
        model.core_values = lambda calibration, image, absent_from, _: core_values(calibration, image, absent_from,
                                                                                    site_color)
    elif site == "sample":
        model.blend = lambda calibration, cores, owner, _=0: blend(calibration, cores, owner, site_color)
        model.masked_samples = lambda values, strip, base, tiles, _=0: masked_samples(values, strip, base, tiles,
                                                                                       site_color)
    try:
        result = frame(entries, lens, rows_absent_from, walk_values, color)
    finally:
        model.core_values, model.blend, model.masked_samples = core_values, blend, masked_samples
    if site == "pixel":
        result.pixels = np.where(result.black, np.uint32(site_color), result.pixels)
    return result


def bit_shown(job):
    """Whether the rows that a run compares change when one bit of one site's color is inverted."""
    entries, lens, rows_absent_from, walk_values, color, rows, site, bit = job
    expected = frame(entries, lens, rows_absent_from, walk_values, color).row_crcs()[:rows]
    changed = site_color_frame(entries, lens, rows_absent_from, walk_values, color, site, color ^ (1 << bit))
    return changed.row_crcs()[:rows] != expected


def site_bits(runs):
    """For each site and bit, the levels at which some run's compared rows show it: a bit that a run
    shows at level v is one that a site stuck at the other level would change there."""
    jobs = [(entries, lens, absent_from, walk_values, color, rows, site, bit)
            for _, entries, lens, absent_from, walk_values, color, rows in runs
            for site in SITES for bit in range(30)]
    with Pool(min(8, os.cpu_count() or 1)) as pool:
        shown = pool.map(bit_shown, jobs)
    levels = {(site, bit): set() for site in SITES for bit in range(30)}
    by_run = {}
    for job, changed in zip(jobs, shown):
        _, _, _, _, color, _, site, bit = job
        if changed:
            levels[(site, bit)].add((color >> bit) & 1)
    for index, (name, *_) in enumerate(runs):
        for offset, site in enumerate(SITES):
            start = (index * len(SITES) + offset) * 30
            by_run[(name, site)] = sum(shown[start:start + 30])
    return levels, by_run


def border_cases(bench, low, gain, fold):
    print("border color")
    reference_path = os.path.join(CASES_DIR, "reference_calibration.hex")
    reference = model.read_hex(os.path.join(ROOT, reference_path))
    edge = edge_calibration(gain)
    edge_path = write_calibration("bench_edge_calibration.hex", edge,
                                  "bench calibration with three quarters of each gain and cores %s outside the window"
                                  % ", ".join("(%d, %d)" % core for core in EDGE_CORES))

    reference_color = model_crc("reference_color_crc.hex", reference_path, model.REFERENCE_LENS,
                                border_color=COLOR_FRAME)
    bottom_right = model_crc("bench_bottom_right_color_crc.hex", os.path.join(CASES_DIR, "bench_low_calibration.hex"),
                             LENS_BOTTOM_RIGHT, rows_absent_from=55, border_color=COLOR_WINDOWS)
    top_left = model_crc("bench_top_left_color_crc.hex", edge_path, LENS_TOP_LEFT, rows_absent_from=50,
                         border_color=COLOR_WINDOWS)
    folded = model_crc("bench_fold_color_crc.hex", os.path.join(CASES_DIR, "fold_calibration.hex"), LENS_FOLD,
                       walk_values=True, border_color=COLOR_FOLD)
    beyond = model_crc("bench_beyond_color_crc.hex", os.path.join(CASES_DIR, "bench_calibration.hex"), LENS_BEYOND,
                       border_color=COLOR_SPAN)
    fold_back = model_crc("bench_fold_back_color_crc.hex", os.path.join(CASES_DIR, "bench_calibration.hex"),
                          LENS_FOLD_BACK, border_color=COLOR_SPAN)

    # Reference map: the surround takes the color, and a pixel that no absent core reaches keeps its value.
    plain = frame(reference, model.REFERENCE_LENS, walk_values=False)
    colored = frame(reference, model.REFERENCE_LENS, walk_values=False, border_color=COLOR_FRAME)
    require(colored.row_crcs() == reference_color, "reference color: rows from the command line")
    sites = color_sites(reference, colored, colored.samples.owner)
    touched = sites["grid"] | sites["sample"] | sites["core"]
    print("  reference color, first rows: %s" % site_counts(sites, slice(0, FIRST_ROWS)))
    require(not colored.black.any(), "reference color: no pixel leaves the grid")
    require((colored.pixels[~touched] == plain.pixels[~touched]).all(),
            "reference color: %d pixels that no absent core reaches unchanged" % int((~touched).sum()))
    require((colored.pixels[sites["color alone"]] == COLOR_FRAME).all(),
            "reference color: %d surround pixels in the color" % int(sites["color alone"].sum()))
    first = slice(0, FIRST_ROWS)
    edge_pixels = touched[first] & ~sites["color alone"][first]
    require(sites["color alone"][first].any() and (~touched[first]).any() and
            (colored.pixels[first][edge_pixels] != plain.pixels[first][edge_pixels]).any(),
            "reference color: the first rows hold surround, disk and changed pixels at the disk edge")
    require(all(a != b for a, b in zip(reference_color[:FIRST_ROWS], plain.row_crcs()[:FIRST_ROWS])),
            "reference color: color visible in every first row")

    # Windows run: every site shows the color in frames 0 and 1, and the rows of the ended window stay black.
    require(len(model.calibration_faults(model.Calibration(edge))) == 0, "edge calibration is valid")
    edge_field = model.Calibration(edge)
    require(all(edge_field.gain[row, column] > 0 and edge_field.x[row, column] >> 6 < 0 for row, column in EDGE_CORES),
            "edge: cores %s present, with centers left of the window" % EDGE_CORES)
    walks = model.TileWalks(edge_field)
    owner = model.Samples(edge_field, np.zeros((3, 64, 64), dtype=np.int64)).owner
    require((walks.triangle == np.maximum(owner, -1)).all(), "edge: every walk ends in the owning triangle")
    top_left_frame = frame(edge, LENS_TOP_LEFT, 50, walk_values=False, border_color=COLOR_WINDOWS)
    require(top_left_frame.row_crcs() == top_left, "top left color: rows from the command line")
    mixed = low.copy()
    mixed[:64 * 16] = edge[:64 * 16]
    require(frame(mixed, LENS_TOP_LEFT, 50, walk_values=False, border_color=COLOR_WINDOWS).row_crcs() == top_left,
            "top left color: calibration rows 0 to 15 alone used")
    sites = color_sites(edge, top_left_frame, top_left_frame.samples.owner)
    print("  top left color: %s" % site_counts(sites, slice(0, model.OUTPUT_SIZE)))
    require(sites["grid"].any() and sites["sample"].any() and sites["core"].any(),
            "top left color: off the grid, absent samples and absent cores in one frame")
    blackened = frame_with_black_cores(edge, LENS_TOP_LEFT, 50, COLOR_WINDOWS, EDGE_CORES).row_crcs()
    differ = [row for row, (a, b) in enumerate(zip(top_left, blackened)) if a != b]
    require(len(differ) > 0, "top left color: the cores outside the window in the color change %d rows" % len(differ))

    bottom_right_frame = frame(low, LENS_BOTTOM_RIGHT, 55, walk_values=False, border_color=COLOR_WINDOWS)
    require(bottom_right_frame.row_crcs() == bottom_right, "bottom right color: rows from the command line")
    sites = color_sites(low, bottom_right_frame, bottom_right_frame.samples.owner)
    print("  bottom right color: %s" % site_counts(sites, slice(0, model.OUTPUT_SIZE)))
    require(sites["grid"].any() and sites["sample"].any(), "bottom right color: off the grid and absent samples")
    unsampled = (bottom_right_frame.pixels == 0) & ~sites["color alone"]
    require(unsampled.sum() > 10000 and (frame(low, LENS_BOTTOM_RIGHT, walk_values=False,
                                               border_color=COLOR_WINDOWS).pixels[unsampled] != 0).all(),
            "bottom right color: %d pixels black from the rows of the ended window" % int(unsampled.sum()))
    require(frame(low, LENS_BOTTOM_RIGHT, 55, walk_values=False).row_crcs() != bottom_right,
            "bottom right color: color visible")

    # Fold and span runs: the step limit, the invalid triangles and the span error give the color.
    require(all(a != b for a, b in zip(folded[1:FIRST_ROWS], frame(fold, LENS_FOLD).row_crcs()[1:FIRST_ROWS])),
            "fold color: color visible in rows 1 to %d" % (FIRST_ROWS - 1))
    first_rows_independent(fold, LENS_FOLD, 8, COLOR_FOLD)
    plain_beyond = frame(bench, LENS_BEYOND, walk_values=False).row_crcs()
    require(beyond[:FIRST_ROWS] == plain_beyond[:FIRST_ROWS], "beyond color: first rows unchanged by the color")
    first_rows_independent(bench, LENS_BEYOND, 32, COLOR_SPAN)

    # The fold-back map's first rows read lattice rows 0 to 34, so the samples above the span take the color.
    fold_back_frame = frame(bench, LENS_FOLD_BACK, walk_values=False, border_color=COLOR_SPAN)
    require(fold_back_frame.row_crcs() == fold_back, "fold back color: rows from the command line")
    require(fold_back_frame.span.span_error_rows[:FIRST_ROWS] == list(range(FIRST_ROWS)) and
            all(row >= FIRST_ROWS for row, _, _ in fold_back_frame.span.below_base),
            "fold back color: span error in rows 0 to %d, none of which needs a row below the span"
            % (FIRST_ROWS - 1))
    plain_fold_back = frame(bench, LENS_FOLD_BACK, walk_values=False).row_crcs()
    require(all(a != b for a, b in zip(fold_back[:FIRST_ROWS], plain_fold_back[:FIRST_ROWS])),
            "fold back color: color visible in every first row")
    first_rows_independent(bench, LENS_FOLD_BACK, 32, COLOR_SPAN)

    # The span run's core reset must clear the color before the quarter map, whose rows show it.
    quarter = frame(low, LENS_QUARTER, walk_values=False)
    quarter_color = frame(low, LENS_QUARTER, walk_values=False, border_color=COLOR_SPAN)
    changed = sum(a != b for a, b in zip(quarter.row_crcs()[:QUARTER_ROWS], quarter_color.row_crcs()[:QUARTER_ROWS]))
    require(changed == QUARTER_ROWS, "quarter map: a color left by the core reset would change %d of the first %d rows"
            % (changed, QUARTER_ROWS))

    # Span run: the first rows of the top left map lie off the grid, in the windows run's color inverted.
    inverse = model_crc("bench_top_left_inverse_crc.hex", os.path.join(CASES_DIR, "bench_calibration.hex"),
                        LENS_TOP_LEFT, border_color=COLOR_FRAME)
    inverse_row = model.zlib.crc32(np.full(model.OUTPUT_SIZE, COLOR_FRAME, dtype="<u4").tobytes())
    require(COLOR_FRAME == COLOR_WINDOWS ^ model.COLOR_MAX and inverse[:FIRST_ROWS] == [inverse_row] * FIRST_ROWS,
            "top left inverse: the first rows wholly off the grid, in the windows run's color inverted")
    first_rows_independent(bench, LENS_TOP_LEFT, 32, COLOR_FRAME)

    # Each site shows every bit of the color at both levels in the rows that the runs compare, found by
    # inverting one bit at one site and recomputing the rows.
    runs = [("frame, reference map", reference, model.REFERENCE_LENS, 64, False, COLOR_FRAME, FIRST_ROWS),
            ("windows, bottom right map", low, LENS_BOTTOM_RIGHT, 55, False, COLOR_WINDOWS, model.OUTPUT_SIZE),
            ("windows, top left map", edge, LENS_TOP_LEFT, 50, False, COLOR_WINDOWS, model.OUTPUT_SIZE),
            ("fold", fold, LENS_FOLD, 64, True, COLOR_FOLD, FIRST_ROWS),
            ("span, beyond map", bench, LENS_BEYOND, 64, False, COLOR_SPAN, FIRST_ROWS),
            ("span, fold-back map", bench, LENS_FOLD_BACK, 64, False, COLOR_SPAN, FIRST_ROWS),
            ("span, top left map", bench, LENS_TOP_LEFT, 64, False, COLOR_FRAME, FIRST_ROWS),
            ("span, quarter map", low, LENS_QUARTER, 64, False, 0, QUARTER_ROWS)]
    levels, by_run = site_bits(runs)
    for name, *_ in runs:
        print("  %s: bits shown by site: %s" % (name, ", ".join("%s %d" % (site, by_run[(name, site)])
                                                                for site in SITES)))
    for site in SITES:
        missing = ["%d at %d" % (bit, level) for bit in range(30) for level in (0, 1)
                   if level not in levels[(site, bit)]]
        require(not missing, "%s: every bit of the color shown at both levels%s"
                % (site, "; not shown: " + ", ".join(missing) if missing else ""))

    # Runs that keep their released tables with a color set
    for name, entries, lens, color in (("top", bench, LENS_TOP, COLOR_WINDOWS), ("top", bench, LENS_TOP, COLOR_RESETS),
                                       ("top gain", gain, LENS_TOP, COLOR_RESETS)):
        require(frame(entries, lens, border_color=color).row_crcs()[:FIRST_ROWS] ==
                frame(entries, lens).row_crcs()[:FIRST_ROWS],
                "%s: first rows the same with color %08x" % (name, color))
        first_rows_independent(entries, lens, 8, color)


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
    for name, crcs in (("top", top), ("limit", limit), ("beyond", beyond), ("fold", folded)):
        require(len(nonblack_rows(crcs[:FIRST_ROWS])) == FIRST_ROWS, "%s: first rows carry image" % name)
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
    require(whole.span.span_error_rows == [] and whole.span.below_base == [], "bottom right map: no span error")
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
    require(beyond_frame.span.span_error_rows == [], "beyond: no span error in the frame")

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

    border_cases(bench, low, gain_calibration(bench), fold)

    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
