#!/usr/bin/env python3
# ======================================================================
# frame_timing.py
# Cycle-approximate frame model of the dewarper
# ======================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dewarp_model as model

# ----------------------------------------------------------------------
# Timing assumptions, in core cycles
# ----------------------------------------------------------------------

CORE_MHZ = 120.0
PIXEL_MHZ = 74.25
PIXEL_PERIOD = CORE_MHZ / PIXEL_MHZ
LINE_PIXELS = 512
RING_LINES = 4
LINE_VISIBLE_DELAY = 4          # last pixel written to line seen by the core side
READY_DELAY = 3 * PIXEL_PERIOD  # line freed to pix_ready seen by the source
SAMPLER_ROW_CYCLES = 64         # one core a cycle over a lattice row
SAMPLER_PIPELINE = 6

WALKS = 8
WALK_LOOP = 5                   # vertex read to containment decision
FILL_PIPELINE = 12              # decision to the quad in the tile banks
MISS_DELAY = 2                  # registered miss to fill accepted
RESTART_DELAY = 2               # fill done to the next tag compare
FRONT_LATENCY = 7               # raster and polynomial
BACK_LATENCY = 8                # bank read, bilinear and output registers
SLOTS = 16


# ----------------------------------------------------------------------
# Fill schedule of one tile
# ----------------------------------------------------------------------

def fill_schedule(steps):
    """Quad write offsets and done offset of a fill, from the steps of its 64 samples."""
    remaining = [list(steps[row]) for row in range(WALKS)]
    sample = [0] * WALKS
    left = [remaining[row][0] for row in range(WALKS)]
    ready = [[0] * 8 for _ in range(WALKS)]
    next_issue = [0] * WALKS
    cycle = 0
    pointer = 0
    active = WALKS
    while active:
        for k in range(WALKS):
            walk = (pointer + k) % WALKS
            if sample[walk] < 8 and next_issue[walk] <= cycle:
                next_issue[walk] = cycle + WALK_LOOP
                left[walk] -= 1
                if left[walk] == 0:
                    ready[walk][sample[walk]] = cycle + FILL_PIPELINE
                    sample[walk] += 1
                    if sample[walk] < 8:
                        left[walk] = remaining[walk][sample[walk]]
                    else:
                        active -= 1
                pointer = walk + 1
                break
        cycle += 1

    quads = sorted(max(ready[2 * a][2 * b + 1], ready[2 * a + 1][2 * b + 1])
                   for a in range(4) for b in range(4))
    writes = []
    last = -1
    for time in quads:
        last = max(time, last + 1)
        writes.append(last)
    return writes, last + 1


# ----------------------------------------------------------------------
# Sensor ring and sampler
# ----------------------------------------------------------------------

class FrontEnd:
    def __init__(self, calibration, base=0):
        y0 = (calibration.y >> 6)
        self.last_row_on_line = np.full(model.SENSOR_SIZE, -1, dtype=np.int64)
        for row in range(model.LATTICE_SIZE):
            for line in set(y0[row].tolist()):
                self.last_row_on_line[line] = max(self.last_row_on_line[line], row)
        self.line_end = []
        self.line_free = []
        self.sampler_time = 0.0
        self.base_changes = [(0.0, base)]

    def visited_rows(self, line):
        return sum(1 for row in range(model.LATTICE_SIZE) if 7 * row + 31 <= line <= 7 * row + 38)

    def arrive(self, line):
        while len(self.line_end) <= line:
            k = len(self.line_end)
            start = self.line_end[k - 1] if k else 0.0
            if k >= RING_LINES:
                start = max(start, self.line_free[k - RING_LINES] + READY_DELAY)
            self.line_end.append(start + LINE_PIXELS * PIXEL_PERIOD)
        return self.line_end[line] + LINE_VISIBLE_DELAY

    def base_reached(self, wanted):
        for time, base in self.base_changes:
            if base >= wanted:
                return time
        return None

    def finish_line(self, line):
        while len(self.line_free) <= line:
            y = len(self.line_free)
            start = max(self.sampler_time, self.arrive(min(y + 1, model.SENSOR_SIZE - 1)))
            need = self.last_row_on_line[y]
            if need >= 0:
                allowed = self.base_reached(need - 23)
                if allowed is None:
                    raise RuntimeError("sampler waits for a base that the warp never reached")
                start = max(start, allowed)
            rows = self.visited_rows(y)
            duration = rows * SAMPLER_ROW_CYCLES + SAMPLER_PIPELINE if rows else 1
            self.sampler_time = start + duration
            self.line_free.append(self.sampler_time)
        return self.line_free[line]

    def row_complete(self, row):
        if row < 0:
            return 0.0
        return self.finish_line(min(7 * row + 38, model.SENSOR_SIZE - 1))


# ----------------------------------------------------------------------
# Tile cache, locator and warp
# ----------------------------------------------------------------------

class Fill:
    def __init__(self, tile, slot, start, offsets, done, prefetch):
        self.tile = tile
        self.slot = slot
        self.writes = [start + offset for offset in offsets]
        self.done = start + done
        self.prefetch = prefetch


class Statistics:
    def __init__(self):
        self.demand_fills = 0
        self.prefetch_fills = 0
        self.prefetch_unused = 0
        self.fill_steps = 0
        self.fill_stall = 0.0
        self.row_stall = 0.0
        self.busy_stall = 0.0
        self.quad_conflicts = 0
        self.locator_busy = 0
        self.first_output = None
        self.row_fills = []


class FrameTiming:
    def __init__(self, calibration, lens=model.REFERENCE_LENS):
        walks = model.TileWalks(calibration)
        self.steps = walks.steps
        self.schedules = {}
        for tile_y in range(model.TILES_PER_SIDE):
            for tile_x in range(model.TILES_PER_SIDE):
                block = walks.steps[8 * tile_y:8 * tile_y + 8, 8 * tile_x:8 * tile_x + 8]
                self.schedules[(tile_x, tile_y)] = fill_schedule(block.tolist()) + (int(block.sum()),)
        self.u, self.v, self.black = model.warp_sources(lens)
        self.base = self.first_base()
        self.front = FrontEnd(calibration, self.base)
        self.statistics = Statistics()

        self.slot_tile = [None] * SLOTS
        self.slot_completed = [-1.0] * SLOTS
        self.slot_previous = [False] * SLOTS
        self.slot_current = [False] * SLOTS
        self.slot_unused = [False] * SLOTS
        self.resident = {}
        self.flight = None
        self.locator_free = 0.0
        self.time = float(FRONT_LATENCY)

    # runs of equal footprints
    def row_runs(self, row):
        left, right, top, bottom = model.footprint_tiles(self.u[row], self.v[row], self.black[row])
        key = np.stack([left, right, top, bottom])
        key[:, self.black[row]] = -1
        change = np.nonzero((key[:, 1:] != key[:, :-1]).any(axis=0))[0] + 1
        edges = [0] + change.tolist() + [model.OUTPUT_SIZE]
        runs = []
        for first, end in zip(edges[:-1], edges[1:]):
            left_x, right_x, top_y, bottom_y = key[:, first].tolist()
            if left_x < 0:
                runs.append((None, end - first))
                continue
            tiles = []
            for tile in ((left_x, top_y), (right_x, top_y), (left_x, bottom_y), (right_x, bottom_y)):
                if tile not in tiles:
                    tiles.append(tile)
            runs.append((tiles, end - first))
        return runs

    # The span starts where the first row that reads a tile needs it, as in model.SpanTrace.
    def first_base(self):
        for row in range(model.OUTPUT_SIZE):
            tiles = [tile for run_tiles, _ in self.row_runs(row) if run_tiles for tile in run_tiles]
            if tiles:
                return min(model.tile_low(tile[1]) for tile in tiles)
        return 0

    # replacement
    def victim(self, protected):
        for slot in range(SLOTS):
            if self.slot_tile[slot] is None and slot not in protected:
                return slot
        for slot in range(SLOTS):
            stale = not self.slot_previous[slot] and not self.slot_current[slot]
            if stale and slot not in protected:
                return slot
        best = None
        for slot in range(SLOTS):
            if slot not in protected and (best is None or self.slot_completed[slot] > self.slot_completed[best]):
                best = slot
        return best

    def land(self):
        fill = self.flight
        self.flight = None
        self.slot_tile[fill.slot] = fill.tile
        self.slot_completed[fill.slot] = fill.done
        self.slot_unused[fill.slot] = fill.prefetch
        self.resident[fill.tile] = fill.slot

    def settle(self):
        if self.flight is not None and self.flight.done <= self.time:
            self.land()

    def start_fill(self, tile, request, protected, prefetch):
        rows_wanted = min(model.tile_high(tile[1]), self.base + model.SPAN_ROWS - 1)
        rows_ready = self.front.row_complete(rows_wanted)
        start = max(request, self.locator_free)
        row_wait = max(0.0, rows_ready - start)
        start = max(start, rows_ready)
        slot = self.victim(protected)
        old = self.slot_tile[slot]
        if old is not None:
            del self.resident[old]
        if self.slot_unused[slot]:
            self.statistics.prefetch_unused += 1
        self.slot_tile[slot] = None
        self.slot_unused[slot] = False
        self.slot_previous[slot] = False
        self.slot_current[slot] = False
        offsets, done, steps = self.schedules[tile]
        self.flight = Fill(tile, slot, start, offsets, done, prefetch)
        self.flight.row_wait = row_wait
        self.locator_free = self.flight.done
        self.statistics.locator_busy += done
        self.statistics.fill_steps += steps
        if prefetch:
            self.statistics.prefetch_fills += 1
        else:
            self.statistics.demand_fills += 1
        return self.flight

    def protected_slots(self, tiles):
        return {self.resident[tile] for tile in tiles if tile in self.resident}

    def make_resident(self, tiles, targets):
        for tile in tiles:
            while tile not in self.resident:
                self.settle()
                if tile in self.resident:
                    break
                if self.flight is not None:
                    fill = self.flight
                    if fill.tile == tile:
                        resume = fill.done + RESTART_DELAY
                        self.statistics.fill_stall += max(0.0, resume - self.time)
                    else:
                        resume = fill.done
                        self.statistics.busy_stall += max(0.0, resume - self.time)
                    self.time = max(self.time, resume)
                    self.land()
                    continue
                request = self.time + MISS_DELAY
                fill = self.start_fill(tile, request, self.protected_slots(tiles + targets), False)
                resume = fill.done + RESTART_DELAY
                self.statistics.row_stall += fill.row_wait
                self.statistics.fill_stall += resume - self.time - fill.row_wait
                self.time = resume
                self.land()

    def prefetch_targets(self, tiles):
        right = max(tile[0] for tile in tiles) + 1
        if right >= model.TILES_PER_SIDE:
            return []
        targets = []
        for tile in tiles:
            if (right, tile[1]) not in targets:
                targets.append((right, tile[1]))
        return targets

    def hit_run(self, count, tiles, targets):
        # Quad writes that land while the warp hits cost it one cycle each.
        begin = self.time
        end = begin + count
        fills = [self.flight] if self.flight is not None else []
        counted = 0
        while True:
            changed = False
            if self.flight is not None and self.flight.done <= end:
                self.land()
                changed = True
            if self.flight is None:
                for target in targets:
                    if target in self.resident:
                        continue
                    start = max(begin, self.locator_free)
                    if start < end:
                        protected = self.protected_slots(tiles + targets)
                        fills.append(self.start_fill(target, start, protected, True))
                        changed = True
                    break
            writes = sum(1 for fill in fills for time in fill.writes if begin <= time < end)
            if writes != counted:
                end += writes - counted
                counted = writes
                changed = True
            if not changed:
                break
        self.statistics.quad_conflicts += counted
        self.time = end

    def run(self):
        statistics = self.statistics
        for row in range(model.OUTPUT_SIZE):
            used = set()
            fills_before = statistics.demand_fills + statistics.prefetch_fills
            for tiles, count in self.row_runs(row):
                if tiles is None:
                    self.time += count
                    continue
                used.update(tiles)
                targets = self.prefetch_targets(tiles)
                self.make_resident(tiles, targets)
                for tile in tiles:
                    self.slot_current[self.resident[tile]] = True
                    self.slot_unused[self.resident[tile]] = False
                if statistics.first_output is None:
                    statistics.first_output = self.time
                self.hit_run(count, tiles, targets)
            statistics.row_fills.append(statistics.demand_fills + statistics.prefetch_fills - fills_before)
            self.slot_previous = list(self.slot_current)
            self.slot_current = [False] * SLOTS
            if used:
                low = min(model.tile_low(tile[1]) for tile in used)
                if low > self.base:
                    self.base = low
                    self.front.base_changes.append((self.time, self.base))
        if self.flight is not None:
            self.land()
        statistics.prefetch_unused += sum(self.slot_unused)
        self.front.finish_line(model.SENSOR_SIZE - 1)
        return self.time + BACK_LATENCY


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Frame cycles of the dewarper.")
    parser.add_argument("--calibration", required=True, help="calibration hex file")
    parser.add_argument("--lens", default=",".join(str(t) for t in model.REFERENCE_LENS),
                        help="CU,CV,K0,K1,K2 (default: the reference lens map)")
    arguments = parser.parse_args()

    calibration = model.Calibration.from_file(arguments.calibration)
    timing = FrameTiming(calibration, model.parse_lens(arguments.lens))
    frame_cycles = timing.run()
    s = timing.statistics
    fills = s.demand_fills + s.prefetch_fills
    rows = np.array(s.row_fills)
    pixels = model.OUTPUT_SIZE * model.OUTPUT_SIZE
    spanning = np.array([len({tile[1] for run in timing.row_runs(row) if run[0] for tile in run[0]}) > 1
                         for row in range(model.OUTPUT_SIZE)])
    parts = [
        ("raster and polynomial latency", FRONT_LATENCY),
        ("output pixels, one a cycle", pixels),
        ("waiting for lattice rows", s.row_stall),
        ("waiting for fills", s.fill_stall),
        ("miss behind a fill in flight", s.busy_stall),
        ("quad writes during hits", s.quad_conflicts),
        ("bank read to output port", BACK_LATENCY),
    ]
    print("frame_cycles                    %9d" % round(frame_cycles))
    for name, value in parts:
        print("  %-30s %9d" % (name, round(value)))
    print("  %-30s %9d" % ("sum of the above", round(sum(value for _, value in parts))))
    print("black pixels                    %9d" % int(timing.black.sum()))
    print("first pixel at the tag stage    %9d" % round(s.first_output))
    print("window received at              %9d" % round(timing.front.line_end[-1]))
    print("fills                           %9d" % fills)
    print("  on a miss                     %9d" % s.demand_fills)
    print("  prefetched                    %9d" % s.prefetch_fills)
    print("  prefetched, never used        %9d" % s.prefetch_unused)
    print("rows within one tile row        %9d   %.2f fills a row" % ((~spanning).sum(), rows[~spanning].mean()))
    print("rows across two tile rows       %9d   %.2f fills a row" % (spanning.sum(), rows[spanning].mean()))
    print("cycles a fill                   %9.2f" % (s.locator_busy / fills))
    print("locator busy                    %9.3f" % (s.locator_busy / frame_cycles))
    print("steps a sample, frame fills     %9.4f" % (s.fill_steps / (64.0 * fills)))
    print("steps a sample, whole grid      %9.4f" % timing.steps.mean())
    print("steps a sample, maximum         %9d" % timing.steps.max())
    if frame_cycles > 2300000:
        print("frame_cycles exceeds 2,300,000")
    return 0


if __name__ == "__main__":
    sys.exit(main())
