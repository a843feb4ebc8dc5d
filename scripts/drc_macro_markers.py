#!/usr/bin/env python3
"""Markers of the kit's DRC deck in the top's GDS that lie inside the kit's SRAMs of a partition."""

import argparse
import glob
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
ITEM = re.compile(r"<item>.*?<category>'?([^<']*)'?</category>.*?<values>(.*?)</values>", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")

# A marker on a macro's outline still belongs to it.
TOLERANCE_UM = 0.01


def fail(message):
    print(f"drc macro markers: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(UNITS.search(text).group(1))
    die = [int(value) / units for value in DIEAREA.search(text).groups()]
    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in COMPONENT.findall(text)]
    return die, components


def macro_size(lef_dir, master):
    path = Path(lef_dir) / f"{master}.lef"
    if not path.is_file():
        fail(f"no LEF for {master} in {lef_dir}")
    width, height = SIZE.search(path.read_text()).groups()
    return float(width), float(height)


def place(point, origin, orient, width, height):
    """A point of a cell of width x height, placed at origin with a DEF orientation."""
    u, v = point
    x, y = origin
    if orient == "N":
        return x + u, y + v
    if orient == "FN":
        return x + width - u, y + v
    if orient == "FS":
        return x + u, y + height - v
    if orient == "S":
        return x + width - u, y + height - v
    fail(f"orientation {orient} is not handled")


def boxes(args):
    """The kit macros of every partition, as boxes in the top's coordinates."""
    _, top_components = read_def(args.top_def)
    block_die, block_components = read_def(args.block_def)
    block_width = block_die[2] - block_die[0]
    block_height = block_die[3] - block_die[1]
    macros = [(name, master, x, y, orient) for name, master, x, y, orient in block_components
              if master.startswith(args.macro_prefix)]
    if not macros:
        fail(f"no {args.macro_prefix}* macro in {args.block_def}")
    result = []
    for block, master, bx, by, borient in top_components:
        if master != args.block:
            continue
        for name, macro, mx, my, morient in macros:
            width, height = macro_size(args.lef_dir, macro)
            corners = [place((mx + du, my + dv), (bx, by), borient, block_width, block_height)
                       for du in (0.0, width) for dv in (0.0, height)]
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            result.append((f"{block}/{name}", min(xs), min(ys), max(xs), max(ys)))
    if not result:
        fail(f"no instance of {args.block} in {args.top_def}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="glob of the deck's .lyrdb reports")
    parser.add_argument("--rule", required=True, action="append", help="rule whose markers must all be inside")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", default="ste_partition")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    reports = sorted(glob.glob(args.reports))
    if not reports:
        fail(f"no report matches {args.reports}")
    macro_boxes = boxes(args)

    counts = {rule: 0 for rule in args.rule}
    outside = []
    for report in reports:
        for category, values in ITEM.findall(Path(report).read_text()):
            rule = category.strip()
            if rule not in counts:
                continue
            numbers = [float(value) for value in NUMBER.findall(values)]
            if len(numbers) < 2 or len(numbers) % 2:
                fail(f"{report}: a marker of {rule} could not be read: {values.strip()[:80]}")
            points = list(zip(numbers[0::2], numbers[1::2]))
            counts[rule] += 1
            if not any(all(x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM
                           for x, y in points) for _, x0, y0, x1, y1 in macro_boxes):
                outside.append((rule, points[0]))

    for rule, count in counts.items():
        print(f"drc macro markers: {rule}: {count} markers in {len(reports)} reports, "
              f"{count - sum(1 for r, _ in outside if r == rule)} inside the {len(macro_boxes)} kit macros of the partitions")
    if outside:
        rule, (x, y) = outside[0]
        fail(f"{len(outside)} markers outside every kit macro, first {rule} at ({x:.3f}, {y:.3f})")
    print("drc macro markers: PASS")


if __name__ == "__main__":
    main()
