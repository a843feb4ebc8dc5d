#!/usr/bin/env python3
"""IR-drop maps of both rails, drawn from the cell pins' voltages of a run."""

import argparse
import csv
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
WIDTH = 520
BAR = 16
MARGIN = 64


def fail(message):
    print(f"ir map: FAIL: {message}")
    sys.exit(1)


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def read_def(path):
    """Die size and the placed partitions' outlines of a DEF, in um."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    scale = int(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    places = re.findall(r"^\s*- (\S+) ste_partition \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
    return width, height, scale, [(name, int(x) / scale, int(y) / scale) for name, x, y in places]


def read_voltages(path, net, supply):
    ideal = supply if RAILS[net] == "power" else 0.0
    points = []
    with open(path) as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]),
                               abs(float(row["Voltage"]) - ideal) * 1e3))
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: unreadable row")
    if not points:
        fail(f"{path} has no rows")
    return points


def draw(points, frame, outlines, taps, title, picture, bin_um):
    width, height = frame
    columns = int(width // bin_um) + 1
    rows = int(height // bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int(x // bin_um)))
        row = rows - 1 - min(rows - 1, max(0, int(y // bin_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    peak = max(drop for _, _, drop in points)
    top_of_scale = peak if peak > 0 else 1.0

    # map, a gap, the colour bar and room for its labels, one raster
    zoom = WIDTH / columns
    map_rows = round(rows * zoom)
    canvas_width = WIDTH + 12 + BAR + MARGIN
    pixels = bytearray()
    for line in range(map_rows):
        source = worst[min(rows - 1, int(line / zoom))]
        for column in range(WIDTH):
            drop = source[min(columns - 1, int(column / zoom))]
            pixels += bytes((16, 16, 16)) if drop is None else bytes(colour(drop / top_of_scale))
        pixels += bytes((255, 255, 255)) * 12
        pixels += bytes(colour(1.0 - line / max(1, map_rows - 1))) * BAR
        pixels += bytes((255, 255, 255)) * MARGIN

    def at(x, y):
        return x * WIDTH / width, map_rows - y * map_rows / height

    commands = ["-fill", "none", "-stroke", "white", "-strokewidth", "1"]
    for left, bottom, right, top in outlines:
        x1, y1 = at(left, top)
        x2, y2 = at(right, bottom)
        commands += ["-draw", f"rectangle {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}"]
    commands += ["-fill", "white", "-stroke", "black"]
    for x, y in taps:
        px, py = at(x, y)
        commands += ["-draw", f"circle {px:.1f},{py:.1f} {px + 4:.1f},{py:.1f}"]
    commands += ["-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "11"]
    label_x = WIDTH + 12 + BAR + 4
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        y = (1.0 - fraction) * (map_rows - 1)
        commands += ["-annotate", f"+{label_x}+{min(map_rows - 2, max(10, y + 4)):.0f}",
                     f"{fraction * top_of_scale:.1f} mV"]
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        raw.write_bytes(f"P6 {canvas_width} {map_rows} 255\n".encode() + bytes(pixels))
        command = ["convert", str(raw), *commands, "-gravity", "south", "-background", "white",
                   "-splice", "0x34", "-pointsize", "11", "-annotate", "+0+18", title[0], "-annotate", "+0+3", title[1],
                   "-colors", "64", picture]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            fail(f"convert: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a run to draw; NAME starts with top, partition or flat")
    parser.add_argument("--out", required=True, help="folder of the pictures, NAME_NET.png")
    parser.add_argument("--top-def", default="build/ste_top/final.def", help="the top's DEF, for the outlines")
    parser.add_argument("--partition-def", default="build/ste_partition/final.def")
    parser.add_argument("--config", default="signoff/ste_top_125.toml", help="sign-off configuration with the taps")
    parser.add_argument("--supply", type=float, default=1.2)
    arguments = parser.parse_args()

    top_width, top_height, _, partitions = read_def(arguments.top_def)
    part_width, part_height, _, _ = read_def(arguments.partition_def)
    if len(partitions) != 4:
        fail(f"{arguments.top_def} places {len(partitions)} partitions, not 4")
    outlines = [(x, y, x + part_width, y + part_height) for _, x, y in partitions]
    try:
        sources = tomllib.loads(Path(arguments.config).read_text())["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError):
        fail(f"{arguments.config} gives no power sources")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for entry in arguments.run:
        name, _, folder = entry.partition("=")
        kind = name.split("_")[0]
        if kind not in ("top", "partition", "flat") or not folder:
            fail(f"--run {entry}: give NAME=FOLDER, NAME starting with top, partition or flat")
        for net in RAILS:
            path = Path(folder) / (f"{net}.voltage.csv" if kind == "flat" else f"ir/{net}.voltage.csv")
            if not path.is_file():
                fail(f"{path} is missing")
            points = read_voltages(path, net, arguments.supply)
            if kind == "partition":
                frame, boxes, taps = (part_width, part_height), [(0, 0, part_width, part_height)], []
                level = "ste_partition, fed at its TopMetal1 pins"
            else:
                frame, boxes = (top_width, top_height), outlines
                taps = [(x, y) for layer, x, y in sources.get(net, [])]
                level = "flat hierarchy, at 1.25 x virus power" if kind == "flat" else "ste_top, partitions as blocks"
            picture = out / f"{name}_{net}.png"
            peak = max(drop for _, _, drop in points)
            title = (f"{net} drop, {level}: worst {peak:.2f} mV ({peak / 10 / arguments.supply:.2f}%)",
                     f"run {folder}")
            draw(points, frame, boxes, taps, title, str(picture), 8.0 if kind == "partition" else 10.0)
            print(f"ir map: {picture}: {len(points)} pins, worst {peak:.2f} mV on {net}")


if __name__ == "__main__":
    main()
