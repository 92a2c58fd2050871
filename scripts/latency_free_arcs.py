#!/usr/bin/env python3
# Latency-free setup arcs

import argparse
import re
import sys
from pathlib import Path

TAG = "latency_free_arcs"
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Move the setup arcs of a timing model's input to a clock so that their "
                                             "entry at zero slews takes the value given, for every clock slew.")
parser.add_argument("library", type=Path)
parser.add_argument("arcs", nargs="+", help="PORT:CLOCK=PS")
arguments = parser.parse_args()

wanted = {}
for arc in arguments.arcs:
    match = re.fullmatch(r"(\w+):(\w+)=(-?[\d.]+)", arc)
    if not match:
        fail(f"cannot read '{arc}'")
    wanted[(match.group(1), match.group(2))] = float(match.group(3))

text = arguments.library.read_text()
done = set()


def timing_group_end(source, start):
    """Return the index after the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(source.index("{", start), len(source)):
        if source[index] == "{":
            depth += 1
        elif source[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("the library ends inside a group")


# Rewrite every value of each setup table whose pin and related clock are named
for (port, clock), value in wanted.items():
    pin = re.search(r'^\s*pin\("?' + re.escape(port) + r'"?\)\s*\{', text, re.M)
    if not pin:
        fail(f"{arguments.library} has no pin {port}")
    pin_end = timing_group_end(text, pin.start())
    body = text[pin.start():pin_end]
    position = 0
    changed = 0
    pieces = []
    for group in re.finditer(r"timing\(\)\s*\{", body):
        if group.start() < position:
            continue
        group_end = timing_group_end(body, group.start())
        block = body[group.start():group_end]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
        if related and kind and related.group(1) == clock and kind.group(1) == "setup_rising":
            tables = [[[float(number) for number in re.findall(NUMBER, row)] for row in re.findall(r'"([^"]*)"', table)]
                      for table in re.findall(r"values\(([^)]*)\)", block)]
            if not tables or not all(table and table[0] for table in tables):
                fail(f"cannot read the setup tables of {port} to {clock}")
            base = max(table[0][0] for table in tables)
            offset = value - base

            # Keep the first row, at a clock slew of zero, in every row, since the bound ignores the clock
            def rewrite(match):
                rows = re.findall(r'"([^"]*)"', match.group(1))
                first = [float(number) for number in re.findall(NUMBER, rows[0])]
                line = ",".join(f"{number + offset:.2f}" for number in first)
                return "values(" + ", \\\n ".join(f'"{line}"' for _ in rows) + ")"

            block = re.sub(r"values\(([^)]*)\)", rewrite, block)
            print(f"{TAG}: {port} setup to {clock}: {base:.2f} ps at zero slews becomes {value:.2f} ps, "
                  f"the first row moves by {offset:+.2f} ps and stands for every clock slew", flush=True)
            changed += 1
        pieces.append(body[position:group.start()] + block)
        position = group_end
    pieces.append(body[position:])
    if changed == 0:
        fail(f"pin {port} has no setup arc to {clock}")
    text = text[:pin.start()] + "".join(pieces) + text[pin_end:]
    done.add((port, clock))

arguments.library.write_text(text)
print(f"{TAG}: wrote {arguments.library} with {len(done)} arcs set", flush=True)
