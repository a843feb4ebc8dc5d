#!/usr/bin/env python3
"""List a level's spare cells with their places, from its final DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(?P<unit>.+)_(?P<cluster>\d+)_(?P<index>\d+)$")
FIXED = {"FIXED", "FIRM", "LOCKED"}
COLUMNS = ["instance", "cell", "unit", "x_um", "y_um", "orientation", "status"]


class ListError(Exception):
    pass


def section(text, name):
    found = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not found:
        raise ListError(f"no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def output_pins(lef_paths):
    """Output pins of each cell, from the cell LEFs."""
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def read_spares(def_path, outputs):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ListError(f"{def_path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    spares = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ListError(f"{def_path}: unread component '{statement[:80]}'")
        name = words[1].replace("\\", "")
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cell = words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            status, x, y, orientation = placed.groups()
        else:
            status, x, y, orientation = "UNPLACED", "0", "0", "-"
        if cell not in outputs or not outputs[cell]:
            raise ListError(f"{name}: no output pin of {cell} in the LEF")
        spares[name] = {
            "instance": name,
            "cell": cell,
            "unit": match.group("unit"),
            "cluster": int(match.group("cluster")),
            "index": int(match.group("index")),
            "x_um": f"{int(x) / scale:.3f}",
            "y_um": f"{int(y) / scale:.3f}",
            "orientation": orientation,
            "status": status,
            "driving": [],
        }

    for statement in section(text, "NETS"):
        head = statement.split("+", 1)[0]
        net = head.split()[1] if len(head.split()) > 1 else "?"
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            spare = spares.get(instance.replace("\\", ""))
            if spare and pin in outputs[spare["cell"]]:
                spare["driving"].append(f"{pin} on {net}")
    return sorted(spares.values(), key=lambda spare: (spare["unit"], spare["cluster"], spare["index"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the output pins")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--used", help="file naming the spares that a metal-only change wired, one a line")
    args = parser.parse_args()

    try:
        spares = read_spares(args.def_file, output_pins(args.lef))
    except (OSError, ListError) as error:
        print(f"spare cells: FAIL: {error}")
        return 1

    # A spare that a change wired must drive a net, and every other must not.
    used = set()
    if args.used:
        try:
            used = set(Path(args.used).read_text().split())
        except OSError as error:
            print(f"spare cells: FAIL: {error}")
            return 1
    columns = COLUMNS + (["used"] if args.used else [])

    problems = []
    if not spares:
        problems.append(f"no spare cell in {args.def_file}")
    for name in sorted(used - {spare["instance"] for spare in spares}):
        problems.append(f"{name} is listed as used but is no spare of {args.def_file}")
    for spare in spares:
        spare["used"] = "yes" if spare["instance"] in used else "no"
        if spare["status"] not in FIXED:
            problems.append(f"{spare['instance']} is {spare['status']}, not fixed")
        if spare["driving"] and spare["instance"] not in used:
            problems.append(f"{spare['instance']} drives {', '.join(spare['driving'])}")
        if not spare["driving"] and spare["instance"] in used:
            problems.append(f"{spare['instance']} is listed as used but drives nothing")

    units = sorted({spare["unit"] for spare in spares})
    print(f"spare cells: {len(spares)} in {args.def_file}, units {', '.join(units) or 'none'}"
          + (f", {len(used)} used" if args.used else ""))
    out = Path(args.out)
    out.unlink(missing_ok=True)
    if problems:
        for problem in problems[:10]:
            print(f"spare cells: FAIL: {problem}")
        if len(problems) > 10:
            print(f"spare cells: FAIL: and {len(problems) - 10} more")
        return 1

    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as channel:
        channel.write(f"# Generated by scripts/spare_cells.py from {args.def_file}\n")
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(columns)
        for spare in spares:
            writer.writerow([spare[column] for column in columns])
    print(f"spare cells: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
