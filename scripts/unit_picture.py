# Layout picture by unit

import os
import re
import subprocess
from collections import Counter
from pathlib import Path

import numpy as np

TAG = "unit_picture"
ROOT = Path(__file__).resolve().parent.parent

# Top-level instances of rtl/potomac.v with their legend entries, in the order of the data flow
UNITS = {
    "capture": ("Capture", "#4e79a7"),
    "derotator": ("Derotator", "#76b7b2"),
    "fft": ("FFT", "#f28e2b"),
    "tone": ("Per-tone unit", "#e15759"),
    "tone_store": ("Store", "#b07aa1"),
    "sequencer": ("Sequencer", "#edc948"),
    "summary": ("Summary", "#ff9da7"),
    "regs": ("Registers", "#59a14f"),
    "ahb_port": ("AHB slave", "#9c755f"),
}
SPARES = ("Spares", "#ffffff")
OTHER = ("Other", "#6f6f6f")
RESET_SYNCHRONIZERS = {"core_reset_sync", "fabric_reset_core", "core_reset_fabric"}

# Logic that synthesis, repair or the ECO patch left without a unit in its name
ANONYMOUS_LOGIC = re.compile(r"^(_\d+_|remap\d+|eco_dead_\d+)$")
FILL = re.compile(r"^(FILLER|DECAP)")

# Nets wider than this (resets and enables) would join every unit, so they carry no unit
FANOUT_LIMIT = 32

# Widths of the picture and of the viewer's drawings, in pixels
WIDTH = 800
FULL_WIDTH = 2400


class PictureError(Exception):
    pass


def note(message):
    print(f"{TAG}: {message}", flush=True)


def read_def(path):
    """Return the components as {name: master} and the connections of each signal net as lists of names."""
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise PictureError(f"{path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    connections = []
    for entry in re.split(r"\n\s*- ", "\n" + nets.group(1))[1:]:
        head = entry.split("+", 1)[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) != "SIGNAL":
            continue
        members = [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"]
        connections.append(members)
    return masters, connections


def assign_units(masters, connections):
    """Return the legend entry of every component that is drawn."""
    entries = {}
    logic = []
    for name, master in masters.items():
        if FILL.match(master):
            continue
        top = name.split(".", 1)[0] if "." in name else None
        if top in UNITS:
            entries[name] = top
        elif top is not None and top not in RESET_SYNCHRONIZERS:
            raise PictureError(f"{name} lies in {top}, which is no unit of the top")
        elif name.startswith("spare_"):
            entries[name] = "spares"
        elif ANONYMOUS_LOGIC.match(name):
            logic.append(name)
            entries[name] = "other"
        else:
            entries[name] = "other"

    # Link the cells that share a narrow signal net
    neighbours = {}
    for members in connections:
        if len(members) > FANOUT_LIMIT:
            continue
        for name in members:
            neighbours.setdefault(name, set()).update(members)

    # Give each cell the unit that most of its nearest named cells belong to
    found = {name: unit for name, unit in entries.items() if unit in UNITS}
    frontier = sorted(found)
    order = list(UNITS)
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other not in found and other in entries and entries[other] != "spares":
                    votes.setdefault(other, Counter())[found[name]] += 1
        for name, counts in votes.items():
            found[name] = max(counts, key=lambda unit: (counts[unit], -order.index(unit)))
        frontier = sorted(votes)
    unreached = 0
    for name in logic:
        if name in found:
            entries[name] = found[name]
        else:
            unreached += 1
    note(f"{len(logic)} logic cells without a unit in their name, {unreached} of them out of reach of the named registers")
    return entries


def hex_colour(text):
    return np.array([int(text[index:index + 2], 16) for index in (1, 3, 5)], dtype=np.uint8)


def read_png(path):
    """Return a PNG as an array of RGB rows."""
    result = subprocess.run(["convert", str(path), "-depth", "8", "rgb:-"], capture_output=True)
    size = subprocess.run(["identify", "-format", "%w %h", str(path)], capture_output=True, text=True)
    if result.returncode != 0 or size.returncode != 0:
        raise PictureError(f"cannot read {path}: {result.stderr.decode().strip()}")
    width, height = map(int, size.stdout.split())
    return np.frombuffer(result.stdout, dtype=np.uint8).reshape(height, width, 3)


def draw(def_path, out_path, work):
    """Draw the placed cells of a DEF coloured by unit, with the macros in outline and a legend."""
    work.mkdir(parents=True, exist_ok=True)

    # Sort the cells into units
    masters, connections = read_def(def_path)
    entries = assign_units(masters, connections)
    counts = Counter(entries.values())
    keys = list(UNITS) + ["spares", "other"]
    legend = dict(UNITS, spares=SPARES, other=OTHER)
    note("cells by unit: " + ", ".join(f"{legend[key][0]} {counts[key]}" for key in keys))
    units_file = work / "units.tsv"
    units_file.write_text("".join(f"{entries[name]}\t{name}\n" for name in sorted(entries)))

    # Draw each unit alone in the layout viewer
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", DEF=str(def_path), UNITS=str(units_file),
                       WORK=str(work), WIDTH=str(FULL_WIDTH))
    result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", str(ROOT / "scripts" / "unit_picture.tcl")],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    (work / "unit_picture.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "unit_picture: done" not in result.stdout:
        raise PictureError(f"the layout viewer failed: {(result.stdout + result.stderr).strip()[-400:]}")
    die = re.search(r"^unit_picture: die ([\d.]+) ([\d.]+)$", result.stdout, re.M)
    macros = re.findall(r"^unit_picture: macro (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", result.stdout, re.M)
    if not die or not macros:
        raise PictureError("the layout viewer reported no die or no macros")
    die_width, die_height = float(die.group(1)), float(die.group(2))

    # Paint every pixel that a unit's cells cover, the other cells first and the spares last
    empty = read_png(work / "empty.png").astype(np.int16)
    canvas = np.zeros(empty.shape, dtype=np.uint8)
    for key in ["other"] + list(UNITS) + ["spares"]:
        if not counts[key]:
            continue
        image = read_png(work / f"{key}.png").astype(np.int16)
        if image.shape != empty.shape:
            raise PictureError(f"{key}.png is {image.shape[1]} x {image.shape[0]}, the empty picture "
                               f"{empty.shape[1]} x {empty.shape[0]}")
        covered = np.abs(image - empty).max(axis=2) > 24
        canvas[covered] = hex_colour(legend[key][1])
    full = work / "units_full.rgb"
    full.write_bytes(canvas.tobytes())

    # Outline the die and the macros, with their names
    height = round(empty.shape[0] * WIDTH / empty.shape[1])
    scale = WIDTH / die_width
    commands = ["stroke '#d0d0d0' stroke-width 1 fill none", f"rectangle 0,0 {WIDTH - 1},{height - 1}"]
    labels = ["font-size 9 fill '#d0d0d0' stroke none text-anchor middle"]
    for name, x0, y0, x1, y1 in macros:
        left, right = float(x0) * scale, float(x1) * scale
        top, bottom = height - float(y1) * scale, height - float(y0) * scale
        commands.append(f"rectangle {left:.1f},{top:.1f} {right - 1:.1f},{bottom - 1:.1f}")
        label = name.replace("\\", "")
        labels.append(f"push graphic-context translate {(left + right) / 2 + 3:.1f},{(top + bottom) / 2:.1f} "
                      f"rotate -90 text 0,0 '{label}' pop graphic-context")

    # Add the legend in two rows below the picture, without the groups that hold no cell
    keys = [key for key in keys if counts[key]]
    rows = 2
    per_row = (len(keys) + rows - 1) // rows
    band = 26 * rows + 10
    step = WIDTH / per_row
    legend_commands = ["font-size 13 stroke none text-anchor start"]
    for index, key in enumerate(keys):
        x = 10 + (index % per_row) * step
        y = height + 12 + (index // per_row) * 26
        legend_commands.append(f"fill '{legend[key][1]}' rectangle {x:.0f},{y} {x + 13:.0f},{y + 13}")
        legend_commands.append(f"fill '#e0e0e0' text {x + 19:.0f},{y + 11} '{legend[key][0]}'")
    result = subprocess.run(["convert", "-size", f"{empty.shape[1]}x{empty.shape[0]}", "-depth", "8", f"rgb:{full}",
                             "-filter", "box", "-resize", f"{WIDTH}x{height}!",
                             "-background", "black", "-extent", f"{WIDTH}x{height + band}",
                             "-font", "DejaVu-Sans", "-draw", "\n".join(commands + labels + legend_commands),
                             "-define", "png:exclude-chunks=date,time", str(out_path)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out_path.is_file():
        raise PictureError(f"convert could not draw the picture: {result.stderr.strip()}")
    note(f"drew {out_path}, {WIDTH} x {height + band} px, die {die_width} x {die_height} um")

