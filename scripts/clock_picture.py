#!/usr/bin/env python3
"""Picture of a routed clock tree from a DEF: clock wires, tree buffers and clock gates over the macros.

ImageMagick draws it from a vector file of its own (MVG), since its SVG reader drew every stroke black here.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

GATE = re.compile(r"^sg13g2_s?lgcp")


def fail(message):
    print(f"clock picture: FAIL: {message}")
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for name in lefs:
        text = Path(name).read_text(errors="replace")
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires = []
    clock_nets = 0
    for block in nets.split(";"):
        if "+ USE CLOCK" not in block:
            continue
        clock_nets += 1
        for segment in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", block):
            layer, points = segment
            last = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None and (x, y) != last:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
    return die, components, wires, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and blocks")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True, help="PNG to write; the drawing file goes beside it")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} is missing")
    die, components, wires, clock_nets = read_def(args.def_file)
    if not wires:
        fail(f"{args.def_file} has no routed clock net")
    sizes = macro_sizes(args.lef)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 40

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale + 40

    shapes = [f"viewbox 0 0 {args.width} {height}", "fill black", f"rectangle 0,0 {args.width},{height}",
              "fill none", "stroke gray", f"rectangle 0,40 {args.width - 1},{height - 1}"]
    shapes += ["fill dimgray", "stroke gray"]
    for name, (master, x, y, orient) in components.items():
        if master in sizes and not master.startswith("sg13g2_"):
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            left, top = point(x, y + tall)
            shapes.append(f"rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},{top + tall * scale:.1f}")

    # wires by layer, then the tree's cells over them
    colors = {"Metal1": "royalblue", "Metal2": "deepskyblue", "Metal3": "lime", "Metal4": "gold",
              "Metal5": "orange", "TopMetal1": "magenta"}
    shapes += ["fill none", "stroke-width 1.2"]
    for layer in colors:
        shapes.append(f"stroke {colors[layer]}")
        for wire_layer, start, end in wires:
            if wire_layer == layer:
                (ax, ay), (bx, by) = point(*start), point(*end)
                shapes.append(f"line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
    shapes.append("stroke none")
    buffers = 0
    gates = 0
    for name, (master, x, y, orient) in components.items():
        if GATE.match(master):
            gates += 1
            color, size = "red", 5
        elif name.startswith("clkbuf_"):
            buffers += 1
            color, size = "white", 3
        else:
            continue
        cx, cy = point(x, y)
        shapes.append(f"fill {color}")
        shapes.append(f"rectangle {cx - size / 2:.1f},{cy - size / 2:.1f} {cx + size / 2:.1f},{cy + size / 2:.1f}")

    legend = (f"{args.title}: {clock_nets} clock nets, {buffers} tree buffers (white), {gates} clock gates (red); "
              f"wires Metal2 blue, Metal3 green, Metal4 yellow, Metal5 orange, TopMetal1 magenta")
    drawing = Path(args.out).with_suffix(".mvg")
    drawing.write_text("\n".join(shapes) + "\n")
    status = subprocess.run(["convert", f"mvg:{drawing}", "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "white",
                             "-annotate", "+10+26", legend, "-colors", "64", args.out], capture_output=True, text=True)
    if status.returncode != 0 or not Path(args.out).is_file():
        fail(f"convert failed: {status.stderr.strip()[:200]}")
    print(f"clock picture: {args.out}: {legend}")


if __name__ == "__main__":
    main()
