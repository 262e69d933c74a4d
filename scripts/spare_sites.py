#!/usr/bin/env python3
"""Spare-island sites over the placed logic of scid."""

import argparse
import sys


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare_sites: cannot parse '{line.strip()}' in {path}")
            points.append((float(fields[0]), float(fields[1])))
    return points


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare_sites: cannot parse '{line.strip()}' in {path}")
            boxes.append(tuple(float(field) for field in fields))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="centres of the function's cells, x y in um a line")
    parser.add_argument("--blocked", required=True, help="boxes where no island may stand, x0 y0 x1 y1 in um a line")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--reach", required=True, type=float, help="largest x plus y distance from a cell to its island")
    parser.add_argument("--pitch", required=True, type=float, help="pitch of the candidate sites")
    parser.add_argument("--bin", type=float, default=2.0, help="size of the bins that group the cells")
    args = parser.parse_args()

    cells = read_points(args.cells)
    blocked = read_boxes(args.blocked)
    if not cells:
        sys.exit("spare_sites: no cells to cover")
    x0, y0, x1, y1 = args.core

    # Group the cells into bins
    weights = {}
    for x, y in cells:
        key = (int((x - x0) // args.bin), int((y - y0) // args.bin))
        weights[key] = weights.get(key, 0) + 1

    def bin_centre(key):
        return (x0 + (key[0] + 0.5) * args.bin, y0 + (key[1] + 0.5) * args.bin)

    # List the candidate sites outside the blocked boxes
    candidates = []
    y = y0 + args.pitch / 2
    while y < y1:
        x = x0 + args.pitch / 2
        while x < x1:
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked):
                candidates.append((x, y))
            x += args.pitch
        y += args.pitch

    # Note the bins that each candidate reaches
    # A bin counts as reached when its far corner is within reach, so every
    # cell in it is.
    centres = {key: bin_centre(key) for key in weights}
    reach = {}
    for index, (cx, cy) in enumerate(candidates):
        reach[index] = [key for key, (bx, by) in centres.items() if abs(bx - cx) + abs(by - cy) + args.bin <= args.reach]

    # Cover the bins greedily, the candidate that reaches most cells first
    uncovered = set(weights)
    sites = []
    while uncovered:
        best = max(range(len(candidates)),
                   key=lambda index: (sum(weights[key] for key in reach[index] if key in uncovered), -index))
        gained = [key for key in reach[best] if key in uncovered]
        if not gained:
            left = sum(weights[key] for key in uncovered)
            sys.exit(f"spare_sites: {left} cells lie out of reach of every candidate site")
        uncovered.difference_update(gained)
        sites.append(candidates[best])
        print(f"spare_sites: site {len(sites) - 1} at {candidates[best][0]:.1f} {candidates[best][1]:.1f} um covers "
              f"{sum(weights[key] for key in gained)} cells", file=sys.stderr)

    # Drop the sites whose cells the others reach too, last found first
    chosen = [candidates.index(site) for site in sites]
    for index in reversed(list(chosen)):
        others = set()
        for other in chosen:
            if other != index:
                others.update(reach[other])
        if set(reach[index]) & set(weights) <= others:
            chosen.remove(index)
            print(f"spare_sites: site at {candidates[index][0]:.1f} {candidates[index][1]:.1f} um dropped, "
                  "the others reach its cells", file=sys.stderr)

    for index in chosen:
        print(f"{candidates[index][0]:.3f} {candidates[index][1]:.3f}")


if __name__ == "__main__":
    main()
