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
    """Rows of a run's voltage file: (instance, drop, x, y)."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        columns = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not columns <= set(reader.fieldnames):
            fail(f"{path} has no {', '.join(sorted(columns))} columns")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unreadable row {row}")
            ideal = supply if RAILS[net] == "power" else 0.0
            drop = abs(volts - ideal)
            # A drop above a tenth of the supply means another corner or a broken file.
            if drop > 0.1 * supply:
                fail(f"{path}:{number}: {volts} V is not near {ideal} V; was the run at another supply?")
            rows.append((row["Instance"].replace("\\", ""), drop, x, y))
    if not rows:
        fail(f"{path} has no rows")
    return path, rows


def hierarchy_nodes(top_run, partition_run, instances, net, supply, scale):
    """Each place of the hierarchy with its summed drop at the given scale.

    A cell of the top's own logic has the top's drop. A partition instance
    has the top's worst drop at its supply pins plus the partition's own
    worst drop, which may lie anywhere inside it.
    """
    top_file, top_rows = voltages(top_run, net, supply)
    _, own_rows = voltages(partition_run, net, supply)
    own_name, own, own_x, own_y = max(own_rows, key=lambda row: row[1])
    places = []
    for name, drop, x, y in top_rows:
        if name not in instances:
            places.append(dict(place=name, level="top", top=drop, own=0.0, x=x, y=y))
    for instance in instances:
        at_pins = [drop for name, drop, _, _ in top_rows if name == instance]
        if not at_pins:
            fail(f"{top_file} has no voltage at the supply pins of {instance}")
        places.append(dict(place=f"{instance}/{own_name}", level=instance, top=max(at_pins), own=own,
                           x=own_x, y=own_y))
    for place in places:
        place["pct"] = 100 * scale * (place["top"] + place["own"]) / supply
    return places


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
    parser.add_argument("--top-run", default="build/signoff/ste_top_125", help="output folder of the top's sign-off run")
    parser.add_argument("--partition-run", default="build/signoff/ste_partition_125")
    parser.add_argument("--top-limits", default="signoff/ste_top_125.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/ste_partition_125.limits.toml")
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

    # Partitions' locations are in the partition's own frame.
    print(f"{'rail':5} {'place':58} {'x um':>9} {'y um':>9} {'top mV':>8} {'own mV':>8} {'x1.25 %':>8}")
    worst = {}
    for net in RAILS:
        places = hierarchy_nodes(args.top_run, args.partition_run, args.instances, net, args.supply, args.scale)
        top_cells = [place for place in places if place["level"] == "top"]
        if not top_cells:
            fail(f"the top's run gives no {net} voltage of a cell of its own")
        own_logic = max(top_cells, key=lambda place: place["pct"])
        shown = [own_logic] + [place for place in places if place["level"] != "top"]
        for place in shown:
            print(f"{net:5} {place['place'][:58]:58} {place['x']:9.2f} {place['y']:9.2f} {1e3 * place['top']:8.2f} "
                  f"{1e3 * place['own']:8.2f} {place['pct']:8.3f}")
        worst[net] = max(shown, key=lambda place: place["pct"])
    for net, place in worst.items():
        where = "the top's own logic" if place["level"] == "top" else f"partition {place['level']}"
        summary = (f"{net} {place['pct']:.3f}% at {place['place']} ({place['x']:.2f}, {place['y']:.2f}) "
                   f"in {where}")
        print(f"ir hierarchy: worst {summary}, {1e3 * args.scale * (place['top'] + place['own']):.2f} mV "
              f"at {args.scale} times the run's power")
        if place["pct"] > args.limit_pct:
            failed.append(f"{summary}, above {args.limit_pct}%")
    if failed:
        fail("; ".join(failed))
    print("ir hierarchy: PASS")


if __name__ == "__main__":
    main()
