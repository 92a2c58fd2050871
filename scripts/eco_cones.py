#!/usr/bin/env python3
# Functional ECO cones

import argparse
import collections
import gzip
import pathlib
import re
import sys
import zlib

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin.split("[")[0]] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.driver = {}
        self.cell_inputs = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        widths = {}

        # ports and their widths
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                    widths[name] = (high, low)
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for kind, width, names in re.findall(r"^\s*(wire)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            if width:
                for name in names.split(","):
                    widths[name.strip()] = tuple(map(int, width[1:-1].split(":")))

        # instances
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                bits = self.expand(expression, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions.get(master, {}).get(base)
                if direction is None:
                    raise SystemExit(f"FAIL no direction for {master}/{base}")
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.cell_inputs[name].append((pin, net))

    @staticmethod
    def expand(expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in expression[1:-1].split(","):
                bits += Netlist.expand(part, widths)
            return bits
        if not expression:
            return [None]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", expression)
        if match:
            return [expression]
        if expression in widths:
            high, low = widths[expression]
            return [f"{expression}[{index}]" for index in range(high, low - 1, -1)]
        return [expression]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in self.cell_inputs[name]:
                if pin not in CLOCK_PINS:
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[f"port:{port}"] = port
        return points

    def signatures(self, functions, width):
        values = {}
        mask = (1 << width) - 1

        def leaf(net):
            if net in self.inputs:
                return f"port:{net}"
            driver = self.driver.get(net)
            if driver is None:
                return f"open:{net}"
            master = self.cells[driver[0]][0]
            if SEQUENTIAL.match(master):
                return f"cell:{driver[0]}/{driver[1]}"
            return None

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                name = leaf(current)
                if name is not None:
                    values[current] = leaf_value(name, width)
                    stack.pop()
                    continue
                cell, out_pin = self.driver[current]
                master = self.cells[cell][0]
                inputs = self.cell_inputs[cell]
                pending = [pin_net for _, pin_net in inputs if pin_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get((cell_function_name(master), out_pin))
                if function is None:
                    raise SystemExit(f"FAIL no function for {master}/{out_pin}")
                values[current] = function({pin: values[pin_net] for pin, pin_net in inputs}, mask)
                stack.pop()
            return values[net]

        return visit, values


def leaf_value(name, width):
    # Draw each pattern's density once for every bus, so that a whole bus is 0 or all ones
    # often enough for wide comparisons to be seen in both states
    group = re.sub(r"\[\d+\]", "", name.rsplit("/", 1)[0])
    choices = numpy.array([0.0, 1.0, 0.5, 1 / 32, 31 / 32])
    density = choices[numpy.random.default_rng(zlib.crc32(group.encode())).integers(0, len(choices), width)]
    bits = numpy.random.default_rng(zlib.crc32(name.encode())).random(width) < density
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def bus_name(point):
    return re.sub(r"\[\d+\]", "", point)


def cell_function_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cell_function_name(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin and (cell, pin) not in functions:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    # Liberty's !, *, + and ^ become Python's bitwise operators on wide integers
    if text.strip() in ("0", "1"):
        constant = text.strip() == "1"
        return lambda pins, mask: mask if constant else 0
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"pins[{m.group(1)!r}]", expression)
    code = compile(f"({expression}) & mask", text, "eval")
    return lambda pins, mask: eval(code, {}, {"pins": pins, "mask": mask})


def main():
    parser = argparse.ArgumentParser(description="List the logic cones that a new netlist changes.")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=32768, help="patterns simulated at once")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports that the layout adds")
    parser.add_argument("--tcl", required=True, help="patch written for the layout script")
    args = parser.parse_args()

    # read the views and both netlists
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    print(f"eco_cones: {len(functions)} cell functions, reading the netlists", flush=True)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: {len(old.cells)} cells in the layout, {len(new.cells)} in the new netlist", flush=True)

    # simulate both on the same patterns, named by register, macro and port
    old_visit, _ = old.signatures(functions, args.width)
    new_visit, _ = new.signatures(functions, args.width)
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        print(f"FAIL {len(missing)} endpoints are not in the layout, such as {missing[:3]}")
        return 1
    ignored = [point for point in new_points if re.sub(r"\[\d+\]$", "", point) in
               [f"port:{port}" for port in args.ignore_port]]
    changed = sorted(point for point in new_points if point not in ignored
                     and new_visit(new_points[point]) != old_visit(old_points[point]))
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints have a changed cone, "
          f"{len(ignored)} ports ignored", flush=True)
    for point in changed:
        differing = bin(new_visit(new_points[point]) ^ old_visit(old_points[point])).count("1")
        print(f"  {point} differs in {differing} of {args.width} patterns")

    # Take every bit of a register whose cone changed, because a rare difference can hide
    # from the patterns in some bits
    buses = {bus_name(point) for point in changed}
    widened = sorted(point for point in new_points if bus_name(point) in buses and point not in changed)
    if widened:
        print(f"eco_cones: {len(widened)} more endpoints of the same registers taken")
        changed = sorted(changed + widened)

    # Copy the new cones whole, back to registers, macros and ports, which keep their names
    # in the layout. A net of the layout that merely agrees on the patterns is never taken,
    # because the change shows in too few patterns to tell such nets apart.
    cells = {}
    nets = {}
    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        if net in new.inputs:
            nets[net] = ("old", "port", net)
            continue
        driver = new.driver.get(net)
        if driver is None:
            print(f"FAIL {net} has no driver in the new netlist")
            return 1
        cell, pin = driver
        if SEQUENTIAL.match(new.cells[cell][0]):
            if cell not in old.cells or old.driver.get(old.cells[cell][1].get(pin)) != (cell, pin):
                print(f"FAIL {cell}/{pin} is not in the layout")
                return 1
            nets[net] = ("old", cell, pin)
            continue
        nets[net] = ("new", net)
        if cell not in cells:
            cells[cell] = new.cells[cell]
            stack.extend(pin_net for _, pin_net in new.cell_inputs[cell])
    masters = collections.Counter(cell_function_name(master) for master, _ in cells.values())
    print(f"eco_cones: {len(cells)} new cells, {sum(1 for n in nets.values() if n[0] == 'new')} new nets, "
          f"{sum(1 for n in nets.values() if n[0] == 'old')} register, macro and port pins of the layout used")
    print("eco_cones: " + " ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    # write the patch as Tcl lists
    def quote(text):
        return "{" + text + "}"

    lines = ["set eco_cells {"]
    for cell, (master, pins) in sorted(cells.items()):
        connections = " ".join(f"{quote(pin)} {quote(pin_net)}" for pin, pin_net in sorted(pins.items())
                               if pin_net in nets and (nets[pin_net][0] == "new" or
                                                       (pin, pin_net) in new.cell_inputs[cell]))
        lines.append(f"    {{{quote('eco_' + cell)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net, source in sorted(nets.items()):
        if source[0] == "new":
            lines.append(f"    {quote(net)} {{new {quote('eco_' + net)}}}")
        else:
            lines.append(f"    {quote(net)} {{old {quote(source[1])} {quote(source[2])}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for point in changed:
        if point.startswith("port:"):
            lines.append(f"    {{port {quote(point[5:])} {quote(new_points[point])}}}")
        else:
            cell, pin = point.rsplit("/", 1)
            lines.append(f"    {{pin {quote(cell)} {quote(pin)} {quote(new_points[point])}}}")
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: wrote {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
