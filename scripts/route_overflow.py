#!/usr/bin/env python3
# Global-route overflow by unit: which units' nets, which layers and which straps share each
# overflowing gcell edge. Reads what scripts/route_overflow.tcl wrote, and the stage's DEF for
# the units of the cells (the rules of the unit-coloured layout picture).

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_picture  # noqa: E402

TAG = "route_overflow"


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Sort the nets of overflowing gcell edges by unit and kind.")
parser.add_argument("--edges", type=Path, required=True, help="file that scripts/route_overflow.tcl wrote")
parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the stage's DEF")
arguments = parser.parse_args()

masters, connections = unit_picture.read_def(arguments.def_path)
try:
    units = unit_picture.assign_units(masters, connections)
except unit_picture.PictureError as error:
    fail(str(error))
net_pins = {}
text = arguments.def_path.read_text()
nets = text[text.index("\nNETS "):text.index("END NETS")]
for entry in nets.split(";"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match:
        continue
    head = entry.split("+", 1)[0]
    net_pins[match.group(1).replace("\\", "")] = [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def kind(name, driver, sig_type):
    cell = driver.split("/")[0]
    if sig_type == "CLOCK":
        return "clock"
    if cell.startswith("hold"):
        return "hold buffer"
    if cell.startswith("rebuffer") or cell.startswith("split") or cell.startswith("max_") or cell.startswith("wire"):
        return "repair buffer"
    if cell.startswith("spare_"):
        return "spare"
    return "logic"


edges = defaultdict(list)
straps = defaultdict(list)
header = None
for number, line in enumerate(arguments.edges.read_text().splitlines(), 1):
    if line.startswith("#"):
        header = line
        continue
    fields = line.split("\t")
    if fields[0] == "net" and len(fields) == 10:
        edges[int(fields[1])].append(fields)
    elif fields[0] == "strap" and len(fields) == 6:
        straps[int(fields[1])].append(fields)
    else:
        fail(f"{arguments.edges}:{number}: cannot read '{line}'")
if header is None:
    fail(f"{arguments.edges} has no header")
print(f"{TAG}: {header[2:]}")
total_units = Counter()
total_kinds = Counter()
total_layers = Counter()
for index in sorted(edges):
    rows = edges[index]
    direction, capacity, usage = rows[0][2], rows[0][3], rows[0][4]
    unit_count = Counter()
    kinds = Counter()
    layers = Counter()
    for row in rows:
        name, sig_type, used, driver = row[5], row[6], row[7], row[8]
        pins = [pin for pin in net_pins.get(name.replace("\\", ""), []) if pin != "PIN"]
        owners = sorted({units.get(pin, "other") for pin in pins} - {"other"}) or ["other"]
        unit_count["+".join(owners)] += 1
        kinds[kind(name, driver, sig_type)] += 1
        for layer in used.split(","):
            layers[layer] += 1
    strap_text = ", ".join(f"{layer} {net} {width} um" for _, _, _, layer, net, width in straps[index]) or "none"
    print(f"{TAG}: edge {index}: {direction}, usage {usage} of {capacity}, {len(rows)} nets")
    print(f"{TAG}:   units {dict(unit_count.most_common())}")
    print(f"{TAG}:   kinds {dict(kinds.most_common())}")
    print(f"{TAG}:   layers {dict(sorted(layers.items()))}")
    print(f"{TAG}:   straps {strap_text}")
    total_units.update(unit_count)
    total_kinds.update(kinds)
    total_layers.update(layers)
print(f"{TAG}: all edges: units {dict(total_units.most_common())}")
print(f"{TAG}: all edges: kinds {dict(total_kinds.most_common())}")
print(f"{TAG}: all edges: layers {dict(sorted(total_layers.items()))}")
