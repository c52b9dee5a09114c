#!/usr/bin/env python3
"""Track use of the global routes, from the flow's route.guide after global routing.

Each guide box on Metal2 to Metal5 that spans two or more routing cells is a wire segment and takes one
track in every cell that it crosses. A cell's use is its segments over the layer's tracks across it
(7.2 um cells; 0.48 um pitch on the vertical layers Metal2 and Metal4, 0.42 um on Metal3 and Metal5).
Vias and pin boxes of a single cell are not counted, nor the layer adjustments of the router.

Prints, for each region, each layer's mean use and the share of cells over 80% of their tracks, and
with --columns the share over 80% in 70 um columns of a band of rows. Global routing's overflow
figure was 0 on the guided chip G13 and on run 9 alike; these shares told them apart (runs/guide_13.rst).

Usage: route_usage.py GUIDE [--region NAME X0 X1 Y0 Y1]... [--columns Y0 Y1]
Coordinates in um. Without --region, the core and the central column between the bank columns.
"""
import argparse
import collections
import sys

CELL = 7200  # database units (nm) of one routing cell
TRACKS = {"Metal2": 15, "Metal3": 17, "Metal4": 15, "Metal5": 17}
CORE = (355, 3345, 355, 2153)
REGIONS = [("core", *CORE), ("central column", 1160, 2540, 355, 2153)]


def load(path):
    use = collections.Counter()
    boxes = 0
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in TRACKS:
                continue
            x1, y1, x2, y2 = (int(v) for v in fields[:4])
            boxes += 1
            nx, ny = (x2 - x1) // CELL, (y2 - y1) // CELL
            if nx <= 1 and ny <= 1:
                continue
            gx, gy = x1 // CELL, y1 // CELL
            if nx >= ny:
                for i in range(nx):
                    use[(fields[4], gx + i, gy)] += 1
            else:
                for j in range(ny):
                    use[(fields[4], gx, gy + j)] += 1
    if not boxes:
        sys.exit(f"route_usage: no guide box on Metal2 to Metal5 in {path}")
    return use


def cells(use, layer, x0, x1, y0, y1):
    return [use.get((layer, gx, gy), 0) / TRACKS[layer]
            for gx in range(int(x0 * 1000) // CELL, int(x1 * 1000) // CELL)
            for gy in range(int(y0 * 1000) // CELL, int(y1 * 1000) // CELL)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "X1", "Y0", "Y1"))
    parser.add_argument("--columns", nargs=2, type=float, metavar=("Y0", "Y1"))
    args = parser.parse_args()
    use = load(args.guide)
    regions = [(r[0], *map(float, r[1:])) for r in args.region] if args.region else REGIONS
    for name, x0, x1, y0, y1 in regions:
        if x1 <= x0 or y1 <= y0:
            sys.exit(f"route_usage: empty region {name}")
        print(f"{name} (x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um)")
        for layer in TRACKS:
            vals = cells(use, layer, x0, x1, y0, y1)
            over = 100 * sum(v > 0.8 for v in vals) / len(vals)
            print(f"  {layer}: mean use {sum(vals) / len(vals):.2f}, cells over 80% {over:.1f}%")
    if args.columns:
        y0, y1 = args.columns
        for layer in ("Metal3", "Metal4"):
            row = []
            for x in range(CORE[0], CORE[1], 70):
                vals = cells(use, layer, x, x + 70, y0, y1)
                row.append(f"{x}:{100 * sum(v > 0.8 for v in vals) / len(vals):.0f}")
            print(f"columns y {y0:g} to {y1:g}, {layer}, % over 80%: " + " ".join(row))


if __name__ == "__main__":
    main()
