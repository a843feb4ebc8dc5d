#!/usr/bin/env python3
"""Static IR drop of the full hierarchy, summed from the sign-off runs of the top and the partition."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


def fail(message):
    print(f"ir hierarchy: FAIL: {message}")
    sys.exit(1)


def voltages(folder, net, supply):
    """Rows of a run's voltage file: (instance, volts), with the drop of each."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            fail(f"{path} has no Instance and Voltage columns")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: voltage {row.get('Voltage')!r} is not a number")
            ideal = supply if RAILS[net] == "power" else 0.0
            drop = abs(volts - ideal)
            # A drop above a tenth of the supply means another corner or a broken file.
            if drop > 0.1 * supply:
                fail(f"{path}:{number}: {volts} V is not near {ideal} V; was the run at another supply?")
            rows.append((row["Instance"].replace("\\", ""), drop, row))
    if not rows:
        fail(f"{path} has no rows")
    return path, rows


def level_figure(folder, limit_file):
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        figures = json.loads(report.read_text())["figures"]
        figure = float(figures["ir_drop_pct"])
    except (ValueError, KeyError, TypeError):
        fail(f"{report} gives no ir_drop_pct")
    try:
        limit = float(tomllib.loads(Path(limit_file).read_text())["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError):
        fail(f"{limit_file} gives no limits.ir_drop_pct")
    return figure, limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", default="build/signoff/ste_top", help="output folder of the top's sign-off run")
    parser.add_argument("--partition-run", default="build/signoff/ste_partition")
    parser.add_argument("--top-limits", default="signoff/ste_top.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/ste_partition.limits.toml")
    parser.add_argument("--instances", nargs="+", default=[f"u_partition_{k}" for k in range(4)])
    parser.add_argument("--supply", type=float, default=1.2, help="volts at the corner of the ir check")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the virus run's")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    failed = []
    for label, folder, limits in (("top", args.top_run, args.top_limits),
                                  ("partition", args.partition_run, args.partition_limits)):
        figure, limit = level_figure(folder, limits)
        print(f"ir hierarchy: {label} drop {figure:.3f}% (limit {limit}%)")
        if figure > limit:
            failed.append(f"the {label}'s own drop {figure:.3f}% is above {limit}%")

    print(f"{'rail':5} {'instance':15} {'top mV':>8} {'own mV':>8} {'sum mV':>8} {'x1.25 %':>8}")
    for net in RAILS:
        top_file, top_rows = voltages(args.top_run, net, args.supply)
        own_file, own_rows = voltages(args.partition_run, net, args.supply)
        own = max(drop for _, drop, _ in own_rows)
        for instance in args.instances:
            at_pins = [drop for name, drop, _ in top_rows if name == instance]
            if not at_pins:
                fail(f"{top_file} has no voltage at the supply pins of {instance}")
            top = max(at_pins)
            share = 100 * args.scale * (top + own) / args.supply
            print(f"{net:5} {instance:15} {1e3 * top:8.2f} {1e3 * own:8.2f} {1e3 * (top + own):8.2f} {share:8.3f}")
            if share > args.limit_pct:
                failed.append(f"{net} at {instance}: {share:.3f}% above {args.limit_pct}%")
    if failed:
        fail(", ".join(failed))
    print("ir hierarchy: PASS")


if __name__ == "__main__":
    main()
