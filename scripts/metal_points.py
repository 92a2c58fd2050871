#!/usr/bin/env python3
# Metal-only fix points by proof

import argparse
import collections
import pathlib
import re
import sys

import eco_points
from eco_cones import SEQUENTIAL, cell_function_name, read_directions
from eco_points import Design, Term, endpoint_net, fanout_endpoints, leaf_symbol, read_function_texts

# Release 1.3's flatness floor. The store's floor sits on the flat code's register chain, at
# the net that carries the low bit into flat_code[12], and holds when the code's other bits and
# the reciprocal's zero flag are all 0. The summary's floor sits at the input of flat_value_4,
# whose other inputs must all be 0, so that the compares and the sum behind the register keep
# their timing.
POINTS = {
    "flat_code": {
        "source": "tone.flat_code[11][0]",
        "upper": [f"tone.flat_code[11][{bit}]" for bit in range(1, 10)],
        "zero": "tone.reciprocal.zero_10",
        "registers": ["tone.flat_code[12]"],
    },
    "flat_term": {
        "input": "tone.flat_value_4[0]",
        "upper": [f"tone.flat_value_4[{bit}]" for bit in range(1, 24)],
        "zero": "tone.reciprocal.zero_2",
        "registers": ["tone.flat_value_4"],
    },
}

# Cell types of the patch, by function and input count
AND_TYPES = {4: "AND4x1", 3: "AND3x2", 2: "AND2x2"}
NAND_TYPES = {4: "NAND4xp75", 3: "NAND3x1", 2: "NAND2x1"}
OR_TYPE = "OR2x2"
OR_AND_TYPE = "OA21x2"
OR_NAND_TYPE = "OAI21x1"
NOR_TYPE = "NOR2x1"
NOR_TYPES = {4: "NOR4xp75", 3: "NOR3x1", 2: "NOR2x1"}
OR_OF_ANDS_TYPE = "AO22x1"
INVERTER_TYPE = "INVx1"
PIN_NAMES = ["A", "B", "C", "D"]


def read_kit(path):
    """The spare kit's masters and counts a cluster, and the spares' name prefix."""
    text = pathlib.Path(path).read_text()
    table = re.search(r"^set spare_kit \{(.*?)^\}", text, flags=re.M | re.S)
    prefix = re.search(r"^set spare_prefix (\S+)", text, flags=re.M)
    if not table or not prefix:
        raise SystemExit(f"FAIL {path} has no spare_kit table or spare_prefix")
    words = re.sub(r"#[^\n]*", "", table.group(1)).split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise SystemExit(f"FAIL the spare_kit table of {path} is not a list of masters and counts")
    return dict(zip(words[::2], map(int, words[1::2]))), prefix.group(1)


def spare_totals(netlist, prefix):
    """Spare cells of the layout by master, over every cluster."""
    totals = collections.Counter()
    clusters = set()
    for name, (master, _) in netlist.cells.items():
        if name.startswith(prefix):
            totals[master] += 1
            clusters.add(name[len(prefix):].split("_")[0])
    return totals, len(clusters)


def database_name(name):
    # The database escapes the brackets of a flattened instance name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return text if re.fullmatch(r"[\w.]+", text) else "{" + text + "}"


class Patch:
    """New cells of the fix in the kit's masters, and the load pins that move to new nets."""

    def __init__(self, kit, kit_path):
        self.kit = kit
        self.kit_path = kit_path
        self.cells = []
        self.moves = []

    def master(self, cell_type):
        masters = [master for master in self.kit if cell_function_name(master) == cell_type]
        if not masters:
            raise SystemExit(f"FAIL the spare kit in {self.kit_path} has no {cell_type}, "
                             f"so the fix cannot be made in metal alone")
        return masters[0]

    def cell(self, cell_type, inputs):
        if not isinstance(inputs, dict):
            inputs = {PIN_NAMES[index]: net for index, net in enumerate(inputs)}
        name = f"metal_floor_{len(self.cells)}"
        output = f"metal_floor_net_{len(self.cells)}"
        self.cells.append((name, self.master(cell_type), {**inputs, "Y": output}))
        return output

    def all_of(self, nets, keep):
        """AND of some nets, as four-input ANDs until keep nets or fewer remain."""
        queue = list(nets)
        while len(queue) > keep:
            queue = queue[4:] + [self.cell(AND_TYPES[4], queue[:4])]
        return queue

    def none_of(self, nets):
        return self.cell(INVERTER_TYPE, nets) if len(nets) == 1 else self.cell(NAND_TYPES[len(nets)], nets)

    def floor(self, point, clear):
        """The point's value with the floor ORed in."""
        nets = self.all_of(clear, 4)
        floor = nets[0] if len(nets) == 1 else self.cell(AND_TYPES[len(nets)], nets)
        return self.cell(OR_TYPE, [point, floor])

    def no_floor(self, clear):
        """Nets whose OR is the floor's complement: a level of ANDs and two NANDs.

        The last net, the zero flag, joins at the NANDs, because its register stands farther
        away than the value's."""
        nets = clear[:-1]
        while len(nets) > 7:
            nets = [group[0] if len(group) == 1 else self.cell(AND_TYPES[len(group)], group)
                    for group in (nets[index:index + 4] for index in range(0, len(nets), 4))]
        nets.append(clear[-1])
        half = (len(nets) + 1) // 2
        return [self.none_of(nets[:half]), self.none_of(nets[half:])]

    def floor_input(self, point, inputs, clear):
        """The register's low input with the floor ORed in, where the other inputs must all be 0
        and the clear nets all 1: NORs of the inputs, two ANDs, and an AO22 whose second pair
        both take the low input."""
        nets = [self.cell(NOR_TYPES[len(group)], group) if len(group) > 1 else self.cell(INVERTER_TYPE, group)
                for group in (inputs[index:index + 4] for index in range(0, len(inputs), 4))] + clear
        half = (len(nets) + 1) // 2
        ands = [group[0] if len(group) == 1 else self.cell(AND_TYPES[len(group)], group)
                for group in (nets[:half], nets[half:])]
        return self.cell(OR_OF_ANDS_TYPE, {"A1": ands[0], "A2": ands[1], "B1": point, "B2": point})

    def floor_complement(self, point, no_floor):
        """The complement of the floored value from the complement of the value."""
        return self.cell(OR_AND_TYPE, {"A1": no_floor[0], "A2": no_floor[1], "B": point})

    def floor_carry(self, point, addend, no_floor):
        """The complement of the carry out of the low bit, floored value plus addend, from the
        complement of the value and the addend's true net."""
        floor = self.cell(NOR_TYPE, no_floor)
        value = self.cell(INVERTER_TYPE, [point])
        return self.cell(OR_NAND_TYPE, {"A1": value, "A2": floor, "B": addend})

    def check_totals(self, totals, clusters):
        needed = collections.Counter(master for _, master, _ in self.cells)
        for master, count in sorted(needed.items()):
            if count > totals.get(master, 0):
                raise SystemExit(f"FAIL the fix needs {count} {master} cells, more than the "
                                 f"{totals.get(master, 0)} that the {clusters} spare clusters hold")
        return needed

    def apply(self, netlist):
        for net, new_net, pins in self.moves:
            for cell, pin in pins:
                netlist.cells[cell][1][pin] = new_net
                netlist.cell_inputs[cell] = [(p, new_net if (p, n) == (pin, net) else n)
                                             for p, n in netlist.cell_inputs[cell]]
        for name, master, pins in self.cells:
            netlist.cells[name] = (master, dict(pins))
            netlist.driver[pins["Y"]] = (name, "Y")
            netlist.cell_inputs[name] = [(pin, net) for pin, net in pins.items() if pin != "Y"]


def register_input(design, register):
    """The net at the data input of a register bit."""
    if register not in design.registers:
        raise SystemExit(f"FAIL the netlist has no register {register}")
    net = design.netlist.cells[design.registers[register]][1].get("D")
    if net is None:
        raise SystemExit(f"FAIL register {register} has no data input")
    return net


def load_map(netlist):
    loads = collections.defaultdict(list)
    for cell, inputs in netlist.cell_inputs.items():
        for pin, net in inputs:
            loads[net].append((cell, pin))
    return loads


def reach(netlist, cell, pin, scan_ports):
    """Endpoints that one load pin reaches, split into functional and shift-only ones."""
    if SEQUENTIAL.match(netlist.cells[cell][0]):
        return ({f"{cell}/{pin}"}, set()) if pin != "SI" else (set(), {f"{cell}/{pin}"})
    functional, shift = set(), set()
    for point in fanout_endpoints(netlist, [cell]):
        scan = point.endswith("/SI") or point.startswith("port:") and point[5:].split("[")[0] in scan_ports
        (shift if scan else functional).add(point)
    return functional, shift


def blocked_reach(netlist, loads, start, blocked, targets):
    """Target pins that a net reaches through logic without passing the blocked net."""
    found = set()
    seen = {blocked}
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads[net]:
            if SEQUENTIAL.match(netlist.cells[cell][0]):
                if f"{cell}/{pin}" in targets:
                    found.add(f"{cell}/{pin}")
                continue
            for out_pin, out_net in netlist.cells[cell][1].items():
                if out_net is not None and netlist.driver.get(out_net) == (cell, out_pin):
                    stack.append(out_net)
    return found


def find_point(design, loads, name, term, nets, prove, work, source=None, targets=None, complements=True):
    """The first net proven equal to a term or to its complement, true nets first."""
    candidates = sorted((net, complement) for net in nets
                        for complement, value in ((False, term.value), (True, ~term.value & design.mask))
                        if (complements or not complement) and design.value(net) == value)
    candidates.sort(key=lambda item: item[1])
    for net, complement in candidates:
        # A point must carry every path from its source to the registers, or the floor would
        # reach only some of them
        if source is not None:
            bypass = blocked_reach(design.netlist, loads, source, net, targets)
            if bypass:
                print(f"  {name}: {net} leaves {len(bypass)} paths to the registers, such as {sorted(bypass)[0]}")
                continue
        lines, symbol = design.verilog([net], "n")
        _, leaves = design.cone([net])
        claim = f"{'~' if complement else ''}({term.text})"
        leaves = {leaf_symbol(leaf) for leaf in leaves} | set(re.findall(r"leaf_\w+", term.text))
        if eco_points.prove(prove, ([], [claim]), (lines, [symbol(net)]), leaves, work, "point_" + name):
            print(f"  {name}: {'~' if complement else ''}{net}, proven", flush=True)
            return net, complement
        print(f"  {name}: {net} agrees on the patterns but is not equal")
    raise SystemExit(f"FAIL no net of the layout is proven equal to {name} ({len(candidates)} candidates)")


def functional_loads(netlist, loads, net, scan_ports, skip=()):
    """Load pins of a net that reach functional endpoints, and those that reach scan alone."""
    functional, shift = [], []
    for cell, pin in loads[net]:
        if cell in skip:
            continue
        ends, scan_ends = reach(netlist, cell, pin, scan_ports)
        if ends and scan_ends:
            raise SystemExit(f"FAIL {cell}/{pin} on {net} reaches both scan and functional endpoints, "
                             f"such as {sorted(scan_ends)[0]}")
        (functional if ends else shift).append((cell, pin))
    if not functional:
        raise SystemExit(f"FAIL {net} has no functional load")
    return functional, shift


def main():
    parser = argparse.ArgumentParser(description="Find and prove the points of the flatness floor on the spare layout.")
    parser.add_argument("--old", required=True, help="netlist of the layout with the spare cells")
    parser.add_argument("--new", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kit", required=True, help="settings file with the spare_kit table")
    parser.add_argument("--scan-ports", nargs="+", default=["scan_out"], help="scan output ports")
    parser.add_argument("--width", type=int, default=4096, help="patterns simulated to pick candidates")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--tcl", required=True, help="patch written for the layout script")
    parser.add_argument("--prove", required=True,
                        help="equivalence command, run as COMMAND GOLDEN.v CANDIDATE.v TOP FOLDER; "
                             "exit 0 is a proof and 1 a difference")
    args = parser.parse_args()
    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)

    # read the kit, the views and the spare layout's netlist
    kit, prefix = read_kit(args.kit)
    directions = read_directions(args.lef)
    texts = read_function_texts(args.liberty)
    Term.mask = (1 << args.width) - 1
    old = Design(args.old, directions, texts, args.width, 1)
    totals, clusters = spare_totals(old.netlist, prefix)
    print(f"metal_points: {len(old.netlist.cells)} cells in the layout, {sum(totals.values())} spares "
          f"in {clusters} clusters, {len(kit)} masters in the kit", flush=True)
    loads = load_map(old.netlist)

    # find each point among the nets that feed its registers
    found = {}
    for name, point in POINTS.items():
        targets = {f"{cell}/D": pins["D"] for cell, (master, pins) in old.netlist.cells.items()
                   if SEQUENTIAL.match(master) and cell.split("$")[0].rsplit("[", 1)[0] in point["registers"]}
        if not targets:
            raise SystemExit(f"FAIL the layout has no registers {', '.join(point['registers'])}")
        cells, _ = old.cone(targets.values())
        nets = set()
        for cell in cells:
            for pin, net in old.netlist.cells[cell][1].items():
                if net is not None and (old.netlist.driver.get(net) == (cell, pin) or old.leaf(net)):
                    nets.add(net)
        print(f"metal_points: {name}: {len(targets)} register inputs, {len(cells)} cells in their fan-in", flush=True)

        # A register's own input needs no search, and the endpoint proof below covers it
        if "input" in point:
            found[name] = (register_input(old, point["input"]), False)
            print(f"  {name}: {found[name][0]}, the input of {point['input']}", flush=True)
            continue
        term = old.state(point["source"])
        source, _ = old.output(point["source"])
        found[name] = find_point(old, loads, name, term, nets, args.prove, args.work, source, targets)

        # The value's low bit and the addend's meet in the sum's first carry, which leads the
        # longest path of the sum. It takes the floor in a gate of its own.
        if "carry" in point:
            if not found[name][1]:
                raise SystemExit(f"FAIL {name} is a true net, and the carry's floor takes the complement")
            addend = old.state(point["carry"])
            found[name + "_carry"] = find_point(old, loads, name + "_carry", ~(term & addend), nets,
                                                args.prove, args.work, complements=False)
            found[name + "_addend"] = find_point(old, loads, name + "_addend", addend, nets,
                                                 args.prove, args.work, complements=False)

    # Move only the functional loads. A scan input or shift-only logic on a point net stays on
    # its driver, or the floor would break the chain in shift.
    patch = Patch(kit, args.kit)
    scan_ports = set(args.scan_ports)
    for name, point in POINTS.items():
        net, complement = found[name]
        clear = []
        for register in ([] if "input" in point else point["upper"]) + [point["zero"]]:
            register_net, register_complement = old.output(register)
            clear.append(register_net if register_complement else patch.cell(INVERTER_TYPE, [register_net]))
        moves = []
        if "input" in point:
            inputs = [register_input(old, register) for register in point["upper"]]
            cell = old.registers[point["input"]]
            moves.append((net, patch.floor_input(net, inputs, clear), ([(cell, "D")], [])))
        elif not complement:
            moves.append((net, patch.floor(net, clear), functional_loads(old.netlist, loads, net, scan_ports)))
        else:
            no_floor = patch.no_floor(clear)
            skip = ()
            if "carry" in point:
                # Leave the carry's own gate on the unfloored value, because its loads move
                carry, _ = found[name + "_carry"]
                carry_gate = old.netlist.driver[carry][0]
                skip = (carry_gate,)
                print(f"metal_points: {name}: {carry_gate} keeps its inputs while the loads of its output {carry} move", flush=True)
                carry_floored = patch.floor_carry(net, found[name + "_addend"][0], no_floor)
            moves.append((net, patch.floor_complement(net, no_floor),
                          functional_loads(old.netlist, loads, net, scan_ports, skip)))
            if "carry" in point:
                moves.append((carry, carry_floored, functional_loads(old.netlist, loads, carry, scan_ports)))
        for moved, floored, (functional, shift) in moves:
            patch.moves.append((moved, floored, functional))
            print(f"metal_points: {name}: {len(functional)} functional loads of {moved} move to {floored}, "
                  f"{len(shift)} scan loads stay" + (": " if shift else "")
                  + ", ".join(f"{cell}/{pin}" for cell, pin in shift), flush=True)

    # keep to the kit and to what its clusters hold
    needed = patch.check_totals(totals, clusters)
    print(f"metal_points: {len(patch.cells)} new cells: "
          + ", ".join(f"{master} {count} of {totals[master]}" for master, count in sorted(needed.items())), flush=True)

    # prove every endpoint that the patch reaches equal to the fixed RTL's synthesis
    scan_pins = {(cell, pin): net for cell, inputs in old.netlist.cell_inputs.items() for pin, net in inputs
                 if pin == "SI"}
    patch.apply(old.netlist)
    moved_scan = [f"{cell}/{pin}" for (cell, pin), net in scan_pins.items() if old.netlist.cells[cell][1][pin] != net]
    if moved_scan:
        raise SystemExit(f"FAIL the patch moves {len(moved_scan)} scan inputs, such as {moved_scan[0]}")
    reached = sorted(fanout_endpoints(old.netlist, [name for name, _, _ in patch.cells]))
    scan_reached = [point for point in reached if point.endswith("/SI")]
    if scan_reached:
        raise SystemExit(f"FAIL the patch reaches {len(scan_reached)} scan inputs, such as {scan_reached[0]}")
    new = Design(args.new, directions, texts, 64, 1)
    missing = [point for point in reached if not point.startswith("port:") and
               point.rsplit("/", 1)[1] not in new.netlist.cells.get(point.rsplit("/", 1)[0], (None, {}))[1]]
    if missing:
        print(f"FAIL {len(missing)} endpoints are not in the new netlist, such as {missing[:3]}")
        return 1
    old_nets = [endpoint_net(old.netlist, point) for point in reached]
    new_nets = [endpoint_net(new.netlist, point) for point in reached]
    old_lines, old_symbol = old.verilog(old_nets, "old")
    new_lines, new_symbol = new.verilog(new_nets, "new")
    leaves = {leaf_symbol(leaf) for leaf in old.cone(old_nets)[1] | new.cone(new_nets)[1]}
    print(f"metal_points: proving {len(reached)} endpoints of the patch against the new netlist", flush=True)
    if not eco_points.prove(args.prove, (new_lines, [new_symbol(net) for net in new_nets]),
                            (old_lines, [old_symbol(net) for net in old_nets]), leaves, args.work, "endpoints"):
        print(f"FAIL the patched layout netlist differs from the new netlist, see {args.work}/endpoints.log")
        return 1
    groups = collections.Counter(re.sub(r"\[\d+\]\$.*", "", point) for point in reached)
    print(f"metal_points: {len(reached)} endpoints proven equal: "
          + ", ".join(f"{count} of {group}" for group, count in sorted(groups.items())), flush=True)

    # write the patch as Tcl lists, with instance names as the database holds them
    lines = ["# Generated by scripts/metal_points.py, do not edit",
             "# Spare masters from the spare_kit table, instance names as the database holds them",
             "set metal_cells {"]
    for name, master, pins in patch.cells:
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        lines.append(f"    {{{name} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set metal_moves {")
    for net, floored, pins in patch.moves:
        moved = " ".join("{" + tcl_word(database_name(cell)) + f" {pin}}}" for cell, pin in pins)
        lines.append(f"    {{{net} {floored} {moved}}}")
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"metal_points: wrote {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
