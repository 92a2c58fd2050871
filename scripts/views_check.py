#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TAG = "views_check"
ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
MACROS = {"fakeram7_2048x39": 6, "fakeram7_256x256": 8}


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"{TAG}: {message}", flush=True)


parser = argparse.ArgumentParser(description="Load every hand-off view back and compare the models with sign-off.")
parser.add_argument("--views", type=Path, default=ROOT / "build" / "potomac" / "views")
parser.add_argument("--work", type=Path, default=ROOT / "build" / "potomac" / "views_work")
parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff" / "potomac")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each timer session")
arguments = parser.parse_args()
views = arguments.views
arguments.work.mkdir(parents=True, exist_ok=True)

# Take the timer's command line from the environment, which the Makefile sets
timer = shlex.split(os.environ.get("VIEWS_TIMER", ""))
if not timer:
    fail("VIEWS_TIMER is not set: give the command that runs a Tcl script in the timer, as the Makefile does")
note(f"timer: {' '.join(timer)}")

# Check that every view is there and not empty
design = "potomac"
expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_scan_chains.txt", "ir_vdd.png", "ir_vss.png",
            "ir_drop.tsv"]
expected += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
expected += [f"{design}_shift_{corner}.lib" for corner in CORNERS]
expected += [f"{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
for name in expected:
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
note(f"{len(expected)} views present in {views}")
report_path = arguments.signoff / "report.json"
if not report_path.is_file():
    fail(f"{report_path} not found")
figures = json.loads(report_path.read_text()).get("figures", {})

# Read the ports of the netlist, bit by bit
netlist = (views / f"{design}.v").read_text()
header = re.search(r"^module\s+" + design + r"\s*\((.*?)\);(.*?)(?=^\s*(wire|reg|assign|[A-Za-z]\w*_ASAP7|\\|endmodule))",
                   netlist, re.S | re.M)
if not header:
    fail(f"no module {design} in the netlist")
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
    for name in (word.strip() for word in names.split(",")):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
if not ports:
    fail("the netlist's top module declares no ports")
note(f"netlist: {len(ports)} port bits")

# Check the abstract: outline, pins with their layers, supply pins and obstructions
lef = (views / f"{design}.lef").read_text()
macro = re.search(r"^MACRO\s+" + design + r"\s*$(.*?)^END\s+" + design + r"\s*$", lef, re.S | re.M)
if not macro:
    fail(f"the abstract holds no MACRO {design}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if not size:
    fail("the abstract gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
for figure, value in (("die_width_um", width), ("die_height_um", height)):
    if figure not in figures or abs(figures[figure] - value) > 0.001:
        fail(f"the abstract is {value} um where sign-off measured {figure} = {figures.get(figure)}")
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if not layers or not re.search(r"^\s*RECT\b", body, re.M):
        fail(f"abstract pin {name} has no shape")
    pins[name] = (use.group(1) if use else "SIGNAL", layers)
signals = {name: value for name, value in pins.items() if value[0] not in ("POWER", "GROUND")}
if set(signals) != set(ports):
    fail(f"abstract and netlist differ in pins: {sorted(set(signals) ^ set(ports))[:10]}")
for name, (use, layers) in signals.items():
    if not layers <= SIGNAL_LAYERS:
        fail(f"abstract pin {name} lies on {sorted(layers)}, outside M1 to M7")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if supply not in pins or pins[supply][0] != use:
        fail(f"abstract has no {use} pin {supply}")
    if "M9" not in pins[supply][1]:
        fail(f"abstract pin {supply} has no M9 shape for the bumps")
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
blocked = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstructions.group(1), re.M)) if obstructions else set()
if not SIGNAL_LAYERS <= blocked:
    fail(f"abstract obstructions leave {sorted(SIGNAL_LAYERS - blocked)} open")
edges = {}
for name, (use, layers) in signals.items():
    edges.setdefault("/".join(sorted(layers)), 0)
    edges["/".join(sorted(layers))] += 1
note(f"abstract: {width} x {height} um, {len(signals)} signal pins ({edges}), VDD and VSS on "
     f"{sorted(pins['VDD'][1])}, obstructions on {sorted(blocked)}")

# Check the layout in KLayout
try:
    import klayout.db as kdb
except ImportError:
    fail("the klayout module is missing: run with $PYTHON_EXE")
layout = kdb.Layout()
layout.read(str(views / f"{design}.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"the GDS has top cells {tops}, not {design} alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"the GDS spans {box.width()} x {box.height()} um, the abstract {width} x {height}")
# The kit ships its SRAMs without a layout, so those two cells alone may be empty
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
unexpected = [name for name in empty if name not in MACROS]
if unexpected:
    fail(f"the GDS holds empty cells: {unexpected[:10]}")
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
for name, count in MACROS.items():
    if placed.get(name, 0) != count:
        fail(f"the GDS places {placed.get(name, 0)} {name}, not {count}")
note(f"layout: top {design}, {box.width():.3f} x {box.height():.3f} um, {sum(placed.values())} instances "
     f"of {len(placed)} cells, macros {', '.join(f'{count} {name}' for name, count in MACROS.items())}, "
     f"empty cells {empty or 'none'}")

# Check the scan chain list against the flop count of sign-off
chains = re.findall(r"^chain (\d+) length (\d+) clock (\w+) inverted (yes|no)$", (views / f"{design}_scan_chains.txt").read_text(), re.M)
if [int(chain[0]) for chain in chains] != list(range(16)):
    fail(f"the chain list holds chains {[chain[0] for chain in chains]}, not 0 to 15")
flops = sum(int(chain[1]) for chain in chains)
if flops != figures.get("registers"):
    fail(f"the chains hold {flops} flops, sign-off counted {figures.get('registers')} registers")
note(f"scan: 16 chains with {flops} flops")

# Check that each mode's constraints stand alone
for mode in MODES:
    for corner in CORNERS:
        text = (views / f"{mode}_{corner}.sdc").read_text()
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
            fail(f"{mode}_{corner}.sdc still needs the sign-off helper")
        if not re.search(r"^set_input_delay -clock clk -max [\d.]+ ", text, re.M):
            fail(f"{mode}_{corner}.sdc has no resolved input budget on clk")
note("constraints: 6 files without the sign-off helper")

# Write a top that holds the block alone
buses = {}
for name in ports:
    base = name.split("[")[0]
    buses.setdefault(base, (ports[name], []))[1].append(int(name[len(base) + 1:-1]) if "[" in name else None)
declarations = []
for base, (direction, bits) in buses.items():
    span = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
    declarations.append(f"  {direction} {span}{base};")
connections = ",\n".join(f"    .{base}({base})" for base in buses)
(arguments.work / "top.v").write_text(
    f"module potomac_top ({', '.join(buses)});\n" + "\n".join(declarations) +
    f"\n\n  {design} block (\n{connections}\n  );\n\nendmodule\n")


def clock_tree_path(text, pin, kind):
    """Return the first index and value of a clock pin's clock tree path table."""
    group = re.search(r'pin\("?' + pin + r'"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not group:
        fail(f"the model has no pin {pin}")
    arc = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)",
                    group.group(1), re.S)
    if not arc:
        fail(f"the model gives no {kind}_clock_tree_path on {pin}")
    template = re.search(r"lu_table_template\(" + arc.group(1) + r"\)\s*\{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
    if not template:
        fail(f"the model's template {arc.group(1)} has no index")
    return [float(value) for value in template.group(1).split(",")], [float(value) for value in arc.group(2).split(",")]


def interpolate(indices, values, point):
    if point <= indices[0]:
        return values[0]
    for index in range(1, len(indices)):
        if point <= indices[index]:
            share = (point - indices[index - 1]) / (indices[index] - indices[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# Group the port bits by interface and direction. The clocks and scan_en, which every mode holds
# by case analysis, start no data path.
UNTIMED = {"clk", "hclk", "scan_en"}
ABOVE = 2.0
BELOW = 15.0
INSERTION = 5.0


def port_group(name):
    base = name.split("[")[0]
    for prefix in ("cap_", "res_", "ahb_"):
        if base.startswith(prefix):
            base = prefix + "*"
    return f"{base} {'in' if ports[name] == 'input' else 'out'}"


groups = {}
for name in sorted(ports):
    if name.split("[")[0] not in UNTIMED:
        groups.setdefault(port_group(name), []).append(name)
(arguments.work / "port_groups.tcl").write_text(
    "".join(f"dict set port_groups {{{group}}} {{{' '.join('{' + bit + '}' for bit in bits)}}}\n"
            for group, bits in groups.items()))
note(f"{len(groups)} port groups: {', '.join(f'{group} ({len(bits)})' for group, bits in groups.items())}")


def signoff_group_slack(mode, corner):
    """Return the sign-off run's worst setup and hold slack of each port group, in ps.

    A path counts for a group where it starts at an input of the group or ends at an output of it."""
    table = arguments.signoff / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        fail(f"{table} not found")
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        known = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
        if len(fields) < 7 or fields[1] not in known or fields[2] not in known[fields[1]]:
            fail(f"{table}: cannot read the line '{line}'")
        kind = fields[1]
        ends = [(fields[6], "input"), (fields[5], "output")]
        for name, direction in ends:
            if name not in ports or ports[name] != direction or name.split("[")[0] in UNTIMED:
                continue
            slack = 1e3 * float(fields[4])
            key = (port_group(name), kind)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


# Load each model with the abstract in a timer session of its own, under the constraints of each mode
def time_top(corner, mode):
    """Return the worst setup and hold slack of each port group and the clock pin's slew and arrival, in ps."""
    sdc = (views / f"{mode}_{corner}.sdc").read_text()
    kept = [line for line in sdc.splitlines() if "fakeram7_" not in line]
    (arguments.work / f"top_{mode}_{corner}.sdc").write_text("\n".join(kept) + "\n")
    log = arguments.work / f"check_{mode}_{corner}.log"
    model = f"potomac_{corner}" if mode == "func" else f"potomac_{mode}_{corner}"
    note(f"{corner} {mode}: loading the abstract and {model}.lib in the timer, log in {log}")
    try:
        result = subprocess.run(timer + [str(ROOT / "scripts" / "views_check.tcl")],
                                cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout,
                                env={**os.environ, "VIEWS": str(views), "CORNER": corner, "MODE": mode,
                                     "MODEL": model, "WORK": str(arguments.work)})
    except subprocess.TimeoutExpired:
        fail(f"{corner} {mode}: the timer session ran past {arguments.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "check: done" not in result.stdout:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"{corner} {mode}: the timer could not load the views (exit code {result.returncode})")
    if re.search(r"^\[?(ERROR|Error)", result.stdout + result.stderr, re.M):
        fail(f"{corner} {mode}: the timer reported errors, see {log}")
    slacks = {}
    for group, kind, value in re.findall(r"^check: group \{?([^}\n]+?)\}? (max|min) (\S+)$", result.stdout, re.M):
        slacks[(group, kind)] = None if value == "none" else float(value)
    pin = re.search(r"^check: clock pin slew ([\d.eE+-]+) ps, arrival ([\d.eE+-]+) to ([\d.eE+-]+) ps", result.stdout, re.M)
    if len(slacks) != 2 * len(groups) or not pin:
        fail(f"{corner} {mode}: cannot read the group slacks or the clock pin in {log}")
    return slacks, float(pin.group(1)), (float(pin.group(2)) + float(pin.group(3))) / 2


# Compare each group of each mode with sign-off, and the model's insertion with the layout's arrival
rows = []
insertions = []
misses = []
for mode in MODES:
    for corner in CORNERS:
        model_slacks, slew, pin_arrival = time_top(corner, mode)
        signoff_slacks = signoff_group_slack(mode, corner)
        for group in groups:
            for kind in ("max", "min"):
                model_value = model_slacks[(group, kind)]
                signed = signoff_slacks.get((group, kind))
                check = "setup" if kind == "max" else "hold"
                if model_value is None and signed is None:
                    rows.append((mode, corner, group, kind, None, None, None))
                    continue
                if model_value is None or signed is None:
                    fail(f"{corner} {mode}: {'the model' if model_value is None else 'the sign-off run'} times no "
                         f"{check} path of {group}, the other does")
                difference = model_value - signed
                rows.append((mode, corner, group, kind, model_value, signed, difference))
                if difference > ABOVE or difference < -BELOW:
                    misses.append(f"{corner} {mode} {group} {'setup' if kind == 'max' else 'hold'}: model {model_value:.1f} ps, "
                                  f"sign-off {signed:.1f} ps ({difference:+.1f})")
        note(f"{corner} {mode}: {len(groups)} port groups compared")

        # Read the insertion delay of the model at the clock pin's slew
        name = f"potomac_{corner}" if mode == "func" else f"potomac_{mode}_{corner}"
        text = (views / f"{name}.lib").read_text()
        indices, late = clock_tree_path(text, "clk", "max")
        _, early = clock_tree_path(text, "clk", "min")
        model_late = interpolate(indices, late, slew)
        model_early = interpolate(indices, early, slew)
        arrival_key = f"clock_arrival_clk_{mode}_{corner}_ns"
        if arrival_key not in figures:
            fail(f"report.json has no {arrival_key}")
        signed = 1e3 * figures[arrival_key]
        model_mean = (model_early + model_late) / 2
        insertions.append((mode, corner, model_early, model_late, pin_arrival, model_mean + pin_arrival, signed))
        if abs(model_mean + pin_arrival - signed) > INSERTION:
            misses.append(f"{corner} {mode} clk insertion: model {model_mean:.1f} ps after {pin_arrival:.1f} ps at the pin, "
                          f"layout mean arrival {signed:.1f} ps")

# Write the model against the layout
lines = [
    "Timing models against the sign-off run, in ps",
    "",
    "Port slack is the worst over the paths that start at an input or end at an output of the group, with",
    "the resolved constraints of the mode and corner at the top and the sign-off run's own in the block.",
    f"The model may read at most {ABOVE:.0f} ps more and {BELOW:.0f} ps less than sign-off.",
    "",
    f"{'Mode':<7}{'Corner':<8}{'Group':<13}{'Check':<7}{'Model':>9}{'Sign-off':>10}{'Model - sign-off':>18}",
]
for mode, corner, group, kind, model_value, signed, difference in rows:
    if model_value is None:
        lines.append(f"{mode:<7}{corner:<8}{group:<13}{'setup' if kind == 'max' else 'hold':<7}"
                     f"{'untimed in both':>37}")
        continue
    lines.append(f"{mode:<7}{corner:<8}{group:<13}{'setup' if kind == 'max' else 'hold':<7}{model_value:>9.1f}"
                 f"{signed:>10.1f}{difference:>18.1f}")
lines += [
    "",
    "Insertion of clk: the model's clock tree path at the pin's slew (min and max arcs and their mean), the",
    "arrival at the pin behind the constraints' port driver in the top, their sum, and the sign-off run's mean",
    f"arrival at the flops. The sum may differ from the arrival by {INSERTION:.0f} ps at most.",
    "",
    f"{'Mode':<7}{'Corner':<8}{'Min arc':>9}{'Max arc':>9}{'Mean':>8}{'Pin':>7}{'Sum':>8}{'Layout':>8}{'Difference':>12}",
]
for mode, corner, early, late, pin_arrival, total, signed in insertions:
    lines.append(f"{mode:<7}{corner:<8}{early:>9.1f}{late:>9.1f}{(early + late) / 2:>8.1f}{pin_arrival:>7.1f}"
                 f"{total:>8.1f}{signed:>8.1f}{total - signed:>12.1f}")

# Add the clock arrival of the layout
lines += [
    "",
    "Clock arrival of the layout from this stage's timer session, func mode, in ps",
    "",
    "Mean is the average of the early and late arrival at the flops, with the derates. Reference is the flop",
    "from which sign-off counted the port budgets, with its early and late arrival. Earliest is the early",
    "and latest the late arrival without derates over the flops and, on clk, the SRAM clock pins.",
    "",
    f"{'Corner':<7}{'Clock':<7}{'Flops':>7}{'Sinks':>7}{'Mean':>9}{'Reference':>14}{'Earliest':>10}{'Latest':>9}{'Skew':>8}"
    f"  Reference flop",
]
for corner in CORNERS:
    arrival = arguments.work / f"arrival_func_{corner}.tsv"
    if not arrival.is_file():
        fail(f"{arrival} not found: the views stage writes it")
    for line in arrival.read_text().splitlines():
        clock, count, early, late, mean, reference, reference_early, reference_late, sinks, earliest, latest = line.split("\t")
        span = f"{float(reference_early):.1f}-{float(reference_late):.1f}"
        lines.append(f"{corner:<7}{clock:<7}{count:>7}{sinks:>7}{float(mean):>9.1f}{span:>14}{float(earliest):>10.1f}"
                     f"{float(latest):>9.1f}{float(latest) - float(earliest):>8.1f}  {reference}")
table = views / "model_vs_layout.txt"
table.write_text("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
note(f"wrote {table}")
if misses:
    for miss in misses:
        print(f"{TAG}: outside the bounds: {miss}", flush=True)
    fail(f"{len(misses)} comparisons lie outside the bounds")
note("PASS")
