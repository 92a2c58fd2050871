#!/usr/bin/env python3
# DRC window coverage of chosen cells

import argparse
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db

BOUNDARY = (100, 0)


def components(path):
    found = {}
    inside = False
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not found:
        sys.exit(f"drc_cells: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Count which cells the drawn DRC windows of sign-off runs hold.")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the runs checked")
    parser.add_argument("--before", help="an earlier layout: cells not in it count as new")
    parser.add_argument("--name", dest="names", action="append", default=[], help="name pattern of cells to follow, repeatable")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # Pick the cells: matching names, and cells new since the earlier layout
    cells = components(args.layout)
    old = components(args.before) if args.before else None
    targets = {}
    for name, (master, x, y) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.names):
            targets[(round(x, 3), round(y, 3))] = name
        elif old is not None and name not in old:
            targets[(round(x, 3), round(y, 3))] = name
    if not targets:
        sys.exit("drc_cells: no cell to follow")
    print(f"drc_cells: following {len(targets)} cells of {args.layout}")

    # Find each cell's boundary shape in the windows of each run
    seen = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc_cells: {folder} holds no windows")
        drawn = set()
        holding = 0
        for path in files:
            layout = db.Layout()
            layout.read(path)
            index = layout.find_layer(*BOUNDARY)
            if index is None:
                sys.exit(f"drc_cells: {path} has no cell boundaries")
            found = False
            for shape in layout.top_cells()[0].shapes(index).each():
                box = shape.dbbox()
                name = targets.get((round(box.left, 3), round(box.bottom, 3)))
                if name:
                    drawn.add(name)
                    found = True
            holding += found
        new = drawn - seen
        seen |= drawn
        print(f"drc_cells: {folder}: {len(files)} windows, {holding} hold followed cells, "
              f"{len(drawn)} cells drawn, {len(new)} new, {len(seen)} of {len(targets)} so far")
    left = sorted(set(targets.values()) - seen)
    print(f"drc_cells: {len(left)} followed cells in no drawn window" + (f": {' '.join(left[:20])}" if left else ""))
    if left:
        sys.exit(1)


if __name__ == "__main__":
    main()
