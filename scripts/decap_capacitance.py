#!/usr/bin/env python3
# Decap capacitance from the kit's cell netlists

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FREQUENCY_HZ = 1e6
GATE_TOLERANCE = 0.1
TIMEOUT_S = 120
RESISTANCE_FLOOR = 1e-3


def fail(message):
    print(f"decap_capacitance: FAIL: {message}")
    sys.exit(1)


def parse_number(text, log_file):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {log_file}")
    if not math.isfinite(value):
        fail(f"'{text}' in {log_file} is not a finite number")
    return value


def corner_conditions(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    found = {}
    try:
        with opener(liberty, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
                if len(found) == 2:
                    return found["voltage"], found["temperature"]
    except OSError as error:
        fail(f"cannot read {liberty}: {error}")
    fail(f"{liberty} gives no nom_voltage or nom_temperature")


def read_subcircuits(netlist):
    subcircuits = {}
    name = None
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                subcircuits[name] = [line.rstrip("\n")]
            elif name is not None:
                subcircuits[name].append(line.rstrip("\n"))
                if words and words[0].lower() == ".ends":
                    name = None
    return subcircuits


def clean_line(line):
    # Drop the extractor's $ annotations, and the W of each fin device, which BSIM-CMG does not take
    line = re.sub(r"\s\$.*", "", line)
    if line.startswith("M"):
        return "N" + re.sub(r"\s+W=\S+", "", line[1:])

    # Raise the extractor's 10 uOhm resistors to 1 mOhm, because with them neither of the
    # simulator's solvers found an operating point for every DECAPx2 cell
    words = line.split()
    if line[:1] in ("r", "R") and len(words) == 4 and re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", words[3]):
        if float(words[3]) < RESISTANCE_FLOOR:
            return " ".join(words[:3] + [f"{RESISTANCE_FLOOR:g}"])
    return line


def cell_lines(subcircuits, master):
    if master not in subcircuits:
        fail(f"the kit's netlist has no subcircuit {master}")
    ports = subcircuits[master][0].split()[2:]
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        fail(f"{master} has ports {ports}, not VDD and VSS")

    # Take the parasitic networks and the cell, without continuation lines left empty
    lines = []
    for name, body in subcircuits.items():
        if name.startswith(f"PM_{master}%"):
            lines += [clean_line(line) for line in body]
    lines += [clean_line(line) for line in subcircuits[master]]
    lines = [line for line in lines if line.strip() != "+"]

    gates = []
    for line in subcircuits[master]:
        words = clean_line(line).split()
        if len(words) >= 6 and words[0].startswith("N") and words[5].lower().startswith(("nmos", "pmos")):
            gates.append((words[2].lower(), words[5][0].lower()))
    if not gates:
        fail(f"{master} holds no transistor")
    return lines, ports, gates


def simulate(master, corner, voltage, temperature, subcircuits, models, work):
    lines, ports, gates = cell_lines(subcircuits, master)
    nodes = ["0" if port.upper() == "VSS" else "supply" for port in ports]

    # Write the deck
    control = ["op"]
    for number, (gate, kind) in enumerate(gates):
        control += [f"let gate_{number} = v(x1.{gate})", f'echo "gate {kind} $&gate_{number}"']
    control += [f"ac lin 1 {FREQUENCY_HZ:g} {FREQUENCY_HZ:g}",
                f"let capacitance = -imag(i(vsupply)) / (2 * pi * {FREQUENCY_HZ:g})",
                'echo "capacitance $&capacitance"']
    deck = [f"* {master} between VDD and VSS, {corner} {voltage:g} V {temperature:g} C",
            f".include {models}"]
    deck += lines
    deck += [f"Vsupply supply 0 DC {voltage:g} AC 1",
             f"X1 {' '.join(nodes)} {master}",
             f".temp {temperature:g}",
             ".control"] + control + [".endc", ".end"]
    deck_file = work / f"{master}_{corner}.sp"
    deck_file.write_text("\n".join(deck) + "\n")

    # Run the simulator in the deck's folder, where it reads .spiceinit
    log_file = work / f"{master}_{corner}.log"
    try:
        result = subprocess.run(["ngspice", "-b", deck_file.name], cwd=work, capture_output=True,
                                text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not finish on {deck_file}: {error}")
    output = result.stdout + result.stderr
    log_file.write_text(output)
    errors = [line.strip() for line in output.splitlines()
              if re.match(r"\s*error", line, re.I) or "interrupted" in line or "no simulations run" in line]
    if result.returncode != 0 or errors:
        fail(f"ngspice failed on {deck_file} (exit {result.returncode}): {' | '.join(errors[:3])}")

    # Read the gate voltages and the capacitance
    gate_values = []
    capacitance = None
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["gate"]:
            if len(words) != 3:
                fail(f"unparsed line '{line}' in {log_file}")
            gate_values.append((words[1], parse_number(words[2], log_file)))
        elif words[:1] == ["capacitance"]:
            if len(words) != 2:
                fail(f"unparsed line '{line}' in {log_file}")
            capacitance = parse_number(words[1], log_file)
    if capacitance is None or len(gate_values) != len(gates):
        fail(f"no result for {master} at {corner} in {log_file}")

    # Check that every transistor is on, NMOS gates at the supply and PMOS gates at ground
    for kind, value in gate_values:
        target = voltage if kind == "n" else 0.0
        if abs(value - target) > GATE_TOLERANCE * voltage:
            fail(f"{master} at {corner}: a {kind}MOS gate sits at {value:.3f} V, not {target:g} V")

    if capacitance <= 0:
        fail(f"{master} at {corner}: capacitance {capacitance:.4g} F is not positive")
    return capacitance * 1e15


def main():
    parser = argparse.ArgumentParser(description="Capacitance between VDD and VSS of ASAP7 decap cells")
    parser.add_argument("masters", nargs="+", help="decap masters, such as DECAPx10_ASAP7_75t_L")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY",
                        help="corner and one of its Liberty files, which gives the voltage and temperature")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--out", required=True, help="table of figures to write")
    args = parser.parse_args()
    pdk = Path(args.pdk)
    work = Path(args.work)

    # Read the extracted netlist of each flavour in use
    subcircuits = {}
    for master in args.masters:
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in subcircuits:
            netlist = pdk / "netlist" / f"asap7sc7p5t_28_{flavour}.sp"
            if not netlist.is_file():
                fail(f"cell netlist {netlist} is missing")
            subcircuits[flavour] = read_subcircuits(netlist)

    # Load the BSIM-CMG model through .spiceinit
    osdi = pdk / "models" / "osdi" / "bsimcmg.osdi"
    if not osdi.is_file():
        fail(f"model file {osdi} is missing")
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {osdi}\n")

    rows = [f"# Decap capacitance between VDD and VSS at {FREQUENCY_HZ:g} Hz, generated by scripts/decap_capacitance.py",
            "master\tcorner\tvoltage_V\ttemperature_C\tcapacitance_fF"]
    for item in args.corner:
        corner, separator, liberty = item.partition("=")
        if not separator or corner not in ("TT", "SS", "FF"):
            fail(f"corner '{item}' is not TT=, SS= or FF= with a Liberty file")
        voltage, temperature = corner_conditions(liberty)
        models = pdk / "models" / "ngspice" / f"7nm_{corner}.pm"
        if not models.is_file():
            fail(f"model file {models} is missing")
        print(f"decap_capacitance: {corner} at {voltage:g} V and {temperature:g} C, models {models}")

        for master in args.masters:
            flavour = master.rsplit("_", 1)[-1]
            figure = simulate(master, corner, voltage, temperature, subcircuits[flavour], models, work)
            print(f"decap_capacitance: {corner} {master} {figure:.4f} fF")
            rows.append(f"{master}\t{corner}\t{voltage:g}\t{temperature:g}\t{figure:.5f}")

    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"decap_capacitance: {len(args.masters)} cells at {len(args.corner)} corners written to {args.out}")


if __name__ == "__main__":
    main()
