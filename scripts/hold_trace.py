#!/usr/bin/env python3
# Hold trace summary

import re
import sys
from pathlib import Path

TAG = "hold_trace"


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: hold_trace.py REPORT")
text = Path(sys.argv[1]).read_text()
header = [line for line in text.splitlines() if line.startswith(f"{TAG}:")]
if not header:
    fail(f"{sys.argv[1]} has no header")
for line in header:
    print(line)
paths = re.split(r"\n(?=Startpoint: )", text)[1:]
if not paths:
    fail(f"{sys.argv[1]} holds no path")
row = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?: \((\S+)\))?$")
print(f"{TAG}: {'endpoint':<34} {'slack':>6} {'launch':>7} {'capture':>7} {'cells':>6} {'wires':>6} {'hold bufs':>9} {'hold':>5}  reference")
for path in paths:
    start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack", path, re.M)
    hold = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time", path, re.M)
    if not slack or not hold:
        fail(f"cannot read the path from {start} to {end}")
    launch_part, _, rest = path.partition("input external delay")
    data_part, _, capture_part = rest.partition("data arrival time")
    if not rest or not capture_part:
        fail(f"cannot split the path from {start} to {end}")
    reference = None
    for line in launch_part.splitlines():
        match = row.match(line)
        if match and match.group(4).endswith("/CLK"):
            reference = (match.group(4), float(match.group(2)))
    capture = None
    for line in capture_part.splitlines():
        match = row.match(line)
        if match and match.group(4).startswith(end.split("$")[0]) and match.group(4).endswith("/CLK"):
            capture = float(match.group(2))
    if reference is None or capture is None:
        fail(f"no clock pin on the launch or capture side of the path from {start} to {end}")
    cells = wires = buffers = 0.0
    for line in data_part.splitlines():
        match = row.match(line)
        if not match or match.group(5) is None:
            continue
        delay, pin = float(match.group(1)), match.group(4)
        instance, _, port = pin.rpartition("/")
        if port in ("Y", "CON", "SN", "QN", "Q"):
            cells += delay
            if instance.startswith("hold"):
                buffers += delay
        else:
            wires += delay
    print(f"{TAG}: {end[:34]:<34} {float(slack.group(1)):6.1f} {reference[1]:7.1f} {capture:7.1f} {cells:6.1f} {wires:6.1f} "
          f"{buffers:9.1f} {float(hold.group(1)):5.1f}  {reference[0]}")
