#!/usr/bin/env python3
# ======================================================================
# test_model.py
# Self-test of the dewarper reference model
# ======================================================================

import os
import sys
import traceback

import numpy as np

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import check_banks
import dewarp_model as model
import frame_timing
import make_cases

ROOT = os.path.dirname(MODEL_DIRECTORY)
CASES = os.path.join(ROOT, "tests", "cases")
REFERENCE_CALIBRATION = os.path.join(CASES, "reference_calibration.hex")


def flat_calibration(gain=1024, dx=None, dy=None):
    zeros = np.zeros((64, 64), dtype=np.int64)
    dx = zeros if dx is None else dx
    dy = zeros if dy is None else dy
    return model.Calibration(model.encode_entry(dx, dy, zeros + gain).reshape(-1))


def single_offset(row, column, dx, dy):
    offsets_x = np.zeros((64, 64), dtype=np.int64)
    offsets_y = np.zeros((64, 64), dtype=np.int64)
    offsets_x[row, column] = dx
    offsets_y[row, column] = dy
    return flat_calibration(dx=offsets_x, dy=offsets_y)


# ----------------------------------------------------------------------
# Calibration entry and sampler
# ----------------------------------------------------------------------

def test_entry_fields_and_saturation():
    entry = model.encode_entry(-3, 300, 1177)
    calibration = model.Calibration(np.full(4096, entry, dtype=np.int64))
    assert calibration.dx[5, 7] == -3
    assert calibration.dy[5, 7] == 255
    assert calibration.gain[5, 7] == 1177
    low = model.Calibration(np.full(4096, model.encode_entry(-512, -257, 0), dtype=np.int64))
    assert low.dx[0, 0] == -256 and low.dy[0, 0] == -256


def test_sampler_half_pixel():
    # core (0,0) at 2.5 px, 35 px: red is (39 + 41) / 2, green (107 + 108) / 2 rounds up
    calibration = single_offset(0, 0, 32, 0)
    cores = model.core_values(calibration, model.test_image())
    assert cores[0, 0, 0] == 40
    assert cores[1, 0, 0] == 108


def test_sampler_gain_and_clip():
    image = np.full((3, 512, 512), 1000, dtype=np.int64)
    cores = model.core_values(flat_calibration(gain=1024), image)
    assert (cores == 1000).all()
    cores = model.core_values(flat_calibration(gain=2048), image)
    assert (cores == 1023).all()
    cores = model.core_values(flat_calibration(gain=512), image)
    assert (cores == 500).all()
    cores = model.core_values(flat_calibration(gain=0), image)
    assert (cores == 0).all()


def test_sampler_window_edges():
    image = np.full((3, 512, 512), 700, dtype=np.int64)
    right = model.core_values(single_offset(1, 63, 64, 0), image)
    assert right[0, 1, 63] == 0
    assert model.core_values(single_offset(1, 63, 63, 0), image)[0, 1, 63] == 700
    left = model.core_values(single_offset(0, 0, -256, 0), image)
    assert left[0, 0, 0] == 0


def test_rows_absent_from():
    cores = model.core_values(flat_calibration(), model.test_image(), rows_absent_from=40)
    assert (cores[:, 40:, :] == 0).all()
    assert (cores[:, :40, 10] > 0).any()


# ----------------------------------------------------------------------
# Edges, ownership and sample values
# ----------------------------------------------------------------------

def test_edge_value_sign_and_area():
    assert model.edge_value(0, 0, 512, 0, 256, 448) == 229376
    assert model.doubled_areas(flat_calibration()).min() == 229376
    assert model.doubled_areas(flat_calibration()).max() == 229376


def test_shared_edge_has_one_owner():
    # midpoint of the diagonal (0,1)-(1,0) of cell (0,0), at (8, 38.5) px
    calibration = flat_calibration()
    walker = model.Walker(calibration)
    first = model.triangle_id(0, 0, 0)
    second = model.triangle_id(0, 0, 1)
    assert not walker.contains(first, 512, 2464)
    assert walker.contains(second, 512, 2464)


def test_horizontal_edge_owner():
    # (26, 42) px lies on edge (1,2)-(1,3); the triangle below it takes the point
    calibration = flat_calibration()
    walker = model.Walker(calibration)
    owners = [t for t in range(len(model.TRIANGLES)) if walker.contains(t, 26 * 64, 42 * 64)]
    assert owners == [model.triangle_id(1, 2, 1)]


def test_vertex_has_one_owner():
    # vertex (1,2) at (22, 42) px is sample (11, 21) and touches six triangles
    calibration = flat_calibration()
    samples = model.Samples(calibration, np.zeros((3, 64, 64), dtype=np.int64))
    assert samples.owner[21, 11] == model.triangle_id(1, 2, 1)
    walker = model.Walker(calibration)
    owners = [t for t in range(len(model.TRIANGLES)) if walker.contains(t, 22 * 64, 42 * 64)]
    touching = [t for t in range(len(model.TRIANGLES)) if [1, 2] in model.TRIANGLES[t].tolist()]
    assert len(touching) == 6
    assert owners == [model.triangle_id(1, 2, 1)]


def test_every_sample_has_at_most_one_owner():
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    samples = model.Samples(calibration, np.zeros((3, 64, 64), dtype=np.int64))
    assert samples.overlaps == []
    assert (samples.owner >= -1).all()


def test_sample_value_worked_case():
    # sample (12, 22) at (24, 44) px in triangle ((1,2), (1,3), (2,3)): weights 139264, 24576, 65536
    calibration = flat_calibration()
    cores = np.zeros((3, 64, 64), dtype=np.int64)
    cores[:, 1, 2] = 100
    cores[:, 1, 3] = 200
    cores[:, 2, 3] = 1023
    owner = np.full((256, 256), -1, dtype=np.int64)
    owner[22, 12] = model.triangle_id(1, 2, 1)
    value = model.blend(calibration, cores, owner)
    # shares 621, 109 and 294: (62100 + 21800 + 300762 + 512) >> 10
    assert value[0, 22, 12] == 376
    assert value[0].sum() == 376
    samples = model.Samples(calibration, cores)
    assert samples.owner[22, 12] == model.triangle_id(1, 2, 1)
    assert samples.value[2, 22, 12] == 376


def test_sample_value_rounds_half_up():
    calibration = flat_calibration()
    cores = np.zeros((3, 64, 64), dtype=np.int64)
    cores[:, 1, 2] = 1
    owner = np.full((256, 256), -1, dtype=np.int64)
    # (26, 42) px is the midpoint of (1,2)-(1,3): weights S/2 on each, so 0.5 rounds to 1
    owner[21, 13] = model.triangle_id(1, 2, 1)
    assert model.blend(calibration, cores, owner)[0, 21, 13] == 1
    cores[:, 1, 2] = 0
    cores[:, 1, 3] = 1
    assert model.blend(calibration, cores, owner)[0, 21, 13] == 1


def test_invalid_triangle_is_absent():
    # apex (1,2) at 43.5 px over the base (2,2)-(2,3) raised to 45 px: doubled area 12 px squared
    offsets_x = np.zeros((64, 64), dtype=np.int64)
    offsets_y = np.zeros((64, 64), dtype=np.int64)
    offsets_y[1, 2] = 96
    offsets_y[2, 2] = -256
    offsets_y[2, 3] = -256
    calibration = flat_calibration(dx=offsets_x, dy=offsets_y)
    thin = model.triangle_id(1, 2, 0)
    areas = model.doubled_areas(calibration)
    assert areas[thin] == 49152
    assert [int(t) for t in (areas < model.AREA_MIN).nonzero()[0]] == [thin]
    area_faults = [fault for fault in model.calibration_faults(calibration) if "AREA_MIN" in fault]
    assert len(area_faults) == 1
    samples = model.Samples(calibration, np.full((3, 64, 64), 500, dtype=np.int64))
    assert samples.owner[22, 11] == thin
    assert (samples.value[:, 22, 11] == 0).all()
    assert (samples.value[:, 22, 12] == 500).all()


def test_folded_calibration_is_reported():
    # (2,2) pulled 4 px up and 4 px right folds its cell
    calibration = single_offset(2, 2, 255, -256)
    faults = model.calibration_faults(calibration)
    assert any("below AREA_MIN" in fault for fault in faults)


# ----------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------

def test_walk_steps_worked_cases():
    walker = model.Walker(flat_calibration())
    assert model.nominal_cell(12, 22) == (1, 2)
    triangle, steps, s, c, status = walker.walk(1, 2, 12 * 128, 22 * 128)
    assert (triangle, steps, status) == (model.triangle_id(1, 2, 1), 1, model.WALK_FOUND)
    triangle, steps, s, c, status = walker.walk(0, 2, 12 * 128, 22 * 128)
    assert (triangle, steps, (s, c)) == (model.triangle_id(1, 2, 1), 2, (1, 2))
    # (0, 0) px fails the top (hull) and right edges of cell (0, 0): the walk moves right past the
    # rightward lean of the left column, then only the hull edge fails
    triangle, steps, s, c, status = walker.walk(0, 0, 0, 0)
    assert (triangle, steps, (s, c), status) == (-1, 3, (0, 2), model.WALK_HULL)


def test_walk_step_limit():
    walker = model.Walker(flat_calibration())
    triangle, steps, s, c, status = walker.walk(0, 0, 200 * 128, 200 * 128)
    assert (triangle, steps, status) == (-1, model.STEP_LIMIT, model.WALK_LIMIT)


def test_walk_agrees_with_owner_on_reference():
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    walks = model.TileWalks(calibration)
    samples = model.Samples(calibration, np.zeros((3, 64, 64), dtype=np.int64))
    assert (walks.triangle == samples.owner).all()
    assert walks.steps.max() < model.STEP_LIMIT


def test_tile_rows_bound_the_lattice_rows():
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    samples = model.Samples(calibration, np.zeros((3, 64, 64), dtype=np.int64))
    for tile_y in range(32):
        strips = samples.strip[8 * tile_y:8 * tile_y + 8]
        strips = strips[strips >= 0]
        if strips.size:
            assert strips.min() >= model.tile_low(tile_y)
            assert strips.max() + 1 <= model.tile_high(tile_y)


# ----------------------------------------------------------------------
# Warp
# ----------------------------------------------------------------------

def test_span_starts_at_first_row_reading_a_tile():
    # The zoom map's first row reads tile row 12 alone, so the span starts at lattice row 21.
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    frame = model.Frame(calibration, model.test_image(), make_cases.ZOOM_LENS)
    assert model.tile_low(12) == 21
    assert frame.span.base[0] == 21 and frame.span.span_error_rows == []
    timing = frame_timing.FrameTiming(calibration, make_cases.ZOOM_LENS)
    assert timing.base == 21 and timing.front.base_changes == [(0.0, 21)]

    # a frame that reads no tile starts at zero
    u, v, black = model.warp_sources((65535, 65535, 0, 0, 0))
    trace = model.SpanTrace(u, v, black, frame.sample_strip)
    assert black.all() and (trace.base == 0).all() and trace.partial == {}

    # rows off the grid before the first row that reads a tile hold its span
    u = np.full((1024, 1024), 128 * 256, dtype=np.int64)
    v = np.full((1024, 1024), 100 * 256, dtype=np.int64)
    black = np.zeros((1024, 1024), dtype=bool)
    black[:10] = True
    trace = model.SpanTrace(u, v, black, frame.sample_strip)
    assert (trace.base == 21).all() and trace.partial == {}


def test_warp_center_and_corner():
    u, v, black = model.warp_sources(model.REFERENCE_LENS)
    assert (u[511, 511], v[511, 511]) == (32616, 32616)
    assert (u[0, 0], v[0, 0]) == (10783, 10783)
    assert u[1023, 1023] == 32640 + (1023 * 1400155 >> 16)
    assert not black.any()


def test_warp_black_outside_grid():
    u, v, black = model.warp_sources((65279 - 32 * 1023 + 1, 32640, 2097152, 0, 0))
    assert u[511, 1023] == 65280 and black[511, 1023]
    assert u[511, 1022] == 65216 and not black[511, 1022]
    assert v[0, 512] == -96 and black[0, 512]


def test_lens_register_values():
    assert model.parse_lens("0x7f80,0x7f80,0x180000,0xFD1EB8,0x3D71") == model.REFERENCE_LENS
    assert model.parse_lens("32640,32640,1572864,-188744,15729") == model.REFERENCE_LENS


def test_bilinear_worked_case():
    grid = np.zeros((3, 256, 256), dtype=np.int64)
    grid[:, 10, 20] = 0
    grid[:, 10, 21] = 256
    grid[:, 11, 20] = 512
    grid[:, 11, 21] = 1023
    u = np.array([20 * 256 + 64])
    v = np.array([10 * 256 + 128])
    assert model.bilinear(grid, u, v)[0, 0] == 352


def test_frame_against_scalar_path():
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    image = model.test_image()
    frame = model.Frame(calibration, image)
    walker = model.Walker(calibration)
    x = calibration.x.tolist()
    y = calibration.y.tolist()

    def core(row, column):
        cx, cy = x[row][column], y[row][column]
        x0, fx, y0, fy = cx >> 6, cx % 64, cy >> 6, cy % 64
        if x0 < 0 or x0 > 510:
            return [0, 0, 0]
        result = []
        for channel in range(3):
            p = image[channel]
            top = int(p[y0, x0]) * (64 - fx) + int(p[y0, x0 + 1]) * fx
            bottom = int(p[y0 + 1, x0]) * (64 - fx) + int(p[y0 + 1, x0 + 1]) * fx
            mixed = top * (64 - fy) + bottom * fy
            result.append(min(1023, (mixed * int(calibration.gain[row, column]) + 2 ** 21) >> 22))
        return result

    def sample(i, j):
        px, py = 128 * i, 128 * j
        owners = [t for t in range(len(model.TRIANGLES)) if walker.contains(t, px, py)]
        assert len(owners) <= 1
        if not owners:
            return [0, 0, 0]
        corners = model.TRIANGLES[owners[0]].tolist()
        (ax, ay), (bx, by), (cx, cy) = [(x[r][c], y[r][c]) for r, c in corners]
        weights = [model.edge_value(bx, by, cx, cy, px, py), model.edge_value(cx, cy, ax, ay, px, py),
                   model.edge_value(ax, ay, bx, by, px, py)]
        total = sum(weights)
        if total < model.AREA_MIN:
            return [0, 0, 0]
        colors = [core(r, c) for r, c in corners]
        shares = [(1024 * weights[0]) // total, (1024 * weights[1]) // total]
        shares.append(1024 - shares[0] - shares[1])
        return [(sum(g * color[k] for g, color in zip(shares, colors)) + 512) >> 10 for k in range(3)]

    cu, cv, k0, k1, k2 = model.REFERENCE_LENS
    for out_x, out_y in [(512, 512), (300, 700), (0, 0), (1023, 200), (640, 333), (100, 512)]:
        dx, dy = 2 * out_x - 1023, 2 * out_y - 1023
        q = (dx * dx + dy * dy) >> 6
        q2 = (q * q) >> 15
        scale = min(max(k0 + ((k1 * q) >> 15) + ((k2 * q2) >> 15), 0), 2 ** 23 - 1)
        u, v = cu + ((dx * scale) >> 16), cv + ((dy * scale) >> 16)
        i0, fu, j0, fv = u >> 8, u % 256, v >> 8, v % 256
        s00, s10, s01, s11 = sample(i0, j0), sample(i0 + 1, j0), sample(i0, j0 + 1), sample(i0 + 1, j0 + 1)
        expected = 0
        for k in range(3):
            top = s00[k] * (256 - fu) + s10[k] * fu
            bottom = s01[k] * (256 - fu) + s11[k] * fu
            expected = (expected << 10) | ((top * (256 - fv) + bottom * fv + 2 ** 15) >> 16)
        assert int(frame.pixels[out_y, out_x]) == expected, (out_x, out_y)


# ----------------------------------------------------------------------
# Border color
# ----------------------------------------------------------------------

BORDER_COLOR = (0x2B5 << 20) | (0x1A6 << 10) | 0x3C9


def test_border_color_at_every_site():
    image = model.test_image()
    border = model.unpack(np.int64(BORDER_COLOR))

    # absent cores: gain zero, a center left of the window; an ended window's rows stay black
    gains = np.full((64, 64), 1024, dtype=np.int64)
    gains[5, 7] = 0
    offsets_x = np.zeros((64, 64), dtype=np.int64)
    offsets_x[4, 0] = -256
    calibration = model.Calibration(model.encode_entry(offsets_x, np.zeros_like(offsets_x), gains).reshape(-1))
    plain = model.core_values(calibration, image, rows_absent_from=40)
    cores = model.core_values(calibration, image, rows_absent_from=40, border_color=BORDER_COLOR)
    assert (cores[:, 5, 7] == border).all() and (cores[:, 4, 0] == border).all()
    assert (plain[:, 5, 7] == 0).all() and (plain[:, 4, 0] == 0).all()
    assert (cores[:, 40:, :] == 0).all()
    assert int((cores != plain).any(axis=0).sum()) == 2

    # absent samples: outside the hull, in an invalid triangle, without a triangle from the walk
    offsets_y = np.zeros((64, 64), dtype=np.int64)
    offsets_y[1, 2] = 96
    offsets_y[2, 2] = -256
    offsets_y[2, 3] = -256
    thin = flat_calibration(dy=offsets_y)
    values = np.full((3, 64, 64), 500, dtype=np.int64)
    samples = model.Samples(thin, values, BORDER_COLOR)
    assert samples.owner[0, 0] == -1 and (samples.value[:, 0, 0] == border).all()
    assert samples.owner[22, 11] == model.triangle_id(1, 2, 0) and (samples.value[:, 22, 11] == border).all()
    assert (samples.value[:, 22, 12] == 500).all()
    owner = np.full((256, 256), -1, dtype=np.int64)
    assert (model.blend(thin, values, owner, BORDER_COLOR) == border[:, None, None]).all()

    # a sample that the held span cuts off
    strip = np.full((256, 256), 30, dtype=np.int64)
    masked = model.masked_samples(np.zeros((3, 256, 256), dtype=np.int64), strip, 0, [(0, 0)], BORDER_COLOR)
    assert (masked[:, :8, :8] == border[:, None, None]).all() and (masked[:, 8:, :] == 0).all()

    # pixels outside the grid, black at the default color
    lens = (65279 - 32 * 1023 + 1, 32640, 2097152, 0, 0)
    colored = model.Frame(flat_calibration(), image, lens, border_color=BORDER_COLOR)
    black = model.Frame(flat_calibration(), image, lens)
    assert colored.pixels[511, 1023] == BORDER_COLOR and black.pixels[511, 1023] == 0
    assert colored.pixels[511, 600] == black.pixels[511, 600] != 0
    try:
        model.Frame(flat_calibration(), image, lens, border_color=1 << 30)
    except ValueError:
        pass
    else:
        raise AssertionError("a color of 31 bits was taken")


# ----------------------------------------------------------------------
# Memory banks
# ----------------------------------------------------------------------

def test_banks_hold():
    failures, triangles, kinds = check_banks.check_calibration(check_banks.calibration_location)
    assert failures == []
    assert triangles == 7938 and sum(kinds.values()) == 11781
    assert check_banks.check_values() == []
    assert check_banks.check_tiles() == []
    assert check_banks.check_sensor() == []


def test_plain_parity_fails():
    failures, _, _ = check_banks.check_calibration(check_banks.plain_parity_location)
    assert len(failures) == 3906
    assert any("horizontal edge (10, 20)-(10, 21)" in failure for failure in failures)


# ----------------------------------------------------------------------
# Frame timing and cases
# ----------------------------------------------------------------------

def test_fill_schedule_one_step_each():
    writes, done = frame_timing.fill_schedule([[1] * 8 for _ in range(8)])
    assert len(writes) == 16
    assert done == 7 + 56 + frame_timing.FILL_PIPELINE + 1


def test_lattice_row_zero_complete():
    # line 39 received, then line 38 sampled over lattice rows 0 and 1
    front = frame_timing.FrontEnd(model.Calibration.from_file(REFERENCE_CALIBRATION))
    line_39_seen = 40 * 512 * 120 / 74.25 + frame_timing.LINE_VISIBLE_DELAY
    expected = line_39_seen + 2 * frame_timing.SAMPLER_ROW_CYCLES + frame_timing.SAMPLER_PIPELINE
    assert abs(front.row_complete(0) - expected) < 1e-6


def test_frame_timing_parts_add_up():
    timing = frame_timing.FrameTiming(model.Calibration.from_file(REFERENCE_CALIBRATION))
    frame_cycles = timing.run()
    s = timing.statistics
    parts = (frame_timing.FRONT_LATENCY + 1024 * 1024 + s.row_stall + s.fill_stall + s.busy_stall
             + s.quad_conflicts + frame_timing.BACK_LATENCY)
    assert abs(frame_cycles - parts) < 1e-6
    assert s.demand_fills + s.prefetch_fills == sum(s.row_fills)


def test_committed_cases_are_current():
    calibration, _ = make_cases.reference_calibration()
    assert (calibration.entries == model.read_hex(REFERENCE_CALIBRATION)).all()
    frame = model.Frame(calibration, model.test_image())
    committed = model.read_hex(os.path.join(CASES, "reference_frame_crc.hex"))
    assert (np.array(frame.row_crcs()) == committed).all()
    zoom = model.Frame(calibration, model.test_image(), make_cases.ZOOM_LENS, border_color=make_cases.ZOOM_COLOR)
    committed = model.read_hex(os.path.join(CASES, "zoom_color_crc.hex"))
    assert (np.array(zoom.row_crcs()) == committed).all()


def test_reference_calibration_rules():
    calibration = model.Calibration.from_file(REFERENCE_CALIBRATION)
    assert model.calibration_faults(calibration) == []
    present = calibration.gain > 0
    assert (np.abs(calibration.dx[present]) <= 128).all()
    assert (np.abs(calibration.dy[present]) <= 128).all()
    assert calibration.gain[present].min() >= 870 and calibration.gain[present].max() <= 1177
    assert (calibration.entries[~present.reshape(-1)] == 0).all()


# ----------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print("PASS " + name)
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
