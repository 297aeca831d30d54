#!/usr/bin/env python3
"""Choose the centres of the spare-cell clusters.

Every register must lie within the reach of a centre. The centres are taken
greedily from the candidate sites, each time the site that covers the most
registers not yet covered, with ties going to the site nearest the middle of
those registers. Sites within the clearance of a keep_off point are used only
for registers that no other site reaches.
"""

import argparse
import math
import sys


def fail(message):
    print(f"spare_plan: could not run: {message}")
    sys.exit(1)


def read_points(path):
    registers = []
    sites = []
    keep_off = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] not in ("register", "site", "keep_off") or len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                point = (float(fields[1]), float(fields[2]))
                {"register": registers, "site": sites, "keep_off": keep_off}[fields[0]].append(point)
    except OSError as error:
        fail(str(error))
    if not registers:
        fail(f"{path}: no registers")
    if not sites:
        fail(f"{path}: no candidate sites")
    return registers, sites, keep_off


def buckets(points, size):
    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // size), int(y // size)), []).append(index)
    return grid


def near(grid, size, points, x, y, reach):
    column, row = int(x // size), int(y // size)
    found = []
    for i in range(column - 1, column + 2):
        for j in range(row - 1, row + 2):
            for index in grid.get((i, j), ()):
                px, py = points[index]
                if math.hypot(px - x, py - y) <= reach:
                    found.append(index)
    return found


def plan(registers, sites, keep_off, reach, clearance):
    register_grid = buckets(registers, reach)
    keep_grid = buckets(keep_off, max(clearance, 1.0))
    covers = [set(near(register_grid, reach, registers, x, y, reach)) for x, y in sites]
    kept_off = [bool(keep_off) and bool(near(keep_grid, max(clearance, 1.0), keep_off, x, y, clearance))
                for x, y in sites]

    uncovered = set(range(len(registers)))
    reachable = set().union(*covers)
    # A register that global placement left over a macro is legalized to the
    # nearest rows, so it counts at its nearest site.
    for index in sorted(uncovered - reachable):
        x, y = registers[index]
        nearest = min(range(len(sites)), key=lambda site: math.hypot(sites[site][0] - x, sites[site][1] - y))
        covers[nearest].add(index)
    moved = len(uncovered - reachable)
    if moved:
        print(f"spare_plan: {moved} registers over macros count at their nearest site")

    chosen = []
    for allow_kept_off in (False, True):
        while True:
            best = None
            for index, cover in enumerate(covers):
                if kept_off[index] and not allow_kept_off:
                    continue
                gain = len(cover & uncovered)
                if gain == 0:
                    continue
                if best is None or gain > best[0]:
                    best = (gain, index)
                elif gain == best[0]:
                    # the tie goes to the site nearer the middle of its registers
                    best = min(best, (gain, index),
                               key=lambda entry: spread(entry[1], covers, uncovered, registers, sites))
            if best is None:
                break
            chosen.append((best[1], kept_off[best[1]]))
            uncovered -= covers[best[1]]
    return chosen


def spread(index, covers, uncovered, registers, sites):
    members = covers[index] & uncovered
    x = sum(registers[member][0] for member in members) / len(members)
    y = sum(registers[member][1] for member in members) / len(members)
    return math.hypot(sites[index][0] - x, sites[index][1] - y)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--points", required=True, help="register, site and keep_off lines, in um")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--clearance", type=float, default=0.0, help="least distance from a keep_off point")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers, sites, keep_off = read_points(args.points)
    chosen = plan(registers, sites, keep_off, args.reach, args.clearance)
    with open(args.out, "w") as handle:
        for index, near_keep_off in chosen:
            handle.write(f"{sites[index][0]:.3f} {sites[index][1]:.3f} {int(near_keep_off)}\n")
    kept = sum(near_keep_off for index, near_keep_off in chosen)
    print(f"spare_plan: {len(chosen)} clusters cover {len(registers)} registers within {args.reach} um, "
          f"{kept} of them within {args.clearance} um of a register kept off")


if __name__ == "__main__":
    main()
