#!/usr/bin/env python3
"""Picture of a routed level from its DEF with the cells of some units marked over the macros and the other cells.

ImageMagick draws it from a vector file of its own (MVG), as for the clock-tree pictures.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from clock_picture import macro_sizes, read_def

COLORS = ["red", "yellow", "cyan", "lime", "magenta"]


def fail(message):
    print(f"unit picture: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and blocks")
    parser.add_argument("--title", required=True)
    parser.add_argument("--mark", nargs="+", required=True, metavar="LABEL=REGEX",
                        help="cells whose names match, drawn in a colour of their own")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True, help="PNG to write; the drawing file goes beside it")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} is missing")
    die, components, _, _ = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    marks = []
    for item in args.mark:
        label, _, pattern = item.partition("=")
        if not pattern:
            fail(f"--mark {item} is not LABEL=REGEX")
        marks.append((label, re.compile(pattern)))
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 40

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale + 40

    shapes = [f"viewbox 0 0 {args.width} {height}", "fill black", f"rectangle 0,0 {args.width},{height}",
              "fill none", "stroke gray", f"rectangle 0,40 {args.width - 1},{height - 1}",
              "fill dimgray", "stroke gray"]
    for name, (master, x, y, orient) in components.items():
        if master in sizes and not master.startswith("sg13g2_"):
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            left, top = point(x, y + tall)
            shapes.append(f"rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},{top + tall * scale:.1f}")

    # every cell faintly, then the marked ones
    shapes += ["stroke none", "fill #303030"]
    marked = {label: [] for label, _ in marks}
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        label = next((label for label, pattern in marks if pattern.search(name)), None)
        if label is not None:
            marked[label].append((x, y))
            continue
        cx, cy = point(x, y)
        shapes.append(f"rectangle {cx:.1f},{cy:.1f} {cx + 1:.1f},{cy + 1:.1f}")
    for (label, _), color in zip(marks, COLORS):
        if not marked[label]:
            fail(f"no cell of {args.def_file} matches {label}")
        shapes.append(f"fill {color}")
        for x, y in marked[label]:
            cx, cy = point(x, y)
            shapes.append(f"rectangle {cx - 2:.1f},{cy - 2:.1f} {cx + 2:.1f},{cy + 2:.1f}")

    legend = f"{args.title}: " + ", ".join(f"{label} {len(marked[label])} cells ({color})"
                                          for (label, _), color in zip(marks, COLORS))
    drawing = Path(args.out).with_suffix(".mvg")
    drawing.write_text("\n".join(shapes) + "\n")
    status = subprocess.run(["convert", f"mvg:{drawing}", "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "white",
                             "-annotate", "+10+26", legend, "-colors", "64", args.out], capture_output=True, text=True)
    if status.returncode != 0 or not Path(args.out).is_file():
        fail(f"convert failed: {status.stderr.strip()[:200]}")
    print(f"unit picture: {args.out}: {legend}")


if __name__ == "__main__":
    main()
