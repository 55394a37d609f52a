#!/usr/bin/env python3
# ======================================================================
# spare_sites.py
# Spare island sites within reach of every row site
# ======================================================================
"""Usage: spare_sites.py SITES CELLS ISLANDS WINDOW DENSITY WIDTH HEIGHT

SITES holds one free site a line (band, corner x and y, middle x and y, database units), CELLS one
point to reach a line (x and y, reach, area): a placed cell's middle with its area, or a row site or a
pin with none. A site whose square of side WINDOW around its middle holds more than the share DENSITY
of cell area is crowded, and is taken only in a second round for the points that no other site
reaches. The points are gathered in square bins, each bin taking the shortest reach of its points and
the box around them, whose every corner is counted. A bin that at most three sites reach takes the
best of them first; the other sites are then chosen greedily, each the one that
brings the most bins still out of reach within reach of its middle, Manhattan; a chosen site whose bins
the others all reach is then dropped, and two chosen sites whose bins one uncrowded site can take over
alone are replaced by it. No two chosen sites are closer than an island's WIDTH and HEIGHT, so that
the islands never overlap. ISLANDS gets the chosen sites (band, corner x and y) in the order chosen. A
bin that no site reaches ends the script with an error."""

import sys

import numpy as np

BIN = 20000  # 20 um in database units
CHUNK = 256
RARE = 3    # sites at most that reach a bin taken first


def drop_redundant(covers, chosen):
    """Drops each chosen site whose bins the others all reach as well, the earliest chosen last."""
    chosen = list(chosen)
    counts = covers[chosen].sum(axis=0)
    for index in list(reversed(chosen)):
        if (counts[covers[index]] > 1).all():
            chosen.remove(index)
            counts -= covers[index]
    return chosen


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    window, density_max = int(sys.argv[4]), float(sys.argv[5])
    footprint = np.array([int(sys.argv[6]), int(sys.argv[7])], dtype=np.int64)
    sites = [line.split() for line in open(sys.argv[1]) if line.strip()]
    if not sites:
        sys.exit("spare sites: no free site")
    corners = np.array([[int(s[1]), int(s[2])] for s in sites], dtype=np.int64)
    middles = np.array([[int(s[3]), int(s[4])] for s in sites], dtype=np.int64)

    def overlapping(index):
        return (np.abs(corners - corners[index]) < footprint).all(axis=1)

    cells = np.loadtxt(sys.argv[2], dtype=np.int64, ndmin=2)

    # Cell area around each site's middle, from a grid of the window's quarters
    cell = window // 4
    origin = cells[:, :2].min(axis=0) - window
    shape = tuple((cells[:, :2].max(axis=0) - origin) // cell + 8)
    area = np.zeros(shape, dtype=np.float64)
    np.add.at(area, tuple(((cells[:, :2] - origin) // cell).T), cells[:, 3].astype(np.float64))
    total = np.zeros((shape[0] + 1, shape[1] + 1))
    total[1:, 1:] = area.cumsum(axis=0).cumsum(axis=1)
    lows = np.clip((middles - window // 2 - origin) // cell, 0, np.array(shape) - 1)
    highs = np.clip(lows + 4, 0, np.array(shape))
    held = (total[highs[:, 0], highs[:, 1]] - total[lows[:, 0], highs[:, 1]]
            - total[highs[:, 0], lows[:, 1]] + total[lows[:, 0], lows[:, 1]])
    crowded = held / float(window) ** 2 > density_max

    bins = {}
    for x, y, reach, _ in cells:
        key = (x // BIN, y // BIN)
        if key in bins:
            box = bins[key]
            bins[key] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y), min(box[4], reach)]
        else:
            bins[key] = [x, y, x, y, reach]
    keys = np.array(list(bins.keys()), dtype=np.int64)
    boxes = np.array(list(bins.values()), dtype=np.int64)
    low = boxes[:, 0:2]
    high = boxes[:, 2:4]
    reach = boxes[:, 4]

    # A site reaches a bin when it reaches the farthest corner of the box around the bin's cells
    covers = np.zeros((len(middles), len(keys)), dtype=bool)
    for start in range(0, len(middles), CHUNK):
        part = middles[start:start + CHUNK]
        dx = np.maximum(np.abs(part[:, None, 0] - low[None, :, 0]), np.abs(part[:, None, 0] - high[None, :, 0]))
        dy = np.maximum(np.abs(part[:, None, 1] - low[None, :, 1]), np.abs(part[:, None, 1] - high[None, :, 1]))
        covers[start:start + CHUNK] = (dx + dy) <= reach[None, :]

    unreached = ~covers.any(axis=0)
    if unreached.any():
        corners = ", ".join("(%.0f, %.0f) um" % (k[0] * BIN / 1000, k[1] * BIN / 1000) for k in keys[unreached][:5])
        sys.exit("spare sites: %d bins of points out of every site's reach, such as %s" % (unreached.sum(), corners))

    # Each site's gain is the count of open bins that it reaches, lowered as bins close
    open_bins = np.ones(len(keys), dtype=bool)
    gains = covers.sum(axis=1, dtype=np.int64)
    taken = np.zeros(len(middles), dtype=bool)
    chosen = []

    # Bins that few sites reach, such as the rows beside the inner tiers' middle, take a site first, since
    # an island chosen nearby for its gain could cover those few sites and leave the bin out of reach
    coverers = covers.sum(axis=0, dtype=np.int64)
    for rare in np.argsort(coverers, kind="stable"):
        if coverers[rare] > RARE:
            break
        if not open_bins[rare]:
            continue
        candidates = np.flatnonzero(covers[:, rare] & ~taken)
        if not len(candidates):
            continue
        best = int(candidates[np.argmax(gains[candidates])])
        chosen.append(best)
        taken |= overlapping(best)
        closed = covers[best] & open_bins
        gains -= covers[:, closed].sum(axis=1, dtype=np.int64)
        open_bins &= ~closed

    for allowed in (~crowded, np.ones(len(middles), dtype=bool)):
        while open_bins.any():
            best = int(np.argmax(np.where(allowed & ~taken, gains, 0)))
            if not allowed[best] or taken[best] or gains[best] == 0:
                break
            chosen.append(best)
            taken |= overlapping(best)
            closed = covers[best] & open_bins
            gains -= covers[:, closed].sum(axis=1, dtype=np.int64)
            open_bins &= ~closed
    if open_bins.any():
        left = ", ".join("(%.0f, %.0f) um" % (k[0] * BIN / 1000, k[1] * BIN / 1000) for k in keys[open_bins][:5])
        sys.exit("spare sites: %d bins of points are reached by no site clear of the chosen islands, such as %s"
                 % (open_bins.sum(), left))

    chosen = drop_redundant(covers, chosen)

    # Two chosen sites whose bins that no other chosen site reaches lie within one uncrowded site's reach
    # give way to that site, until no such pair is left
    pair_span = 2 * int(reach.max())
    changed = True
    while changed:
        changed = False
        first = 0
        while first < len(chosen):
            second = first + 1
            while second < len(chosen):
                a, b = chosen[first], chosen[second]
                if np.abs(middles[a] - middles[b]).sum() <= pair_span:
                    others = covers[chosen].sum(axis=0, dtype=np.int64) - covers[a] - covers[b]
                    alone = (covers[a] | covers[b]) & (others == 0)
                    fits = covers[:, alone].all(axis=1) & ~crowded
                    if fits.any():
                        for other in chosen:
                            if other not in (a, b):
                                fits &= ~overlapping(other)
                    if fits.any():
                        candidates = np.nonzero(fits)[0]
                        best = int(candidates[np.argmax(covers[candidates].sum(axis=1))])
                        chosen = drop_redundant(covers, [c for c in chosen if c not in (a, b)] + [best])
                        changed = True
                        continue
                second += 1
            first += 1

    with open(sys.argv[3], "w") as output:
        for index in chosen:
            band, x, y = sites[index][:3]
            output.write("%s %s %s\n" % (band, x, y))
    bands = [sites[index][0] for index in chosen]
    print("spare sites: %d chosen of %d (%d crowded, %d of them chosen) for %d points in %d bins (%s)" % (
        len(chosen), len(sites), crowded.sum(), crowded[chosen].sum(), len(cells), len(keys),
        ", ".join("%s %d" % (band, bands.count(band)) for band in sorted(set(bands)))))


if __name__ == "__main__":
    main()
