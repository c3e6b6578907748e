#!/usr/bin/env python3
"""Spare cluster sites from the functional cells' positions.

Reads lines "x y area" (um, um2) of the cells, "x y" of the free row area and "left bottom right top" of
the hard placement blockages, and writes lines "x y flop". A greedy cover picks sites until every cell
and every point of the rows lies within the reach of one (Manhattan distance), and a second cover at the
flip-flop reach picks the sites that also hold a flip-flop. With --placed it reads the legalized spares
and writes sites only for the points that they leave beyond the limits.
"""

import argparse
import collections
import heapq
import math

BIN = 5.0
SITE_BIN = 20.0
FAVOUR = 0.75


def read_points(path, fields):
    points = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != fields:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
            points.append(tuple(float(word) for word in words))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def total(values):
    """Sum in order, one addition at a time. Python's own sum() of floats rounds differently from 3.12
    on, which moved cluster sites between machines."""
    result = 0
    for value in values:
        result += value
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    """Points in square bins, for searches within a reach."""

    def __init__(self, size):
        self.size = size
        self.bins = collections.defaultdict(list)

    def add(self, point):
        self.bins[(int(point[0] // self.size), int(point[1] // self.size))].append(point)

    def within(self, point, reach):
        span = int(math.ceil(reach / self.size))
        column, row = int(point[0] // self.size), int(point[1] // self.size)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for other in self.bins.get((i, j), ()):
                    if distance(point, other) <= reach:
                        yield other

    def nearest(self, point, reach):
        return min((distance(point, other) for other in self.within(point, reach)), default=math.inf)


def cover(points, weights, candidates, reach, chosen, favoured=()):
    """Greedy cover: adds candidates to chosen until every point is within reach of one. A candidate that
    is not favoured counts its gain at FAVOUR of its worth."""
    point_grid = Grid(reach / 2)
    for index, point in enumerate(points):
        point_grid.add((point[0], point[1], index))
    covered = set()
    for site in chosen:
        covered.update(p[2] for p in point_grid.within(site, reach))
    sets = []
    for candidate in candidates:
        sets.append([p[2] for p in point_grid.within(candidate, reach)])
    favoured = set(favoured)
    worth = [1.0 if not favoured or candidate in favoured else FAVOUR for candidate in candidates]
    heap = [(-worth[index] * total(weights[i] for i in members if i not in covered), index)
            for index, members in enumerate(sets)]
    heapq.heapify(heap)
    while len(covered) < len(points) and heap:
        _, index = heapq.heappop(heap)
        gain = worth[index] * total(weights[i] for i in sets[index] if i not in covered)
        if gain == 0:
            continue
        if heap and -heap[0][0] > gain:
            heapq.heappush(heap, (-gain, index))
            continue
        chosen.append(candidates[index])
        covered.update(sets[index])
    if len(covered) < len(points):
        raise SystemExit(f"{len(points) - len(covered)} points out of reach of every candidate")
    return chosen


def more_sites(options, cells, rows, candidates, roomy):
    """Sites for the points that the placed spares leave beyond a limit, each cluster within a margin of
    25 um of its points for its own legalization."""
    kinds = collections.defaultdict(lambda: Grid(50.0))
    with open(options.placed) as stream:
        for line in stream:
            x, y, kind = line.split()
            kind = kind.rstrip("0123456789")
            if kind not in ("diode", "tie"):
                kinds[kind].add((float(x), float(y)))
    logic_limit, flop_limit = options.limits
    missed = []
    flop_missed = set()
    for point in cells + rows:
        for kind, grid in kinds.items():
            limit = flop_limit if kind == "flop" else logic_limit
            if grid.nearest(point, limit) > limit:
                missed.append(point)
                if kind == "flop":
                    flop_missed.add(len(missed) - 1)
                break
    sites = []
    if missed:
        sites = cover(missed, [1] * len(missed), candidates, logic_limit - 25.0, [], favoured=roomy)
    flops = set()
    if flop_missed:
        flop_points = [missed[i] for i in sorted(flop_missed)]
        flops = set(cover(flop_points, [1] * len(flop_points), sites, flop_limit - 25.0, []))
    print(f"placed spares: {len(missed)} points beyond the limits, {len(sites)} more sites, {len(flops)} with a flip-flop")
    with open(options.sites, "w") as stream:
        for site in sites:
            stream.write(f"{site[0]:.2f} {site[1]:.2f} {int(site in flops)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("rows")
    parser.add_argument("blockages")
    parser.add_argument("sites")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--flop-reach", type=float, required=True)
    parser.add_argument("--max-density", type=float, required=True)
    parser.add_argument("--placed", help="placed spares (x y kind): write sites only for points beyond the limits")
    parser.add_argument("--limits", type=float, nargs=2, help="logic and flip-flop limits for --placed")
    options = parser.parse_args()
    cells = read_points(options.cells, 3)
    # Points of the free row area, so that the cells of the clock tree and of repair, placed later and
    # anywhere, also find spares. They weigh a fifth of a cell in the cover.
    rows = read_points(options.rows, 2)

    # Candidate sites: the centre of the cells in each 20 um bin. A
    # cluster adds 120 to 170 um2 to a bin of 400 um2, so the cover first takes bins with room for it, to
    # keep the clusters from pushing apart the densest logic.
    blockages = [tuple(float(word) for word in line.split()) for line in open(options.blockages) if line.strip()]
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[(int(cell[0] // SITE_BIN), int(cell[1] // SITE_BIN))].append(cell)
    candidates = []
    roomy = []
    for members in groups.values():
        x = total(m[0] for m in members) / len(members)
        y = total(m[1] for m in members) / len(members)
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in blockages):
            continue
        candidates.append((x, y, len(members)))
        if total(m[2] for m in members) <= options.max_density * SITE_BIN * SITE_BIN:
            roomy.append(candidates[-1])

    # Row points that no cell bin reaches, such as the gap between two back-to-back macro rows, are
    # candidates themselves
    reachable = Grid(options.reach)
    for candidate in candidates:
        reachable.add(candidate)
    for point in rows:
        if reachable.nearest(point, options.reach) > options.reach:
            candidates.append((point[0], point[1], 0))
            roomy.append(candidates[-1])
            reachable.add(candidates[-1])

    if options.placed:
        more_sites(options, cells, rows, candidates, roomy)
        return

    # Logic cover over 5 um bins, then over the cells that the binning left out of reach
    bins = collections.defaultdict(list)
    for cell in cells:
        bins[(int(cell[0] // BIN), int(cell[1] // BIN))].append(cell)
    points = [(total(m[0] for m in v) / len(v), total(m[1] for m in v) / len(v)) for v in bins.values()] + rows
    weights = [len(v) for v in bins.values()] + [0.2] * len(rows)
    sites = cover(points, weights, candidates, options.reach, [], favoured=roomy)
    roomy_sites = sum(site in roomy for site in sites)
    site_grid = Grid(options.reach)
    for site in sites:
        site_grid.add(site)
    missed = [cell for cell in cells + rows if site_grid.nearest(cell, options.reach) > options.reach]
    if missed:
        sites = cover(missed, [1] * len(missed), candidates, options.reach, sites)
    print(f"cover at {options.reach:.0f} um: {len(sites)} sites, {roomy_sites} of them in bins of at most "
          f"{options.max_density:.0%} cell area")

    # Flip-flops: a cover of the cells at the flip-flop reach, from the sites already chosen
    flop_sites = cover(points, weights, sites, options.flop_reach, [])
    flop_grid = Grid(options.flop_reach)
    for site in flop_sites:
        flop_grid.add(site)
    missed = [cell for cell in cells + rows if flop_grid.nearest(cell, options.flop_reach) > options.flop_reach]
    if missed:
        flop_sites = cover(missed, [1] * len(missed), sites, options.flop_reach, flop_sites)
    flop_set = set(flop_sites)
    print(f"cover at {options.flop_reach:.0f} um: {len(flop_set)} sites with a flip-flop")

    with open(options.sites, "w") as stream:
        for site in sites:
            stream.write(f"{site[0]:.2f} {site[1]:.2f} {int(site in flop_set)}\n")


if __name__ == "__main__":
    main()
