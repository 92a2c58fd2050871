#!/usr/bin/env python3
# Functional ECO points by proof

import argparse
import collections
import gzip
import pathlib
import re
import shlex
import subprocess
import sys

import numpy

from eco_cones import SEQUENTIAL, Netlist, cell_function_name, read_directions


def read_function_texts(liberty_files):
    texts = {}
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
                if match and cell and pin and (cell, pin) not in texts:
                    texts[(cell, pin)] = match.group(1)
    return texts


def verilog_function(text, pins):
    # Liberty's !, * and + become Verilog's bitwise operators
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], expression)


def python_function(text):
    if text.strip() in ("0", "1"):
        constant = text.strip() == "1"
        return lambda pins, mask: mask if constant else 0
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"pins[{m.group(1)!r}]", expression)
    code = compile(f"({expression}) & mask", text, "eval")
    return lambda pins, mask: eval(code, {}, {"pins": pins, "mask": mask})


class Term:
    """A signal of the change as simulated values and as a Verilog expression over leaves."""

    mask = 0

    def __init__(self, value, text):
        self.value = value & Term.mask
        self.text = text

    def __and__(self, other):
        return Term(self.value & other.value, f"({self.text} & {other.text})")

    def __or__(self, other):
        return Term(self.value | other.value, f"({self.text} | {other.text})")

    def __invert__(self):
        return Term(~self.value, f"(~{self.text})")


def mux(select, one, zero):
    return Term((select.value & one.value) | (~select.value & zero.value),
                f"({select.text} ? {one.text} : {zero.text})")


class Design:
    """One netlist with its simulated values, leaves named by register state, macro pin or port."""

    def __init__(self, path, directions, texts, width, seed):
        self.netlist = Netlist(path, directions)
        self.texts = texts
        self.functions = {key: python_function(text) for key, text in texts.items()}
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.registers = {}
        for name, (master, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[name.split("$")[0]] = name

    def leaf(self, net):
        """The leaf that a net stands for, and whether the net holds its complement."""
        if net in self.netlist.inputs:
            return f"port:{net}", False
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"open:{net}", False
        cell, pin = driver
        master = self.netlist.cells[cell][0]
        if SEQUENTIAL.match(master):
            if master.startswith(("DFF", "SDF")) and pin in ("Q", "QN"):
                return f"state:{cell.split('$')[0]}", pin == "QN"
            return f"pin:{cell}/{pin}", False
        return None

    def leaf_value(self, name):
        generator = numpy.random.default_rng([self.seed, *name.encode()])
        density = generator.choice([0.5, 0.5, 1 / 16, 15 / 16])
        bits = generator.random(self.width) < density
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                name, complement = leaf
                value = self.leaf_value(name)
                self.values[current] = (~value & self.mask) if complement else value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.cell_inputs[cell]
            pending = [pin_net for _, pin_net in inputs if pin_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[cell][0]
            function = self.functions.get((cell_function_name(master), pin))
            if function is None:
                raise SystemExit(f"FAIL no function for {master}/{pin}")
            self.values[current] = function({p: self.values[n] for p, n in inputs}, self.mask)
            stack.pop()
        return self.values[net]

    def state(self, register):
        if register not in self.registers:
            raise SystemExit(f"FAIL the netlist has no register {register}")
        name = f"state:{register}"
        return Term(self.leaf_value(name), leaf_symbol(name))

    def output(self, register):
        """The output net of a register bit, and whether it holds the complement."""
        if register not in self.registers:
            raise SystemExit(f"FAIL the netlist has no register {register}")
        cell = self.registers[register]
        for pin, net in self.netlist.cells[cell][1].items():
            if pin in ("Q", "QN") and net is not None:
                return net, pin == "QN"
        raise SystemExit(f"FAIL register {register} drives nothing")

    def cone(self, nets):
        """Cells of the combinational fan-in of some nets, and the leaves they reach."""
        cells = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf[0])
                continue
            cell, _ = self.netlist.driver[net]
            if cell not in cells:
                cells.append(cell)
                stack.extend(pin_net for _, pin_net in self.netlist.cell_inputs[cell])
        return cells, leaves

    def verilog(self, nets, prefix):
        """Assignments that compute some nets from their leaves, with each net renamed."""
        cells, _ = self.cone(nets)
        lines = []
        names = {}

        def symbol(net):
            leaf = self.leaf(net)
            if leaf is not None:
                name, complement = leaf
                return f"(~{leaf_symbol(name)})" if complement else leaf_symbol(name)
            if net not in names:
                names[net] = f"{prefix}{len(names)}"
            return names[net]

        for cell in cells:
            master, pins = self.netlist.cells[cell]
            inputs = {pin: symbol(net) for pin, net in self.netlist.cell_inputs[cell]}
            for pin, net in pins.items():
                if net is None or self.netlist.driver.get(net) != (cell, pin):
                    continue
                text = self.texts[(cell_function_name(master), pin)]
                lines.append(f"  assign {symbol(net)} = {verilog_function(text, inputs)};")
        return [f"  wire {name};" for name in names.values()] + lines, symbol


def leaf_symbol(name):
    return "leaf_" + re.sub(r"\W", "_", name)


def module(leaves, assignments, outputs):
    lines = ["module cone(" + ", ".join(sorted(leaves) + [f"out_{index}" for index in range(len(outputs))]) + ");"]
    lines += [f"  input {leaf};" for leaf in sorted(leaves)]
    lines += [f"  output out_{index};" for index in range(len(outputs))]
    lines += assignments
    lines += [f"  assign out_{index} = {expression};" for index, expression in enumerate(outputs)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(command, golden, candidate, leaves, work, label):
    """Prove every output of the candidate equal to the golden's for all leaf values.

    golden and candidate are pairs of assignments and output expressions. A difference returns
    False, and any result other than a proof or a difference stops the script."""
    folder = pathlib.Path(work)
    paths = []
    for role, (assignments, outputs) in (("golden", golden), ("candidate", candidate)):
        path = folder / f"{label}.{role}.v"
        path.write_text(module(leaves, assignments, outputs))
        paths.append(str(path))
    result = subprocess.run(shlex.split(command) + paths + ["cone", str(folder / label)],
                            capture_output=True, text=True)
    log = folder / f"{label}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return True
    if result.returncode == 1:
        return False
    print(result.stdout + result.stderr, end="")
    raise SystemExit(f"FAIL the proof {label} ended without an answer (exit {result.returncode}), see {log}")


# Registers of tone_interpolate's neighbors, by estimate part and role
SOURCES = {
    "ahead": ("tone.y_i_1", "tone.y_q_1", "tone.role_1"),
    "behind": ("tone.window_i[4]", "tone.window_q[4]", "tone.window_role[4]"),
    "wrap": ("tone.window_i[5]", "tone.window_q[5]", "tone.window_role[5]"),
    "nyquist": ("tone.nyquist_i", "tone.nyquist_q", "tone.nyquist_role"),
}


def neighbour_roles(design, bit):
    """One role bit of tone_interpolate's lower and upper neighbor."""
    position = design.state("tone.window_slot[2][0]")
    first = design.state("tone.window_first[2]")
    last = design.state("tone.window_last[2]")
    ahead, behind, wrap, nyquist = (design.state(f"{SOURCES[name][2]}[{bit}]")
                                    for name in ("ahead", "behind", "wrap", "nyquist"))
    lower = mux(position, mux(last, nyquist, ahead), behind)
    upper = mux(position, mux(first, wrap, behind), mux(last, nyquist, ahead))
    return lower, upper


# Cells of the patch, among those that the release's synthesis may use
OR_CELLS = {4: "OR4x1_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 2: "OR2x2_ASAP7_75t_R"}
AND_CELLS = {4: "AND4x1_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 2: "AND2x2_ASAP7_75t_R"}
NAND = "NAND2x1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
MUX = "AO22x1_ASAP7_75t_R"
OR_AND = "OA21x2_ASAP7_75t_R"
PIN_NAMES = ["A", "B", "C", "D"]


class Patch:
    """New cells of the patch and the loads that move to new nets."""

    def __init__(self, design):
        self.design = design
        self.cells = []
        self.moves = []

    def cell(self, master, inputs):
        if not isinstance(inputs, dict):
            inputs = {PIN_NAMES[index]: net for index, net in enumerate(inputs)}
        name = f"eco_dead_{len(self.cells)}"
        output = f"eco_dead_net_{len(self.cells)}"
        self.cells.append((name, master, {**inputs, "Y": output}))
        return output

    def reduce(self, literals, cells, keep=1):
        while len(literals) > keep:
            groups = [literals[index:index + 4] for index in range(0, len(literals), 4)]
            literals = [group[0] if len(group) == 1 else self.cell(cells[len(group)], group)
                        for group in groups]
        return literals

    def any_of(self, literals):
        """OR of (net, complement) literals, as a net that holds the true value."""
        true = [net for net, complement in literals if not complement]
        inverted = [net for net, complement in literals if complement]
        if inverted:
            inverted = self.reduce(inverted, AND_CELLS, keep=2)
            true.append(self.cell(NAND if len(inverted) == 2 else INVERTER, inverted))
        return self.reduce(true, OR_CELLS)[0]

    def mux(self, select, one, zero):
        """select is a pair of nets, true and complement."""
        return self.cell(MUX, {"A1": select[0], "A2": one, "B1": select[1], "B2": zero})

    def gate(self, net, condition, bypass=None):
        """Move every load of a net to the net AND (condition OR bypass)."""
        if bypass is None:
            gated = self.cell(AND_CELLS[2], [net, condition])
        else:
            gated = self.cell(OR_AND, {"A1": condition, "A2": bypass, "B": net})
        self.moves.append((net, gated))
        return gated

    def apply(self):
        netlist = self.design.netlist
        loads = collections.defaultdict(list)
        for cell, inputs in netlist.cell_inputs.items():
            for pin, net in inputs:
                loads[net].append((cell, pin))
        for net, gated in self.moves:
            for cell, pin in loads[net]:
                master, pins = netlist.cells[cell]
                pins[pin] = gated
                netlist.cell_inputs[cell] = [(p, gated if (p, n) == (pin, net) else n)
                                             for p, n in netlist.cell_inputs[cell]]
        for name, master, pins in self.cells:
            netlist.cells[name] = (master, dict(pins))
            netlist.driver[pins["Y"]] = (name, "Y")
            netlist.cell_inputs[name] = [(pin, net) for pin, net in pins.items() if pin != "Y"]
        return [cell for net, _ in self.moves for cell, _ in loads[net]]


def fanout_endpoints(netlist, cells):
    loads = collections.defaultdict(list)
    for cell, inputs in netlist.cell_inputs.items():
        for pin, net in inputs:
            loads[net].append((cell, pin))
    endpoints = set()
    seen = set()
    stack = list(cells)
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin, net in netlist.cells[cell][1].items():
            if net is None or netlist.driver.get(net) != (cell, pin):
                continue
            if net in netlist.outputs:
                endpoints.add(f"port:{net}")
            for load, load_pin in loads[net]:
                if SEQUENTIAL.match(netlist.cells[load][0]):
                    endpoints.add(f"{load}/{load_pin}")
                else:
                    stack.append(load)
    return endpoints


def endpoint_net(netlist, point):
    if point.startswith("port:"):
        return point[5:]
    cell, pin = point.rsplit("/", 1)
    return netlist.cells[cell][1][pin]


def main():
    parser = argparse.ArgumentParser(description="Find the points of the dead-neighbor change by proof.")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=4096, help="patterns simulated to pick candidates")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--tcl", required=True, help="patch written for the layout script")
    parser.add_argument("--prove", required=True,
                        help="equivalence command, run as COMMAND GOLDEN.v CANDIDATE.v TOP FOLDER; "
                             "exit 0 is a proof and 1 a difference")
    args = parser.parse_args()
    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)

    # read the views and the released netlist
    directions = read_directions(args.lef)
    texts = read_function_texts(args.liberty)
    Term.mask = (1 << args.width) - 1
    old = Design(args.old, directions, texts, args.width, 1)
    print(f"eco_points: {len(old.netlist.cells)} cells in the layout", flush=True)

    # tone_interpolate's terms as functions of kept registers
    own_role = [old.state(f"tone.window_role[2][{bit}]") for bit in range(4)]
    lower_role_0, upper_role_0 = neighbour_roles(old, 0)
    _, upper_role_3 = neighbour_roles(old, 3)
    two_times = old.state("tone.sweep_ltf") & (old.state("tone.ltf_kind[0]") | old.state("tone.ltf_kind[1]"))
    interpolating = two_times & old.state("tone.window_slot[2][1]")
    lower_usable = lower_role_0 & ~own_role[3]
    upper_usable = upper_role_0 & ~upper_role_3
    targets = {
        "use_first": mux(interpolating, lower_usable, own_role[0]),
        "use_second": interpolating & upper_usable,
        "not_interpolating": ~interpolating,
    }
    for name, register in (("position", "tone.window_slot[2][0]"), ("first", "tone.window_first[2]"),
                           ("last", "tone.window_last[2]")):
        targets[name] = old.state(register)
        targets["not_" + name] = ~old.state(register)

    # simulate the fan-in of the slicer's error registers, registers included, and take the
    # nets that agree
    endpoints = [pins["D"] for name, (master, pins) in old.netlist.cells.items()
                 if name.startswith("tone.slicer.error_") and SEQUENTIAL.match(master)]
    cells, _ = old.cone(endpoints)
    print(f"eco_points: {len(endpoints)} error registers, {len(cells)} cells in their fan-in", flush=True)
    nets = set()
    for cell in cells:
        for pin, net in old.netlist.cells[cell][1].items():
            if net is not None and (old.netlist.driver.get(net) == (cell, pin) or old.leaf(net)):
                nets.add(net)
    by_value = collections.defaultdict(list)
    for net in sorted(nets):
        value = old.value(net)
        by_value[value].append((net, False))
        by_value[~value & old.mask].append((net, True))

    # prove each candidate, true nets first, and keep the first that holds
    points = {}
    for name, term in targets.items():
        candidates = sorted(by_value.get(term.value, []), key=lambda item: item[1])
        for net, complement in candidates:
            lines, symbol = old.verilog([net], "n")
            _, leaves = old.cone([net])
            claim = f"{'~' if complement else ''}({term.text})"
            leaves = {leaf_symbol(leaf) for leaf in leaves} | set(re.findall(r"leaf_\w+", term.text))
            if prove(args.prove, ([], [claim]), (lines, [symbol(net)]), leaves, args.work, "point_" + name):
                points[name] = (net, complement)
                break
            print(f"  {name}: {net} agrees on the patterns but is not equal")
        if name not in points:
            print(f"FAIL no net of the layout is proven equal to {name} ({len(candidates)} candidates)")
            return 1
        print(f"  {name}: {'~' if points[name][1] else ''}{points[name][0]}, proven", flush=True)
    for name in ("use_first", "use_second", "not_interpolating", "position", "first", "last",
                 "not_position", "not_first", "not_last"):
        if points[name][1]:
            print(f"FAIL only the complement of {name} is a net of the layout")
            return 1

    # Test each neighbor's estimate for 0 at its registers, ahead of the neighbor muxes,
    # because the mux outputs arrive too late for the use flags.
    patch = Patch(old)
    nonzero = {}
    for source, registers in SOURCES.items():
        nonzero[source] = patch.any_of([old.output(f"{register}[{bit}]")
                                        for register in registers[:2] for bit in range(16)])

    # pick the neighbors as tone_interpolate does, from the same selects
    position = (points["position"][0], points["not_position"][0])
    first = (points["first"][0], points["not_first"][0])
    last = (points["last"][0], points["not_last"][0])
    after_last = patch.mux(last, nonzero["nyquist"], nonzero["ahead"])
    after_first = patch.mux(first, nonzero["wrap"], nonzero["behind"])
    lower_nonzero = patch.mux(position, after_last, nonzero["behind"])
    upper_nonzero = patch.mux(position, after_first, after_last)

    # The first term is the lower neighbor only while interpolating, so its flag keeps its
    # value otherwise
    patch.gate(points["use_first"][0], lower_nonzero, bypass=points["not_interpolating"][0])
    patch.gate(points["use_second"][0], upper_nonzero)
    masters = collections.Counter(master for _, master, _ in patch.cells)
    print(f"eco_points: {len(patch.cells)} new cells, {len(patch.moves)} nets gated: "
          + " ".join(f"{master} {count}" for master, count in sorted(masters.items())), flush=True)

    # prove every endpoint that the patch reaches equal to the patched RTL's synthesis
    moved = patch.apply()
    reached = sorted(fanout_endpoints(old.netlist, moved + [name for name, _, _ in patch.cells]))
    new = Design(args.new, directions, texts, 64, 1)
    missing = [point for point in reached if point.rsplit("/", 1)[0] not in new.netlist.cells
               and not point.startswith("port:")]
    if missing:
        print(f"FAIL {len(missing)} endpoints are not in the new netlist, such as {missing[:3]}")
        return 1
    old_nets = [endpoint_net(old.netlist, point) for point in reached]
    new_nets = [endpoint_net(new.netlist, point) for point in reached]
    old_lines, old_symbol = old.verilog(old_nets, "old")
    new_lines, new_symbol = new.verilog(new_nets, "new")
    leaves = {leaf_symbol(leaf) for leaf in old.cone(old_nets)[1] | new.cone(new_nets)[1]}
    print(f"eco_points: proving {len(reached)} endpoints of the patch against the new netlist", flush=True)
    if not prove(args.prove, (new_lines, [new_symbol(net) for net in new_nets]),
                 (old_lines, [old_symbol(net) for net in old_nets]), leaves, args.work, "endpoints"):
        print(f"FAIL the patched layout netlist differs from the new netlist, see {args.work}/endpoints.log")
        return 1
    print(f"eco_points: {len(reached)} endpoints proven equal: " + ", ".join(reached[:4])
          + (f" and {len(reached) - 4} more" if len(reached) > 4 else ""), flush=True)

    # write the patch as Tcl lists
    lines = ["# Generated by scripts/eco_points.py, do not edit", "set eco_cells {"]
    for name, master, pins in patch.cells:
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        lines.append(f"    {{{name} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for net, gated in patch.moves:
        lines.append(f"    {{{net}}} {gated}")
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"eco_points: wrote {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
