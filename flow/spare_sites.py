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

    # Cover every bin within the reach, most cells first
    distance = np.sqrt(((centres[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    covers = distance <= args.reach
    uncovered = np.ones(len(centres), dtype=bool)
    chosen = []
    while uncovered.any():
        gain = (covers & uncovered[None, :]).astype(np.int64) @ weight
        best = int(np.argmax(gain))
        chosen.append(best)
        uncovered &= ~covers[best]
    print(f"spare_sites: {len(chosen)} clusters cover every cell within {args.reach} um")
    if len(chosen) > args.count and not args.grow:
        sys.exit(f"spare_sites: {args.count} clusters cannot cover every cell, {len(chosen)} needed")

    # Add clusters where cells lie farthest from one, weighted by their count
    nearest = distance[:, chosen].min(axis=1)
    while len(chosen) < args.count:
        best = int(np.argmax(weight * nearest))
        chosen.append(best)
        nearest = np.minimum(nearest, distance[:, best])
    print(f"spare_sites: {len(chosen)} clusters, farthest cell bin {nearest.max():.1f} um from one")

    with open(args.out, "w") as stream:
        for index in chosen:
            stream.write(f"{centres[index, 0]:.3f} {centres[index, 1]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
