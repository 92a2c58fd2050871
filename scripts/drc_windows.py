#!/usr/bin/env python3
# DRC window coverage

import argparse
import glob
import os
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")

    # Describe the window by each layer's shape count and extent, which differ between any
    # two windows, since every window takes the shapes that touch its own 10 um square
    parts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = tops[0].shapes(index)
        parts.append((info.layer, info.datatype, shapes.size(), str(tops[0].dbbox(index))))
    if not parts:
        sys.exit(f"drc_windows: {path} holds no shapes")
    return tuple(sorted(parts))


def main():
    parser = argparse.ArgumentParser(description="Count the distinct DRC windows that sign-off runs drew.")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--total", type=int, default=1080, help="windows on the die")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {folder}")
        drawn = {signature(path) for path in files}
        if len(drawn) != len(files):
            print(f"drc_windows: {folder}: {len(files) - len(drawn)} windows alike in content, counted once")
        new = len(drawn - union)
        union |= drawn
        print(f"drc_windows: {folder}: {len(files)} windows, {new} new, {len(union)} so far")

    share = 100.0 * len(union) / args.total
    print(f"drc_windows: {len(union)} distinct of {args.total} windows drawn ({share:.1f}%)")


if __name__ == "__main__":
    main()
