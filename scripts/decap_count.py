#!/usr/bin/env python3
# Decap and fill count of a layout

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DECAP = re.compile(r"^DECAPx")
FILL = re.compile(r"^(FILLER|TAPCELL)")


def fail(message):
    print(f"decap_count: FAIL: {message}")
    sys.exit(1)


def read_components(def_file):
    # Read every component as one statement, since a writer may break a statement over lines
    units = None
    declared = None
    components = {}
    statement = []
    inside = False
    try:
        handle = open(def_file)
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = whole_number(words[3], line, def_file)
                elif words[:1] == ["COMPONENTS"]:
                    declared = whole_number(words[1], line, def_file)
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                add_component(statement, components, def_file)
                statement = []
        else:
            fail(f"{def_file} has no complete COMPONENTS section")
    if units is None:
        fail(f"{def_file} gives no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        fail(f"{def_file} declares {declared} components and lists {len(components)}")
    return units, components


def whole_number(text, line, def_file):
    try:
        return int(text)
    except ValueError:
        fail(f"unparsed line in {def_file}: {line.strip()}")


def add_component(statement, components, def_file):
    text = " ".join(statement)
    if len(statement) < 4 or statement[0] != "-":
        fail(f"unparsed component in {def_file}: {text}")
    name, master = statement[1], statement[2]
    place = None
    for index, word in enumerate(statement[:-4]):
        if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
            place = (whole_number(statement[index + 2], text, def_file),
                     whole_number(statement[index + 3], text, def_file))
    if name in components:
        fail(f"{def_file} lists {name} twice")
    components[name] = (master, place)


def read_capacitance(table):
    figures = {}
    try:
        lines = Path(table).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    for line in lines[2:]:
        fields = line.split("\t")
        try:
            figure = float(fields[4])
        except (IndexError, ValueError):
            fail(f"unparsed line in {table}: {line}")
        if len(fields) != 5 or not figure > 0:
            fail(f"unparsed line in {table}: {line}")
        figures[(fields[0], fields[1])] = figure
    if not figures:
        fail(f"{table} holds no figures")
    return figures


def read_fillers(report):
    removed = {}
    try:
        lines = Path(report).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {report}: {line}")
        try:
            removed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            fail(f"unparsed place in {report}: {line}")
    if not removed:
        fail(f"{report} lists no removed fill")
    return removed


def count(components, pattern):
    return Counter(master for master, place in components.values() if pattern.match(master))


def check_fillers(removed, before, after, units):
    # Check every listed cell against the layout before, and that no listed decap is left after
    for name, (master, x, y) in removed.items():
        if name not in before:
            fail(f"removed fill {name} is not in the layout before")
        if before[name][0] != master:
            fail(f"removed fill {name} is {master} in the report and {before[name][0]} before")
        place = before[name][1]
        if place is None or abs(place[0] / units - x) > 0.0005 or abs(place[1] / units - y) > 0.0005:
            fail(f"removed fill {name} is at ({x}, {y}) in the report and {place} before")
        if DECAP.match(master) and name in after and after[name][0] == master:
            fail(f"removed decap {name} is still in the layout after")

    # Check that every fill cell gone is listed
    for name, (master, place) in before.items():
        if FILL.match(master) and name not in after and name not in removed:
            fail(f"fill cell {name} ({master}) is gone after and not listed as removed")

    # Check that the decaps gone are exactly the listed ones
    decaps_before = {name for name, (master, place) in before.items() if DECAP.match(master)}
    decaps_after = {name for name, (master, place) in after.items() if DECAP.match(master)}
    if decaps_after - decaps_before:
        fail(f"{len(decaps_after - decaps_before)} decaps are new after, such as {sorted(decaps_after - decaps_before)[0]}")
    listed = {name for name, (master, x, y) in removed.items() if DECAP.match(master)}
    gone = decaps_before - decaps_after
    if gone != listed:
        fail(f"{len(gone)} decaps are gone and the report lists {len(listed)}; "
             f"{len(gone - listed)} unlisted, {len(listed - gone)} listed but kept")


def size_key(master):
    match = re.match(r"DECAPx(\d+)_ASAP7_75t_(\w+)", master)
    return (int(match.group(1)), match.group(2)) if match else (0, master)


def main():
    parser = argparse.ArgumentParser(description="Decap and fill cells of a layout, and their capacitance")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--before", help="layout before the change, to compare with")
    parser.add_argument("--fillers", help="report of the fill cells removed, checked against the two layouts")
    parser.add_argument("--capacitance", required=True, help="table from decap_capacitance.py")
    parser.add_argument("--corner", default="TT", help="corner of the per-master figures")
    parser.add_argument("--out", required=True, help="table of figures to write")
    args = parser.parse_args()
    if args.fillers and not args.before:
        fail("--fillers needs --before")

    capacitance = read_capacitance(args.capacitance)
    corners = sorted({corner for master, corner in capacitance}, key=["TT", "SS", "FF"].index)
    if args.corner not in corners:
        fail(f"{args.capacitance} has no figures at {args.corner}")

    # Read the layouts
    layouts = []
    if args.before:
        layouts.append(("before", args.before))
    layouts.append(("after" if args.before else "final", args.def_file))
    components = {}
    units = {}
    for label, def_file in layouts:
        print(f"decap_count: reading {def_file}")
        units[label], components[label] = read_components(def_file)
        print(f"decap_count: {len(components[label])} components")
    labels = [label for label, def_file in layouts]

    decaps = {label: count(components[label], DECAP) for label in labels}
    fills = {label: count(components[label], FILL) for label in labels}
    masters = sorted(set().union(*decaps.values()), key=size_key)
    for master in masters:
        for corner in corners:
            if (master, corner) not in capacitance:
                fail(f"{master} has no capacitance at {corner} in {args.capacitance}")

    removed = None
    if args.fillers:
        removed = read_fillers(args.fillers)
        check_fillers(removed, components["before"], components["after"], units["before"])
        removed_count = Counter(master for master, x, y in removed.values())
        for master in masters:
            difference = decaps["before"][master] - decaps["after"][master]
            if difference != removed_count[master]:
                fail(f"{master}: {difference} fewer after, the report lists {removed_count[master]}")
        print(f"decap_count: {args.fillers} agrees with the two layouts, "
              f"{sum(removed_count[master] for master in masters)} decaps and "
              f"{sum(count for master, count in removed_count.items() if FILL.match(master))} fillers removed")

    # Write the table by master and the totals
    rows = [f"# Decap and fill cells, capacitance per cell at {args.corner} in fF and totals in pF, "
            "generated by scripts/decap_count.py",
            "\t".join(["master", "fF_per_cell"] + labels + (["removed", "share_removed"] if args.before else []))]
    for master in masters:
        row = [master, f"{capacitance[(master, args.corner)]:.4f}"] + [str(decaps[label][master]) for label in labels]
        if args.before:
            gone = decaps["before"][master] - decaps["after"][master]
            row += [str(gone), f"{100 * gone / decaps['before'][master]:.2f}%"]
        rows.append("\t".join(row))

    totals = {label: sum(decaps[label].values()) for label in labels}
    row = ["decaps", ""] + [str(totals[label]) for label in labels]
    if args.before:
        row += [str(totals["before"] - totals["after"]), f"{100 * (totals['before'] - totals['after']) / totals['before']:.2f}%"]
    rows.append("\t".join(row))

    for corner in corners:
        farads = {label: sum(capacitance[(master, corner)] * number for master, number in decaps[label].items()) / 1000
                  for label in labels}
        row = [f"capacitance_{corner}_pF", ""] + [f"{farads[label]:.2f}" for label in labels]
        if args.before:
            row += [f"{farads['before'] - farads['after']:.2f}",
                    f"{100 * (farads['before'] - farads['after']) / farads['before']:.2f}%"]
        rows.append("\t".join(row))

    for master in sorted(set().union(*fills.values())):
        row = [master, ""] + [str(fills[label][master]) for label in labels]
        if args.before:
            row += [str(fills["before"][master] - fills["after"][master]), ""]
        rows.append("\t".join(row))

    Path(args.out).write_text("\n".join(rows) + "\n")
    for row in rows[1:]:
        fields = row.split("\t")
        print("decap_count: " + fields[0].ljust(24) + "".join(field.rjust(14) for field in fields[1:]))
    print(f"decap_count: written to {args.out}")


if __name__ == "__main__":
    main()
