#!/usr/bin/env python3
# DEF net splice

import argparse
import re
import sys
from collections import Counter


def stop(message):
    print(f"def_splice: FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    """Return the lines of the DEF, and the first and last line of each NETS entry by name."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        stop(f"{path} has no NETS section")
    return lines, entries


def split_entry(text):
    """Split a NETS entry into its pins and its routing elements."""
    body = " ".join(text.split())
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    head = body if match is None else body[:match.start()]
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
    if match is None:
        return pins, []
    routing = body[match.end():]
    routing = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)", routing)[0].rstrip(" ;")
    elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing)]
    return pins, [element for element in elements if element]


def element_layers(element):
    """Routing and cut layers of one element, with a via's taken from its ASAP7 name."""
    layer = element.split()[0]
    via = re.search(r"\bVIA(\d)(\d)\b", element)
    if via:
        low, high = via.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    return [layer]


parser = argparse.ArgumentParser(description="Splice the routed wiring of the changed nets into a DEF")
parser.add_argument("--patched", required=True, help="DEF with the patch and without the changed nets' new wiring")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="list of changed nets, a TSV with net and route kind")
parser.add_argument("--out", required=True, help="spliced DEF")
parser.add_argument("--branch-suffix", required=True, help="suffix of a branch's net in the routing session")
parser.add_argument("--report", required=True, help="TSV of the wiring that each changed net kept, lost and gained")
arguments = parser.parse_args()

changed = {}
with open(arguments.nets) as handle:
    for line in handle:
        if line.startswith("#") or line.startswith("net\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        # A net that was only cut back keeps the wiring of the patched DEF
        if fields[1] != "cut":
            changed[fields[0]] = fields[1]
if not changed:
    stop(f"{arguments.nets} lists no net")

print(f"def_splice: reading {arguments.patched} and {arguments.routed}")
patched_lines, patched_entries = read_nets(arguments.patched)
routed_lines, routed_entries = read_nets(arguments.routed)

# Check each changed net's pins, and count the elements that it kept, lost and gained
replacements = {}
rows = []
for name, kind in sorted(changed.items()):
    branch = "branch" in kind.split(",")
    key = name
    routed_key = name + arguments.branch_suffix if branch else name
    if key not in patched_entries or routed_key not in routed_entries:
        stop(f"net {name} is missing from one of the DEF files")
    first, last = patched_entries[key]
    old_pins, old_elements = split_entry("".join(patched_lines[first:last + 1]))
    first, last = routed_entries[routed_key]
    new_pins, new_elements = split_entry("".join(routed_lines[first:last + 1]))
    if not new_elements and len(new_pins) > 1:
        stop(f"net {name} has no wiring after routing")
    if branch:
        # A branch keeps the net's wiring and adds the routed elements, which join its new pins
        # to the anchor pin
        new_pins = [pin for pin in new_pins if not pin.startswith("PIN ")]
        if not set(new_pins) <= set(old_pins):
            stop(f"branch {name} connects pins that the net lacks")
        if not old_elements:
            stop(f"branch {name} has no wiring of its own to keep")
        added = [element for element in new_elements if element not in old_elements]
        elements = old_elements + added
        first, last = patched_entries[key]
        text = patched_lines[first:last + 1]
        text[-1] = text[-1].rstrip().rstrip(";").rstrip() + "\n"
        text += [f"      NEW {element}\n" for element in added]
        text[-1] = text[-1].rstrip() + " ;\n"
    else:
        if old_pins != new_pins:
            stop(f"net {name} connects other pins in the routing session")
        elements = new_elements
        text = routed_lines[first:last + 1]
    old_count, new_count = Counter(old_elements), Counter(elements)
    lost = old_count - new_count
    gained = new_count - old_count
    lost_layers = Counter(layer for element in lost.elements() for layer in element_layers(element))
    gained_layers = Counter(layer for element in gained.elements() for layer in element_layers(element))
    rows.append([name, kind, str(sum((old_count & new_count).values())), str(sum(lost.values())),
                 str(sum(gained.values())), ",".join(sorted(lost_layers)) or "-", ",".join(sorted(gained_layers)) or "-"])
    replacements[patched_entries[key][0]] = (patched_entries[key][1], text)

with open(arguments.report, "w") as handle:
    handle.write("# Wiring elements of each changed net against the patched layout (generated by flow/def_splice.py)\n")
    handle.write("\t".join(["net", "route", "kept", "lost", "gained", "layers_lost", "layers_gained"]) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")

# Write the patched DEF with the routed entries in place
with open(arguments.out, "w") as handle:
    number = 0
    while number < len(patched_lines):
        if number in replacements:
            last, text = replacements[number]
            handle.writelines(text)
            number = last + 1
        else:
            handle.write(patched_lines[number])
            number += 1
print(f"def_splice: {len(replacements)} nets spliced into {arguments.out}")
lost = [row for row in rows if row[3] != "0"]
print(f"def_splice: {sum(int(row[2]) for row in rows)} wiring elements kept, {sum(int(row[4]) for row in rows)} added, "
      f"{sum(int(row[3]) for row in lost)} lost from {len(lost)} nets, see {arguments.report}")
