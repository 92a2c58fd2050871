#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def stop(message):
    print(f"gds_layers: FAIL: {message}")
    sys.exit(2)


def layer_names(path):
    """Name of each layer and datatype in the KLayout layer properties, such as 'M4 drawing'."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())
    if not names:
        stop(f"{path} names no layer")
    return names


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


def cell_contents(layout, top):
    """Shapes of each placed cell with its children flattened, by layer."""
    contents = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            found = sorted(str(item.shape().polygon.transformed(item.trans()))
                           for item in cell.begin_shapes_rec(layer) if item.shape().polygon is not None)
            if found:
                shapes[(info.layer, info.datatype)] = found
        contents[index] = shapes
    return contents


def describe(path):
    """Top-level shapes and instances of a GDS, with the content of every cell that it places."""
    layout, top = read(path)
    print(f"gds_layers: reading {path}, top cell {top.name}")
    contents = cell_contents(layout, top)
    keys = {index: hash(tuple((key, tuple(value)) for key, value in sorted(shapes.items())))
            for index, shapes in contents.items()}
    shapes = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in top.shapes(layer).each():
            if shape.polygon is not None:
                shapes[((info.layer, info.datatype), str(shape.polygon))] += 1
            elif not shape.is_text():
                stop(f"{path} holds a shape that is neither a polygon nor a text on {info.layer}/{info.datatype}")
    instances = Counter()
    cells = {}
    for instance in top.each_inst():
        index = instance.cell_index
        cells[keys[index]] = contents[index]
        for trans in instance.cell_inst.each_cplx_trans():
            instances[(keys[index], str(trans))] += 1
    return shapes, instances, cells, layout.dbu


parser = argparse.ArgumentParser(description="Count the shapes that differ between two GDS files, layer by layer")
parser.add_argument("--old", required=True, help="GDS of the start")
parser.add_argument("--new", required=True, help="GDS of the fix")
parser.add_argument("--layers", required=True, help="KLayout layer properties file, for the layer names")
parser.add_argument("--held", nargs="+", required=True, help="layers that must not change, such as M5 V4")
parser.add_argument("--out", required=True, help="TSV of the layers")
arguments = parser.parse_args()

names = layer_names(arguments.layers)
old_shapes, old_instances, old_cells, old_dbu = describe(arguments.old)
new_shapes, new_instances, new_cells, new_dbu = describe(arguments.new)
if old_dbu != new_dbu:
    stop(f"the database units differ ({old_dbu} against {new_dbu})")

# Count every shape of the other file that one file lacks, a placed cell's shapes flattened
counts = {}
totals = {}
for shapes, instances, cells, side in ((old_shapes, old_instances, old_cells, 0), (new_shapes, new_instances, new_cells, 1)):
    for (layer, _), number in shapes.items():
        totals.setdefault(layer, [0, 0])[side] += number
    for (key, _), number in instances.items():
        for layer, found in cells[key].items():
            totals.setdefault(layer, [0, 0])[side] += number * len(found)
for difference, cells in (((old_shapes - new_shapes), old_cells), ((new_shapes - old_shapes), new_cells)):
    for (layer, _), number in difference.items():
        counts[layer] = counts.get(layer, 0) + number
for difference, cells in (((old_instances - new_instances), old_cells), ((new_instances - old_instances), new_cells)):
    for (key, _), number in difference.items():
        for layer, found in cells[key].items():
            counts[layer] = counts.get(layer, 0) + number * len(found)

# Judge each layer: the metal stack above the base may change unless it is held
held = set(arguments.held)
failed = []
rows = []
for layer in sorted(totals):
    name = names.get(layer, "")
    level = name.split()[0] if name else ""
    if re.fullmatch(r"[MV][1-9]", level):
        kind = "held" if level in held else "free"
    else:
        kind = "base"
    different = counts.get(layer, 0)
    verdict = "changed" if different else "same"
    if different and kind != "free":
        verdict = "FAIL"
        failed.append(f"{layer[0]}/{layer[1]} {name or 'unnamed'}")
    rows.append([f"{layer[0]}/{layer[1]}", name or "-", kind, str(totals[layer][0]), str(totals[layer][1]), str(different), verdict])
unknown = sorted(level for level in held if not any(name.split()[:1] == [level] for name in names.values()))
if unknown:
    stop(f"the layer properties name no layer {' '.join(unknown)}")

with open(arguments.out, "w") as handle:
    handle.write("# Shapes by layer, start against fix (generated by scripts/gds_layers.py)\n")
    handle.write("\t".join(["layer", "name", "kind", "old_shapes", "new_shapes", "differing", "verdict"]) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
for row in rows:
    if row[5] != "0":
        print(f"gds_layers: {row[0]} {row[1]} ({row[2]}): {row[5]} shapes differ, {row[6]}")
print(f"gds_layers: {len(rows)} layers compared, {sum(1 for row in rows if row[5] != '0')} changed, written to {arguments.out}")
if failed:
    print(f"gds_layers: FAIL: base or held layers changed: {', '.join(failed)}")
    sys.exit(1)
print("gds_layers: PASS: every base and held layer is the same")
