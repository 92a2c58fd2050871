#!/usr/bin/env python3
# Clock-gated share of the flops

import argparse
import re
import sys
from pathlib import Path

TAG = "clock_gate_share"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINVDC)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top)"


parser = argparse.ArgumentParser(description="Share of the flops whose clock comes through a clock gate.")
parser.add_argument("netlist", type=Path, help="flat gate-level Verilog netlist")
parser.add_argument("--floor", type=float, default=97.0, help="smallest gated share of all flops, in percent")
parser.add_argument("--by-gate", action="store_true", help="also list the flops behind each clock gate")
parser.add_argument("--spare-prefix", default="spare_",
                    help="name prefix of the spare cells, whose flops must have a tied clock and are not counted")
arguments = parser.parse_args()

# Read the netlist
if not arguments.netlist.is_file():
    fail(f"{arguments.netlist} not found")
print(f"{TAG}: reading {arguments.netlist}", flush=True)
text = re.sub(r"/\*.*?\*/", "", arguments.netlist.read_text(errors="replace"), flags=re.DOTALL)
text = re.sub(r"//[^\n]*", "", text)
modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
if len(modules) != 1:
    fail(f"expected one flat module, found {len(modules)}")
# Cut the body out by position. A regular expression over the whole body ran
# for over half an hour on a netlist cut short.
end = re.search(r"^\s*endmodule\b", text, re.MULTILINE)
if not end:
    fail("the netlist ends before endmodule")
header = text.find(";", re.search(r"^\s*module\s+\w+", text, re.MULTILINE).end())
if header < 0 or header > end.start():
    fail("cannot find the end of the module header")
body = text[header + 1:end.start()]

# Split it into ports, assignments and instances
inputs = set()
aliases = {}
flops = {}
drivers = {}
gates = 0
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    first = statement.split()[0]
    if first in DECLARATIONS:
        if first == "input":
            names = re.sub(r"^input\s+(\[[^\]]*\]\s*)?", "", statement)
            inputs.update(net_name(name) for name in names.split(","))
        continue
    if first == "assign":
        match = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)$", statement)
        if not match:
            fail(f"cannot read the assignment '{statement[:80]}'")
        aliases[net_name(match.group(1))] = net_name(match.group(2))
        continue
    match = INSTANCE.match(statement)
    if not match:
        fail(f"cannot read the statement '{statement[:80]}'")
    master, instance = match.group(1), net_name(match.group(2))
    pins = {pin: value for pin, value in PIN.findall(match.group(3))}
    if LATCH.match(master):
        fail(f"latch {instance} ({master}) is not counted by this check")
    if FLOP.match(master):
        if "CLK" not in pins:
            fail(f"flop {instance} has no clock pin")
        flops[instance] = net_name(pins["CLK"])
    elif GATE.match(master):
        gates += 1
        drivers[net_name(pins["GCLK"])] = ("gate", instance, net_name(pins["CLK"]))
    elif REPEATER.match(master):
        if "A" in pins and "Y" in pins:
            drivers[net_name(pins["Y"])] = ("repeater", instance, net_name(pins["A"]))
    elif TIE.match(master):
        for pin in ("H", "L"):
            if pin in pins:
                drivers[net_name(pins[pin])] = ("tie", instance, None)

# Take the spare flops apart: each must have its clock tied to a constant
spares = sorted(flop for flop in flops if flop.startswith(arguments.spare_prefix))
for flop in spares:
    net = flops.pop(flop)
    net = aliases.get(net, net)
    if drivers.get(net, ("",))[0] != "tie":
        fail(f"spare flop {flop} has its clock on net {net}, which no tie cell drives")
print(f"{TAG}: {len(flops)} flops, {gates} clock gates, {len(inputs)} inputs; "
      f"{len(spares)} spare flops ({arguments.spare_prefix}*) with a tied clock left out", flush=True)
if not flops:
    fail("no flops found")


def trace(net, flop):
    """Return the clock port and the gate (or None) behind a clock net."""
    gate = None
    for _ in range(200):
        net = aliases.get(net, net)
        if net in inputs:
            return net, gate
        driver = drivers.get(net)
        if driver is None:
            fail(f"the clock of {flop} cannot be traced past net {net}")
        kind, instance, source = driver
        if kind == "tie":
            fail(f"the clock of {flop} is tied by {instance}")
        if kind == "gate" and gate is None:
            gate = instance
        net = source
    fail(f"the clock of {flop} runs through more than 200 cells")


# Trace every flop clock
units = {}
ports = {}
loads = {}
for flop, net in flops.items():
    port, gate = trace(net, flop)
    counts = units.setdefault(unit_of(flop), [0, 0])
    counts[0] += 1
    counts[1] += gate is not None
    port_counts = ports.setdefault(port, [0, 0])
    port_counts[0] += 1
    port_counts[1] += gate is not None
    if gate is not None:
        loads[gate] = loads.get(gate, 0) + 1

# Report by unit and by clock port
print(f"{TAG}: {'unit':22s} {'flops':>7s} {'gated':>7s} {'share':>7s}", flush=True)
for unit in sorted(units):
    total, gated = units[unit]
    print(f"{TAG}: {unit:22s} {total:7d} {gated:7d} {100.0 * gated / total:6.1f}%", flush=True)
for port in sorted(ports):
    total, gated = ports[port]
    print(f"{TAG}: clock {port:16s} {total:7d} {gated:7d} {100.0 * gated / total:6.1f}%", flush=True)
if arguments.by_gate:
    for gate in sorted(loads):
        print(f"{TAG}: gate {gate:40s} {loads[gate]:6d}", flush=True)
total = sum(counts[0] for counts in units.values())
gated = sum(counts[1] for counts in units.values())
share = 100.0 * gated / total
print(f"{TAG}: {'total':22s} {total:7d} {gated:7d} {share:6.1f}%", flush=True)

# Judge the share
if share < arguments.floor:
    fail(f"gated share {share:.1f}% of {total} flops is under the floor of {arguments.floor:g}%")
print(f"{TAG}: PASS, gated share {share:.1f}% of {total} flops, floor {arguments.floor:g}%", flush=True)
