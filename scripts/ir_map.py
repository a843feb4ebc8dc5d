#!/usr/bin/env python3
"""IR-drop map of one rail, drawn from a sign-off run's pin voltages."""

import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--bin", type=float, default=10.0, help="square of the map in um")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    path = Path(arguments.run) / "ir" / f"{arguments.net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    ideal = arguments.supply if arguments.net == "VDD" else 0.0
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: unreadable row")
            points.append((x, y, abs(volts - ideal) * 1000.0))
    if not points:
        fail(f"{path} has no rows")

    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    columns = int(width // arguments.bin) + 1
    rows = int(height // arguments.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = int(x // arguments.bin)
        row = rows - 1 - int(y // arguments.bin)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    peak = max(drop for _, _, drop in points)

    pixels = bytearray()
    for line in worst:
        for drop in line:
            pixels += bytes((16, 16, 16)) if drop is None else bytes(colour(drop / peak if peak else 0.0))
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        raw.write_bytes(f"P6 {columns} {rows} 255\n".encode() + bytes(pixels))
        scale = max(1, round(560 / columns))
        label = f"{arguments.title} {arguments.net}: worst {peak:.1f} mV ({100 * peak / 1000 / arguments.supply:.2f}%)"
        command = ["convert", str(raw), "-scale", f"{scale * 100}%", "-gravity", "south", "-background", "white",
                   "-splice", "0x18", "-font", "DejaVu-Sans", "-pointsize", "12", "-annotate", "+0+2", label.strip(), arguments.picture]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            fail(f"convert: {result.stderr.strip()}")
    print(f"ir map: {arguments.picture}: {len(points)} pins, worst {peak:.2f} mV on {arguments.net}")


if __name__ == "__main__":
    main()
