#!/usr/bin/env python3
# Which of the places where two layouts' masks differ the drawn DRC windows hold

import argparse
import glob
import os
import sys

import klayout.db as db

BOUNDARY = (100, 0)


def stop(message):
    print(f"drc_changes: FAIL: {message}")
    sys.exit(2)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Count the areas that a later layout adds to an earlier one's "
                                     "masks, and which of them the drawn DRC windows of sign-off runs hold.")
    parser.add_argument("--old", required=True, help="GDS of the earlier layout")
    parser.add_argument("--new", required=True, help="GDS of the later layout, which the runs checked")
    parser.add_argument("--layers", required=True, help="comma-separated GDS layers to compare, such as 19,21,20")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    numbers = [int(item) for item in args.layers.split(",")]

    # The areas that the later layout adds, each layer flattened and merged. Areas that it takes
    # away leave nothing for a rule to judge.
    old_layout, old_top = read(args.old)
    new_layout, new_top = read(args.new)
    added = {}
    for number in numbers:
        old_index = old_layout.find_layer(number, 0)
        new_index = new_layout.find_layer(number, 0)
        if old_index is None or new_index is None:
            stop(f"layer {number}/0 is missing in one of the layouts")
        old_region = db.Region(old_top.begin_shapes_rec(old_index))
        new_region = db.Region(new_top.begin_shapes_rec(new_index))
        added[number] = (new_region - old_region).merged()
        print(f"drc_changes: layer {number}/0: {added[number].count()} areas added")
    total = sum(region.count() for region in added.values())
    if total == 0:
        stop("the later layout adds nothing on the layers given")

    # A window holds the whole shapes that touch its square, so an added area that overlaps a
    # window's shapes on its layer was drawn with the shape that made it
    seen = {number: db.Region() for number in numbers}
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            stop(f"{folder} holds no windows")
        drawn = {number: db.Region() for number in numbers}
        for path in files:
            layout, top = read(path)
            for number in numbers:
                index = layout.find_layer(number, 0)
                if index is not None:
                    drawn[number].insert(db.Region(top.begin_shapes_rec(index)))
        hit = new = so_far = 0
        for number in numbers:
            inside = added[number].interacting(drawn[number] & added[number])
            hit += inside.count()
            new += (inside - seen[number]).count()
            seen[number] = (seen[number] + inside).merged()
            so_far += added[number].interacting(seen[number]).count()
        print(f"drc_changes: {folder}: {len(files)} windows hold {hit} of the {total} added areas, "
              f"{new} new, {so_far} so far")
    left = total - sum(added[number].interacting(seen[number]).count() for number in numbers)
    print(f"drc_changes: {left} of {total} added areas in no drawn window")
    for number in numbers:
        for polygon in (added[number] - added[number].interacting(seen[number])).each():
            box = polygon.bbox().to_dtype(new_layout.dbu)
            print(f"drc_changes: not drawn: layer {number}/0 at ({box.left:.3f}, {box.bottom:.3f})")


if __name__ == "__main__":
    main()
