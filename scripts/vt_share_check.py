#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from pathlib import Path

TAG = "vt_share_check"
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


def def_masters(text):
    """Return the name and master of every component of a DEF."""
    if not re.search(r"^END DESIGN", text, re.MULTILINE):
        fail("the DEF ends before END DESIGN")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail("the DEF has no COMPONENTS section")
    declared = int(section.group(1))
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component '{statement.strip()[:80]}'")
        found.append((words[1].lstrip("\\"), words[2]))
    if len(found) != declared:
        fail(f"the DEF declares {declared} components and lists {len(found)}")
    return found


def verilog_masters(text):
    """Return the name and master of every cell instance of a flat netlist."""
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    if not re.search(r"^\s*endmodule", text, re.MULTILINE):
        fail("the netlist ends before endmodule")
    found = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.MULTILINE):
        if master not in KEYWORDS:
            found.append((name.lstrip("\\"), master))
    return found


parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
parser.add_argument("design", type=Path, help="DEF or flat Verilog netlist")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which count as cells")
arguments = parser.parse_args()

# Read the masters
if not arguments.design.is_file():
    fail(f"{arguments.design} not found")
print(f"{TAG}: reading {arguments.design}", flush=True)
text = arguments.design.read_text()
if arguments.design.suffix == ".def":
    masters = def_masters(text)
elif arguments.design.suffix in (".v", ".sv"):
    masters = verilog_masters(text)
else:
    fail(f"{arguments.design} is neither a DEF nor a Verilog netlist")

# Count the standard cells by flavour, and the spare cells among them
counts = {flavour: 0 for flavour in FLAVOURS}
spares = {flavour: 0 for flavour in FLAVOURS}
physical = 0
others = {}
left_out = []
for name, master in masters:
    match = CELL.match(master)
    spare = name.startswith(arguments.spare_prefix)
    if match and PHYSICAL.match(master):
        physical += 1
        if spare:
            left_out.append(f"{name} ({master})")
    elif match:
        counts[match.group(1)] += 1
        spares[match.group(1)] += spare
    else:
        others[master] = others.get(master, 0) + 1
        if spare:
            left_out.append(f"{name} ({master})")
total = sum(counts.values())
print(f"{TAG}: {len(masters)} instances, {physical} fill, tap and decap cells and "
      f"{sum(others.values())} macros left out", flush=True)
print(f"{TAG}: {sum(spares.values())} spare cells ({arguments.spare_prefix}*) counted: "
      + ", ".join(f"{spares[flavour]} {name}" for flavour, name in FLAVOURS.items()), flush=True)
if left_out:
    fail(f"{len(left_out)} spare cells are left out of the count, such as {', '.join(left_out[:3])}")
for master, count in sorted(others.items()):
    print(f"{TAG}:   {count} x {master}", flush=True)
if total == 0:
    fail("no standard cells found")

# Judge the SLVT share
for flavour, name in FLAVOURS.items():
    print(f"{TAG}: {name:5s} {counts[flavour]:8d} cells  {100.0 * counts[flavour] / total:6.2f}%", flush=True)
share = 100.0 * counts["SL"] / total
if share > arguments.limit:
    fail(f"SLVT share {share:.2f}% of {total} cells is over the limit of {arguments.limit:g}%")
print(f"{TAG}: PASS, SLVT share {share:.2f}% of {total} cells, limit {arguments.limit:g}%", flush=True)
