#!/usr/bin/env python3
import argparse
import sys


def read_boxes(path):
    boxes = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare_sites: cannot read '{line.strip()}' in {path}")
            boxes.append(tuple(float(field) for field in fields))
    return boxes


def read_points(path):
    points = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare_sites: cannot read '{line.strip()}' in {path}")
            points.append((float(fields[0]), float(fields[1])))
    return points


# Global placement leaves some cells over a macro or partition, where legalization will move them
# to the nearest edge, so they are counted at that edge.
def outside(x, y, obstacles, core):
    x0, y0, x1, y1 = core
    for a, b, c, d in obstacles:
        if a < x < c and b < y < d:
            edges = [(px, py) for px, py in ((a, y), (c, y), (x, b), (x, d)) if x0 <= px <= x1 and y0 <= py <= y1]
            x, y = min(edges, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
    return x, y


# GREEDY COVER
# A Manhattan circle is a square in u = x + y, v = x - y, so the uncovered targets within reach of
# a candidate are counted from a prefix sum over a 1 um grid of (u, v). Candidates are the points of
# a 1 um grid inside the core and clear of every obstacle (macros and partitions with their halos,
# placement blockages), each grown by a margin for the cluster's own size. The grid rounds u and v to
# 1 um, so the reach used is one micron short of the radius asked for.
def choose_sites(targets, radius, core, obstacles, margin, existing):
    reach = int(radius) - 1
    targets = [outside(x, y, obstacles, core) for x, y in targets]
    cells = [(round(x + y), round(x - y)) for x, y in targets]
    served = {index for index, (u, v) in enumerate(cells)
              if any(abs(u - (x + y)) <= reach and abs(v - (x - y)) <= reach for x, y in existing)}
    x0, y0, x1, y1 = core

    def legal(x, y):
        if not (x0 + margin <= x <= x1 - margin and y0 + margin <= y <= y1 - margin):
            return False
        return not any(a - margin <= x <= c + margin and b - margin <= y <= d + margin for a, b, c, d in obstacles)

    candidates = []
    for x in range(int(x0) + 1, int(x1)):
        for y in range(int(y0) + 1, int(y1)):
            if legal(x, y):
                candidates.append((x + y, x - y))
    if not candidates:
        sys.exit("spare_sites: no legal candidate in the core")
    points = cells + candidates
    u_min = min(u for u, _ in points) - reach - 1
    v_min = min(v for _, v in points) - reach - 1
    width = max(u for u, _ in points) - u_min + reach + 2
    height = max(v for _, v in points) - v_min + reach + 2
    candidate_set = set(candidates)

    def prefix(points_to_count):
        grid = [[0] * (height + 1) for _ in range(width + 1)]
        for u, v in points_to_count:
            grid[u - u_min + 1][v - v_min + 1] += 1
        for i in range(1, width + 1):
            row, above = grid[i], grid[i - 1]
            running = 0
            for j in range(1, height + 1):
                running += row[j]
                row[j] = running + above[j]
        return grid

    def count(grid, u, v):
        u0, u1 = u - u_min - reach, u - u_min + reach + 1
        v0, v1 = v - v_min - reach, v - v_min + reach + 1
        return grid[u1][v1] - grid[u0][v1] - grid[u1][v0] + grid[u0][v0]

    # Two orders: the site that covers most, and the site that covers most among those that reach
    # the target with the fewest candidates in reach. The second ends with fewer stragglers, but
    # neither always wins, so the shorter list is kept.
    reachable = prefix(candidates)
    choice = [count(reachable, u, v) for u, v in cells]
    stray = next((index for index in range(len(cells)) if index not in served and choice[index] == 0), None)
    if stray is not None:
        sys.exit(f"spare_sites: no legal candidate reaches the cell at {targets[stray]}")
    results = []
    for constrained in (False, True):
        uncovered = set(range(len(targets))) - served
        sites = []
        while uncovered:
            grid = prefix(cells[index] for index in uncovered)
            if constrained:
                hardest = min(uncovered, key=lambda index: (choice[index], cells[index]))
                hu, hv = cells[hardest]
                pool = [(u, v) for u in range(hu - reach, hu + reach + 1) for v in range(hv - reach, hv + reach + 1)
                        if (u, v) in candidate_set]
            else:
                pool = candidates
            u, v = max(pool, key=lambda cell: (count(grid, *cell), -cell[0], -cell[1]))
            taken = {index for index in uncovered if abs(cells[index][0] - u) <= reach and abs(cells[index][1] - v) <= reach}
            uncovered -= taken
            sites.append(((u + v) / 2, (u - v) / 2, len(taken)))
        results.append(sites)
    return min(results, key=len)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True, help="one 'x y' line in microns per cell")
    parser.add_argument("--existing", required=True, help="one 'x y' line in microns per complete cluster placed")
    parser.add_argument("--radius", type=float, required=True, help="Manhattan reach in microns")
    parser.add_argument("--core", type=float, nargs=4, required=True, help="x0 y0 x1 y1 in microns")
    parser.add_argument("--obstacles", required=True, help="one 'x0 y0 x1 y1' line in microns per obstacle")
    parser.add_argument("--margin", type=float, default=2.0, help="clearance of a site from obstacles, microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    targets = read_points(args.targets)
    if not targets:
        sys.exit(f"spare_sites: no targets in {args.targets}")
    existing = read_points(args.existing)
    sites = choose_sites(targets, args.radius, args.core, read_boxes(args.obstacles), args.margin, existing)
    with open(args.out, "w") as out:
        for x, y, count in sites:
            out.write(f"{x:.3f} {y:.3f} {count}\n")
    print(f"spare sites: {len(sites)} new for {sum(count for _, _, count in sites)} cells within {args.radius:g} um, "
          f"{len(existing)} clusters in place")


if __name__ == "__main__":
    main()
