#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import shutil
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

TAG = "ir_map"
ROOT = Path(__file__).resolve().parent.parent
VOLTAGE_COLUMNS = ("X location", "Y location", "Voltage")
CURRENT_COLUMNS = ("Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location", "Current")

# Colour ramp from no drop (dark blue) to the worst drop (red)
RAMP = np.array([[20, 30, 110], [30, 120, 200], [40, 180, 120], [230, 220, 50], [240, 120, 30], [200, 20, 20]], float)
EMPTY = np.array([40, 40, 40], np.uint8)
GRID = np.array([75, 75, 75], np.uint8)


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


def read_columns(path, columns):
    """Return the named columns of a CSV file as float arrays, and the rows of the first column
    that is not numeric."""
    if not path.is_file():
        fail(f"{path} not found")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has an unknown layout: columns {reader.fieldnames}, missing {missing}")
        values = {name: [] for name in columns}
        names = []
        for row in reader:
            try:
                for name in columns:
                    values[name].append(float(row[name]))
            except (TypeError, ValueError):
                fail(f"{path}:{reader.line_num}: cannot read {row}")
            names.append(row.get("Instance", ""))
    if not names:
        fail(f"{path} holds no rows")
    arrays = {name: np.array(column) for name, column in values.items()}
    for name, column in arrays.items():
        if not np.all(np.isfinite(column)):
            fail(f"{path}: column {name} holds a value that is not a finite number")
    return arrays, names


def colour(fraction):
    """Map fractions in [0, 1] onto the ramp."""
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * RAMP[low] + weight * RAMP[low + 1]).astype(np.uint8)


def write_png(path, image, notes):
    """Write an RGB image as PNG, with text notes."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + text + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="Map the static IR drop of each rail from the sign-off run's IR outputs.")
parser.add_argument("--folder", type=Path, default=ROOT / "build" / "signoff" / "potomac" / "ir",
                    help="folder of NET.voltage.csv and NET.current.csv")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.70, help="supply in volts at the power corner (TT)")
parser.add_argument("--pixel", type=float, default=1.0, help="map pixel in um")
parser.add_argument("--scale", type=float, default=1.25,
                    help="power of the map over the power of the sign-off run, which is the sustained run's")
parser.add_argument("--out", type=Path, default=ROOT / "build" / "potomac" / "ir_map")
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)

# Find the caption font before the long reads
convert = shutil.which("convert")
if convert is None:
    fail("ImageMagick's convert is not on PATH, so the caption cannot be drawn")
font = subprocess.run(["fc-match", "-f", "%{file}", "DejaVu Sans"], capture_output=True, text=True).stdout.strip()
if not font or not Path(font).is_file():
    fail("fc-match finds no DejaVu Sans font for the caption")
summary = []

for net in arguments.nets:
    # Read the pin voltages and the grid segments
    voltage_file = arguments.folder / f"{net}.voltage.csv"
    current_file = arguments.folder / f"{net}.current.csv"
    print(f"{TAG}: {net}: reading {voltage_file} and {current_file}", flush=True)
    pins, instances = read_columns(voltage_file, VOLTAGE_COLUMNS)
    segments, _ = read_columns(current_file, CURRENT_COLUMNS)
    x = pins["X location"]
    y = pins["Y location"]
    volts = pins["Voltage"]

    # Take the drop against the supply on a power rail and against zero on a ground rail
    ground = volts.mean() < arguments.supply / 2
    if not ground and volts.max() > arguments.supply * 1.0001:
        fail(f"{net} reaches {volts.max():.4f} V, above the supply of {arguments.supply} V: give --supply")
    # The grid is linear, so the drop at another power is the run's drop scaled by the same factor
    drop = arguments.scale * (np.abs(volts) if ground else arguments.supply - volts)
    worst = int(np.argmax(drop))
    worst_mv = 1e3 * drop[worst]
    print(f"{TAG}: {net}: {len(volts)} supply pins, {len(segments['Current'])} grid segments, "
          f"{'ground' if ground else 'power'} rail", flush=True)
    worst_pct = 100 * drop[worst] / arguments.supply
    mean_mv = 1e3 * drop.mean()
    print(f"{TAG}: {net}: at {arguments.scale} times the run's power, worst drop {worst_mv:.2f} mV "
          f"({worst_pct:.2f}% of {arguments.supply} V) at {instances[worst]} ({x[worst]:.2f}, {y[worst]:.2f}) um, "
          f"mean {mean_mv:.2f} mV", flush=True)
    summary.append(f"{net}\t{arguments.scale}\t{worst_mv:.2f}\t{worst_pct:.2f}\t{mean_mv:.2f}\t"
                   f"{100 * drop.mean() / arguments.supply:.2f}\t{instances[worst]}\t{x[worst]:.2f}\t{y[worst]:.2f}")

    # Rasterize the grid nodes and the worst drop in each pixel
    nodes_x = np.concatenate([segments["Node0 X location"], segments["Node1 X location"]])
    nodes_y = np.concatenate([segments["Node0 Y location"], segments["Node1 Y location"]])
    width = int(np.ceil(max(nodes_x.max(), x.max()) / arguments.pixel)) + 1
    height = int(np.ceil(max(nodes_y.max(), y.max()) / arguments.pixel)) + 1
    grid = np.zeros((height, width), bool)
    grid[(nodes_y / arguments.pixel).astype(int), (nodes_x / arguments.pixel).astype(int)] = True
    worst_map = np.full((height, width), -1.0)
    np.maximum.at(worst_map, ((y / arguments.pixel).astype(int), (x / arguments.pixel).astype(int)), drop)

    # Spread each pin's drop into the empty pixels next to it, twice
    for _ in range(2):
        padded = np.pad(worst_map, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst_map = np.where(worst_map < 0, around, worst_map)

    # Colour the map, flip it so that north is up, add a scale bar and enlarge it
    scale = max(drop[worst], 1e-12)
    image = np.empty((height, width, 3), np.uint8)
    image[:] = EMPTY
    image[grid] = GRID
    covered = worst_map >= 0
    image[covered] = colour(worst_map[covered] / scale)
    image = image[::-1]
    bar = np.repeat(colour(np.linspace(1.0, 0.0, height))[:, None, :], max(4, width // 25), axis=1)
    gap = np.zeros((height, max(2, width // 100), 3), np.uint8)
    image = np.concatenate([image, gap, bar], axis=1)
    zoom = max(1, 1200 // image.shape[1])
    image = np.repeat(np.repeat(image, zoom, axis=0), zoom, axis=1)
    picture = arguments.out / f"ir_{net.lower()}.png"
    plain = arguments.out / f"ir_{net.lower()}_map.png"
    write_png(plain, image, {
        "Title": f"Static IR drop of {net}",
        "Description": f"colour scale 0 to {worst_mv:.2f} mV, {arguments.pixel} um a pixel before x{zoom}",
        "Software": "scripts/ir_map.py",
        "Source": f"{arguments.folder} at {arguments.scale:g} times its power",
    })

    # Add the caption below the map
    caption = (f"{net} static drop at {arguments.scale:g} x the sustained run's power\n"
               f"worst {worst_mv:.2f} mV ({worst_pct:.2f}% of {arguments.supply} V), mean {mean_mv:.2f} mV, "
               f"blue 0 to red worst")
    result = subprocess.run([convert, str(plain), "-background", "white", "-fill", "black", "-font", font,
                             "-pointsize", "16", f"label:{caption}", "-gravity", "west", "-append", "-define", "png:exclude-chunks=date,time", str(picture)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not picture.is_file():
        fail(f"convert could not add the caption: {result.stderr.strip()}")
    plain.unlink()
    print(f"{TAG}: {net}: wrote {picture} ({image.shape[1]} x {image.shape[0]} and the caption), colour scale 0 to "
          f"{worst_mv:.2f} mV, dark grey where the rail has no pin", flush=True)

# Write the figures of every rail
table = arguments.out / "ir_drop.tsv"
table.write_text("net\tscale\tworst_mv\tworst_pct\tmean_mv\tmean_pct\tworst_at\tx_um\ty_um\n"
                 + "\n".join(summary) + "\n")
print(f"{TAG}: wrote {table}", flush=True)
