#!/usr/bin/env python3
"""Current through each supply tap of the top, from the IR solve's branch currents."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/ste_top_125.toml")
    parser.add_argument("--run", default="build/signoff/ste_top_125")
    parser.add_argument("--size", type=float, default=10.0, help="tap edge in um")
    args = parser.parse_args()

    sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
    report = Path(args.run) / "report.json"
    half = args.size / 2 + 1e-4
    failed = False
    for net, taps in sources.items():
        branches = Path(args.run) / "ir" / f"{net}.current.csv"
        if not branches.is_file():
            print(f"{branches} is missing")
            failed = True
            continue
        with open(branches) as handle:
            rows = [(float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6]))
                    for row in list(csv.reader(handle))[1:]]

        # A tap's current is the sum over the branches that leave its square.
        total = 0.0
        for layer, x, y in taps:
            inside = lambda px, py: abs(px - x) <= half and abs(py - y) <= half
            current = sum(amps for x0, y0, x1, y1, amps in rows if inside(x0, y0) != inside(x1, y1))
            total += current
            print(f"{net} {layer} {x:8.2f} {y:8.2f} {current * 1e3:7.2f} mA")
        print(f"{net} all taps {total * 1e3:.2f} mA")
    if report.is_file():
        figures = json.loads(report.read_text())["figures"]
        print(f"power {figures['power_mw']:.1f} mW, {figures['power_mw'] / 1.2:.1f} mA at 1.2 V")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
