#!/usr/bin/env python3
"""Spare cluster sites from the functional cells' positions.

Reads lines "x y region area" (um, um2), writes lines "x y region flop". A greedy cover picks sites until
every cell lies within the reach of one (Manhattan distance), then each region gets its share of sites,
and a second cover at the flip-flop reach picks the sites that also hold a flip-flop.
"""

import argparse
import collections
import heapq
import math

BIN = 5.0
SITE_BIN = 20.0
FAVOUR = 0.75


def read_cells(path):
    cells = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
            cells.append((float(words[0]), float(words[1]), words[2], float(words[3])))
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells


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
    heap = [(-worth[index] * sum(weights[i] for i in members if i not in covered), index)
            for index, members in enumerate(sets)]
    heapq.heapify(heap)
    while len(covered) < len(points) and heap:
        _, index = heapq.heappop(heap)
        gain = worth[index] * sum(weights[i] for i in sets[index] if i not in covered)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("sites")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--flop-reach", type=float, required=True)
    parser.add_argument("--cells-per-cluster", type=int, required=True)
    parser.add_argument("--max-density", type=float, required=True)
    options = parser.parse_args()
    cells = read_cells(options.cells)

    # Candidate sites: the centre of the cells in each 20 um bin, in that bin's most common region. A
    # cluster adds 120 to 170 um2 to a bin of 400 um2, so the cover first takes bins with room for it, to
    # keep the clusters from pushing apart the densest logic.
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[(int(cell[0] // SITE_BIN), int(cell[1] // SITE_BIN))].append(cell)
    candidates = []
    roomy = []
    for members in groups.values():
        x = sum(m[0] for m in members) / len(members)
        y = sum(m[1] for m in members) / len(members)
        region = collections.Counter(m[2] for m in members).most_common(1)[0][0]
        candidates.append((x, y, region, len(members)))
        if sum(m[3] for m in members) <= options.max_density * SITE_BIN * SITE_BIN:
            roomy.append(candidates[-1])

    # Logic cover over 5 um bins, then over the cells that the binning left out of reach
    bins = collections.defaultdict(list)
    for cell in cells:
        bins[(int(cell[0] // BIN), int(cell[1] // BIN))].append(cell)
    points = [(sum(m[0] for m in v) / len(v), sum(m[1] for m in v) / len(v)) for v in bins.values()]
    weights = [len(v) for v in bins.values()]
    sites = cover(points, weights, candidates, options.reach, [], favoured=roomy)
    roomy_sites = sum(site in roomy for site in sites)
    site_grid = Grid(options.reach)
    for site in sites:
        site_grid.add(site)
    missed = [cell for cell in cells if site_grid.nearest(cell, options.reach) > options.reach]
    if missed:
        sites = cover(missed, [1] * len(missed), candidates, options.reach, sites)
    print(f"cover at {options.reach:.0f} um: {len(sites)} sites, {roomy_sites} of them in bins of at most "
          f"{options.max_density:.0%} cell area")

    # Share of each region: one site for every cells_per_cluster functional cells. Extra sites go to the
    # region's fullest candidate bins that lie at least half a reach from every site.
    region_cells = collections.Counter(cell[2] for cell in cells)
    region_sites = collections.Counter(site[2] for site in sites)
    for region, count in sorted(region_cells.items()):
        wanted = math.ceil(count / options.cells_per_cluster)
        added = 0
        for candidate in sorted((c for c in candidates if c[2] == region), key=lambda c: -c[3]):
            if region_sites[region] >= wanted:
                break
            if min(distance(candidate, site) for site in sites) < options.reach / 2:
                continue
            sites.append(candidate)
            region_sites[region] += 1
            added += 1
        print(f"region {region}: {count} cells, {region_sites[region]} sites ({added} for its share, {wanted} wanted)")

    # Flip-flops: a cover of the cells at the flip-flop reach, from the sites already chosen
    flop_sites = cover(points, weights, sites, options.flop_reach, [])
    flop_grid = Grid(options.flop_reach)
    for site in flop_sites:
        flop_grid.add(site)
    missed = [cell for cell in cells if flop_grid.nearest(cell, options.flop_reach) > options.flop_reach]
    if missed:
        flop_sites = cover(missed, [1] * len(missed), sites, options.flop_reach, flop_sites)
    flop_set = set(flop_sites)
    print(f"cover at {options.flop_reach:.0f} um: {len(flop_set)} sites with a flip-flop")

    with open(options.sites, "w") as stream:
        for site in sites:
            stream.write(f"{site[0]:.2f} {site[1]:.2f} {site[2]} {int(site in flop_set)}\n")


if __name__ == "__main__":
    main()
