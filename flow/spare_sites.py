#!/usr/bin/env python3
# Spare cluster sites

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description="Choose cluster centres that cover every logic cell.")
    parser.add_argument("--cells", required=True, help="file of logic cell centres, x y in um a line")
    parser.add_argument("--count", type=int, required=True, help="clusters wanted")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a cell from its cluster")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--blocked", help="file of boxes, x0 y0 x1 y1 in um a line, where no cluster may stand")
    parser.add_argument("--grow", action="store_true", help="take more clusters than --count if the reach needs them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = np.loadtxt(args.cells, ndmin=2)
    if points.shape[0] == 0:
        sys.exit("spare_sites: no logic cells")

    # Bin the cells; each bin stands at the mean of its cells, on placed logic
    keys = np.floor(points / args.bin).astype(np.int64)
    unique, inverse, weight = np.unique(keys, axis=0, return_inverse=True, return_counts=True)
    inverse = inverse.reshape(-1)
    centres = np.zeros((len(unique), 2))
    np.add.at(centres, inverse, points)
    centres /= weight[:, None]
    print(f"spare_sites: {points.shape[0]} cells in {len(unique)} bins of {args.bin} um")

    # Clusters stand only at bins off the blocked boxes, and cover those bins;
    # a cell that global placement left on a macro is legalized off it later
    allowed = np.ones(len(centres), dtype=bool)
    if args.blocked:
        boxes = np.loadtxt(args.blocked, ndmin=2)
        for x0, y0, x1, y1 in boxes:
            allowed &= ~((centres[:, 0] > x0) & (centres[:, 0] < x1) & (centres[:, 1] > y0) & (centres[:, 1] < y1))
    print(f"spare_sites: {int(allowed.sum())} bins may hold a cluster")

    # Cover every bin within the reach, most cells first
    distance = np.sqrt(((centres[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    covers = (distance <= args.reach) & allowed[:, None]
    uncovered = allowed.copy()
    chosen = []
    while uncovered.any():
        gain = (covers & uncovered[None, :]).astype(np.int64) @ weight
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit("spare_sites: some cells lie beyond the reach of every bin that may hold a cluster")
        chosen.append(best)
        uncovered &= ~covers[best]
    print(f"spare_sites: {len(chosen)} clusters cover every cell within {args.reach} um")
    if len(chosen) > args.count and not args.grow:
        sys.exit(f"spare_sites: {args.count} clusters cannot cover every cell, {len(chosen)} needed")

    # Add clusters where cells lie farthest from one, weighted by their count
    nearest = np.where(allowed, distance[:, chosen].min(axis=1), 0.0)
    while len(chosen) < args.count:
        best = int(np.argmax(np.where(allowed, weight * nearest, -1.0)))
        chosen.append(best)
        nearest = np.minimum(nearest, np.where(allowed, distance[:, best], 0.0))
    print(f"spare_sites: {len(chosen)} clusters, farthest cell bin {nearest.max():.1f} um from one")

    with open(args.out, "w") as stream:
        for index in chosen:
            stream.write(f"{centres[index, 0]:.3f} {centres[index, 1]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
